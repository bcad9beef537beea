# Lane floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set margin 1.0

# Sort the macros by use
set trace_buffer {}
set rename {}
set queue {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    switch -glob -- "[$master getName] [$inst getName]" {
        "fakeram_256x128 *" { lappend trace_buffer $inst }
        "fakeregfile_128x64 *queue*" { lappend queue $inst }
        "fakeregfile_128x64 *" { lappend rename $inst }
        default { error "floorplan: macro [$inst getName] of [$master getName] has no place in the lane" }
    }
}
if {[llength $trace_buffer] != 1 || [llength $rename] != 4 || [llength $queue] != 2} {
    error "floorplan: expected 1 trace buffer, 4 rename and 2 queue macros, found\
        [llength $trace_buffer], [llength $rename] and [llength $queue]"
}
puts "floorplan: trace buffer [[lindex $trace_buffer 0] getName]"
puts "floorplan: rename [lmap inst $rename {$inst getName}]"
puts "floorplan: queue [lmap inst $queue {$inst getName}]"

# Measure the synthesized cells
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Macro sizes in um
set buffer_master [[lindex $trace_buffer 0] getMaster]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
set file_master [[lindex $rename 0] getMaster]
set file_width [expr {double([$file_master getWidth]) / $dbu}]
set file_height [expr {double([$file_master getHeight]) / $dbu}]
set file_pitch [expr {$file_height + 2 * $halo_y}]
set macro_area [expr {($buffer_width + 2 * $halo_x) * ($buffer_height + 2 * $halo_y) \
    + 6 * ($file_width + 2 * $halo_x) * $file_pitch}]

# Size the core
# The columns set the lowest core. In the west, the trace buffer and two
# register files lie under a band for the output register. In the east, four
# register files lie between that band and a link channel. The centre column
# must be at least 40 um wide to take the 181 north pins at 0.192 um.
set north_band 4.0
set link_channel 10.0
set core_area [expr {$cell_area / $utilization + $macro_area}]
set west_height [expr {$buffer_height + 2 * $halo_y + 2 * $file_pitch + $north_band}]
set east_height [expr {$north_band + 4 * $file_pitch + $link_channel}]
set min_height [expr {max($west_height, $east_height)}]
set core_height [expr {max($min_height, sqrt($core_area * 2.05))}]
set min_width [expr {$buffer_width + $file_width + 2 * $halo_x + 40.0}]
set core_width [expr {max($min_width, $core_area / $core_height)}]
puts [format "floorplan: cells %.0f um2, macros with halos %.0f um2, core %.1f x %.1f um at %.0f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

# Replace the first outline with the derived one
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Place the macros in two columns, every pin edge facing the centre
# The pins of these macros lie on their west edge, so the west column is
# mirrored (MY). The trace buffer takes the southwest corner, and the output
# queue the top of both columns under the north band.
set east_x [expr {$core_x1 - $file_width}]
set queue_y [expr {$core_y1 - $north_band - $halo_y - $file_height}]
lassign $rename first second third fourth
lassign $queue west east
place_macro -macro_name [[lindex $trace_buffer 0] getName] -location [list $core_x0 $core_y0] -orientation MY
place_macro -macro_name [$west getName] -location [list $core_x0 $queue_y] -orientation MY
place_macro -macro_name [$first getName] -location [list $core_x0 [expr {$queue_y - $file_pitch}]] -orientation MY
place_macro -macro_name [$east getName] -location [list $east_x $queue_y] -orientation R0
set row 1
foreach inst [list $second $third $fourth] {
    place_macro -macro_name [$inst getName] -location [list $east_x [expr {$queue_y - $row * $file_pitch}]] -orientation R0
    incr row
}
foreach inst [concat $trace_buffer $rename $queue] {
    $inst setPlacementStatus FIRM
}

# Place the clock pin at the middle of the south edge
set die [$block getDieArea]
set middle [expr {double([$die xMax] + [$die xMin]) / 2 / $dbu}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.3} -force_to_die_boundary

# Keep the south and north pins over the centre column
set centre_x0 [expr {$core_x0 + $buffer_width + $halo_x}]
set centre_x1 [expr {$east_x - $halo_x}]
set_io_pin_constraint -region bottom:$centre_x0-$centre_x1 -pin_names {lk_valid lk_ctx* lk_data* lk_credit lk_free_valid lk_free_ctx*
    ctl_valid ctl_start ctl_ctx* ctl_base* ctl_size* idle bist_start bist_done bist_fail* rst_n
    scan_en scan_in* scan_out*}
set_io_pin_constraint -region top:$centre_x0-$centre_x1 -pin_names {rec_valid rec_ctx* rec_data* crd_count*}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192
