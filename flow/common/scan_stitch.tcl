# Scan chain stitching by location
#
# Sourced after global placement (POST_GLOBAL_PLACE_TCL), when every flop has
# a place. The SDFH flops that scan_swap.tcl made are ordered along a
# serpentine of horizontal bands across the core, and the order is cut into
# TRF_SCAN_CHAINS chains of nearly equal length. Chain k runs from the port
# scan_in[TRF_SCAN_FIRST + k] through the flops' SI pins; each SI is driven by
# the previous flop's QN, so the chains invert at every flop (ASAP7's SDFH has
# QN only). The last QN drives scan_out[TRF_SCAN_FIRST + k], directly in the
# lane, and through an AND with scan_en at the top (TRF_SCAN_GATE = 1), so
# that a top scan output is 0 outside shift.
#
# The order is written to $REPORTS_DIR/scan_chains.txt, one line a flop:
# chain, position from scan_in, instance name.
#
# After the clock tree, post_cts.tcl can stitch the chains again with the
# flops grouped by clock leaf (trf_scan::stitch 1). Neighbours on a chain then
# share a leaf, so the shift paths carry no skew, except at the few joins
# between leaves, and hold repair needs far fewer buffers.

namespace eval trf_scan {}

proc trf_scan::stitch {{by_clock 0}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set chains [expr {[info exists ::env(TRF_SCAN_CHAINS)] ? $::env(TRF_SCAN_CHAINS) : 4}]
    set first [expr {[info exists ::env(TRF_SCAN_FIRST)] ? $::env(TRF_SCAN_FIRST) : 0}]
    set gate [expr {[info exists ::env(TRF_SCAN_GATE)] ? $::env(TRF_SCAN_GATE) : 0}]
    set band_um [expr {[info exists ::env(TRF_SCAN_BAND_UM)] ? $::env(TRF_SCAN_BAND_UM) : 5.0}]
    set band [expr {int($band_um * $dbu)}]

    set scan_enable [[$block findBTerm scan_en] getNet]
    if {$scan_enable eq "NULL"} {
        error "scan_stitch: scan_en has no net"
    }

    # Collect the scan flops with their places
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![$inst isPlaced]} {
            error "scan_stitch: [$inst getName] has no place"
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {$y / $band}]
        # Serpentine: even bands west to east, odd bands east to west
        set key [expr {$row % 2 == 0 ? $x : -$x}]
        set leaf_row 0
        set leaf_key 0
        set leaf_name ""
        if {$by_clock} {
            set leaf [[$inst findITerm CLK] getNet]
            set leaf_name [$leaf getName]
            set driver [lindex [trf_scan::net_driver_xy $leaf] 0]
            set leaf_row [expr {[lindex $driver 1] / (4 * $band)}]
            set leaf_key [expr {$leaf_row % 2 == 0 ? [lindex $driver 0] : -[lindex $driver 0]}]
        }
        lappend flops [list $row $key [$inst getName] $inst $leaf_row $leaf_key $leaf_name]
    }
    set count [llength $flops]
    if {$count < $chains} {
        error "scan_stitch: only $count scan flops for $chains chains"
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    if {$by_clock} {
        set flops [lsort -index 6 $flops]
        set flops [lsort -integer -index 5 $flops]
        set flops [lsort -integer -index 4 $flops]
    }

    set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
    puts $report "# chain position instance (written by flow/common/scan_stitch.tcl)"
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($count * ($chain + 1)) / $chains}]
        set port_index [expr {$first + $chain}]

        # The chain's input
        set in_term [$block findBTerm "scan_in\[$port_index\]"]
        if {$in_term eq "NULL"} {
            error "scan_stitch: no port scan_in\[$port_index\]"
        }
        set previous [$in_term getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$port_index\]"]
            $in_term connect $previous
        }

        set position 0
        for {set index $start} {$index < $end} {incr index} {
            set inst [lindex $flops $index 3]
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            puts $report "$chain $position [$inst getName]"
            incr position
        }
        set last [lindex $flops [expr {$end - 1}] 3]

        # The chain's output
        set out_term [$block findBTerm "scan_out\[$port_index\]"]
        if {$out_term eq "NULL"} {
            error "scan_stitch: no port scan_out\[$port_index\]"
        }
        set old_net [$out_term getNet]
        if {$old_net ne "NULL"} {
            $out_term disconnect
        }
        set and_inst [$block findInst "scan_out_gate_$port_index"]
        if {$gate && $and_inst ne "NULL"} {
            set and_a [$and_inst findITerm A]
            $and_a disconnect
            $and_a connect $previous
            $out_term connect $old_net
        } elseif {$gate} {
            set and_master [$db findMaster AND2x2_ASAP7_75t_R]
            set and_inst [odb::dbInst_create $block $and_master "scan_out_gate_$port_index"]
            set out_net [odb::dbNet_create $block "scan_out_gated_$port_index"]
            [$and_inst findITerm A] connect $previous
            [$and_inst findITerm B] connect $scan_enable
            [$and_inst findITerm Y] connect $out_net
            $out_term connect $out_net
            set box [$last getBBox]
            $and_inst setLocation [$box xMin] [$box yMin]
            $and_inst setPlacementStatus PLACED
        } else {
            $out_term connect $previous
        }
        # Drop a tie cell that now drives nothing
        if {!$by_clock && $old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
            set loads 0
            set drivers {}
            foreach iterm [$old_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach driver $drivers {
                    if {[string match TIE* [[$driver getMaster] getName]]} {
                        odb::dbInst_destroy $driver
                    }
                }
                odb::dbNet_destroy $old_net
            }
        }
        puts "scan_stitch: chain $chain, scan_in\[$port_index\] to scan_out\[$port_index\], [expr {$end - $start}] flops"
        set start $end
    }
    close $report
    puts "scan_stitch: $count flops on $chains chains"
    if {$by_clock} {
        trf_scan::drop_dangling_buffers
    }
}

# Location of a net's driver
proc trf_scan::net_driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [[$iterm getInst] getLocation]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [list [$box xMin] [$box yMin]]]
    }
    return [list {0 0}]
}

# Remove buffers left driving nothing by the second stitch
# Repair before the tree may have buffered a long SI net, and that buffer
# loses its load when the SI pin moves to another net.
proc trf_scan::drop_dangling_buffers {} {
    set block [ord::get_db_block]
    set dropped 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match HB* $master]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL"} continue
            set net [$output getNet]
            # A buffer with no output net is a dummy load of the clock tree
            if {$net eq "NULL"} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr dropped
            set found 1
        }
    }
    puts "scan_stitch: $dropped buffers without loads removed"
}

if {![info exists ::trf_scan_define_only]} {
    trf_scan::stitch
}
