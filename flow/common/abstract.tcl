# Timing view and abstract

source $::env(SCRIPTS_DIR)/util.tcl
set view_corner $::env(CORNERS)
set stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set design $::env(DESIGN_NAME)
puts "abstract: $design from $stage at the $view_corner corner"

# Load one corner and the lane
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the constraints without port drivers
# write_timing_model would count the clock port's driver into every arc.
set ::env(LANE_VIEW) 1
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(TRF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
    # The routed block: its extracted parasitics
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    estimate_parasitics -placement
}

# Write the timing view, and the abstract once
set view_dir [expr {[info exists ::env(TRF_VIEW_DIR)] ? $::env(TRF_VIEW_DIR) : $::env(RESULTS_DIR)}]
set_clock_latency -source 0 [all_clocks]
write_timing_model $view_dir/${design}_$view_corner.lib
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
puts "abstract: wrote ${design}_$view_corner.lib"
