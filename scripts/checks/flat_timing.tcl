# Flat setup and hold of the die, one mode and corner

source [file join [file dirname [info script]] common.tcl]
check::begin flat_timing_[check::environment SIGNOFF_MODE]_[check::environment CHECK_CORNER]
source [file join $check::root scripts checks flat_design.tcl]

# Set the port paths apart
# The SDC's port delays count from the register nearest the mean clock
# arrival. In the flat die that mean takes in the lanes' registers, so the
# reference and every port budget move with them; sign-off times the ports
# against the top's own registers. Only the die's own paths are judged here,
# and the ports' worst slack is printed.
foreach {clock label} [array get ::clock_arrival::chosen] {
    check::say "port reference [lindex [split $clock ,] 1] for [lindex [split $clock ,] 0]"
}
group_path -name ports -from [all_inputs]
group_path -name ports -to [all_outputs]

# Judge the worst slack of each check and report the total
foreach {check side} {setup max hold min} {
    set worst ""
    set port_worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {[string first / [lindex $ends 0]] < 0 || [string first / [lindex $ends 1]] < 0} {
            if {$port_worst eq "" || $slack < $port_worst} {
                set port_worst $slack
            }
        } elseif {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set total [total_negative_slack -$side]
    check::say [format "%s TNS %.1f ps, ports included" $check $total]
    if {$port_worst ne ""} {
        check::say [format "%s WNS of the port paths %.1f ps, judged by sign-off" $check $port_worst]
    }
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        check::fail "$check: no constrained path between registers (worst slack $worst)"
        continue
    }
    check::at_least "$check WNS" $worst slack_ps ps
}

# Keep the worst endpoints in the report
foreach side {max min} {
    sta::with_output_to_variable text \
        "report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end -digits 1"
    foreach line [split [string trim $text] "\n"] {
        check::say "  $line"
    }
}

check::finish
