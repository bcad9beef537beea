# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Time with the routed parasitics and the constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(TRF_SDC)
set_propagated_clock [all_clocks]
# Each corner reads the SPEF: read once, the fast corner's hold came out 6 ps off sign-off's
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(TRF_HOLD_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(TRF_HOLD_CELLS)]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note every instance's place and master before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on the routed wires
remove_fillers
# The routed database keeps no global routes, and the repair's estimates for
# the nets it changes then fail (RSZ-0074): read the guides back first.
read_guides $::env(RESULTS_DIR)/route.guide
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
# A hold margin of 5 ps covers the difference between the flow's extraction and sign-off's
repair_timing -hold -hold_margin 5 -verbose
detailed_placement

# Take the wires off every net of a new, moved or resized instance
# The incremental router routes them again. Wires left on a moved pin would
# end short of it.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route, fill and connect
if {[dict size $touched] > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_eco.odb
