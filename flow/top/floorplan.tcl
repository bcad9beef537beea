# Top floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set margin 1.0
set column_width 50.0
set channel 8.0
set north_strip 8.0

proc by_name {insts} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}

proc bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Find the lanes and the column's macros
set lanes {}
set memories {}
foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] {
        trf_lane { lappend lanes $inst }
        fakeram7_64x256 { lappend memories $inst }
    }
}
set lanes [by_name $lanes]
set memories [by_name $memories]
if {[llength $lanes] != 4 || [llength $memories] != 2} {
    error "floorplan: expected 4 lanes and 2 column macros, found [llength $lanes] and [llength $memories]"
}
puts "floorplan: lanes [lmap inst $lanes {$inst getName}]"
puts "floorplan: column macros [lmap inst $memories {$inst getName}]"

set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

# Size the south strip from its east-west wires
# Under lane 0 the strip carries the R bus (256 data, 7 id, 2 response and the
# last bit) towards the repeater, the spread of lane 0's link, and the control
# and status wires of the three lanes further east, on M4 and M6 at 70% use.
set link_wires 0
set control_wires 0
foreach mterm [$lane_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set name [$mterm getName]
    if {[string match {lk_valid} $name] || [string match {lk_ctx*} $name] || [string match {lk_data*} $name]} {
        incr link_wires
    } elseif {![string match {rec_*} $name] && ![string match {crd_count*} $name] && $name ne "clk"} {
        incr control_wires
    }
}
set strip_wires [expr {266 + $link_wires + 3 * $control_wires}]
set m4_pitch [expr {double([[$tech findLayer M4] getPitch]) / $dbu}]
set m6_pitch [expr {double([[$tech findLayer M6] getPitch]) / $dbu}]
set tracks_per_um [expr {0.7 * (1.0 / $m4_pitch + 1.0 / $m6_pitch)}]
set south_strip [expr {ceil($strip_wires / $tracks_per_um)}]
puts [format "floorplan: south strip %d wires (link %d, control %d a lane) over %.1f tracks/um is %.0f um" \
    $strip_wires $link_wires $control_wires $tracks_per_um $south_strip]

# Replace the first outline with the column, four lanes and the strips
set core_width [expr {$column_width + $channel + 4 * $lane_width + 3 * $channel + $channel}]
set core_height [expr {$south_strip + $lane_height + $north_strip}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: lane %.1f x %.1f um, core %.1f x %.1f um" $lane_width $lane_height $core_width $core_height]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Place the lanes in a row east of the column, on the south strip
set lane_x [expr {$core_x0 + $column_width + $channel}]
set lane_y [expr {$core_y0 + $south_strip}]
foreach inst $lanes {
    place_macro -macro_name [$inst getName] -location [list $lane_x $lane_y] -orientation R0
    $inst setPlacementStatus FIRM
    set lane_x [expr {$lane_x + $lane_width + $channel}]
}

# Keep top cells out of the channels east of each lane
# A cell there could reach the rest of the top only across a lane, where no
# horizontal routing layer is free. The blockages are soft, since the channel
# rows keep their tap and end cells.
foreach inst $lanes {
    set box [$inst getBBox]
    set channel_x0 [expr {double([$box xMax]) / $dbu}]
    set channel_x1 [expr {min($channel_x0 + $channel, $core_x1)}]
    create_blockage -soft -region [list $channel_x0 [expr {double([$box yMin]) / $dbu}] $channel_x1 \
        [expr {double([$box yMax]) / $dbu}]]
}

# Place the descriptor and fetch-state macros mid-column, pins west
# They sit against the column's east side, so that the fetch logic lies between
# their pins and the AXI pins, and the TAP and MBIST logic below them.
set memory_master [[lindex $memories 0] getMaster]
set memory_width [expr {double([$memory_master getWidth]) / $dbu}]
set memory_height [expr {double([$memory_master getHeight]) / $dbu}]
set memory_x [expr {$core_x0 + $column_width - $memory_width}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]
lassign $memories upper lower
place_macro -macro_name [$upper getName] -location [list $memory_x [expr {$middle_y + 1.0}]] -orientation R0
place_macro -macro_name [$lower getName] -location [list $memory_x [expr {$middle_y - 1.0 - $memory_height}]] -orientation R0
foreach inst $memories {
    $inst setPlacementStatus FIRM
}

# Place the clock pin at the southwest corner
place_pin -pin_name clk -layer M5 -location [list [expr {$core_x0 + 2.0}] 0] -pin_size {0.024 0.3} \
    -force_to_die_boundary

# Put the AXI port on the west edge
set_io_pin_constraint -region left:* -pin_names {axi_*}

# Put each lane's records and credits above its own record pins
# A lane's scan chains enter and leave under its own south pins.
foreach inst $lanes index {0 1 2 3} {
    set north_x0 1e9
    set north_x1 -1e9
    set south_x0 1e9
    set south_x1 -1e9
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        set box [$iterm getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        if {[string match {rec_*} $name] || [string match {crd_count*} $name]} {
            set north_x0 [expr {min($north_x0, $x)}]
            set north_x1 [expr {max($north_x1, $x)}]
        } elseif {[string match {scan_*} $name]} {
            set south_x0 [expr {min($south_x0, $x)}]
            set south_x1 [expr {max($south_x1, $x)}]
        }
    }
    set records [concat [list "rec_valid\[$index\]" "crd_valid\[$index\]"] \
        [bits rec_ctx [expr {4 * $index}] [expr {4 * $index + 3}]] \
        [bits crd_ctx [expr {4 * $index}] [expr {4 * $index + 3}]] \
        [bits rec_data [expr {128 * $index}] [expr {128 * $index + 127}]]]
    # Widen the region to a 0.25 um pitch, since the lane packs its own north pins closer
    set north_middle [expr {($north_x0 + $north_x1) / 2}]
    set north_half [expr {max(($north_x1 - $north_x0) / 2, 0.125 * [llength $records])}]
    set_io_pin_constraint -region top:[expr {$north_middle - $north_half}]-[expr {$north_middle + $north_half}] \
        -pin_names $records
    set chains [concat [bits scan_in [expr {4 * $index}] [expr {4 * $index + 3}]] \
        [bits scan_out [expr {4 * $index}] [expr {4 * $index + 3}]]]
    set_io_pin_constraint -region bottom:[expr {$south_x0 - 2.0}]-[expr {$south_x1 + 2.0}] -pin_names $chains
}

# Put power handshake, test access, reset and the top's chains under the column
set column_pins [concat {rst_n pwr_off_req pwr_good tck tms tdi tdo trst_n scan_en} \
    [bits scan_in 16 19] [bits scan_out 16 19]]
set_io_pin_constraint -region bottom:[expr {$core_x0 + 5.0}]-[expr {$core_x0 + $column_width}] -pin_names $column_pins

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192
