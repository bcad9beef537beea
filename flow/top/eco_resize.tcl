# Larger drivers for the slew misses that the threshold swaps leave
#
# On top-f13 the swap stage (flow/common/eco_signoff.tcl) took place6534, a
# BUFx3, to SL for the slew at place6533/A, and that pin and four more on
# its net (three beat[57] registers of lane 0's distributor slice) still
# read 330 ps against 320 ps at SS; sign-off's electrical group failed on
# them (top-s17). This session reads the swapped database (6_eco.odb) with
# sign-off's SPEF of both corners and the SDC in the func mode, as the swap
# stage does, and takes the driver of each pin still over its slew limit,
# where it is a buffer or an inverter, to the next larger size of its
# threshold until the pin passes. A step stays only if hold through the cell
# stays above 2 ps (or its old value) and setup through it above 25 ps (or
# its old value), the swap stage's margins. A larger cell has another
# outline, so nothing is written to the database here: the choice goes to
# 6_eco_resize.txt, and the hold stage's route session (eco_hold.tcl)
# swaps the masters, legalizes those cells with its delay cells and routes
# their nets.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco.odb 6_final.sdc

# A master change with no global route in memory crashed in the swap stage
# (signal 11 in addDirtyNet), so the guides are read first.
read_guides $::env(RESULTS_DIR)/route.guide
global_route -start_incremental

# Sign-off's names for the session, as in the swap stage
set block [ord::get_db_block]
set renamed {}
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\/" $name] < 0} continue
    set plain [string map [list "\\/" /] $name]
    $object rename $plain
    if {[$object getName] ne $plain} {
        error "eco_resize: $name could not take the name $plain"
    }
    lappend renamed $object $name
}

# Sign-off's parasitics, one file a corner, then the constraints
if {![info exists ::env(TRF_ECO_PARASITICS)]} {
    error "eco_resize: TRF_ECO_PARASITICS must name sign-off's parasitics folder"
}
foreach {corner file} {slow SS.spef fast FF.spef} {
    set path [file join $::env(TRF_ECO_PARASITICS) $file]
    if {![file exists $path]} {
        error "eco_resize: no $path"
    }
    set divider [lindex [exec grep -m1 DIVIDER $path] 1]
    if {$divider eq ""} {
        error "eco_resize: no DIVIDER line in $path"
    }
    sta::set_path_divider $divider
    read_spef -corner $corner $path
    sta::set_path_divider /
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TRF_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set setup_margin 25.0
set hold_margin 2.0

namespace eval eco {}
# Worst slack of the paths through an instance's outputs (ps)
proc eco::through {cell side} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Pins over their slew limit, as the report names them
proc eco::slew_misses {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators -no_line_splits
    set report [utl::redirectStringEnd]
    set pins {}
    foreach line [split $report "\n"] {
        if {[string first VIOLATED $line] < 0} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            error "eco_resize: slew report line not read: $line"
        }
        lappend pins $pin_name
    }
    return [lsort -unique $pins]
}

# The larger sizes of a buffer or inverter at its own threshold
set sizes [dict create \
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} \
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}]
proc eco::larger {master} {
    upvar #0 sizes sizes
    if {![regexp {^((BUF|INV)x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> size kind vt]} {
        return {}
    }
    set list [dict get $sizes $kind]
    set index [lsearch -exact $list $size]
    if {$index < 0} {
        return {}
    }
    set larger {}
    foreach next [lrange $list [expr {$index + 1}] end] {
        set name ${next}_ASAP7_75t_$vt
        if {[[ord::get_db] findMaster $name] eq "NULL"} continue
        set lib_cells [get_lib_cells -quiet */$name]
        if {[llength $lib_cells] == 0 || [get_property [lindex $lib_cells 0] dont_use]} continue
        lappend larger $name
    }
    return $larger
}

# Port skew: leaf clock buffers of early port registers at a slower threshold
# Sign-off's run top-s17 read port skew 60.7 ps against 50 ps at SS on 7 of
# 340 port registers, g_clamp[2].u_north_enable/enable the earliest at
# 465 ps against a mean of 525.7 ps: the north clamp enables of lanes 2 and
# 3 hang on two leaf buffers (BUFx12 at SL) that the tree builder fed
# straight from the root of their branch. A register takes part if a path
# runs from an input port to it or from it to an output port; its clock
# arrival is the one that the SDC's port budgets use (the mean of early and
# late, as signoff's sdc.tcl measures it). The leaf buffer of each register
# earlier than the mean by more than the limit less the margin goes one
# threshold slower (SL to L to R); a step stays only if the register comes
# nearer the mean, no other port register ends farther from the mean than
# the limit less the margin (or than before, where it already was) by more
# than 0.5 ps, and
# setup and hold at the leaf's registers' inputs and through their outputs
# stay above their margins or their old values. Each step is a swap in
# place; it is listed in 6_eco_resize.txt for the hold stage, which applies
# it to the routed database without moving a wire.
set skew_limit 50.0
set skew_margin 3.0
proc eco::port_registers {} {
    set registers {}
    foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    # An output bit can have several registers behind it (its data and a
    # clamp enable), so each output takes up to 20 startpoints.
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 20 \
        -unique_paths_to_endpoint] {
        set pin [get_property $path startpoint]
        if {[get_property $pin is_port]} continue
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    return [dict keys $registers]
}
# {register {corner offset}}: each port register's clock arrival less the
# mean of all registers at that corner (ps)
proc eco::port_offsets {registers} {
    lassign [::clock_arrival::measure clk] name pins means
    set wanted [dict create]
    foreach register $registers {
        dict set wanted $register 1
    }
    set offsets [dict create]
    dict for {pin corners} $pins {
        set register [get_full_name [$pin instance]]
        if {![dict exists $wanted $register]} continue
        dict for {corner time} $corners {
            dict set offsets $register $corner [expr {($time - [dict get $means $corner]) * 1e12}]
        }
    }
    return $offsets
}
proc eco::worst_offset {offsets} {
    set worst 0.0
    dict for {register corners} $offsets {
        dict for {corner offset} $corners {
            set worst [expr {max($worst, abs($offset))}]
        }
    }
    return $worst
}
# Worst slack at the registers' data inputs or through their outputs (ps)
proc eco::registers_slack {registers where side} {
    set worst 1e9
    set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
    foreach register $registers {
        foreach pin [get_pins -quiet -of_objects $register -filter "direction == $where"] {
            if {$where eq "input" && [get_property $pin is_clock]} continue
            set slack [get_property $pin $property]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}
proc eco::guards {registers} {
    set values {}
    foreach where {input output} {
        foreach side {max min} {
            lappend values [eco::registers_slack $registers $where $side]
        }
    }
    return $values
}
set port_registers [eco::port_registers]
set offsets [eco::port_offsets $port_registers]
puts [format "eco_resize: %d port registers, %d with a clock arrival, worst offset from the mean %.1f ps" \
    [llength $port_registers] [dict size $offsets] [eco::worst_offset $offsets]]
set skew_swaps [dict create]
set bound [expr {$skew_limit - $skew_margin}]
foreach register [dict keys $offsets] {
    set early 0
    dict for {corner offset} [dict get $offsets $register] {
        if {$offset < -$bound} {
            set early 1
        }
    }
    if {!$early} continue
    set cell [get_cells -quiet $register]
    if {[llength $cell] != 1} {
        set cell [get_cells -quiet [string map {\[ \\\[ \] \\\]} $register]]
    }
    if {[llength $cell] != 1} {
        error "eco_resize: no single register $register"
    }
    set clock_pin {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend clock_pin $pin
        }
    }
    if {[llength $clock_pin] != 1} {
        error "eco_resize: no single clock pin on $register"
    }
    set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    set inst [sta::sta_to_db_inst $leaf]
    if {[dict exists $skew_swaps $inst]} continue
    set sinks [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == output"]] -filter "direction == input"]]
    while 1 {
        set master [[$inst getMaster] getName]
        if {![regexp {^((?:BUF|INV)x[0-9a-z]+)_ASAP7_75t_(SL|L)$} $master -> base vt]} break
        set next ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]
        if {[[ord::get_db] findMaster $next] eq "NULL"} break
        set before_all [eco::port_offsets $port_registers]
        set before [dict get $before_all $register]
        set guards_before [eco::guards $sinks]
        set worst_before [eco::worst_offset $before_all]
        replace_cell $leaf $next
        set after_all [eco::port_offsets $port_registers]
        set after [dict get $after_all $register]
        set guards_after [eco::guards $sinks]
        set worst_after [eco::worst_offset $after_all]
        # The register must come nearer the mean, and no port register may
        # end beyond the bound unless it was already, and then no further.
        # A slower leaf moves the mean of all registers a little later, by
        # about 0.1 ps, which 0.5 ps of tolerance lets pass; the other early
        # registers' leaves come after.
        set ok [expr {[eco::worst_offset [dict create $register $after]] < [eco::worst_offset [dict create $register $before]]}]
        dict for {other corners} $after_all {
            set now [eco::worst_offset [dict create $other $corners]]
            set was [eco::worst_offset [dict create $other [dict get $before_all $other]]]
            if {$now > max($was, $bound) + 0.5} {
                set ok 0
            }
        }
        foreach margin [list $setup_margin $hold_margin $setup_margin $hold_margin] b $guards_before a $guards_after {
            if {$a < $margin && $a < $b} {
                set ok 0
            }
        }
        puts [format "eco_resize: leaf %s %s to %s for %s: offset %s to %s ps, worst port offset %.1f to %.1f ps, sinks' slack {%s} to {%s} ps" \
            [$inst getName] $master $next $register [lmap {c o} $before {format %.1f $o}] [lmap {c o} $after {format %.1f $o}] \
            $worst_before $worst_after [lmap v $guards_before {format %.1f $v}] [lmap v $guards_after {format %.1f $v}]]
        if {!$ok} {
            replace_cell $leaf $master
            puts "eco_resize: leaf [$inst getName] kept as $master"
            break
        }
        dict set skew_swaps $inst $next
        set early 0
        foreach {corner offset} $after {
            if {$offset < -$bound} {
                set early 1
            }
        }
        if {!$early} break
    }
}
set offsets [eco::port_offsets $port_registers]
puts [format "eco_resize: %d leaf buffers swapped slower, worst port offset %.1f ps" [dict size $skew_swaps] [eco::worst_offset $offsets]]

set misses [eco::slew_misses]
puts "eco_resize: [llength $misses] pins over their slew limit: [join $misses {, }]"
set resized [dict create]
foreach pin_name $misses {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
        set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $pin_name]]
    }
    if {[llength $pin] != 1} {
        error "eco_resize: no single pin $pin_name"
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $resized $inst]} continue
        set master [[$inst getMaster] getName]
        set options [eco::larger $master]
        if {[llength $options] == 0} {
            puts "eco_resize: driver [$inst getName] ($master) of $pin_name is not a buffer or inverter with a larger size"
            continue
        }
        set hold_before [eco::through $cell min]
        set setup_before [eco::through $cell max]
        set kept $master
        foreach next $options {
            replace_cell $cell $next
            set hold_after [eco::through $cell min]
            set setup_after [eco::through $cell max]
            if {($hold_after < $hold_margin && $hold_after < $hold_before) ||
                ($setup_after < $setup_margin && $setup_after < $setup_before)} {
                puts [format "eco_resize: %s not taken to %s: hold through it %.1f to %.1f ps, setup %.1f to %.1f ps" \
                    [$inst getName] $next $hold_before $hold_after $setup_before $setup_after]
                break
            }
            set kept $next
            if {[lsearch -exact [eco::slew_misses] $pin_name] < 0} break
        }
        replace_cell $cell $kept
        if {$kept ne $master} {
            dict set resized $inst $kept
            puts [format "eco_resize: %s %s to %s for the slew at %s, hold through it %.1f to %.1f ps, setup %.1f to %.1f ps" \
                [$inst getName] $master $kept $pin_name $hold_before [eco::through $cell min] \
                $setup_before [eco::through $cell max]]
        }
    }
}
set misses [eco::slew_misses]
puts "eco_resize: [dict size $resized] drivers resized; [llength $misses] pins still over their slew limit: [join $misses {, }]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Names back, then the list for the route session
foreach {object name} $renamed {
    $object rename $name
}
set out [open $::env(RESULTS_DIR)/6_eco_resize.txt w]
dict for {inst master} [dict merge $skew_swaps $resized] {
    puts $out [list [$inst getName] $master]
}
close $out
puts "eco_resize: [dict size $skew_swaps] threshold swaps and [dict size $resized] resizes written to 6_eco_resize.txt"
