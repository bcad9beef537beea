# Hold buffers on the routed top
#
# The threshold swaps of eco.tcl end where every cell of a failing hold
# path is already at R. On top-f6 one such path was left: crd_ctx[4] to
# u_record_credits/return_ctx[4] D, -3.9 ps at FF in sign-off's run top-s9,
# through two HB4xp67, a BUFx2 and an AND2x2, all at R, into a register
# whose clock arrives 100 ps after the port budget's reference register.
# This stage puts delay cells in front of such endpoints and routes the
# nets that they change.
#
# It runs in two sessions with one corner each (TRF_ECO_HOLD_STEP), as
# sign-off times one corner at a time. The fast session (select) chooses
# the endpoints and the number of cells; the slow session (route) inserts
# them, fails if an endpoint's setup slack falls under its margin, and
# routes.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco.odb

# The swaps and resizes of the resize stage (eco_resize.tcl), as instance
# and master, go onto the database first, so that both sessions time them.
# A threshold swap keeps the outline and every wire; a resized cell is
# legalized and routed with the delay cells in the route session.
set resizes {}
set resized_insts {}
set in [open $::env(RESULTS_DIR)/6_eco_resize.txt]
while {[gets $in line] >= 0} {
    lappend resizes $line
}
close $in
foreach entry $resizes {
    lassign $entry name master_name
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_hold: no instance $name or no master $master_name from the resize stage"
    }
    set old_name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(L|R|SL)$} $old_name {} old_cell
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} new_cell
    $inst swapMaster $master
    if {$old_cell ne $new_cell} {
        lappend resized_insts $inst
    }
    puts "eco_hold: $name $old_name to $master_name from the resize stage"
}

set step $::env(TRF_ECO_HOLD_STEP)
set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1 || [dict get {select fast route slow} $step] ne $corner} {
    error "eco_hold: step $step needs CORNERS = [dict get {select fast route slow} $step] alone, not $::env(CORNERS)"
}
set plan_file $::env(RESULTS_DIR)/6_eco_hold.txt
# The select session read crd_valid[3] to return_valid[3] above a 2 ps
# margin, where sign-off read +0.05 ps (top-s11), so the margin is 5 ps.
set hold_margin 5.0
set setup_margin 25.0
# The kit's delay cells at R, least delay first; the platform bars them
# (*xp*) from the flow's own repair, and they are freed for this stage only.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set max_cells 3
set block [ord::get_db_block]

# Keep the global route's view of the routed nets
# Guides must be in memory before the cells change, or the incremental
# global route has nothing to start from.
if {$step eq "route"} {
    set_routing_layers -signal M2-M7 -clock M5-M7
    read_guides $::env(RESULTS_DIR)/route.guide
    global_route -start_incremental
}

# Take sign-off's names for the session
# As in eco.tcl: the tree builder's escaped slashes are plain in sign-off's
# SPEF.
set renamed {}
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\/" $name] < 0} continue
    set plain [string map [list "\\/" /] $name]
    $object rename $plain
    lappend renamed $object $name
}

# Read sign-off's parasitics of this corner
set spef [file join $::env(TRF_ECO_PARASITICS) [dict get {fast FF.spef slow SS.spef} $corner]]
if {![file exists $spef]} {
    error "eco_hold: no $spef"
}
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
if {$divider eq ""} {
    error "eco_hold: no DIVIDER line in $spef"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Constraints after the parasitics
# The SDC places each port budget at the register of mean clock arrival,
# which it finds when it is read. Read before the SPEF, as in eco.tcl, it
# chose u_distributor/g_lane[0].u_slice/lk_data[123] at 304.6 ps for
# crd_ctx[4] where sign-off chose free_ctx[0] at 318.6 ps, and the path
# read -17.9 ps against sign-off's -3.9 ps.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TRF_SDC)
set_propagated_clock [all_clocks]

# Check that every loaded driver is annotated
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set listing [split [utl::redirectStringEnd] "\n"]
set unannotated 0
foreach line $listing {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {[llength $pin] != 1} {
        error "eco_hold: unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    incr unannotated
}
if {$unannotated > 0} {
    error "eco_hold: $unannotated drivers of nets with loads have no parasitics from sign-off's SPEF"
}
foreach cell $hold_cells {
    unset_dont_use [get_lib_cells */$cell]
}

proc pin_of {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
        set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $pin_name]]
    }
    if {[llength $pin] != 1} {
        error "eco_hold: no pin $pin_name"
    }
    return $pin
}

proc endpoint_slack {pin_name side} {
    set paths [find_timing_paths -path_delay $side -to [pin_of $pin_name]]
    if {[llength $paths] == 0} {
        error "eco_hold: no $side path to $pin_name"
    }
    return [get_property [lindex $paths 0] slack]
}

# Put one cell of each listed master in front of one endpoint
# Each cell goes at the endpoint's register; the router's nets are judged by
# the slow session's check and by sign-off, since the new nets carry no
# extracted parasitics here.
proc add_cells {pin_name masters tag} {
    set pin [pin_of $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    set location [[$iterm getInst] getLocation]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xy [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
    set names {}
    for {set index 0} {$index < [llength $masters]} {incr index} {
        # The cell takes its name inside the load's module, so it is found
        # as the one new instance
        set block [ord::get_db_block]
        set before [dict create]
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
        }
        set name eco_hold_${tag}_$index
        insert_buffer -buffer_cell [lindex $masters $index] -load_pins $pin -location $xy \
            -buffer_name $name -net_name ${name}_net
        set added {}
        foreach inst [$block getInsts] {
            if {![dict exists $before [$inst getName]]} {
                lappend added [$inst getName]
            }
        }
        if {[llength $added] != 1} {
            error "eco_hold: insert_buffer at $pin_name added [llength $added] instances"
        }
        lappend names [lindex $added 0]
    }
    return $names
}

# Select: endpoints under the margin, and how many cells each needs
if {$step eq "select"} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max $hold_margin] {
        set pin [get_full_name [get_property $path endpoint]]
        if {[lsearch -exact $endpoints $pin] < 0} {
            lappend endpoints $pin
        }
    }
    set out [open $plan_file w]
    set tag 0
    foreach pin $endpoints {
        set before [endpoint_slack $pin min]
        # One cell more at a time, each tried from the least delay up, so
        # that the endpoint takes the fewest and smallest cells that meet
        # the margin
        set masters {}
        set slack $before
        while {$slack < $hold_margin} {
            if {[llength $masters] == $max_cells} {
                error "eco_hold: $pin holds $slack ps after $max_cells cells"
            }
            set added [lindex [add_cells $pin [list [lindex $hold_cells 0]] ${tag}x[llength $masters]] 0]
            set master [lindex $hold_cells 0]
            set slack [endpoint_slack $pin min]
            foreach bigger [lrange $hold_cells 1 end] {
                if {$slack >= $hold_margin} break
                replace_cell [get_cells $added] $bigger
                set master $bigger
                set slack [endpoint_slack $pin min]
            }
            lappend masters $master
        }
        puts "eco_hold: $pin hold $before ps, cells [join $masters {, }], then $slack ps"
        puts $out [list $pin $masters]
        incr tag
    }
    close $out
    puts "eco_hold: [llength $endpoints] endpoints under $hold_margin ps at $corner"
    exit
}

# Route: insert the planned cells under the setup guard
set plan {}
set in [open $plan_file]
while {[gets $in line] >= 0} {
    lappend plan $line
}
close $in
if {[llength $plan] == 0 && [llength $resized_insts] == 0} {
    foreach {object name} $renamed {
        $object rename $name
    }
    puts "eco_hold: no endpoint under $hold_margin ps and no resized cell, nothing routed"
    write_db $::env(RESULTS_DIR)/6_eco_hold.odb
    exit
}
set new_cells {}
set tag 0
foreach entry $plan {
    lassign $entry pin masters
    set before [endpoint_slack $pin max]
    set names [add_cells $pin $masters $tag]
    set after [endpoint_slack $pin max]
    puts "eco_hold: $pin setup $before ps, $after ps with [join $masters {, }]"
    if {$after < $setup_margin} {
        error "eco_hold: setup at $pin would fall to $after ps"
    }
    lappend new_cells {*}$names
    incr tag
}
puts "eco_hold: [llength $new_cells] cells for [llength $plan] endpoints: [join $new_cells {, }]"

# Names back
foreach {object name} $renamed {
    $object rename $name
}

# Legalize the new and resized cells alone
remove_fillers
set changed {}
foreach inst $resized_insts {
    $inst setPlacementStatus PLACED
    lappend changed $inst
}
foreach name $new_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_hold: no instance $name"
    }
    $inst setPlacementStatus PLACED
    lappend changed $inst
}
set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] >= 0} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}
foreach inst $changed {
    puts "eco_hold: [$inst getName] placed at [$inst getLocation]"
}

# Take the wires off the nets of the new and resized cells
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
global_route -end_incremental

# Take the wires off nets split on a pin at a gcell line
# The first route leaves some wires cut in two where a worker's edge crossed
# a pin, the inner piece starting exactly on the gcell line. A later worker
# whose edge is that line takes the pin from the piece but finds none of its
# access points inside, and stops with DRT-1231. On top-f16 this hit
# u_fetch/outstanding[83] D and outstanding[49] SE (long M2 pins of SDFHx1)
# far from every changed cell, so every such net is routed again instead.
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
    puts "eco_hold: [$net getName] split on $split_pin, routed again"
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] $net
    incr split_nets
}
puts "eco_hold: [dict size $touched] nets to route again, $split_nets of them split on a pin"

# Guides of one net from the global route's file
proc restore_guides {block net} {
    set tech [[$block getDataBase] getTech]
    set file [open $::env(RESULTS_DIR)/route.guide]
    set name [$net getName]
    set found 0
    while {[gets $file line] >= 0} {
        if {$line ne $name} continue
        gets $file line
        while {[gets $file line] >= 0 && $line ne ")"} {
            lassign $line x1 y1 x2 y2 layer
            set guide_layer [$tech findLayer $layer]
            odb::dbGuide_create $net $guide_layer $guide_layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
            incr found
        }
        break
    }
    close $file
    return $found
}

# Every net keeps its guides
# The router takes nets that still have wires as routed and leaves them in
# its first three passes (incremental mode), so that only the nets above
# are routed again; it ends after the first pass that leaves no marker. On
# top-f6 an earlier form of this stage cleared every other net's guides and
# ran the router with its output captured; it had not ended after an hour
# on 8 threads and was stopped, without a line to show where it was.
foreach {name net} $touched {
    if {[llength [$net getGuides]] == 0} {
        puts "eco_hold: net $name has no guides; [restore_guides $block $net] read from the route's file"
    }
}

# Route
set drc_report $::env(REPORTS_DIR)/6_eco_hold_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1 -drc_report_iter_step 5 -droute_end_iter 7
if {![file exists $drc_report]} {
    error "eco_hold: the detailed route wrote no report $drc_report"
}

# Count the markers left
set markers 0
set in [open $drc_report]
while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $in
if {$markers > 0} {
    error "eco_hold: the detailed route left $markers markers ($drc_report)"
}
puts "eco_hold: the detailed route left no marker"

# Fill and tie the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_eco_hold.odb
