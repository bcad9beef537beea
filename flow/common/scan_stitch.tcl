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

namespace eval trf_scan {}

proc trf_scan::stitch {} {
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
        lappend flops [list $row $key [$inst getName] $inst]
    }
    set count [llength $flops]
    if {$count < $chains} {
        error "scan_stitch: only $count scan flops for $chains chains"
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]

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
        if {$gate} {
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
        if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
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
}

trf_scan::stitch
