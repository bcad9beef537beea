# Hand-off constraints of one mode

source $::env(SCRIPTS_DIR)/util.tcl

# Load the routed block
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the constraints in the mode that sign-off gives
# The port budgets follow the mean clock arrival, so they are read on the routed tree.
set ::clock_tree_built 1
read_sdc $::env(TRF_SDC)
set_propagated_clock [all_clocks]

# Write them out resolved
write_sdc $::env(TRF_HANDOFF_SDC)
puts "handoff: wrote $::env(TRF_HANDOFF_SDC) in mode $::env(SIGNOFF_MODE)"
