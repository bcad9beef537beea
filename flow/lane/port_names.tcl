# Port names in the final lane

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

# Rename each net that bears a port's name without holding that port
# The scan stitch after the tree moves a chain's port onto the chain's new
# end, and the net that the port left keeps its name while repair buffers
# still hang on it (scan_out[0] in lane-f14, driven by wire9539). Written as
# Verilog, such a net is the port's own bit, so the port has two drivers.
set renamed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq [$bterm getNet]} continue
    set new_name port_left_$renamed
    $net rename $new_name
    puts "port_names: net $name renamed $new_name, since port $name is on [[$bterm getNet] getName]"
    incr renamed
}
puts "port_names: $renamed nets renamed"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
