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
# A driver whose net reaches no load (the tree builder's dummy loads, clkload*)
# carries no parasitics and times nothing: it is counted apart.
if {$have_parasitics} {
    sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        check::fail "report_parasitic_annotation printed no counts: [string range $text 0 200]"
    } else {
        set loaded {}
        set dangling 0
        set unparsed {}
        # A driver is printed with one space ahead of it; a partly annotated
        # driver's loads without parasitics follow it with two.
        foreach line [split $text "\n"] {
            if {[string trim $line] eq "" || [string match Found* $line] || [string match "  *" $line]} {
                continue
            }
            set name [string trim $line]
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            if {$pin eq ""} {
                lappend unparsed $name
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            set loads {}
            if {$net ne ""} {
                set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            }
            if {$loads eq ""} {
                incr dangling
            } else {
                lappend loaded $name
            }
        }
        set listed [expr {[llength $loaded] + $dangling + [llength $unparsed]}]
        if {$listed != $unannotated + $partial} {
            check::fail "report_parasitic_annotation counted [expr {$unannotated + $partial}] drivers and listed $listed"
        } elseif {[llength $unparsed]} {
            check::fail "[llength $unparsed] unannotated drivers not found by name, first [lindex $unparsed 0]"
        } elseif {[llength $loaded]} {
            check::fail "[llength $loaded] drivers with loads without parasitics (first [lindex $loaded 0]), $dangling with no load"
        } else {
            check::pass "every driver with a load annotated ($dangling drivers with no load, such as clkload*, have none)"
        }
    }
} else {
    check::fail "timed without parasitics"
}
