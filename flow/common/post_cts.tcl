# Timing repair after the clock tree

# Read the constraints again with the tree built
# The port budgets then count from the registers' mean clock arrival, which
# the stock flow's copy of the constraints cannot follow.
set ::clock_tree_built 1
read_sdc $::env(TRF_SDC)
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
