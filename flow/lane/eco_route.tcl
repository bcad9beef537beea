# Slew and port-buffer ECO on the routed lane

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Time with the routed parasitics and the constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(TRF_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# Note every instance's place and master
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Keep the global route in memory
# The repair needs it for its estimates (RSZ-0074), and the router later
# takes every net that keeps wires as routed.
remove_fillers
read_guides $::env(RESULTS_DIR)/route.guide
global_route -start_incremental

# Repair slew and capacitance only
# Setup and hold stay with the threshold swaps already in the database. No
# margin: each new buffer makes the router take up the wires beside it, and
# the 18 buffers of a 20% margin (lane-er1) took up a scan-enable net whose
# far pin then found no access point (DRT-1231).
repair_design -slew_margin 0 -cap_margin 0

# Buffer every port that meets logic directly
# The scan stitch joined the chain ends after the ports were buffered.
# insert_buffer on a port's net crashes here (makeNewInstName), so the
# buffer is made in the database.
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set buffered 0
set input_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set inst [odb::dbInst_create $block $port_buffer port_buffer_$buffered]
    set x [$box xMin]
    set y [$box yMin]
    if {[$bterm getIoType] eq "INPUT"} {
        # An input's buffer starts at the middle of its loads: in lane-er6 it
        # started at the port, was legalized 12.7 um from it, and as the
        # HB2xp67 that hold asks for it drove its load's wire at 329 ps.
        set sx 0
        set sy 0
        foreach iterm [$net getITerms] {
            set ibox [$iterm getBBox]
            incr sx [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
            incr sy [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
        }
        set x [expr {$sx / [llength [$net getITerms]]}]
        set y [expr {$sy / [llength [$net getITerms]]}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block port_net_$buffered]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $port_net
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $port_net
    } else {
        $bterm disconnect
        $bterm connect $port_net
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $port_net
    }
    puts "eco_route: port [$bterm getName] buffered by port_buffer_$buffered"
    if {[$bterm getIoType] eq "INPUT"} {
        lappend input_buffers $inst
    }
    incr buffered
}

# Slow an input's buffer where its loads lose hold
# The buffer gives the scan flop a sharper edge than the bare port did. The
# hold cells are among the flow's unused cells (xp), so they are named here.
proc worst_load_hold {inst} {
    set worst 1e9
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
foreach inst $input_buffers {
    foreach master {BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R} {
        replace_cell [$inst getName] $master
        set worst [worst_load_hold $inst]
        if {$worst >= 5.0} break
    }
    puts [format "eco_route: %s is %s, hold at its loads %.1f ps" [$inst getName] $master $worst]
}

# Legalize the new and resized cells alone
# Every other placed cell is locked, so that no old wire ends short of a
# moved pin.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $now} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
        continue
    }
    lappend changed $inst
}
puts "eco_route: [llength $changed] cells new or changed"
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 3]
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Take the wires off the changed cells' nets
proc signal_nets {insts} {
    set nets [dict create]
    foreach inst $insts {
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    return $nets
}
set touched [signal_nets $changed]
foreach {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion

# Take the wires off the neighbours' small nets too
# An old wire beside a new cell can leave a neighbour's pin without an
# access point (DRT-1231). Their guides from the global route stay. A net
# of more than eight pins keeps its wires: in the first trial (lane-er1) a
# scan-enable branch taken up this way had to be routed again among fixed
# wires across the lane, and one of its far pins found no access point.
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set nearby {}
foreach inst $changed {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
        if {[$other_box yMax] < [$box yMin] - $row_height || [$other_box yMin] > [$box yMax] + $row_height} continue
        lappend nearby $other
    }
}
foreach {name net} [signal_nets [lsort -unique $nearby]] {
    if {[dict exists $touched $name] || [$net getSigType] eq "CLOCK"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 8} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set touched $name $net
}
puts "eco_route: [dict size $touched] nets to route again"

# Take up the wires at the pins that lost their access point before
# In an incremental route, a pin on a net that was not touched can lose its
# access point (DRT-1231), while the full route reached it. The pins that
# stopped earlier route ECOs are listed in flow/lane/access_pins.txt. Each
# pin's net, and the small nets whose pins lie within a micron of it, lose
# their wires here and keep their guides, so that the router lays them
# again around one another.
proc free_pin {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "eco_route: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no signal net"
    }
    set freed [list [$net getName]]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set reach [$block getDbUnitsPerMicron]
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach other [$block getNets] {
        if {[$other isSpecial] || [$other getSigType] eq "CLOCK"} continue
        set wire [$other getWire]
        if {$wire eq "NULL"} continue
        if {[llength [$other getITerms]] + [llength [$other getBTerms]] > 8} continue
        # A small net's wires keep close to the box of its pins
        set first 1
        foreach term [$other getITerms] {
            set term_box [$term getBBox]
            if {$first} {
                lassign [list [$term_box xMin] [$term_box yMin] [$term_box xMax] [$term_box yMax]] nx0 ny0 nx1 ny1
                set first 0
            } else {
                set nx0 [expr {min($nx0, [$term_box xMin])}]
                set ny0 [expr {min($ny0, [$term_box yMin])}]
                set nx1 [expr {max($nx1, [$term_box xMax])}]
                set ny1 [expr {max($ny1, [$term_box yMax])}]
            }
        }
        if {$first || $nx1 < $x0 || $nx0 > $x1 || $ny1 < $y0 || $ny0 > $y1} continue
        odb::dbWire_destroy $wire
        lappend freed [$other getName]
    }
    return $freed
}
proc find_pin_iterm {block pin_name} {
    foreach name [list $pin_name [string map {\\ {}} $pin_name]] {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "eco_route: no pin $pin_name in the lane"
}
set pins_file $::env(TRF_ROOT)/flow/lane/access_pins.txt
set in [open $pins_file]
while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set freed [free_pin $block [find_pin_iterm $block $line]]
    puts "eco_route: $line listed; [llength $freed] nets lose their wires: $freed"
}
close $in

# Take the wires off nets split on a pin at a gcell line
# The full route leaves some wires cut in two where a worker's edge crossed
# a pin, the inner piece starting exactly on the gcell line. A later worker
# whose edge is that line takes the pin from the piece but finds none of its
# access points inside, and stops with DRT-1231, as on the top's hold stage
# and here on u_decode/l4_reach[7] SE in signoff-m2. Every such net is
# routed again with its guides.
proc pin_shape_hit {iterm layer x y} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        return 1
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set shape_layer [$shape getTechLayer]
            if {$shape_layer eq "NULL" || [$shape_layer getName] ne $layer} continue
            set x1 [$shape xMin]
            set x2 [$shape xMax]
            set y1 [$shape yMin]
            set y2 [$shape yMax]
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            }
            set dx [expr {$x - [$box xMin]}]
            set dy [expr {$y - [$box yMin]}]
            if {$dx >= $x1 && $dx <= $x2 && $dy >= $y1 && $dy <= $y2} {
                return 1
            }
        }
    }
    return 0
}

set gcell_grid [$block getGCellGrid]
set grid_x [dict create]
foreach x [$gcell_grid getGridX] {
    dict set grid_x $x 1
}
set grid_y [dict create]
foreach y [$gcell_grid getGridY] {
    dict set grid_y $y 1
}
set split_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
        lassign [$decoder getPoint] x y
        if {[dict exists $grid_x $x] || [dict exists $grid_y $y]} {
            lappend points [list [[$decoder getLayer] getName] $x $y]
        }
    }
    if {[llength $points] == 0} continue
    set split_pin ""
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        foreach point $points {
            lassign $point layer x y
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            if {[pin_shape_hit $iterm $layer $x $y]} {
                set split_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $layer $x $y"
                break
            }
        }
        if {$split_pin ne ""} break
    }
    if {$split_pin eq ""} continue
    puts "eco_route: [$net getName] split on $split_pin, routed again"
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] $net
    incr split_nets
}
puts "eco_route: [dict size $touched] nets to route again, $split_nets of them split on a pin"

# Route the clock nets' old wires under the default rules
# The tree gave 279 clock nets a non-default rule (CTS_NDR_*, double
# spacing). The full route ended with no marker, but in this incremental
# route the router marks their old wires: a run of this stage stopped
# after its second pass (ediag) left 341 M1 and 519
# M2 spacing markers, every one between a clock net with such a rule and a
# rail or a neighbour, the same number in both passes, as in lane-er5. The
# rules are taken off in this session only; the wires stay as they are, the
# deck's own spacing holds for them, and a clock net routed here again gets
# the default width and spacing.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "eco_route: $ndr_nets nets routed under the default rules"

# Route with every net's guides kept
# The router leaves nets that still have wires alone in its first three
# passes, as in the top's hold stage (flow/top/eco_hold.tcl). A route that
# stops on another pin without access point is not started again in this
# session: in lane-er5 the second attempt began from the first one's
# wires, and its M1 spacing markers doubled (341 to 682). Add the pin to
# flow/lane/access_pins.txt and run the stage again.
set drc_report $::env(REPORTS_DIR)/6_eco_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1 -drc_report_iter_step 5 -droute_end_iter 9
if {![file exists $drc_report]} {
    error "eco_route: the detailed route wrote no report $drc_report"
}
set markers 0
set in [open $drc_report]
while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $in
if {$markers > 0} {
    error "eco_route: the detailed route left $markers markers ($drc_report)"
}
puts "eco_route: the detailed route left no marker"

# Fill, tie the supplies and save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_eco_route.odb
