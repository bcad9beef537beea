# Supply straps added on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_hold.odb 6_final.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set strap_width [expr {round(1.6 * $dbu)}]
set spacing [expr {round(1.0 * $dbu)}]
set m8_m9_via [$block findVia via8_9_1600_1600_14_14_114_114]
set m7_m8_via [$block findVia via7_8_544_1600_21_7_78_78]
if {$m8_m9_via eq "NULL" || $m7_m8_via eq "NULL"} {
    error "grid_eco: the grid's M7 to M8 or M8 to M9 via is missing"
}

# List the wires and vias of every supply net on one layer
proc supply_boxes {block layer} {
    set found {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $layer} continue
                    lappend found [list [$net getName] via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } elseif {[[$box getTechLayer] getName] eq $layer} {
                    lappend found [list [$net getName] wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $found
}

# Trim a new strap to the longest stretch clear of the other nets' wires
# A wire of another net closer than the spacing cuts the strap there.
proc clear_span {boxes net x0 y0 x1 y1 spacing vertical} {
    set cuts {}
    foreach box $boxes {
        lassign $box other kind bx0 by0 bx1 by1
        if {$other eq $net || $kind ne "wire"} continue
        if {$vertical} {
            if {$bx1 <= $x0 - $spacing || $bx0 >= $x1 + $spacing} continue
            lappend cuts [list [expr {$by0 - $spacing}] [expr {$by1 + $spacing}]]
        } else {
            if {$by1 <= $y0 - $spacing || $by0 >= $y1 + $spacing} continue
            lappend cuts [list [expr {$bx0 - $spacing}] [expr {$bx1 + $spacing}]]
        }
    }
    set start [expr {$vertical ? $y0 : $x0}]
    set end [expr {$vertical ? $y1 : $x1}]
    set best {}
    set from $start
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut c0 c1
        if {$c0 > $from && ($best eq "" || $c0 - $from > [lindex $best 1] - [lindex $best 0])} {
            set best [list $from [expr {min($c0, $end)}]]
        }
        set from [expr {max($from, $c1)}]
    }
    if {$end > $from && ($best eq "" || $end - $from > [lindex $best 1] - [lindex $best 0])} {
        set best [list $from $end]
    }
    return $best
}

# Put a via at each crossing with the net's own straps, unless one is there
# The via needs an overlap of its own size; the vias list gains each new one.
proc join_crossings {wire via width height net straps vias_name x0 y0 x1 y1} {
    upvar 1 $vias_name vias
    set placed 0
    foreach strap $straps {
        lassign $strap other kind sx0 sy0 sx1 sy1
        if {$other ne $net || $kind ne "wire"} continue
        set cx0 [expr {max($x0, $sx0)}]
        set cy0 [expr {max($y0, $sy0)}]
        set cx1 [expr {min($x1, $sx1)}]
        set cy1 [expr {min($y1, $sy1)}]
        if {$cx1 - $cx0 < $width || $cy1 - $cy0 < $height} continue
        set taken 0
        foreach existing $vias {
            lassign $existing - - vx0 vy0 vx1 vy1
            if {$vx1 > $cx0 && $vx0 < $cx1 && $vy1 > $cy0 && $vy0 < $cy1} {
                set taken 1
                break
            }
        }
        if {$taken} continue
        set x [expr {($cx0 + $cx1) / 2}]
        set y [expr {($cy0 + $cy1) / 2}]
        odb::dbSBox_create $wire $via $x $y STRIPE
        lappend vias [list $net via [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
        incr placed
    }
    return $placed
}

# Find the lanes and their VDD_RPL straps on M9
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "trf_lane"} {
        lappend lanes [$inst getBBox]
    }
}
set m9_boxes [supply_boxes $block M9]
set m8_boxes [supply_boxes $block M8]
set m7_boxes [supply_boxes $block M7]
set m8_m9_vias [lsearch -all -inline -index 1 $m8_boxes via]
set m7_m8_vias [lsearch -all -inline -index 1 $m7_boxes via]
set lane_straps [lsort -integer -index 2 [lsearch -all -inline -index 0 [lsearch -all -inline -index 1 $m9_boxes wire] VDD_RPL]]
if {[llength $lanes] != 4 || ![llength $lane_straps]} {
    error "grid_eco: expected 4 lanes with VDD_RPL straps on M9, found [llength $lanes] and [llength $lane_straps]"
}

# Find the west column's VDD straps on M9
set lanes_x0 [tcl::mathfunc::min {*}[lmap lane $lanes {$lane xMin}]]
set column_straps {}
foreach box [lsearch -all -inline -index 0 [lsearch -all -inline -index 1 $m9_boxes wire] VDD] {
    lassign $box - - bx0 by0 bx1 by1
    if {$bx1 < $lanes_x0 && $bx1 - $bx0 == $strap_width} {
        lappend column_straps $box
    }
}
if {![llength $column_straps]} {
    error "grid_eco: no VDD strap on M9 in the west column"
}

# Run VDD and VSS on M9 over the lanes and the column, strip to strip
# Over a lane, each 12.8 um of M9 holds a VDD_RPL and a VSS strap and room
# for two more. Without them the north strip's rails reach the bumps only
# along their own M8 pair from the west column, and sign-off read 4.54% of
# drop on VDD there (top-s11). The new straps take the free slots, 6.4 and
# 9.6 um east of each VDD_RPL strap, and join every M8 strap of their net.
# The column's 12.8 um pitch holds a VDD and a VSS strap and the same room,
# and its VDD drop was the die's worst (1.84% in top-s12), so it gets two
# more straps in the same way.
# Over the lanes two of every three 9.6 um slots carry VDD instead of VSS.
# The north strip's VDD comes from the south strip's bumps, 220 um away,
# while its VSS has bumps over the lanes' north ends. On top-f14, our drop
# probe read 1.24% of VDD and 0.96% of VSS with a VSS strap in every slot,
# 1.14% and 0.99% with every other one, and 1.08% and 1.09% with every third.
set slots {}
set index 0
foreach strap $lane_straps {
    set x [lindex $strap 2]
    lappend slots [list VDD [expr {$x + 6400}]] [list [expr {$index % 3 == 2 ? "VSS" : "VDD"}] [expr {$x + 9600}]]
    incr index
}
foreach strap $column_straps {
    set x [lindex $strap 2]
    lappend slots [list VDD [expr {$x + 6400}]] [list VSS [expr {$x + 9600}]]
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails [lsearch -all -inline -index 0 [lsearch -all -inline -index 1 $m8_boxes wire] $net_name]
    set y0 [tcl::mathfunc::min {*}[lmap rail $rails {lindex $rail 3}]]
    set y1 [tcl::mathfunc::max {*}[lmap rail $rails {lindex $rail 5}]]
    set wire [odb::dbSWire_create $net ROUTED]
    set straps 0
    set vias 0
    foreach slot $slots {
        lassign $slot slot_net x0
        if {$slot_net ne $net_name} continue
        set x1 [expr {$x0 + $strap_width}]

        # Line up with a strap of the net that the new one would overlap
        # Two straps a few nm apart leave steps shorter than M9's minimum
        # edge (M9.L.1, 8 markers in the trial run top-gt1).
        foreach box $m9_boxes {
            lassign $box other kind bx0 by0 bx1 by1
            if {$other ne $net_name || $kind ne "wire" || $bx1 - $bx0 != $strap_width} continue
            if {$bx1 > $x0 && $bx0 < $x1 && $bx0 != $x0} {
                set x0 $bx0
                set x1 $bx1
                break
            }
        }
        set span [clear_span $m9_boxes $net_name $x0 $y0 $x1 $y1 $spacing 1]
        if {$span eq "" || [lindex $span 1] - [lindex $span 0] < 100 * $dbu} {
            puts "grid_eco: $net_name strap at [expr {$x0 / double($dbu)}] um has no clear stretch, left out"
            continue
        }
        lassign $span sy0 sy1
        odb::dbSBox_create $wire $m9 $x0 $sy0 $x1 $sy1 STRIPE
        lappend m9_boxes [list $net_name wire $x0 $sy0 $x1 $sy1]
        incr vias [join_crossings $wire $m8_m9_via 1600 1600 $net_name $m8_boxes m8_m9_vias $x0 $sy0 $x1 $sy1]
        incr straps
    }
    puts "grid_eco: $straps $net_name straps on M9 over the lanes and the column, $vias vias to M8"
}

# Fill the column's empty M8 tracks with VDD
# The lanes' VDD_RPL straps on M8 begin at the first lane, which leaves a
# third of the west column's M8 empty. The column holds most of the top's
# cells, so those tracks carry VDD, joined to the column's VDD straps on M7
# and M9.
set net [$block findNet VDD]
set wire [odb::dbSWire_create $net ROUTED]
set rails [lsearch -all -inline -index 0 [lsearch -all -inline -index 1 $m8_boxes wire] VDD_RPL]
set column_x0 [tcl::mathfunc::min {*}[lmap box [lsearch -all -inline -index 0 [lsearch -all -inline -index 1 $m8_boxes wire] VDD] {lindex $box 2}]]
set added 0
set vias 0
foreach rail $rails {
    lassign $rail - - rx0 ry0 rx1 ry1
    set span [clear_span $m8_boxes VDD $column_x0 $ry0 [expr {$rx0 - 2 * $spacing}] $ry1 $spacing 0]
    if {$span eq "" || [lindex $span 1] - [lindex $span 0] < 20 * $dbu} continue
    lassign $span x0 x1
    odb::dbSBox_create $wire $m8 $x0 $ry0 $x1 $ry1 STRIPE
    lappend m8_boxes [list VDD wire $x0 $ry0 $x1 $ry1]
    incr vias [join_crossings $wire $m8_m9_via 1600 1600 VDD $m9_boxes m8_m9_vias $x0 $ry0 $x1 $ry1]
    incr vias [join_crossings $wire $m7_m8_via 544 1600 VDD $m7_boxes m7_m8_vias $x0 $ry0 $x1 $ry1]
    incr added
}
puts "grid_eco: $added VDD straps on M8 in the west column, $vias vias"

write_db $::env(RESULTS_DIR)/6_grid.odb
