# Flat die in OpenSTA: the top's netlist with the lanes' linked in

set corner [check::environment CHECK_CORNER]
set mode [check::environment SIGNOFF_MODE]
if {$corner ni {slow fast} || $mode ni {func shift}} {
    check::fail "set CHECK_CORNER to slow or fast and SIGNOFF_MODE to func or shift"
    check::finish
}
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}
check::say "mode $mode, $corner corner"

# Name the inputs
set top_netlist [check::environment TOP_NETLIST]
set lane_netlist [check::environment LANE_NETLIST]
set top_spef [check::environment TOP_SPEF]
set lane_spef [check::environment LANE_SPEF]
set have_netlists [expr {[check::input "top netlist" $top_netlist] & [check::input "lane netlist" $lane_netlist]}]
set have_parasitics [expr {[check::input "top parasitics" $top_spef] & [check::input "lane parasitics" $lane_spef]}]
if {!$have_netlists} {
    check::finish
}

# Read the libraries and link the die
if {![check::read_liberty $corner]} {
    check::finish
}
foreach netlist [list $lane_netlist $top_netlist] {
    if {[catch {read_verilog $netlist} message]} {
        check::fail "cannot read $netlist: $message"
        check::finish
    }
}
if {[catch {link_design trf_top} message] || [get_cells -quiet *] eq ""} {
    check::fail "cannot link trf_top: $message"
    check::finish
}
foreach instance $lane_instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne "trf_lane" || ![get_property $cell is_hierarchical]} {
        check::fail "$instance is not a linked trf_lane netlist"
    }
}
check::say "linked trf_top with [llength [get_cells -hierarchical -quiet *]] instances"

# Annotate the parasitics
# Each SPEF is read again after the constraints, because a load that the SDC
# sets after a SPEF is timed wrongly until the SPEF is read once more. The
# SDC's reference registers are chosen on the first reading.
proc read_parasitics {top_spef lane_spef lane_instances} {
    if {[catch {read_spef $top_spef} message]} {
        check::fail "cannot read $top_spef: $message"
        return 0
    }
    foreach instance $lane_instances {
        if {[catch {read_spef -path $instance $lane_spef} message]} {
            check::fail "cannot read $lane_spef for $instance: $message"
            return 0
        }
    }
    return 1
}
if {$have_parasitics} {
    set have_parasitics [read_parasitics $top_spef $lane_spef $lane_instances]
}

# Read the project constraints with the tree built
set ::clock_tree_built 1
if {[catch {read_sdc [file join $check::root flow sdc trf_top.sdc]} message]} {
    check::fail "cannot read flow/sdc/trf_top.sdc: $message"
    check::finish
}
if {$have_parasitics} {
    set have_parasitics [read_parasitics $top_spef $lane_spef $lane_instances]
}
foreach clock {clk tck} {
    if {![get_property [get_clocks $clock] is_propagated]} {
        check::fail "$clock is not propagated"
    }
}

# Count the drivers without parasitics
if {$have_parasitics} {
    sta::with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        check::fail "report_parasitic_annotation printed no counts: $text"
    } elseif {$unannotated || $partial} {
        check::fail "$unannotated drivers without parasitics and $partial partly without"
    } else {
        check::pass "every driver annotated"
    }
} else {
    check::fail "timed without parasitics"
}
