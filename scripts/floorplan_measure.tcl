# Floorplan measurements

# Read the exported settings of flow/LEVEL/config.mk
proc flow_settings {root level} {
    set settings {}
    set config [open [file join $root flow $level config.mk]]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
    return $settings
}

# Area of the core that the macros and their halos leave free, in dbu squared
proc free_area {block halo_x halo_y} {
    set core [$block getCoreArea]
    set core_x0 [$core xMin]
    set core_y0 [$core yMin]
    set core_x1 [$core xMax]
    set core_y1 [$core yMax]
    set kept_out 0.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {max($core_x0, [$box xMin] - $halo_x)}]
        set y0 [expr {max($core_y0, [$box yMin] - $halo_y)}]
        set x1 [expr {min($core_x1, [$box xMax] + $halo_x)}]
        set y1 [expr {min($core_y1, [$box yMax] + $halo_y)}]
        set kept_out [expr {$kept_out + double($x1 - $x0) * ($y1 - $y0)}]
    }
    expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $kept_out}
}

# Area of the standard cells, fillers aside, in dbu squared
proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}
