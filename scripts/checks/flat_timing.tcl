# Flat setup and hold of the die, one mode and corner

source [file join [file dirname [info script]] common.tcl]
check::begin flat_timing_[check::environment SIGNOFF_MODE]_[check::environment CHECK_CORNER]
source [file join $check::root scripts checks flat_design.tcl]

# Judge the worst slack of each check and report the total
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        check::fail "$check: no constrained path (worst slack $worst)"
        continue
    }
    check::say [format "%s TNS %.1f ps" $check $total]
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
