# Global-route demand per tile

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round(2.16 * $dbu)}]
set die [$block getDieArea]
set columns [expr {([$die xMax] - [$die xMin] + $tile - 1) / $tile}]
set rows [expr {([$die yMax] - [$die yMin] + $tile - 1) / $tile}]
puts "congestion: $columns x $rows tiles of [expr {double($tile) / $dbu}] um"

# Count the tracks of each direction in a tile
set capacity {0 0.0 1 0.0}
set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level < $low || $level > $high} continue
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    dict set capacity $horizontal [expr {[dict get $capacity $horizontal] + double($tile) / [$layer getPitch]}]
}

# Count the nets that each tile carries in each direction
# A net's guide on a layer marks one track of that layer in every tile that
# it covers.
set demand [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {[$layer getRoutingLevel] < $low} continue
        set box [$guide getBox]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        for {set x [expr {([$box xMin] - [$die xMin]) / $tile}]} {$x * $tile < [$box xMax] - [$die xMin]} {incr x} {
            for {set y [expr {([$box yMin] - [$die yMin]) / $tile}]} {$y * $tile < [$box yMax] - [$die yMin]} {incr y} {
                dict incr demand "$x $y $horizontal"
            }
        }
    }
}

# Write each tile's use of its horizontal and vertical tracks
set out [open $::env(RESULTS_DIR)/congestion.csv w]
puts $out "x_um,y_um,horizontal,vertical"
set tile_um [expr {double($tile) / $dbu}]
for {set y 0} {$y < $rows} {incr y} {
    for {set x 0} {$x < $columns} {incr x} {
        set h [expr {[dict exists $demand "$x $y 1"] ? [dict get $demand "$x $y 1"] : 0}]
        set v [expr {[dict exists $demand "$x $y 0"] ? [dict get $demand "$x $y 0"] : 0}]
        puts $out [format "%.2f,%.2f,%.3f,%.3f" [expr {$x * $tile_um}] [expr {$y * $tile_um}] \
            [expr {$h / [dict get $capacity 1]}] [expr {$v / [dict get $capacity 0]}]]
    }
}
close $out
puts "congestion: wrote $::env(RESULTS_DIR)/congestion.csv"
