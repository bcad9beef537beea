# Floorplan and scan check

if {![info exists ::env(FLOORPLAN_DB)]} {
    puts "check_floorplan: FAIL set FLOORPLAN_DB to a placed database"
    exit 1
}
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow common unscanned.tcl]
source [file join $root scripts floorplan_measure.tcl]

set failures 0
proc fail {message} {
    incr ::failures
    puts "check_floorplan: FAIL $message"
}
proc pass {message} {
    puts "check_floorplan: ok   $message"
}
proc um {value} {
    expr {double($value) / $::dbu}
}

puts "check_floorplan: reading $::env(FLOORPLAN_DB)"
if {[catch {read_db $::env(FLOORPLAN_DB)} message]} {
    fail "cannot read the database: $message"
    exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
switch -- $design {
    trf_lane { set level lane }
    trf_top { set level top }
    default {
        fail "unknown design $design"
        exit 1
    }
}

# Read the flow settings and the locked limits
set settings [flow_settings $root $level]
set limits {}
set section ""
set toml [open [file join $root signoff $design.limits.toml]]
foreach line [split [read $toml] "\n"] {
    if {[regexp {^\s*\[+([^\]]+)\]+} $line -> section]} continue
    if {$section eq "routing" && [regexp {^\s*(\w+)\s*=\s*"([^"]*)"} $line -> name value]} {
        dict set limits $name $value
    }
}
close $toml
foreach name {MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PLACE_DENSITY} {
    if {![dict exists $settings $name]} {
        fail "flow/$level/config.mk sets no $name"
        exit 1
    }
}
foreach name {top_layer top_supply_layer} {
    if {![dict exists $limits $name]} {
        fail "signoff/$design.limits.toml has no routing $name"
        exit 1
    }
}

# Check the routing layers against the locked limits
set top_layer [dict get $limits top_layer]
set supply_layer [dict get $limits top_supply_layer]
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
    fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], the limits lock $top_layer"
} else {
    pass "MAX_ROUTING_LAYER $top_layer as locked"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
if {[llength $high_pins]} {
    fail "[llength $high_pins] signal pins above $top_layer, such as [lindex $high_pins 0]"
} else {
    pass "signal pins at or below $top_layer"
}
set high_supply 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
                incr high_supply
            }
        }
    }
}
if {$high_supply} {
    fail "$high_supply supply shapes above $supply_layer"
} else {
    pass "supply grid at or below $supply_layer"
}

# Check the utilization of the area that the macros and halos leave free
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set free_area [free_area $block $halo_x $halo_y]
set utilization [expr {[cell_area $block] / $free_area}]
set density [dict get $settings PLACE_DENSITY]
set figure [format "%.1f%% of %.0f um2 free" [expr {100 * $utilization}] [expr {$free_area / $dbu / $dbu}]]
if {$utilization > $density} {
    fail "utilization $figure is above the target density [expr {100 * $density}]%"
} else {
    pass "utilization $figure, target density [expr {100 * $density}]%"
}

# Check that no row or cell lies in a macro's halo
set crowded 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    set rows 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            incr rows
        }
    }
    set cells 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
            incr cells
        }
    }
    if {$rows || $cells} {
        fail "[$inst getName] has $rows rows and $cells cells in its halo"
        incr crowded
    }
}
if {!$crowded} {
    pass "halos of [llength $macros] macros clear"
}

# Check each macro's region and orientation
proc expect_macro {inst region orients} {
    set orient [$inst getOrient]
    if {$orient ni $orients} {
        fail "[$inst getName] is $orient, expected [join $orients { or }]"
    } elseif {!$region} {
        fail "[$inst getName] lies outside its region"
    } else {
        pass "[$inst getName] in its region, $orient"
    }
}
set near [expr {round(1.5 * $dbu)}]
if {$level eq "lane"} {
    set north_band [expr {round(10.0 * $dbu)}]
    set middle_x [expr {($core_x0 + $core_x1) / 2}]
    foreach inst $macros {
        set box [$inst getBBox]
        set master [[$inst getMaster] getName]
        set west [expr {[$box xMin] - $core_x0 <= $near}]
        set east [expr {$core_x1 - [$box xMax] <= $near}]
        set south [expr {[$box yMin] - $core_y0 <= $near}]
        set north [expr {$core_y1 - [$box yMax] <= $north_band}]
        set column [expr {$west ? "MY" : "R0"}]
        if {$master eq "fakeram_256x128"} {
            expect_macro $inst [expr {$west && $south}] MY
        } elseif {[string match *queue* [$inst getName]]} {
            expect_macro $inst [expr {($west || $east) && $north}] $column
        } else {
            expect_macro $inst [expr {($west || $east) && !$north && !$south}] $column
        }
    }
} else {
    set column_x1 [expr {$core_x0 + round(50.5 * $dbu)}]
    set lanes {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] eq "trf_lane"} {
            lappend lanes $inst
        } else {
            expect_macro $inst [expr {[$box xMax] <= $column_x1}] R0
        }
    }
    set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
    set previous_x1 $column_x1
    set lane_y0 [[[lindex $lanes 0] getBBox] yMin]
    foreach inst $lanes index {0 1 2 3} {
        set box [$inst getBBox]
        set gap [expr {([$box xMin] - $previous_x1) / double($dbu)}]
        set in_row [expr {[$box yMin] == $lane_y0 && [$box xMin] >= $previous_x1 && ($index == 0 || $gap <= 12.0)}]
        expect_macro $inst $in_row [expr {$index % 2 ? {R0 MY} : {R0}}]
        set previous_x1 [$box xMax]
    }
    set south_strip [um [expr {$lane_y0 - $core_y0}]]
    set north_strip [um [expr {$core_y1 - [[[lindex $lanes 0] getBBox] yMax]}]]
    if {$south_strip < 15.0 || $north_strip < 6.0} {
        fail [format "strips of %.1f um (south) and %.1f um (north) are too narrow" $south_strip $north_strip]
    } else {
        pass [format "south strip %.1f um, north strip %.1f um" $south_strip $north_strip]
    }
}

# Check the side of every signal pin
if {$level eq "lane"} {
    set sides {
        {rec_* north} {crd_count* north}
        {clk south} {lk_* south} {ctl_* south} {bist_* south} {scan_* south} {idle south} {rst_n south}
    }
} else {
    set sides {
        {axi_* west} {rec_* north} {crd_* north} {clk southwest}
        {pwr_* south} {tck south} {tms south} {tdi south} {tdo south} {trst_n south} {scan_* south} {rst_n south}
    }
}
set die [$block getDieArea]
set corner [expr {round(10.0 * $dbu)}]
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach entry $sides {
        if {[string match [lindex $entry 0] $name]} {
            set expected [lindex $entry 1]
            break
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend wrong "$name unplaced"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set side ""
    if {[$box yMin] <= [$die yMin]} { set side south }
    if {[$box yMax] >= [$die yMax]} { set side north }
    if {[$box xMin] <= [$die xMin]} { set side west }
    if {[$box xMax] >= [$die xMax]} { set side east }
    if {$expected eq "southwest"} {
        set ok [expr {$side in {south west} && [$box xMin] - [$die xMin] <= $corner && [$box yMin] - [$die yMin] <= $corner}]
    } else {
        set ok [expr {$expected ne "" && $side eq $expected}]
    }
    if {!$ok} {
        lappend wrong "$name on [expr {$side eq {} ? {no edge} : $side}], expected [expr {$expected eq {} ? {no pin} : $expected}]"
    }
    incr checked
}
if {[llength $wrong]} {
    fail "[llength $wrong] pins on the wrong side, such as [lrange $wrong 0 2]"
} else {
    pass "$checked pins on their sides"
}

# Check the lane clock pin and the records above their own lane
if {$level eq "lane"} {
    set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
    if {$offset > 2.0} {
        fail [format "clk is %.1f um from the middle of the south edge" $offset]
    } else {
        pass "clk at the middle of the south edge"
    }
} else {
    set astray {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^rec_data\[(\d+)\]$} $name -> bit]} {
            set index [expr {$bit / 128}]
        } elseif {[regexp {^(rec|crd)_ctx\[(\d+)\]$} $name -> kind bit]} {
            set index [expr {$bit / 4}]
        } elseif {[regexp {^(rec|crd)_valid\[(\d+)\]$} $name -> kind index]} {
        } else {
            continue
        }
        set lane_box [[lindex $lanes $index] getBBox]
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        if {[$pin_box xMin] < [$lane_box xMin] || [$pin_box xMax] > [$lane_box xMax]} {
            lappend astray $name
        }
    }
    if {[llength $astray]} {
        fail "[llength $astray] record or credit pins outside their lane's span, such as [lindex $astray 0]"
    } else {
        pass "record and credit pins above their own lanes"
    }
}

# Check that every flop but the listed ones is a scan flop
set plain {}
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan
    } elseif {[string match DFFHQN* $master]} {
        set listed 0
        foreach pattern $unscanned_patterns {
            if {[string match $pattern [$inst getName]]} {
                set listed 1
            }
        }
        if {!$listed} {
            lappend plain [$inst getName]
        }
    }
}
if {[llength $plain]} {
    fail "[llength $plain] flops not swapped to scan flops, such as [lindex $plain 0]"
} else {
    pass "$scan scan flops, every other flop listed as unscanned"
}

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
