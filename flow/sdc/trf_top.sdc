# Top-level constraints (ps, fF)

# Mode from sign-off, or the flow's own
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set clk_period [expr {$mode eq "shift" ? 10000 : 1000}]

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they take 10% on either side.
set macro_cells [get_lib_cells */fakeram7_64x256]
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

# Time scan_en in the flow against the shift period
# scan_en changes only between shift and capture, which run at 100 MHz, and it
# reaches every scan flop of the die. Sign-off sets it by case analysis in both
# modes, so this bound applies to the flow's own runs alone.
if {$mode eq "flow"} {
    set_max_delay 9000 -from [get_ports scan_en]
}

# Port drivers and loads
# The timing views are written without drivers, because their reader times its own.
if {![info exists ::env(LANE_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tap_outside [at_mean_arrival tck]

# AXI4 read master, west edge
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata axi_rid axi_rresp axi_rlast}]
set_input_delay {*}$outside -max 400 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set axi_outputs [get_ports {axi_arvalid axi_araddr axi_arid axi_arlen axi_rready}]
set_output_delay {*}$outside -max 400 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Records and credit returns, north edge
set_output_delay {*}$outside -max 450 [get_ports rec_*]
set_output_delay {*}$outside -min 0 [get_ports rec_*]
set_input_delay {*}$outside -max 500 [get_ports crd_*]
set_input_delay {*}$outside -min 0 [get_ports crd_*]

# Test access port, south edge
set_input_delay {*}$tap_outside -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# Scan, south edge
# The flow times the scan ports at the functional period, where they never
# toggle, so there they keep no outside budget. Sign-off gives them 40% of the
# shift period.
set scan_budget [expr {$mode eq "flow" ? 0 : 0.4 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Asynchronous inputs and the power handshake
# These delays carry no reference pin, so that their bounds below run from
# the pin itself and not from the registers' mean clock arrival.
set_input_delay -clock clk 0 [get_ports {rst_n pwr_good}]
set_input_delay -clock tck 0 [get_ports trst_n]
set_output_delay -clock clk 0 [get_ports pwr_off_req]
# Bound rst_n, pwr_good and trst_n to one clk period and drop their hold checks,
# since each enters through a synchronizer or an asynchronous reset pin.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n pwr_good trst_n}]
set_false_path -hold -from [get_ports {rst_n pwr_good trst_n}]
# Bound pwr_off_req to one clk period and drop its hold check, since the
# regulator samples it asynchronously.
set_max_delay -ignore_clock_latency $clk_period -to [get_ports pwr_off_req]
set_false_path -hold -to [get_ports pwr_off_req]

# Crossings between clk and tck
# Bound every path from tck registers into clk logic to one clk period and drop
# its hold check. These are the MBIST start level, which enters a synchronizer,
# and CTRL_BASE and TEST_MODE, which are static while clk logic reads them.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Bound the MBIST status bits into their tck synchronizers likewise.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
