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

# Each SRAM then gets a leaf buffer of its own: a copy of the chosen leaf's
# driver, fed from that driver's input net and placed at the macro's clock
# pins, so that the macro pins' load and the wire into the macro column stay
# off the leaf's flops. On the lane hung straight on their leaves (lane-f12),
# the seven leaves that carried the 13 SRAM clock pins were the only ones
# whose flops broke the 60 ps clock slew limit at TT (99.0 ps in lane-s9);
# a copy of the lane given such buffers by a route ECO (lane-er9) read
# 39.4 ps at worst. Here the timing repair below sees them and mends the
# hold misses that the earlier macro clock brings.
proc trf_sram_buffer {block leaf index pins} {
    set driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        return ""
    }
    set master [$driver getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
        return ""
    }
    set feed ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set feed [$iterm getNet]
        }
    }
    if {$feed eq ""} {
        return ""
    }
    set name "trf_sram_clkbuf_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "trf_sram_clk_$index"]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "POWER" || [$mterm getSigType] eq "GROUND"} continue
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isInputSignal]} {
            $iterm connect $feed
        }
    }
    # Beside the first clock pin, just outside the macro on the pin's side;
    # the legalizer below finds the nearest free site
    set first [lindex $pins 0]
    set pin_box [$first getBBox]
    set macro_box [[$first getInst] getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [$master getWidth]
    if {$px - [$macro_box xMin] <= [$macro_box xMax] - $px} {
        set x [expr {[$macro_box xMin] - $width}]
    } else {
        set x [$macro_box xMax]
    }
    $buffer setLocation $x $py
    $buffer setPlacementStatus PLACED
    foreach pin $pins {
        $pin connect $net
    }
    return $buffer
}

if {[info exists ::trf_sram_clocks]} {
    set block [ord::get_db_block]
    set leaf_cache [dict create]
    # Pins by macro and clock net, in the order first met
    set groups [dict create]
    foreach entry $::trf_sram_clocks {
        lassign $entry inst_name pin net_name
        dict lappend groups [list $inst_name $net_name] $pin
    }
    set index 0
    dict for {key pin_names} $groups {
        lassign $key inst_name net_name
        set inst [$block findInst $inst_name]
        set root [$block findNet $net_name]
        if {$root eq "NULL"} {
            error "post_cts: clock net $net_name of $inst_name is gone"
        }
        if {![dict exists $leaf_cache $net_name]} {
            dict set leaf_cache $net_name [trf_leaf_nets $root]
        }
        set pins {}
        foreach pin $pin_names {
            lappend pins [$inst findITerm $pin]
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
        set buffer ""
        if {$best ne $root} {
            set buffer [trf_sram_buffer $block $best $index $pins]
        }
        if {$buffer eq ""} {
            foreach pin $pins {
                $pin connect $best
            }
            puts "post_cts: $inst_name $pin_names on [$best getName]"
        } else {
            puts "post_cts: $inst_name $pin_names on [$buffer getName] ([[$buffer getMaster] getName]), a copy of the driver of [$best getName]"
            incr index
        }
    }
    puts "post_cts: $index SRAM leaf buffers added"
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
