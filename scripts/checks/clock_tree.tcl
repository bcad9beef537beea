# Clock insertion and skew

source [file join [file dirname [info script]] common.tcl]
check::begin check_clock

# Load the flat die, or one level from its database
set database [check::environment CLOCK_DB]
set ::env(CHECK_CORNER) slow
set ::env(SIGNOFF_MODE) func
if {$database eq ""} {
    set scope die
    source [file join $check::root scripts checks flat_design.tcl]
} else {
    if {[info commands ::ord::get_db] eq ""} {
        check::fail "CLOCK_DB needs openroad, not sta"
        check::finish
    }
    if {![check::input database $database] || ![check::read_liberty slow]} {
        check::finish
    }
    foreach path [check::environment CLOCK_LIBERTY] {
        if {![check::input "Liberty" $path] || [catch {read_liberty $path} message]} {
            check::fail "cannot read the Liberty $path"
            check::finish
        }
    }
    if {[catch {read_db $database} message]} {
        check::fail "cannot read $database: $message"
        check::finish
    }
    set scope [[ord::get_db_block] getName]
    if {$scope ni {trf_lane trf_top}} {
        check::fail "$database holds $scope, neither trf_lane nor trf_top"
        check::finish
    }
    set ::clock_tree_built 1
    if {[catch {read_sdc [file join $check::root flow sdc $scope.sdc]} message]} {
        check::fail "cannot read flow/sdc/$scope.sdc: $message"
        check::finish
    }

    # Estimate the wires as the flow does, unless the level's SPEF is given
    set spef [check::environment CLOCK_SPEF]
    if {$spef ne ""} {
        if {![check::input parasitics $spef] || [catch {read_spef $spef} message]} {
            check::fail "cannot read the parasitics $spef"
            check::finish
        }
    } else {
        source [file join [check::environment FLOW_HOME] platforms asap7 setRC.tcl]
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        check::say "parasitics estimated from placement, clock wires on M5"
    }
    check::say "one level, $scope, func mode at the slow corner"
}

# Find the active edge of each register cell from its clock-to-output arc
proc active_edge {pin cell} {
    global edges
    if {![info exists edges($cell)]} {
        set edges($cell) ""
        foreach edge [get_timing_edges -from $pin] {
            if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
                set edges($cell) [[lindex [$edge timing_arcs] 0] from_edge_name]
                break
            }
        }
    }
    return $edges($cell)
}

# Gather the clock arrival of every register and macro clock pin
# Lane abstracts at the top are entry points, not sinks. Clock gates are
# left out, as they are nodes of the tree.
array set arrivals {}
set gates 0
array set other_clocks {}
set unknown {}
set unreached {}
foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    set name [get_full_name $pin]
    if {$cell eq "trf_lane"} continue
    if {[get_property $inst is_clock_gate]} {
        incr gates
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set clock [expr {"clk" in $clocks ? "clk" : [lindex $clocks 0]}]
    set edge [active_edge $pin $cell]
    if {$edge eq ""} {
        lappend unknown $name
        continue
    }
    set arrival [get_property $pin arrival_max_$edge]
    if {$clock eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unreached $name
        continue
    }
    set arrival [expr {$arrival - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
    if {$clock ne "clk"} {
        lappend other_clocks($clock) $arrival
        continue
    }
    set group top
    if {[regexp {^(u_lane\d+)/} $name -> lane]} {
        set group $lane
    } elseif {$scope eq "trf_lane"} {
        set group lane
    }
    lappend arrivals($group) $arrival
    set macro [expr {[get_property $inst is_macro] || [get_property $inst is_memory]}]
    lappend kinds($group,[expr {$macro ? "macro" : "register"}]) $name
}
if {[llength $unknown]} {
    check::fail "[llength $unknown] clock pins without a clock-to-output arc, such as [lindex $unknown 0]"
}
if {[llength $unreached]} {
    check::fail "[llength $unreached] clock pins without a clock arrival, such as [lindex $unreached 0]"
}
if {$gates} {
    check::say "$gates clock-gate pins left out as nodes of the tree"
}

# Find each lane's entry: the first cells on its clk net
# A lane alone is measured from there too, so that the driver that its SDC
# puts on the clk port does not count into the lane's own insertion.
set entry_nets {}
if {$scope eq "die"} {
    foreach lane [array names arrivals u_lane*] {
        dict set entry_nets $lane $lane/clk
    }
} elseif {$scope eq "trf_lane"} {
    dict set entry_nets lane clk
} else {
    foreach inst [get_cells -quiet -filter "ref_name == trf_lane" *] {
        set entry([get_full_name $inst]) [get_property [get_pins [get_full_name $inst]/clk] arrival_max_rise]
    }
}
dict for {lane net} $entry_nets {
    set first {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net]] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
            lappend first [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $first]} {
        check::fail "$net reaches no cell"
        continue
    }
    set entry($lane) [tcl::mathfunc::min {*}$first]
}

# Report and judge each level
set all {}
foreach group [lsort [array names arrivals]] {
    set values $arrivals($group)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set registers [expr {[info exists kinds($group,register)] ? [llength $kinds($group,register)] : 0}]
    set macros [expr {[info exists kinds($group,macro)] ? [llength $kinds($group,macro)] : 0}]
    check::say [format "%s: %d register and %d macro clock pins, arrival %.1f to %.1f ps, skew %.1f ps" \
        $group $registers $macros $low $high [expr {$high - $low}]]
    if {[info exists entry($group)]} {
        check::say [format "%s: clk enters at %.1f ps" $group $entry($group)]
        check::at_most "$group own insertion" [expr {$high - $entry($group)}] lane_insertion_ps ps
    }
    lappend all {*}$values
}
if {![llength $all]} {
    check::fail "no clock pin reached by clk"
    check::finish
}

# Judge the trunk to the lane pins
set lanes [array names entry u_lane*]
if {[llength $lanes]} {
    set trunk [tcl::mathfunc::max {*}[lmap lane $lanes {set entry($lane)}]]
    check::at_most "trunk to the farthest lane pin" $trunk trunk_ps ps
} elseif {$scope ne "trf_lane"} {
    check::fail "no lane clock pin found"
}

# Judge the die, or the level alone
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
check::at_most "$scope worst insertion" $high insertion_ps ps
check::at_most "$scope skew" [expr {$high - $low}] skew_ps ps

# Report the other clocks
foreach clock [lsort [array names other_clocks]] {
    set values $other_clocks($clock)
    check::say [format "%s: %d clock pins, arrival %.1f to %.1f ps (not judged)" $clock [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

check::finish
