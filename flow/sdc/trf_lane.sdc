# Lane partition constraints (ps, fF)

# Mode from sign-off, or the flow's own
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set clk_period [expr {$mode eq "shift" ? 10000 : 1000}]

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they take 10% on either side.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Scan enable
if {$mode eq "func"} {
    # Hold scan_en low in functional mode, so that only capture paths are timed.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Hold scan_en high in shift mode, so that every scan flop takes SI.
    set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads
# The timing views are written without drivers, because the top times its own.
if {![info exists ::env(LANE_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link, control and credits from top registers
set from_top [get_ports {rst_n lk_valid lk_ctx lk_data ctl_* bist_start crd_count}]
set_input_delay {*}$outside -max 200 $from_top
set_input_delay {*}$outside -min 0 $from_top

# FIFO and word credits, idle and memory-test status into the top
set to_top [get_ports {lk_credit lk_free_* idle bist_done bist_fail}]
set_output_delay {*}$outside -max 200 $to_top
set_output_delay {*}$outside -min 0 $to_top

# Records through the north clamps to the top's ports
set_output_delay {*}$outside -max 550 [get_ports rec_*]
set_output_delay {*}$outside -min 0 [get_ports rec_*]

# Scan
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
