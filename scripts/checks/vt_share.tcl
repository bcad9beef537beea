# SLVT share of the lane, the top and the die

source [file join [file dirname [info script]] common.tcl]
check::begin check_vt

# Count standard cells by threshold, leaving out physical-only cells and macros
proc count_cells {level block} {
    set counts {L 0 R 0 SL 0 physical 0 macros 0 lanes 0}
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr counts macros
            if {[$master getName] eq "trf_lane"} {
                dict incr counts lanes
            }
        } elseif {[check::physical_only $master]} {
            dict incr counts physical
        } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> threshold]} {
            dict incr counts $threshold
        } else {
            lappend unknown [$master getName]
        }
    }
    if {[llength $unknown]} {
        check::fail "$level: [llength $unknown] cells of no known threshold, such as [lindex [lsort -unique $unknown] 0]"
    }
    set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    dict set counts cells $cells
    if {$cells == 0} {
        check::fail "$level: no standard cells"
        return $counts
    }
    check::say [format "%s: %d cells, LVT %d, RVT %d, SLVT %d; %d physical-only and %d macros left out" \
        $level $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
        [dict get $counts physical] [dict get $counts macros]]
    check::at_most "$level SLVT share" [expr {100.0 * [dict get $counts SL] / $cells}] slvt_pct %
    return $counts
}

# Count each level
check::say "physical-only cells are those of LEF class CORE SPACER (fillers, decaps), CORE WELLTAP (taps),\
CORE ANTENNACELL and ENDCAP"
set levels {}
foreach {level design variable} {lane trf_lane LANE_DB top trf_top TOP_DB} {
    set block [check::read_database "$level database" [check::environment $variable]]
    if {$block eq ""} continue
    if {[$block getName] ne $design} {
        check::fail "$level database holds [$block getName], not $design"
        continue
    }
    dict set levels $level [count_cells $level $block]
}

# Count the die as the top and its lanes
if {[dict exists $levels lane] && [dict exists $levels top]} {
    set lanes [dict get $levels top lanes]
    if {$lanes != 4} {
        check::fail "the top holds $lanes trf_lane instances, not 4"
    }
    set cells [expr {[dict get $levels top cells] + $lanes * [dict get $levels lane cells]}]
    set slvt [expr {[dict get $levels top SL] + $lanes * [dict get $levels lane SL]}]
    check::say "die: $cells cells, SLVT $slvt, as the top and $lanes lanes"
    if {$cells > 0} {
        check::at_most "die SLVT share" [expr {100.0 * $slvt / $cells}] slvt_pct %
    }
} else {
    check::fail "the die share needs both databases"
}

check::finish
