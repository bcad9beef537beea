# After the top's clock tree: strong clock buffers onto via stack pairs
# (flow/top/clock_snap.tcl), far test-clock sinks onto a leaf buffer of their
# own, then the steps that both levels share, whose timing repair and
# legalization then work around the fixed buffers.

source [file join [file dirname [info script]] clock_snap.tcl]
trf_snap::run

# Far sinks of the test clock's leaves
# The tree builder clusters the TAP's flops with the reset synchronizer and
# tdo flop by the south end of the west column, about 78 um from their leaf
# buffers by the rest of the TAP. Those three sinks read 56.4 ps (top-s15)
# and 67.1 ps (top-s16) of clock slew at TT against 60 ps, and 57.0 ps with
# placement estimates after the tree (top-c12). Each leaf of the tck tree
# whose sinks lie farther than trf_far_limit um from its driver gives those
# sinks a copy of the driver, fed from the driver's input net and placed at
# their middle. tck runs at 50 MHz, so the added skew counts only for hold,
# which the repair below mends.
set trf_far_limit 30.0

# Nets below a port's net, through buffers and inverters, that drive at
# least one other cell
proc trf_far_leaves {net} {
    set leaves {}
    set queue [list $net]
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

proc trf_far_sinks {port limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "post_cts: no net on port $port"
    }
    set leaves [trf_far_leaves [$bterm getNet]]
    set index 0
    foreach leaf $leaves {
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} continue
        set master [$driver getMaster]
        if {![string match BUF* [$master getName]]} continue
        set feed ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set feed [$iterm getNet]
            }
        }
        if {$feed eq ""} continue
        set dbox [$driver getBBox]
        set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
        set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
        set far {}
        set sx 0
        set sy 0
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} continue
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($x - $dx) + abs($y - $dy) > $limit * $dbu} {
                lappend far $iterm
                incr sx $x
                incr sy $y
            }
        }
        if {[llength $far] == 0} continue
        set name "trf_far_clkbuf_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "trf_far_clk_$index"]
        $net setSigType CLOCK
        foreach iterm [$buffer getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} continue
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $feed
            }
        }
        set n [llength $far]
        $buffer setLocation [expr {$sx / $n - [$master getWidth] / 2}] [expr {$sy / $n}]
        $buffer setPlacementStatus PLACED
        set names {}
        foreach iterm $far {
            $iterm connect $net
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        puts "post_cts: $n far sinks of [$leaf getName] on $name ([$master getName]): $names"
        incr index
    }
    puts "post_cts: $index far-sink buffers on the $port tree"
}

trf_far_sinks tck $trf_far_limit
source [file join [file dirname [info script]] .. common post_cts.tcl]
