# Constraints of each mode

source [file join [file dirname [info script]] common.tcl]
check::begin check_sdc_modes

# Load one level's netlist
set level [check::environment SDC_LEVEL]
set config [check::environment SDC_CONFIG]
if {$level ni {trf_lane trf_top} || $config ni {view func shift}} {
    check::fail "SDC_LEVEL must be trf_lane or trf_top and SDC_CONFIG view, func or shift"
    check::finish
}
set sdc [check::environment SDC_FILE]
if {$sdc eq ""} {
    set sdc [file join $check::root flow sdc $level.sdc]
}
set netlist [check::environment SDC_NETLIST]
if {![check::input netlist $netlist] || ![check::input constraints $sdc] || ![check::read_liberty slow]} {
    check::finish
}
foreach path [check::environment SDC_LIBERTY] {
    if {![check::input Liberty $path] || [catch {read_liberty $path} message]} {
        check::fail "cannot read the Liberty $path"
        check::finish
    }
}
if {[catch {read_verilog $netlist; link_design $level} message]} {
    check::fail "cannot link $level from $netlist: $message"
    check::finish
}

# Read the constraints as the timing views or sign-off read them
unset -nocomplain ::env(LANE_VIEW) ::env(SIGNOFF_MODE)
if {$config eq "view"} {
    set ::env(LANE_VIEW) 1
} else {
    set ::env(SIGNOFF_MODE) $config
}
set ::clock_tree_built 0
if {[catch {read_sdc $sdc} message]} {
    check::fail "cannot read $sdc: $message"
    check::finish
}
set written [file join $check::root build checks sdc_${level}_$config.sdc]
file mkdir [file dirname $written]
write_sdc $written
set file [open $written]
set text [read $file]
close $file
check::say "$level as read for $config, written to $written"

# Judge the drivers, the clock period and the scan enable
set drivers [regexp -all -line {^set_driving_cell} $text]
if {$config eq "view"} {
    if {$drivers} {
        check::fail "$drivers port drivers in the constraints of the timing views"
    } else {
        check::pass "no port driver in the constraints of the timing views"
    }
    check::finish
}
if {$drivers} {
    check::pass "$drivers port drivers in the $config mode"
} else {
    check::fail "no port driver in the $config mode"
}
set period [expr {$config eq "shift" ? 10000.0 : 1000.0}]
if {[regexp -line {^create_clock -name clk -period ([0-9.]+)} $text -> found] && $found == $period} {
    check::pass "clk period $found ps in the $config mode"
} else {
    check::fail "clk period is not $period ps in the $config mode"
}
set held [expr {$config eq "shift" ? 1 : 0}]
if {[regexp -line "^set_case_analysis $held \\\[get_ports \\{scan_en\\}\\\]" $text]} {
    check::pass "scan_en held at $held in the $config mode"
} else {
    check::fail "scan_en is not held at $held in the $config mode"
}
check::finish
