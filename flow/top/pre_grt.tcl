# Routed lane's abstract
# The top is placed and clocked against the abstract written from the lane's
# tree. The routed lane's abstract has the same pins, but its obstructions
# on M1 to M6 begin at x = 1.003 um in the lane's own frame, not 1.026, and
# the top routed against the tree's abstract left four spacing faults on M2,
# M4 and M5 beside u_lane0 and u_lane1 (top-s6). The lanes take the routed
# lane's master here, so that the router sees the obstructions that the
# layout holds.
#
# The pins are compared as the union of their rectangles: the routed lane's
# abstract gives each M6 supply strap in 19 abutting pieces
# (flow/common/abstract.tcl), the tree's in one.

# Join rectangles of one layer that abut or overlap along a row of equal
# bottom and top edges, then along a column of equal left and right edges
proc trf_merge_boxes {boxes} {
    foreach pass {row column} {
        if {$pass eq "row"} {
            set key {0 2 4}
            set low 1
            set high 3
        } else {
            set key {0 1 3}
            set low 2
            set high 4
        }
        set groups [dict create]
        foreach box $boxes {
            dict lappend groups [lmap index $key {lindex $box $index}] $box
        }
        set boxes {}
        dict for {group members} $groups {
            set members [lsort -integer -index $low $members]
            set current [lindex $members 0]
            foreach box [lrange $members 1 end] {
                if {[lindex $box $low] <= [lindex $current $high]} {
                    if {[lindex $box $high] > [lindex $current $high]} {
                        lset current $high [lindex $box $high]
                    }
                } else {
                    lappend boxes $current
                    set current $box
                }
            }
            lappend boxes $current
        }
    }
    return [lsort $boxes]
}

proc trf_lane_master_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$mterm getName] [trf_merge_boxes $boxes]]
    }
    return [lsort $pins]
}

proc trf_use_routed_lane {} {
    if {![info exists ::env(TRF_ROUTED_LANE_LEF)] || ![file exists $::env(TRF_ROUTED_LANE_LEF)]} {
        error "pre_grt: TRF_ROUTED_LANE_LEF does not name the routed lane's abstract"
    }
    set db [ord::get_db]
    set block [ord::get_db_block]
    # Read a copy, since read_lef names the library after the file
    # The copy is deleted again: KLayout's GDS merge reads every LEF beside
    # the final DEF, and a second trf_lane there stops it (top-f6).
    set lib [$db findLib trf_lane_routed]
    if {$lib eq "NULL"} {
        set copy_dir [file join $::env(OBJECTS_DIR) routed_lane]
        set copy [file join $copy_dir trf_lane_routed.lef]
        file mkdir $copy_dir
        file copy -force $::env(TRF_ROUTED_LANE_LEF) $copy
        read_lef -library $copy
        file delete -force $copy_dir
        set lib [$db findLib trf_lane_routed]
    }
    set routed [$lib findMaster trf_lane]
    if {$routed eq "NULL"} {
        error "pre_grt: $::env(TRF_ROUTED_LANE_LEF) holds no trf_lane"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne "trf_lane" || $master eq $routed} continue
        if {[$master getWidth] != [$routed getWidth] || [$master getHeight] != [$routed getHeight]
            || [trf_lane_master_pins $master] ne [trf_lane_master_pins $routed]} {
            error "pre_grt: the routed lane's abstract differs from [$inst getName]'s in size or pins"
        }
        if {![$inst swapMaster $routed]} {
            error "pre_grt: [$inst getName] did not take the routed lane's master"
        }
        incr swapped
    }
    puts "pre_grt: $swapped lanes on the routed lane's abstract ($::env(TRF_ROUTED_LANE_LEF))"
    if {$swapped != 4} {
        error "pre_grt: $swapped lanes swapped, not 4"
    }
}
trf_use_routed_lane

# Top global-route layers
# The tree is built against M5's resistance. Left to the global router, clock
# nets run on M2 and M3 at 36 to 46 ohm/um, and hold at global route was
# 150 ps worse than after the tree.
set_routing_layers -signal M2-M7 -clock M5-M7

# Scan outputs: each chain's AND gate beside its port
# The first stitch (after global placement) puts a chain's AND gate at the
# chain's last flop and the placement's repair buffers the gate's output
# along the way to the port. The stitch by clock leaf after the tree
# (post_cts.tcl) gives the chain another last flop and leaves the gate and
# those buffers where they were: in top-g4 scan_out[19] ran from its last
# flop at (122.8, 228.7) um east to the gate at (412.4, 230.3) um and back
# south-west to its port at (50.4, 0.0) um, 900 um of wire, and missed
# setup by 1,077 ps after global route. Here each gate moves to its port,
# the buffers between the chain's last flop, the gate and the port come out,
# the gate's enable input joins the scan_en port's own net, and repair_design
# buffers the new, shorter route before the global route.
set ::trf_scan_define_only 1
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

namespace eval trf_scan_out {}

# The net on a buffer chain's input side, and the buffers passed
proc trf_scan_out::through_buffers {net} {
    set buffers {}
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match HB* $master]} break
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    return [list $net $buffers]
}

proc trf_scan_out::move_gates {} {
    set block [ord::get_db_block]
    foreach name {TRF_SCAN_CHAINS TRF_SCAN_FIRST TRF_SCAN_GATE} {
        if {![info exists ::env($name)]} {
            error "pre_grt: $name is not set"
        }
    }
    if {!$::env(TRF_SCAN_GATE)} return
    set enable [[$block findBTerm scan_en] getNet]
    if {$enable eq "NULL"} {
        error "pre_grt: scan_en has no net"
    }
    for {set chain 0} {$chain < $::env(TRF_SCAN_CHAINS)} {incr chain} {
        set index [expr {$::env(TRF_SCAN_FIRST) + $chain}]
        set port [$block findBTerm "scan_out\[$index\]"]
        set gate [$block findInst "scan_out_gate_$index"]
        if {$port eq "NULL" || $gate eq "NULL"} {
            error "pre_grt: scan_out\[$index\] or its gate scan_out_gate_$index is missing"
        }
        # Output side: the port's net back to the gate
        set gate_out [[$gate findITerm Y] getNet]
        lassign [trf_scan_out::through_buffers [$port getNet]] net buffers
        if {$net ne $gate_out} {
            error "pre_grt: scan_out\[$index\] is not driven by its gate through buffers"
        }
        if {[llength $buffers] > 0} {
            $port disconnect
            $port connect $gate_out
        }
        set removed [llength $buffers]
        # Input side: the enable pin traces back to scan_en, the other to the chain
        set chain_pin NULL
        set enable_pin NULL
        foreach pin {A B} {
            set iterm [$gate findITerm $pin]
            lassign [trf_scan_out::through_buffers [$iterm getNet]] root buffers
            if {$root eq $enable} {
                set enable_pin $iterm
            } else {
                set chain_pin $iterm
                set chain_root $root
                incr removed [llength $buffers]
            }
        }
        if {$chain_pin eq "NULL" || $enable_pin eq "NULL"} {
            error "pre_grt: scan_out_gate_$index has no chain input or no scan_en input"
        }
        $chain_pin disconnect
        $chain_pin connect $chain_root
        $enable_pin disconnect
        $enable_pin connect $enable
        # Beside the port, for the legalizer to settle
        set box [$port getBBox]
        $gate setLocation [$box xMin] [$box yMin]
        $gate setPlacementStatus PLACED
        puts "pre_grt: scan_out_gate_$index to its port at\
            [format %.2f [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}]] um,\
            chain input on [$chain_root getName], $removed buffers off its route"
    }
    trf_scan::drop_dangling_buffers
}

# Buffer every port that meets logic directly
# Sign-off asks for a buffer between a port and the logic behind it; the
# scan outputs' AND gates above drive their ports directly. insert_buffer on
# a port's net crashed in the ECO stage (makeNewInstName), so the buffer is
# made in the database, as there, and placed at the port for the legalizer.
proc trf_scan_out::buffer_ports {} {
    set block [ord::get_db_block]
    set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
    set buffered 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        # Hold repair's delay cells count as buffers, and a tie cell's
        # constant output needs none
        set bare 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match TIE* $master]} {
                set bare 0
                break
            }
            if {![string match BUF* $master] && ![string match HB* $master]} {
                set bare 1
            }
        }
        if {!$bare} continue
        set box [$bterm getBBox]
        set inst [odb::dbInst_create $block $port_buffer port_buffer_grt_$buffered]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        set port_net [odb::dbNet_create $block port_net_grt_$buffered]
        # The buffer's input is on the old net in both directions: an input
        # port keeps that net and its loads move on, an output port moves on
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $port_net
            }
        } else {
            $bterm disconnect
            $bterm connect $port_net
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $port_net
        puts "pre_grt: port [$bterm getName] buffered by port_buffer_grt_$buffered"
        incr buffered
    }
    puts "pre_grt: $buffered ports buffered"
}

trf_scan_out::move_gates
trf_scan_out::buffer_ports
if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
repair_design -verbose
detailed_placement
check_placement -verbose
report_checks -path_delay max -to [get_ports scan_out*] -format end -group_path_count 4
