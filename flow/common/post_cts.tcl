# After the clock tree: SRAM clocks, then timing repair

# Hang each SRAM clock pin on the nearest leaf of its register tree
# A leaf is a net below the pin's old clock net, reached through the tree's
# buffers, that drives at least one flop or clock gate. Distance counts from
# the leaf's driver to the pin.
proc trf_leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc trf_net_driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [$box xMin] [$box yMin]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {}
}

if {[info exists ::trf_sram_clocks]} {
    set block [ord::get_db_block]
    set leaf_cache [dict create]
    foreach entry $::trf_sram_clocks {
        lassign $entry inst_name pin net_name
        set inst [$block findInst $inst_name]
        set root [$block findNet $net_name]
        if {$root eq "NULL"} {
            error "post_cts: clock net $net_name of $inst_name/$pin is gone"
        }
        if {![dict exists $leaf_cache $net_name]} {
            dict set leaf_cache $net_name [trf_leaf_nets $root]
        }
        set box [$inst getBBox]
        set px [$box xMin]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set best $root
        set best_distance -1
        foreach leaf [dict get $leaf_cache $net_name] {
            set xy [trf_net_driver_xy $leaf]
            if {$xy eq ""} continue
            set distance [expr {abs([lindex $xy 0] - $px) + abs([lindex $xy 1] - $py)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        [$inst findITerm $pin] connect $best
        puts "post_cts: $inst_name/$pin on [$best getName]"
    }
}

# Stitch the chains again by clock leaf, where the level asks for it
if {[info exists ::env(TRF_SCAN_BY_CLOCK)] && $::env(TRF_SCAN_BY_CLOCK)} {
    set ::trf_scan_define_only 1
    source [file join [file dirname [info script]] scan_stitch.tcl]
    trf_scan::stitch 1
}

# Read the constraints again with the tree built
# The port budgets then count from the registers' mean clock arrival, which
# the stock flow's copy of the constraints cannot follow.
set ::clock_tree_built 1
read_sdc $::env(TRF_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Free the delay cells for hold repair, where the level asks for it
# The platform bars every xp cell, the HB delay cells among them, and a
# buffer then mends only about 15 ps of hold.
if {[info exists ::env(TRF_HOLD_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(TRF_HOLD_CELLS)]
}

# Repair and legalize
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
