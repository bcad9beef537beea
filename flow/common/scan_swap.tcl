# Scan flop swap

source [file join [file dirname [info script]] unscanned.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each DFFHQN for the SDFH of its drive and threshold
# SDFH keeps QN as the inverse of the selected input, so the function does not
# change while scan_en is 0. SI is tied to the flop's own QN until the chains
# are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} continue
    set unscanned 0
    foreach pattern $unscanned_patterns {
        if {[string match $pattern $name]} {
            set unscanned 1
        }
    }
    if {$unscanned} {
        lappend kept $name
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavor for $name"
    }
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_qn]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $output
    incr swapped
}

puts "scan_swap: $swapped flops swapped to SDFH, [llength $kept] kept off the chains"
foreach name [lsort $kept] {
    puts "scan_swap:   kept $name"
}
