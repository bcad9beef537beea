# Threshold-swap ECO of a level, timed on sign-off's extraction
#
# The top's final stage runs it, and the lane's final stage runs it last on
# the routed lane. The flow's own extraction (6_final.spef) and sign-off's
# differ at the top:
# on the routed top of run top-f3 the flow read hold -47.4 ps on 1,442
# endpoints and setup +6.7 ps, while sign-off (run top-s6) read hold -9.9 ps
# on 4 endpoints and setup -95.2 ps on 34. One data path
# (u_distributor/repeat_data[74] to a slot's beat[74]) took 57 ps at FF in
# the flow's view and 193 ps in sign-off's. This stage therefore reads
# sign-off's SPEF of the same database, one file for each corner, and the
# SDC in sign-off's functional mode, whose port budgets the flow's own mode
# leaves at zero for the scan ports.
#
# Every change is a swap between the kit's L, R and SL cells of one function
# and size, which share outline and pins, so no wire moves. The choice is
# written to 6_eco_swaps.txt; eco_apply.tcl applies it to the routed
# database in a session of its own, since this OpenROAD session's incremental global
# route removes the detailed wires of the nets that it touches.
#
# Setup: on each failing endpoint's worst path, cells are made faster one
# at a time, slowest stage first, and a swap stays only if the endpoint
# gains and no hold slack through the cell falls below the margin (or below
# its old value, where that was already short).
# Hold: likewise, cells are made slower, and a swap stays only if the
# endpoint gains and no setup slack through the cell falls below the margin.
# Clock gates: where a hold miss stays after its data path, the clock gate
# on the capturing register's clock path is made faster, which brings that
# gate's registers' clock earlier; it stays only if the endpoint gains, no
# setup or hold slack of the design falls below its margin or its old
# value, and none of the gate's registers takes or drives a port (port
# skew). On top-f4 the last hold miss (u_parser/entry[208] SI, -1.2 ps in
# top-s7) has no cell between its two registers, and its launching
# register is already at R.
# Slew: the driver of each pin over its limit goes to SL under the same
# hold guard.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# A swap tells the global router that the cell's nets changed; with no
# global route in memory that call crashed (signal 11 in addDirtyNet).
# A level whose final stage renamed nets after the route names its renamed
# copy of the guides (TRF_ECO_GUIDE).
read_guides [expr {[info exists ::env(TRF_ECO_GUIDE)] ? $::env(TRF_ECO_GUIDE) : "$::env(RESULTS_DIR)/route.guide"}]
global_route -start_incremental

# Names as sign-off writes them
# The tree builder's cells and nets carry an escaped slash in their names
# (clkbuf_leaf_20_u_distributor\/g_lane\[0\]...), which sign-off's SPEF
# writes as a plain one, so 1,301 drivers went unannotated. They take the
# plain form for this OpenROAD session and get their own names back before the
# swaps are listed.
# Note every instance's place and master before the swaps
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

set renamed {}
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\/" $name] < 0} continue
    set plain [string map [list "\\/" /] $name]
    $object rename $plain
    if {[$object getName] ne $plain} {
        error "eco: $name could not take the name $plain"
    }
    lappend renamed $object $name
}
puts "eco: [expr {[llength $renamed] / 2}] instances and nets renamed to sign-off's form"

# Sign-off's parasitics, one file a corner
if {![info exists ::env(TRF_ECO_PARASITICS)]} {
    error "eco: TRF_ECO_PARASITICS must name sign-off's parasitics folder"
}
foreach {corner file} {slow SS.spef fast FF.spef} {
    set path [file join $::env(TRF_ECO_PARASITICS) $file]
    if {![file exists $path]} {
        error "eco: no $path"
    }
    set divider [lindex [exec grep -m1 DIVIDER $path] 1]
    if {$divider eq ""} {
        error "eco: no DIVIDER line in $path"
    }
    sta::set_path_divider $divider
    read_spef -corner $corner $path
    sta::set_path_divider /
}
# Every driver of a net with loads must have sign-off's parasitics. The
# tree builder's dummy loads (clkload*) drive nothing and are not counted.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set listing [split [utl::redirectStringEnd] "\n"]
set unannotated {}
foreach line $listing {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {[llength $pin] != 1} {
        error "eco: unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    lappend unannotated $name
}
if {[llength $unannotated] > 0} {
    puts [join [lrange $unannotated 0 30] "\n"]
    error "eco: [llength $unannotated] drivers of nets with loads have no parasitics from sign-off's SPEF"
}
puts "eco: every driver with loads is annotated from sign-off's SPEF"

# Constraints after the parasitics
# The SDC anchors each port budget at the register nearest the mean clock
# arrival, which it chooses when it is read. Read before the SPEF, it chose
# on the flow's estimates: u_distributor/g_lane[0].u_slice/lk_data[123] at
# 304.6 ps for crd_ctx[4] on top-f6, where sign-off (top-s9) chose
# free_ctx[0] at 318.6 ps, and port paths read 14 to 20 ps off. With both
# corners loaded it takes the register nearest the mean at both, while
# sign-off takes one corner a session, so the two can still differ; the
# hold stage (eco_hold.tcl) times one corner a session.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TRF_SDC)
set_propagated_clock [all_clocks]

# Port skew: the north3 branch of the clock trunk at R
# Sign-off's run top-s10 read port skew 65.3 ps at SS against 50 on five
# registers, return_valid[3] and return_ctx[12] to [15] of
# u_record_credits, all on the trunk's north3 branch, which the trunk
# builder aimed on placement estimates. On sign-off's extraction of top-s9
# that branch's leaves came about 37 ps before those of north0 and north2
# at SS. A probe on that layout (one corner a session, sign-off's SPEF and
# SDC) with the branch's five BUFx24 at R in place of SL read the earliest
# port register at -45.5 ps (return_ctx[11], on north2) at SS and the
# latest at +46.4 ps (return_ctx[4]) at FF, against 50, with setup
# unchanged at SS; at FF it read hold misses of up to -14.6 ps on the
# crd_ctx input paths into that branch's registers, which the hold stage
# (eco_hold.tcl) mends with delay cells. Each is a swap in place, so no
# wire moves; the trunk's cells are otherwise left alone (do-not-touch).
# The lane has no trunk.
if {$::env(DESIGN_NAME) eq "trf_top"} {
    set clock_swaps {}
    foreach index {1 2 3 4 5} {
        set name trunk_branch_north3_$index
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne "BUFx24_ASAP7_75t_SL"} {
            error "eco: $name is not a BUFx24_ASAP7_75t_SL of the clock trunk"
        }
        replace_cell [get_cells $name] BUFx24_ASAP7_75t_R
        lappend clock_swaps $name
    }
    puts "eco: [llength $clock_swaps] trunk buffers of the north3 branch at R for port skew"
}

set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(TRF_HOLD_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(TRF_HOLD_CELLS)]
}

# The margins cover the difference from sign-off's own view: on the top of
# run top-s6 this script read the scan_in[12] path 20 ps better than
# sign-off did, and its worst hold 6 ps worse. A level may give its own
# setup margin (TRF_ECO_SETUP_MARGIN, ps).
set setup_margin [expr {[info exists ::env(TRF_ECO_SETUP_MARGIN)] ? double($::env(TRF_ECO_SETUP_MARGIN)) : 25.0}]
set hold_margin 2.0

namespace eval eco {}
# Worst slack over the path groups (ps). sta::worst_slack_cmd read -1,211 ps
# after one swap and +30 ps after the next in this script while no path
# group held a path under +7 ps, so the groups' own worst paths are used.
proc eco::worst {side} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The next threshold, faster (L after R, SL after L) or slower
proc eco::neighbour {master direction} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
        return ""
    }
    set order {R L SL}
    set index [lsearch $order $vt]
    incr index [expr {$direction eq "faster" ? 1 : -1}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set name ${base}_ASAP7_75t_[lindex $order $index]
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        return ""
    }
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
        return ""
    }
    if {[get_property [lindex [get_lib_cells */$name] 0] dont_use]} {
        return ""
    }
    return $name
}

# A cell may be swapped if it is a standard cell off the clock network
proc eco::swappable {cell} {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        return 0
    }
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match *_ASAP7_75t_* [$master getName]]} {
        return 0
    }
    if {[string match ICG* [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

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

# Instances on a path's data part, with the delay of their stage (ps)
proc eco::stages {path} {
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
            lappend stages [list [get_cells -of_objects $pin] $delay]
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 1 $stages]
}

# Try to mend one endpoint by swaps in one direction
# side is max (setup: faster cells, guarded by hold) or min (hold: slower
# cells, guarded by setup).
proc eco::mend {pin side} {
    upvar #0 setup_margin setup_margin hold_margin hold_margin
    set margin [expr {$side eq "max" ? $setup_margin : $hold_margin}]
    set guard [expr {$side eq "max" ? "min" : "max"}]
    set guard_margin [expr {$side eq "max" ? $hold_margin : $setup_margin}]
    set direction [expr {$side eq "max" ? "faster" : "slower"}]
    set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
    set path [lindex [find_timing_paths -path_delay $side -to $pin -group_path_count 1] 0]
    set swaps {}
    foreach stage [eco::stages $path] {
        set slack [get_property $pin $property]
        if {$slack >= $margin} break
        set cell [lindex $stage 0]
        if {![eco::swappable $cell]} continue
        set inst [sta::sta_to_db_inst $cell]
        # Walk the thresholds one step at a time while each step helps
        while 1 {
            set master [[$inst getMaster] getName]
            set next [eco::neighbour $master $direction]
            if {$next eq ""} break
            set guard_before [eco::through $cell $guard]
            set worst_guard_before [eco::worst $guard]
            replace_cell $cell $next
            set gained [expr {[get_property $pin $property] - $slack}]
            set guard_after [eco::through $cell $guard]
            set worst_guard_after [eco::worst $guard]
            set guard_ok [expr {$guard_after >= $guard_margin || $guard_after >= $guard_before}]
            set worst_ok [expr {$worst_guard_after >= min($worst_guard_before, 0.0)}]
            if {$gained <= 0.05 || !$guard_ok || !$worst_ok} {
                replace_cell $cell $master
                break
            }
            lappend swaps [list [$inst getName] $master $next [format %.1f $gained]]
            set slack [get_property $pin $property]
            if {$slack >= $margin} break
        }
    }
    return $swaps
}

# A cell's clock input: its only input (a tree buffer), or else the one
# input that its Liberty marks as a clock (a register or a clock gate)
proc eco::clock_input {cell} {
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    set found {}
    foreach pin $inputs {
        if {[get_property $pin is_clock]} {
            lappend found $pin
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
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

# The clock gates on a register's clock path, nearest first
proc eco::clock_gates {register} {
    set gates {}
    set clock_pin [eco::clock_input $register]
    if {$clock_pin eq ""} {
        return {}
    }
    set net [get_nets -quiet -of_objects $clock_pin]
    for {set depth 0} {$depth < 12 && [llength $net]} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            lappend gates $cell
        }
        set input [eco::clock_input $cell]
        if {$input eq ""} break
        set net [get_nets -quiet -of_objects $input]
    }
    return $gates
}

# The registers behind a clock gate, through the tree's buffers
proc eco::gated_registers {gate} {
    set registers {}
    set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                if {[get_property $pin is_clock] || [string match ICG* [get_property $cell ref_name]]} {
                    lappend registers $cell
                    continue
                }
                foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    lappend next [get_nets -of_objects $output]
                }
            }
        }
        set nets $next
    }
    return $registers
}

# Whether any of the registers takes an input port or drives an output port
# One path search each way for all of them.
proc eco::touches_ports {registers} {
    set inputs {}
    set outputs {}
    foreach register $registers {
        foreach pin [get_pins -quiet -of_objects $register -filter "direction == input"] {
            if {![get_property $pin is_clock]} {
                lappend inputs $pin
            }
        }
        foreach pin [get_pins -quiet -of_objects $register -filter "direction == output"] {
            lappend outputs $pin
        }
    }
    if {[llength $inputs] && [llength [find_timing_paths -from [all_inputs] -through $inputs -group_path_count 1]]} {
        return 1
    }
    if {[llength $outputs] && [llength [find_timing_paths -through $outputs -to [all_outputs] -group_path_count 1]]} {
        return 1
    }
    return 0
}

# Make the capturing register's clock gate faster for a hold miss
proc eco::mend_gate {pin} {
    upvar #0 setup_margin setup_margin hold_margin hold_margin
    set swaps {}
    set register [get_cells -of_objects $pin]
    set gates [eco::clock_gates $register]
    if {[llength $gates] == 0} {
        puts "eco: no clock gate found on the clock path of [get_full_name $register]"
    }
    foreach gate $gates {
        set inst [sta::sta_to_db_inst $gate]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set registers [eco::gated_registers $gate]
        if {[eco::touches_ports $registers]} {
            puts "eco: [get_full_name $gate] left alone: a register behind it meets a port"
            continue
        }
        # An earlier clock at the gate's registers takes setup from the
        # paths that they capture and hold from the paths that they launch.
        while {[get_property $pin slack_min] < $hold_margin} {
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} break
            set next ${base}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "SL"}]
            if {[[ord::get_db] findMaster $next] eq "NULL"} break
            set slack [get_property $pin slack_min]
            set setup_before [eco::registers_slack $registers input max]
            set hold_before [eco::registers_slack $registers output min]
            replace_cell $gate $next
            set gained [expr {[get_property $pin slack_min] - $slack}]
            set setup_after [eco::registers_slack $registers input max]
            set hold_after [eco::registers_slack $registers output min]
            if {$gained <= 0.05 || $setup_after < min($setup_before, $setup_margin) || $hold_after < min($hold_before, $hold_margin)} {
                replace_cell $gate $master
                puts [format "eco: gate %s kept as %s: gain %.1f ps, setup at its registers' inputs %.1f to %.1f ps, hold through their outputs %.1f to %.1f ps" \
                    [$inst getName] $master $gained $setup_before $setup_after $hold_before $hold_after]
                break
            }
            lappend swaps [list [$inst getName] $master $next [format %.1f $gained]]
            puts [format "eco: gate %s, %d registers, setup at their inputs %.1f to %.1f ps, hold through their outputs %.1f to %.1f ps" \
                [$inst getName] [llength $registers] $setup_before $setup_after $hold_before $hold_after]
        }
        if {[get_property $pin slack_min] >= $hold_margin} break
    }
    return $swaps
}

proc eco::failing {side margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 \
        -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
    }
    return [lsort -unique $ends]
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "eco: before, setup %.1f ps at %d endpoints under %.1f ps, hold %.1f ps at %d under %.1f ps" \
    [eco::worst max] [llength [eco::failing max $setup_margin]] $setup_margin \
    [eco::worst min] [llength [eco::failing min $hold_margin]] $hold_margin]

set log {}
foreach side {max min} {
    set margin [expr {$side eq "max" ? $setup_margin : $hold_margin}]
    for {set round 1} {$round <= 3} {incr round} {
        set ends [eco::failing $side $margin]
        if {[llength $ends] == 0} break
        set count 0
        foreach endpoint $ends {
            foreach swap [eco::mend $endpoint $side] {
                lappend log $swap
                puts "eco: [expr {$side eq "max" ? "setup" : "hold"}] [get_full_name $endpoint]: [lindex $swap 0] [lindex $swap 1] to [lindex $swap 2], [lindex $swap 3] ps"
                incr count
            }
        }
        puts [format "eco: %s round %d, %d endpoints, %d swaps, worst %.1f ps" \
            [expr {$side eq "max" ? "setup" : "hold"}] $round [llength $ends] $count [eco::worst $side]]
        if {$count == 0} break
    }
}

# Clock gates for the hold misses that the data paths could not mend
set gate_swaps 0
foreach endpoint [eco::failing min $hold_margin] {
    foreach swap [eco::mend_gate $endpoint] {
        lappend log $swap
        puts "eco: hold [get_full_name $endpoint]: clock gate [lindex $swap 0] [lindex $swap 1] to [lindex $swap 2], [lindex $swap 3] ps"
        incr gate_swaps
    }
}
puts [format "eco: %d clock gate swaps, worst hold %.1f ps" $gate_swaps [eco::worst min]]

# A driver of a pin over its slew limit goes to SL, if hold allows
utl::redirectStringBegin
report_check_types -max_slew -violators -no_line_splits
set slew_report [utl::redirectStringEnd]
set slew_swaps 0
foreach line [split $slew_report "\n"] {
    if {[string first VIOLATED $line] < 0} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        error "eco: slew report line not read: $line"
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
        set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $pin_name]]
    }
    if {[llength $pin] != 1} {
        error "eco: no single pin $pin_name"
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {![eco::swappable $cell]} continue
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        # A register's threshold moves its clock-to-output and its checks too
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
        if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
        if {[eco::neighbour [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_L}] faster] ne $faster} continue
        set hold_before [eco::through $cell min]
        replace_cell $cell $faster
        set hold_after [eco::through $cell min]
        if {$hold_after < $hold_margin && $hold_after < $hold_before} {
            replace_cell $cell $master
            puts "eco: [$inst getName] kept as $master for the slew at $pin_name: hold through it would be [format %.1f $hold_after] ps"
            continue
        }
        lappend log [list [$inst getName] $master $faster slew]
        puts [format "eco: %s %s to %s for the slew at %s, worst setup %.1f ps" [$inst getName] $master $faster $pin_name [eco::worst max]]
        incr slew_swaps
    }
}
puts "eco: $slew_swaps drivers swapped to SL for slew"

# Time again from the SPEF: the swaps leave every wire in place
foreach {corner file} {slow SS.spef fast FF.spef} {
    set path [file join $::env(TRF_ECO_PARASITICS) $file]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $path] 1]
    read_spef -corner $corner $path
    sta::set_path_divider /
}

report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -violators
puts [format "eco: after, setup %.1f ps at %d endpoints under %.1f ps, hold %.1f ps at %d under %.1f ps" \
    [eco::worst max] [llength [eco::failing max $setup_margin]] $setup_margin \
    [eco::worst min] [llength [eco::failing min $hold_margin]] $hold_margin]

# Every change must be a swap in place between thresholds
foreach {object name} $renamed {
    $object rename $name
    if {[$object getName] ne $name} {
        error "eco: [$object getName] could not take its name $name back"
    }
}
set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name]} {
        error "eco: $name is new, and a threshold-only ECO adds no cell"
    }
    set old [dict get $before $name]
    if {$old eq $now} continue
    if {[lrange $old 0 1] ne [lrange $now 0 1]} {
        error "eco: $name moved"
    }
    regsub {_ASAP7_75t_(L|R|SL)$} [lindex $old 2] {} old_cell
    regsub {_ASAP7_75t_(L|R|SL)$} [lindex $now 2] {} new_cell
    if {$old_cell ne $new_cell} {
        error "eco: $name changed from [lindex $old 2] to [lindex $now 2], not a threshold swap"
    }
    lappend swaps [list $name [lindex $now 2]]
}
if {[dict size $before] != [llength [$block getInsts]]} {
    error "eco: the cell count changed"
}
set out [open $::env(RESULTS_DIR)/6_eco_swaps.txt w]
foreach swap $swaps {
    puts $out $swap
}
close $out
puts "eco: [llength $swaps] threshold swaps written to 6_eco_swaps.txt"
