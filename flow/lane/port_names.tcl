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
set new_names [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq [$bterm getNet]} continue
    set new_name port_left_$renamed
    $net rename $new_name
    dict set new_names $name $new_name
    puts "port_names: net $name renamed $new_name, since port $name is on [[$bterm getNet] getName]"
    incr renamed
}
puts "port_names: $renamed nets renamed"

# The global route's guides under the new names
# The last timing ECO (flow/common/eco_signoff.tcl) reads the guides back
# and stopped on a name that the database no longer has (GRT-0234, net
# scan_out[0]). route.guide stays as the route wrote it, since the first
# ECO rounds of a new final stage read it before the renaming; the renamed
# copy is 6_named.guide. A section starts with the net's name and its
# guides follow between parentheses.
set in [open $::env(RESULTS_DIR)/route.guide]
set out [open $::env(RESULTS_DIR)/6_named.guide w]
set depth 0
set moved 0
while {[gets $in line] >= 0} {
    if {$line eq "("} {
        incr depth
    } elseif {$line eq ")"} {
        incr depth -1
    } elseif {$depth == 0 && [dict exists $new_names $line]} {
        set line [dict get $new_names $line]
        incr moved
    }
    puts $out $line
}
close $in
close $out
puts "port_names: 6_named.guide written with $moved of the $renamed renamed nets' sections"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
