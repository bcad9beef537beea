# Utilization, channels, strips and outline

source [file join [file dirname [info script]] common.tcl]
source [file join $check::root scripts floorplan_measure.tcl]
check::begin check_floorplan_figures

proc um {value dbu} {
    expr {double($value) / $dbu}
}

# Measure the utilization of each level, at synthesis and at the stage given
foreach {level design stage_variable synth_variable} {
    lane trf_lane LANE_DB LANE_SYNTH_DB
    top trf_top TOP_DB TOP_SYNTH_DB
} {
    set block [check::read_database "$level database" [check::environment $stage_variable]]
    if {$block eq ""} continue
    if {[$block getName] ne $design} {
        check::fail "$level database holds [$block getName], not $design"
        continue
    }
    set blocks($level) $block
    set dbu [$block getDbUnitsPerMicron]
    set settings [flow_settings $check::root $level]
    set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
    set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
    set free [free_area $block $halo_x $halo_y]
    check::say [format "%s: core %.1f x %.1f um, %.0f um2 free of macros and their halos" $level \
        [um [[$block getCoreArea] dx] $dbu] [um [[$block getCoreArea] dy] $dbu] [expr {$free / $dbu / $dbu}]]

    # Judge the synthesized cells over the free area
    set synth [check::read_database "$level synthesized database" [check::environment $synth_variable]]
    if {$synth ne ""} {
        set synth_dbu [$synth getDbUnitsPerMicron]
        set synth_area 0.0
        foreach inst [$synth getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [check::physical_only $master]} continue
            set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight]}]
        }
        set synth_area [expr {$synth_area / $synth_dbu / $synth_dbu * $dbu * $dbu}]
        check::say [format "%s: synthesized cells %.0f um2" $level [expr {$synth_area / $dbu / $dbu}]]
        check::at_most "$level utilization at synthesis" [expr {100.0 * $synth_area / $free}] start_utilization_pct %
    }

    # Judge the cells of the stage against the placement density, as the floorplan check does
    set density [expr {100.0 * [dict get $settings PLACE_DENSITY]}]
    set utilization [expr {100.0 * [cell_area $block] / $free}]
    set text [format "%s utilization at %s %.1f %%, at most the placement density %.1f %%" $level \
        [file rootname [file tail [check::environment $stage_variable]]] $utilization $density]
    if {$utilization > $density} {
        check::fail $text
    } else {
        check::pass $text
    }
}

# Measure the lane row, channels and strips of the top
if {[info exists blocks(top)]} {
    set block $blocks(top)
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set lanes {}
    set column_x1 [$core xMin]
    foreach inst [$block getInsts] {
        switch -- [[$inst getMaster] getName] {
            trf_lane { lappend lanes $inst }
            fakeram7_64x256 { set column_x1 [expr {max($column_x1, [[$inst getBBox] xMax])}] }
        }
    }
    set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
    if {[llength $lanes] != 4} {
        check::fail "the top holds [llength $lanes] trf_lane instances, not 4"
    }
    if {[llength $lanes]} {
        set names [lmap inst $lanes {$inst getName}]
        check::say "lanes $names"
        check::say [format "west channel, column macros to %s, %.2f um" [lindex $names 0] \
            [um [expr {[[[lindex $lanes 0] getBBox] xMin] - $column_x1}] $dbu]]
        foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
            set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}] $dbu]
            check::at_most "channel [$west getName] to [$east getName]" $width channel_um um 2
        }
        check::say [format "east channel, %s to the core edge, %.2f um" [lindex $names end] \
            [um [expr {[$core xMax] - [[[lindex $lanes end] getBBox] xMax]}] $dbu]]
        set south 1e12
        set north 1e12
        foreach inst $lanes {
            set south [expr {min($south, [[$inst getBBox] yMin] - [$core yMin])}]
            set north [expr {min($north, [$core yMax] - [[$inst getBBox] yMax])}]
        }
        check::at_least "south strip" [um $south $dbu] south_strip_um um 2
        check::at_least "north strip" [um $north $dbu] north_strip_um um 2
    }

    # Judge the outline: about 2:1 is read as a ratio that rounds to 2
    set die [$block getDieArea]
    set ratio [expr {double([$die dx]) / [$die dy]}]
    set bound [check::limit outline_ratio]
    set text [format "outline %.1f x %.1f um, %.2f:1, about %s:1" [um [$die dx] $dbu] [um [$die dy] $dbu] $ratio $bound]
    if {round($ratio) != $bound} {
        check::fail $text
    } else {
        check::pass $text
    }
}

check::finish
