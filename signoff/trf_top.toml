# Top level sign-off
include = "signoff/trf_top.limits.toml"
design = "designs/trf_top.json"
patience = 6

# The lane's timing views: the routed lane's, or the placed lane's in CI's early check
[vars]
lane_views = "build/flow/results/asap7/trf_lane/base"

[files]
synth = "build/flow/results/asap7/trf_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/trf_top/base/6_final.odb"
gds = "build/flow/results/asap7/trf_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/trf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/trf_top.sdc"]

# The memories' Liberty views without their own power tables, written by
# scripts/macro_liberty.py (make macro-views), so that each counts with the
# specification's power.macro_mw alone (Madrone-TRF specification, Power)
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]
lib = { slow = "build/macros/fakeram_256x128.lib", typical = "build/macros/fakeram_256x128.lib", fast = "build/macros/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lib = { slow = "build/macros/fakeregfile_128x64.lib", typical = "build/macros/fakeregfile_128x64.lib", fast = "build/macros/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]
lib = { slow = "build/macros/fakeram7_64x256.lib", typical = "build/macros/fakeram7_64x256.lib", fast = "build/macros/fakeram7_64x256.lib" }

[[macro]]
name = "trf_lane"
lef = "$lane_views/trf_lane.lef"
gds = "build/flow/results/asap7/trf_lane/base/6_final.gds"
lib = { slow = "$lane_views/trf_lane_slow.lib", fast = "$lane_views/trf_lane_fast.lib", typical = "$lane_views/trf_lane_typical.lib" }

# Scan ports at 40% of the clock in both modes
[[timing.port]]
name = ["scan_en", "scan_in*"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]

# The functional budgets, kept in the shift mode too
[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "crd_*"
modes = ["shift"]
input_ns = [0.0, 0.5]

# Outputs that the interface fixes (Madrone-TRF interface, Block ports)
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "axi_araddr is always 64-byte aligned, so its six low bits are 0"

[[allow]]
what = "constant_output"
names = ["axi_arlen[*]"]
reason = "axi_arlen is always 1: every read is two beats of 32 bytes"

# Clock-domain crossings and asynchronous inputs (Madrone-TRF specification,
# Clocking and Resets; Madrone-TRF power intent, Power sequence in the RTL)
[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
to = ["u_power_seq.u_good_sync.first_stage"]
reason = "pwr_good comes from the package regulator, asynchronous to clk, and is seen through a two-stage synchronizer (Madrone-TRF interface, Block ports)"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start"]
reason = "the MBIST start level crosses from tck through a synchronizer, and its rise is detected in clk (Madrone-TRF specification, Clocking)"

[[crossing]]
scheme = "synchroniser"
from = ["u_test_ctrl.status_done", "u_test_ctrl.status_fail", "u_test_ctrl.status_lanes_off", "u_test_ctrl.status_refused"]
reason = "each MBIST status bit crosses into tck through a synchronizer of its own; the bits are levels held until the next start (Madrone-TRF specification, Clocking)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.rst_n"]
reason = "rst_n is asserted asynchronously and released through a two-stage synchronizer (Madrone-TRF specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap.u_reset_sync.first_stage", "u_tap.u_reset_sync.rst_n"]
reason = "trst_n resets the test access port through its own two-stage synchronizer in tck (Madrone-TRF specification, Resets)"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state", "u_tap.ir", "u_tap.mbist_start", "u_tap.ctrl_base", "u_tap.test_mode"]
reason = "trst_n also clears the controller, the instruction register and the data registers of the test access port at once, so the port is reset while tck is stopped; the synchronized release holds the controller in Test-Logic-Reset for the first two rising edges, so each of these flops still loads its reset value as trst_n lets go (Madrone-TRF specification, Resets); not verified by sign-off"

[[crossing]]
scheme = "static"
from = ["u_tap.ctrl_base"]
to = ["u_fetch.control_base"]
reason = "CTRL_BASE is written through the test access port before rst_n is released, and the fetch unit copies it only while the synchronized rst_n holds the block, for the last time in the second cycle after the release, and keeps the copy through the reset after a memory test (Madrone-TRF interface, Reset; Madrone-TRF specification, Clocking); not checked by sign-off, and the bench changes it in traffic only by clearing it with trst_n or Test-Logic-Reset, which the copy ignores"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode"]
to = ["g_clamp[*].u_north_enable.enable", "g_clamp[*].u_south_enable.enable", "pwr_off_req"]
reason = "TEST_MODE is a test configuration bit, set before scan testing and held through it (Madrone-TRF specification, Clocking: static while clk logic uses it); not checked by sign-off"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[power]
workload = "test=workload"
# Bumps at a 50 um pitch, VSS alternating with VDD_RPL over a lane and VDD
# elsewhere, each fed on the M9 straps under its 16 um pad, at points 1.6 um
# apart along the pad's height. Generated by scripts/bumps.py (make
# top-bumps) from the final top's DEF.
sources.VDD = [["M9", 47.826, 3.800], ["M9", 47.826, 5.400], ["M9", 47.826, 7.000], ["M9", 47.826, 8.600], ["M9", 47.826, 10.200], ["M9", 47.826, 11.800], ["M9", 47.826, 13.400], ["M9", 47.826, 15.000], ["M9", 47.826, 16.600], ["M9", 47.826, 18.200], ["M9", 54.226, 3.800], ["M9", 54.226, 5.400], ["M9", 54.226, 7.000], ["M9", 54.226, 8.600], ["M9", 54.226, 10.200], ["M9", 54.226, 11.800], ["M9", 54.226, 13.400], ["M9", 54.226, 15.000], ["M9", 54.226, 16.600], ["M9", 54.226, 18.200], ["M9", 156.626, 3.800], ["M9", 156.626, 5.400], ["M9", 156.626, 7.000], ["M9", 156.626, 8.600], ["M9", 156.626, 10.200], ["M9", 156.626, 11.800], ["M9", 156.626, 13.400], ["M9", 156.626, 15.000], ["M9", 156.626, 16.600], ["M9", 156.626, 18.200], ["M9", 143.826, 3.800], ["M9", 143.826, 5.400], ["M9", 143.826, 7.000], ["M9", 143.826, 8.600], ["M9", 143.826, 10.200], ["M9", 143.826, 11.800], ["M9", 143.826, 13.400], ["M9", 143.826, 15.000], ["M9", 143.826, 16.600], ["M9", 143.826, 18.200], ["M9", 156.626, 3.800], ["M9", 156.626, 5.400], ["M9", 156.626, 7.000], ["M9", 156.626, 8.600], ["M9", 156.626, 10.200], ["M9", 156.626, 11.800], ["M9", 143.826, 3.800], ["M9", 143.826, 5.400], ["M9", 143.826, 7.000], ["M9", 143.826, 8.600], ["M9", 143.826, 10.200], ["M9", 143.826, 11.800], ["M9", 252.816, 3.800], ["M9", 252.816, 5.400], ["M9", 252.816, 7.000], ["M9", 252.816, 8.600], ["M9", 252.816, 10.200], ["M9", 252.816, 11.800], ["M9", 252.816, 13.400], ["M9", 252.816, 15.000], ["M9", 252.816, 16.600], ["M9", 252.816, 18.200], ["M9", 259.026, 3.800], ["M9", 259.026, 5.400], ["M9", 259.026, 7.000], ["M9", 259.026, 8.600], ["M9", 259.026, 10.200], ["M9", 259.026, 11.800], ["M9", 246.226, 3.800], ["M9", 246.226, 5.400], ["M9", 246.226, 7.000], ["M9", 246.226, 8.600], ["M9", 246.226, 10.200], ["M9", 246.226, 11.800], ["M9", 348.626, 3.800], ["M9", 348.626, 5.400], ["M9", 348.626, 7.000], ["M9", 348.626, 8.600], ["M9", 348.626, 10.200], ["M9", 348.626, 11.800], ["M9", 348.626, 13.400], ["M9", 348.626, 15.000], ["M9", 348.626, 16.600], ["M9", 348.626, 18.200], ["M9", 348.626, 3.800], ["M9", 348.626, 5.400], ["M9", 348.626, 7.000], ["M9", 348.626, 8.600], ["M9", 348.626, 10.200], ["M9", 348.626, 11.800], ["M9", 457.120, 3.800], ["M9", 457.120, 5.400], ["M9", 457.120, 7.000], ["M9", 457.120, 8.600], ["M9", 457.120, 10.200], ["M9", 457.120, 11.800], ["M9", 457.120, 13.400], ["M9", 457.120, 15.000], ["M9", 457.120, 16.600], ["M9", 457.120, 18.200], ["M9", 444.320, 3.800], ["M9", 444.320, 5.400], ["M9", 444.320, 7.000], ["M9", 444.320, 8.600], ["M9", 444.320, 10.200], ["M9", 444.320, 11.800], ["M9", 444.320, 13.400], ["M9", 444.320, 15.000], ["M9", 444.320, 16.600], ["M9", 444.320, 18.200], ["M9", 451.026, 3.800], ["M9", 451.026, 5.400], ["M9", 451.026, 7.000], ["M9", 451.026, 8.600], ["M9", 451.026, 10.200], ["M9", 451.026, 11.800], ["M9", 9.426, 53.800], ["M9", 9.426, 55.400], ["M9", 9.426, 57.000], ["M9", 9.426, 58.600], ["M9", 9.426, 60.200], ["M9", 9.426, 61.800], ["M9", 9.426, 63.400], ["M9", 9.426, 65.000], ["M9", 9.426, 66.600], ["M9", 9.426, 68.200], ["M9", 3.026, 53.800], ["M9", 3.026, 55.400], ["M9", 3.026, 57.000], ["M9", 3.026, 58.600], ["M9", 3.026, 60.200], ["M9", 3.026, 61.800], ["M9", 3.026, 63.400], ["M9", 3.026, 65.000], ["M9", 3.026, 66.600], ["M9", 3.026, 68.200], ["M9", 47.826, 103.800], ["M9", 47.826, 105.400], ["M9", 47.826, 107.000], ["M9", 47.826, 108.600], ["M9", 47.826, 110.200], ["M9", 47.826, 111.800], ["M9", 47.826, 113.400], ["M9", 47.826, 115.000], ["M9", 47.826, 116.600], ["M9", 47.826, 118.200], ["M9", 54.226, 103.800], ["M9", 54.226, 105.400], ["M9", 54.226, 107.000], ["M9", 54.226, 108.600], ["M9", 54.226, 110.200], ["M9", 54.226, 111.800], ["M9", 54.226, 113.400], ["M9", 54.226, 115.000], ["M9", 54.226, 116.600], ["M9", 54.226, 118.200], ["M9", 9.426, 153.800], ["M9", 9.426, 155.400], ["M9", 9.426, 157.000], ["M9", 9.426, 158.600], ["M9", 9.426, 160.200], ["M9", 9.426, 161.800], ["M9", 9.426, 163.400], ["M9", 9.426, 165.000], ["M9", 9.426, 166.600], ["M9", 9.426, 168.200], ["M9", 3.026, 153.800], ["M9", 3.026, 155.400], ["M9", 3.026, 157.000], ["M9", 3.026, 158.600], ["M9", 3.026, 160.200], ["M9", 3.026, 161.800], ["M9", 3.026, 163.400], ["M9", 3.026, 165.000], ["M9", 3.026, 166.600], ["M9", 3.026, 168.200], ["M9", 47.826, 203.800], ["M9", 47.826, 205.400], ["M9", 47.826, 207.000], ["M9", 47.826, 208.600], ["M9", 47.826, 210.200], ["M9", 47.826, 211.800], ["M9", 47.826, 213.400], ["M9", 47.826, 215.000], ["M9", 47.826, 216.600], ["M9", 47.826, 218.200], ["M9", 54.226, 203.800], ["M9", 54.226, 205.400], ["M9", 54.226, 207.000], ["M9", 54.226, 208.600], ["M9", 54.226, 210.200], ["M9", 54.226, 211.800], ["M9", 54.226, 213.400], ["M9", 54.226, 215.000], ["M9", 54.226, 216.600], ["M9", 54.226, 218.200]]
sources.VDD_RPL = [["M9", 99.440, 53.800], ["M9", 99.440, 55.400], ["M9", 99.440, 57.000], ["M9", 99.440, 58.600], ["M9", 99.440, 60.200], ["M9", 99.440, 61.800], ["M9", 99.440, 63.400], ["M9", 99.440, 65.000], ["M9", 99.440, 66.600], ["M9", 99.440, 68.200], ["M9", 208.016, 53.800], ["M9", 208.016, 55.400], ["M9", 208.016, 57.000], ["M9", 208.016, 58.600], ["M9", 208.016, 60.200], ["M9", 208.016, 61.800], ["M9", 208.016, 63.400], ["M9", 208.016, 65.000], ["M9", 208.016, 66.600], ["M9", 208.016, 68.200], ["M9", 195.216, 53.800], ["M9", 195.216, 55.400], ["M9", 195.216, 57.000], ["M9", 195.216, 58.600], ["M9", 195.216, 60.200], ["M9", 195.216, 61.800], ["M9", 195.216, 63.400], ["M9", 195.216, 65.000], ["M9", 195.216, 66.600], ["M9", 195.216, 68.200], ["M9", 303.792, 53.800], ["M9", 303.792, 55.400], ["M9", 303.792, 57.000], ["M9", 303.792, 58.600], ["M9", 303.792, 60.200], ["M9", 303.792, 61.800], ["M9", 303.792, 63.400], ["M9", 303.792, 65.000], ["M9", 303.792, 66.600], ["M9", 303.792, 68.200], ["M9", 399.520, 53.800], ["M9", 399.520, 55.400], ["M9", 399.520, 57.000], ["M9", 399.520, 58.600], ["M9", 399.520, 60.200], ["M9", 399.520, 61.800], ["M9", 399.520, 63.400], ["M9", 399.520, 65.000], ["M9", 399.520, 66.600], ["M9", 399.520, 68.200], ["M9", 150.640, 103.800], ["M9", 150.640, 105.400], ["M9", 150.640, 107.000], ["M9", 150.640, 108.600], ["M9", 150.640, 110.200], ["M9", 150.640, 111.800], ["M9", 150.640, 113.400], ["M9", 150.640, 115.000], ["M9", 150.640, 116.600], ["M9", 150.640, 118.200], ["M9", 259.216, 103.800], ["M9", 259.216, 105.400], ["M9", 259.216, 107.000], ["M9", 259.216, 108.600], ["M9", 259.216, 110.200], ["M9", 259.216, 111.800], ["M9", 259.216, 113.400], ["M9", 259.216, 115.000], ["M9", 259.216, 116.600], ["M9", 259.216, 118.200], ["M9", 246.416, 103.800], ["M9", 246.416, 105.400], ["M9", 246.416, 107.000], ["M9", 246.416, 108.600], ["M9", 246.416, 110.200], ["M9", 246.416, 111.800], ["M9", 246.416, 113.400], ["M9", 246.416, 115.000], ["M9", 246.416, 116.600], ["M9", 246.416, 118.200], ["M9", 354.992, 103.800], ["M9", 354.992, 105.400], ["M9", 354.992, 107.000], ["M9", 354.992, 108.600], ["M9", 354.992, 110.200], ["M9", 354.992, 111.800], ["M9", 354.992, 113.400], ["M9", 354.992, 115.000], ["M9", 354.992, 116.600], ["M9", 354.992, 118.200], ["M9", 450.720, 103.800], ["M9", 450.720, 105.400], ["M9", 450.720, 107.000], ["M9", 450.720, 108.600], ["M9", 450.720, 110.200], ["M9", 450.720, 111.800], ["M9", 450.720, 113.400], ["M9", 450.720, 115.000], ["M9", 450.720, 116.600], ["M9", 450.720, 118.200], ["M9", 99.440, 153.800], ["M9", 99.440, 155.400], ["M9", 99.440, 157.000], ["M9", 99.440, 158.600], ["M9", 99.440, 160.200], ["M9", 99.440, 161.800], ["M9", 99.440, 163.400], ["M9", 99.440, 165.000], ["M9", 99.440, 166.600], ["M9", 99.440, 168.200], ["M9", 208.016, 153.800], ["M9", 208.016, 155.400], ["M9", 208.016, 157.000], ["M9", 208.016, 158.600], ["M9", 208.016, 160.200], ["M9", 208.016, 161.800], ["M9", 208.016, 163.400], ["M9", 208.016, 165.000], ["M9", 208.016, 166.600], ["M9", 208.016, 168.200], ["M9", 195.216, 153.800], ["M9", 195.216, 155.400], ["M9", 195.216, 157.000], ["M9", 195.216, 158.600], ["M9", 195.216, 160.200], ["M9", 195.216, 161.800], ["M9", 195.216, 163.400], ["M9", 195.216, 165.000], ["M9", 195.216, 166.600], ["M9", 195.216, 168.200], ["M9", 303.792, 153.800], ["M9", 303.792, 155.400], ["M9", 303.792, 157.000], ["M9", 303.792, 158.600], ["M9", 303.792, 160.200], ["M9", 303.792, 161.800], ["M9", 303.792, 163.400], ["M9", 303.792, 165.000], ["M9", 303.792, 166.600], ["M9", 303.792, 168.200], ["M9", 399.520, 153.800], ["M9", 399.520, 155.400], ["M9", 399.520, 157.000], ["M9", 399.520, 158.600], ["M9", 399.520, 160.200], ["M9", 399.520, 161.800], ["M9", 399.520, 163.400], ["M9", 399.520, 165.000], ["M9", 399.520, 166.600], ["M9", 399.520, 168.200], ["M9", 150.640, 203.800], ["M9", 150.640, 205.400], ["M9", 150.640, 207.000], ["M9", 150.640, 208.600], ["M9", 150.640, 210.200], ["M9", 259.216, 203.800], ["M9", 259.216, 205.400], ["M9", 259.216, 207.000], ["M9", 259.216, 208.600], ["M9", 259.216, 210.200], ["M9", 246.416, 203.800], ["M9", 246.416, 205.400], ["M9", 246.416, 207.000], ["M9", 246.416, 208.600], ["M9", 246.416, 210.200], ["M9", 354.992, 203.800], ["M9", 354.992, 205.400], ["M9", 354.992, 207.000], ["M9", 354.992, 208.600], ["M9", 354.992, 210.200], ["M9", 450.720, 203.800], ["M9", 450.720, 205.400], ["M9", 450.720, 207.000], ["M9", 450.720, 208.600], ["M9", 450.720, 210.200]]
sources.VSS = [["M9", 6.226, 7.000], ["M9", 6.226, 8.600], ["M9", 6.226, 10.200], ["M9", 6.226, 11.800], ["M9", 6.226, 13.400], ["M9", 6.226, 15.000], ["M9", 6.226, 16.600], ["M9", 6.226, 18.200], ["M9", 108.626, 7.000], ["M9", 108.626, 8.600], ["M9", 108.626, 10.200], ["M9", 108.626, 11.800], ["M9", 108.626, 13.400], ["M9", 108.626, 15.000], ["M9", 108.626, 16.600], ["M9", 108.626, 18.200], ["M9", 95.826, 7.000], ["M9", 95.826, 8.600], ["M9", 95.826, 10.200], ["M9", 95.826, 11.800], ["M9", 95.826, 13.400], ["M9", 95.826, 15.000], ["M9", 95.826, 16.600], ["M9", 95.826, 18.200], ["M9", 108.626, 7.000], ["M9", 108.626, 8.600], ["M9", 108.626, 10.200], ["M9", 108.626, 11.800], ["M9", 108.626, 13.400], ["M9", 108.626, 15.000], ["M9", 95.826, 7.000], ["M9", 95.826, 8.600], ["M9", 95.826, 10.200], ["M9", 95.826, 11.800], ["M9", 95.826, 13.400], ["M9", 95.826, 15.000], ["M9", 204.816, 7.000], ["M9", 204.816, 8.600], ["M9", 204.816, 10.200], ["M9", 204.816, 11.800], ["M9", 204.816, 13.400], ["M9", 204.816, 15.000], ["M9", 204.816, 16.600], ["M9", 204.816, 18.200], ["M9", 198.226, 7.000], ["M9", 198.226, 8.600], ["M9", 198.226, 10.200], ["M9", 198.226, 11.800], ["M9", 198.226, 13.400], ["M9", 198.226, 15.000], ["M9", 300.626, 7.000], ["M9", 300.626, 8.600], ["M9", 300.626, 10.200], ["M9", 300.626, 11.800], ["M9", 300.626, 13.400], ["M9", 300.626, 15.000], ["M9", 300.626, 16.600], ["M9", 300.626, 18.200], ["M9", 300.626, 7.000], ["M9", 300.626, 8.600], ["M9", 300.626, 10.200], ["M9", 300.626, 11.800], ["M9", 300.626, 13.400], ["M9", 300.626, 15.000], ["M9", 409.120, 7.000], ["M9", 409.120, 8.600], ["M9", 409.120, 10.200], ["M9", 409.120, 11.800], ["M9", 409.120, 13.400], ["M9", 409.120, 15.000], ["M9", 409.120, 16.600], ["M9", 409.120, 18.200], ["M9", 396.320, 7.000], ["M9", 396.320, 8.600], ["M9", 396.320, 10.200], ["M9", 396.320, 11.800], ["M9", 396.320, 13.400], ["M9", 396.320, 15.000], ["M9", 396.320, 16.600], ["M9", 396.320, 18.200], ["M9", 403.026, 7.000], ["M9", 403.026, 8.600], ["M9", 403.026, 10.200], ["M9", 403.026, 11.800], ["M9", 403.026, 13.400], ["M9", 403.026, 15.000], ["M9", 51.026, 53.800], ["M9", 51.026, 55.400], ["M9", 51.026, 57.000], ["M9", 51.026, 58.600], ["M9", 51.026, 60.200], ["M9", 51.026, 61.800], ["M9", 51.026, 63.400], ["M9", 51.026, 65.000], ["M9", 51.026, 66.600], ["M9", 51.026, 68.200], ["M9", 44.626, 53.800], ["M9", 44.626, 55.400], ["M9", 44.626, 57.000], ["M9", 44.626, 58.600], ["M9", 44.626, 60.200], ["M9", 44.626, 61.800], ["M9", 44.626, 63.400], ["M9", 44.626, 65.000], ["M9", 44.626, 66.600], ["M9", 44.626, 68.200], ["M9", 147.026, 53.800], ["M9", 147.026, 55.400], ["M9", 147.026, 57.000], ["M9", 147.026, 58.600], ["M9", 147.026, 60.200], ["M9", 147.026, 61.800], ["M9", 147.026, 63.400], ["M9", 147.026, 65.000], ["M9", 147.026, 66.600], ["M9", 147.026, 68.200], ["M9", 153.840, 53.800], ["M9", 153.840, 55.400], ["M9", 153.840, 57.000], ["M9", 153.840, 58.600], ["M9", 153.840, 60.200], ["M9", 153.840, 61.800], ["M9", 153.840, 63.400], ["M9", 153.840, 65.000], ["M9", 153.840, 66.600], ["M9", 153.840, 68.200], ["M9", 256.016, 53.800], ["M9", 256.016, 55.400], ["M9", 256.016, 57.000], ["M9", 256.016, 58.600], ["M9", 256.016, 60.200], ["M9", 256.016, 61.800], ["M9", 256.016, 63.400], ["M9", 256.016, 65.000], ["M9", 256.016, 66.600], ["M9", 256.016, 68.200], ["M9", 249.616, 53.800], ["M9", 249.616, 55.400], ["M9", 249.616, 57.000], ["M9", 249.616, 58.600], ["M9", 249.616, 60.200], ["M9", 249.616, 61.800], ["M9", 249.616, 63.400], ["M9", 249.616, 65.000], ["M9", 249.616, 66.600], ["M9", 249.616, 68.200], ["M9", 351.826, 53.800], ["M9", 351.826, 55.400], ["M9", 351.826, 57.000], ["M9", 351.826, 58.600], ["M9", 351.826, 60.200], ["M9", 351.826, 61.800], ["M9", 351.826, 63.400], ["M9", 351.826, 65.000], ["M9", 351.826, 66.600], ["M9", 351.826, 68.200], ["M9", 358.192, 53.800], ["M9", 358.192, 55.400], ["M9", 358.192, 57.000], ["M9", 358.192, 58.600], ["M9", 358.192, 60.200], ["M9", 358.192, 61.800], ["M9", 358.192, 63.400], ["M9", 358.192, 65.000], ["M9", 358.192, 66.600], ["M9", 358.192, 68.200], ["M9", 345.392, 53.800], ["M9", 345.392, 55.400], ["M9", 345.392, 57.000], ["M9", 345.392, 58.600], ["M9", 345.392, 60.200], ["M9", 345.392, 61.800], ["M9", 345.392, 63.400], ["M9", 345.392, 65.000], ["M9", 345.392, 66.600], ["M9", 345.392, 68.200], ["M9", 447.520, 53.800], ["M9", 447.520, 55.400], ["M9", 447.520, 57.000], ["M9", 447.520, 58.600], ["M9", 447.520, 60.200], ["M9", 447.520, 61.800], ["M9", 447.520, 63.400], ["M9", 447.520, 65.000], ["M9", 447.520, 66.600], ["M9", 447.520, 68.200], ["M9", 453.920, 53.800], ["M9", 453.920, 55.400], ["M9", 453.920, 57.000], ["M9", 453.920, 58.600], ["M9", 453.920, 60.200], ["M9", 453.920, 61.800], ["M9", 453.920, 63.400], ["M9", 453.920, 65.000], ["M9", 453.920, 66.600], ["M9", 453.920, 68.200], ["M9", 6.226, 103.800], ["M9", 6.226, 105.400], ["M9", 6.226, 107.000], ["M9", 6.226, 108.600], ["M9", 6.226, 110.200], ["M9", 6.226, 111.800], ["M9", 6.226, 113.400], ["M9", 6.226, 115.000], ["M9", 6.226, 116.600], ["M9", 6.226, 118.200], ["M9", 108.626, 103.800], ["M9", 108.626, 105.400], ["M9", 108.626, 107.000], ["M9", 108.626, 108.600], ["M9", 108.626, 110.200], ["M9", 108.626, 111.800], ["M9", 108.626, 113.400], ["M9", 108.626, 115.000], ["M9", 108.626, 116.600], ["M9", 108.626, 118.200], ["M9", 95.826, 103.800], ["M9", 95.826, 105.400], ["M9", 95.826, 107.000], ["M9", 95.826, 108.600], ["M9", 95.826, 110.200], ["M9", 95.826, 111.800], ["M9", 95.826, 113.400], ["M9", 95.826, 115.000], ["M9", 95.826, 116.600], ["M9", 95.826, 118.200], ["M9", 102.640, 103.800], ["M9", 102.640, 105.400], ["M9", 102.640, 107.000], ["M9", 102.640, 108.600], ["M9", 102.640, 110.200], ["M9", 102.640, 111.800], ["M9", 102.640, 113.400], ["M9", 102.640, 115.000], ["M9", 102.640, 116.600], ["M9", 102.640, 118.200], ["M9", 204.816, 103.800], ["M9", 204.816, 105.400], ["M9", 204.816, 107.000], ["M9", 204.816, 108.600], ["M9", 204.816, 110.200], ["M9", 204.816, 111.800], ["M9", 204.816, 113.400], ["M9", 204.816, 115.000], ["M9", 204.816, 116.600], ["M9", 204.816, 118.200], ["M9", 198.416, 103.800], ["M9", 198.416, 105.400], ["M9", 198.416, 107.000], ["M9", 198.416, 108.600], ["M9", 198.416, 110.200], ["M9", 198.416, 111.800], ["M9", 198.416, 113.400], ["M9", 198.416, 115.000], ["M9", 198.416, 116.600], ["M9", 198.416, 118.200], ["M9", 300.626, 103.800], ["M9", 300.626, 105.400], ["M9", 300.626, 107.000], ["M9", 300.626, 108.600], ["M9", 300.626, 110.200], ["M9", 300.626, 111.800], ["M9", 300.626, 113.400], ["M9", 300.626, 115.000], ["M9", 300.626, 116.600], ["M9", 300.626, 118.200], ["M9", 306.992, 103.800], ["M9", 306.992, 105.400], ["M9", 306.992, 107.000], ["M9", 306.992, 108.600], ["M9", 306.992, 110.200], ["M9", 306.992, 111.800], ["M9", 306.992, 113.400], ["M9", 306.992, 115.000], ["M9", 306.992, 116.600], ["M9", 306.992, 118.200], ["M9", 294.192, 103.800], ["M9", 294.192, 105.400], ["M9", 294.192, 107.000], ["M9", 294.192, 108.600], ["M9", 294.192, 110.200], ["M9", 294.192, 111.800], ["M9", 294.192, 113.400], ["M9", 294.192, 115.000], ["M9", 294.192, 116.600], ["M9", 294.192, 118.200], ["M9", 409.120, 103.800], ["M9", 409.120, 105.400], ["M9", 409.120, 107.000], ["M9", 409.120, 108.600], ["M9", 409.120, 110.200], ["M9", 409.120, 111.800], ["M9", 409.120, 113.400], ["M9", 409.120, 115.000], ["M9", 409.120, 116.600], ["M9", 409.120, 118.200], ["M9", 396.320, 103.800], ["M9", 396.320, 105.400], ["M9", 396.320, 107.000], ["M9", 396.320, 108.600], ["M9", 396.320, 110.200], ["M9", 396.320, 111.800], ["M9", 396.320, 113.400], ["M9", 396.320, 115.000], ["M9", 396.320, 116.600], ["M9", 396.320, 118.200], ["M9", 402.720, 103.800], ["M9", 402.720, 105.400], ["M9", 402.720, 107.000], ["M9", 402.720, 108.600], ["M9", 402.720, 110.200], ["M9", 402.720, 111.800], ["M9", 402.720, 113.400], ["M9", 402.720, 115.000], ["M9", 402.720, 116.600], ["M9", 402.720, 118.200], ["M9", 51.026, 153.800], ["M9", 51.026, 155.400], ["M9", 51.026, 157.000], ["M9", 51.026, 158.600], ["M9", 51.026, 160.200], ["M9", 51.026, 161.800], ["M9", 51.026, 163.400], ["M9", 51.026, 165.000], ["M9", 51.026, 166.600], ["M9", 51.026, 168.200], ["M9", 44.626, 153.800], ["M9", 44.626, 155.400], ["M9", 44.626, 157.000], ["M9", 44.626, 158.600], ["M9", 44.626, 160.200], ["M9", 44.626, 161.800], ["M9", 44.626, 163.400], ["M9", 44.626, 165.000], ["M9", 44.626, 166.600], ["M9", 44.626, 168.200], ["M9", 147.026, 153.800], ["M9", 147.026, 155.400], ["M9", 147.026, 157.000], ["M9", 147.026, 158.600], ["M9", 147.026, 160.200], ["M9", 147.026, 161.800], ["M9", 147.026, 163.400], ["M9", 147.026, 165.000], ["M9", 147.026, 166.600], ["M9", 147.026, 168.200], ["M9", 153.840, 153.800], ["M9", 153.840, 155.400], ["M9", 153.840, 157.000], ["M9", 153.840, 158.600], ["M9", 153.840, 160.200], ["M9", 153.840, 161.800], ["M9", 153.840, 163.400], ["M9", 153.840, 165.000], ["M9", 153.840, 166.600], ["M9", 153.840, 168.200], ["M9", 256.016, 153.800], ["M9", 256.016, 155.400], ["M9", 256.016, 157.000], ["M9", 256.016, 158.600], ["M9", 256.016, 160.200], ["M9", 256.016, 161.800], ["M9", 256.016, 163.400], ["M9", 256.016, 165.000], ["M9", 256.016, 166.600], ["M9", 256.016, 168.200], ["M9", 249.616, 153.800], ["M9", 249.616, 155.400], ["M9", 249.616, 157.000], ["M9", 249.616, 158.600], ["M9", 249.616, 160.200], ["M9", 249.616, 161.800], ["M9", 249.616, 163.400], ["M9", 249.616, 165.000], ["M9", 249.616, 166.600], ["M9", 249.616, 168.200], ["M9", 351.826, 153.800], ["M9", 351.826, 155.400], ["M9", 351.826, 157.000], ["M9", 351.826, 158.600], ["M9", 351.826, 160.200], ["M9", 351.826, 161.800], ["M9", 351.826, 163.400], ["M9", 351.826, 165.000], ["M9", 351.826, 166.600], ["M9", 351.826, 168.200], ["M9", 358.192, 153.800], ["M9", 358.192, 155.400], ["M9", 358.192, 157.000], ["M9", 358.192, 158.600], ["M9", 358.192, 160.200], ["M9", 358.192, 161.800], ["M9", 358.192, 163.400], ["M9", 358.192, 165.000], ["M9", 358.192, 166.600], ["M9", 358.192, 168.200], ["M9", 345.392, 153.800], ["M9", 345.392, 155.400], ["M9", 345.392, 157.000], ["M9", 345.392, 158.600], ["M9", 345.392, 160.200], ["M9", 345.392, 161.800], ["M9", 345.392, 163.400], ["M9", 345.392, 165.000], ["M9", 345.392, 166.600], ["M9", 345.392, 168.200], ["M9", 447.520, 153.800], ["M9", 447.520, 155.400], ["M9", 447.520, 157.000], ["M9", 447.520, 158.600], ["M9", 447.520, 160.200], ["M9", 447.520, 161.800], ["M9", 447.520, 163.400], ["M9", 447.520, 165.000], ["M9", 447.520, 166.600], ["M9", 447.520, 168.200], ["M9", 453.920, 153.800], ["M9", 453.920, 155.400], ["M9", 453.920, 157.000], ["M9", 453.920, 158.600], ["M9", 453.920, 160.200], ["M9", 453.920, 161.800], ["M9", 453.920, 163.400], ["M9", 453.920, 165.000], ["M9", 453.920, 166.600], ["M9", 453.920, 168.200], ["M9", 6.226, 203.800], ["M9", 6.226, 205.400], ["M9", 6.226, 207.000], ["M9", 6.226, 208.600], ["M9", 6.226, 210.200], ["M9", 6.226, 211.800], ["M9", 6.226, 213.400], ["M9", 6.226, 215.000], ["M9", 6.226, 216.600], ["M9", 6.226, 218.200], ["M9", 108.626, 203.800], ["M9", 108.626, 205.400], ["M9", 108.626, 207.000], ["M9", 108.626, 208.600], ["M9", 108.626, 210.200], ["M9", 108.626, 211.800], ["M9", 108.626, 213.400], ["M9", 108.626, 215.000], ["M9", 108.626, 216.600], ["M9", 108.626, 218.200], ["M9", 95.826, 203.800], ["M9", 95.826, 205.400], ["M9", 95.826, 207.000], ["M9", 95.826, 208.600], ["M9", 95.826, 210.200], ["M9", 95.826, 211.800], ["M9", 95.826, 213.400], ["M9", 95.826, 215.000], ["M9", 95.826, 216.600], ["M9", 95.826, 218.200], ["M9", 102.640, 203.800], ["M9", 102.640, 205.400], ["M9", 102.640, 207.000], ["M9", 102.640, 208.600], ["M9", 102.640, 210.200], ["M9", 102.640, 211.800], ["M9", 102.640, 213.400], ["M9", 204.816, 203.800], ["M9", 204.816, 205.400], ["M9", 204.816, 207.000], ["M9", 204.816, 208.600], ["M9", 204.816, 210.200], ["M9", 204.816, 211.800], ["M9", 204.816, 213.400], ["M9", 204.816, 215.000], ["M9", 204.816, 216.600], ["M9", 204.816, 218.200], ["M9", 198.416, 203.800], ["M9", 198.416, 205.400], ["M9", 198.416, 207.000], ["M9", 198.416, 208.600], ["M9", 198.416, 210.200], ["M9", 198.416, 211.800], ["M9", 198.416, 213.400], ["M9", 300.626, 203.800], ["M9", 300.626, 205.400], ["M9", 300.626, 207.000], ["M9", 300.626, 208.600], ["M9", 300.626, 210.200], ["M9", 300.626, 211.800], ["M9", 300.626, 213.400], ["M9", 300.626, 215.000], ["M9", 300.626, 216.600], ["M9", 300.626, 218.200], ["M9", 306.992, 203.800], ["M9", 306.992, 205.400], ["M9", 306.992, 207.000], ["M9", 306.992, 208.600], ["M9", 306.992, 210.200], ["M9", 306.992, 211.800], ["M9", 306.992, 213.400], ["M9", 294.192, 203.800], ["M9", 294.192, 205.400], ["M9", 294.192, 207.000], ["M9", 294.192, 208.600], ["M9", 294.192, 210.200], ["M9", 294.192, 211.800], ["M9", 294.192, 213.400], ["M9", 409.120, 203.800], ["M9", 409.120, 205.400], ["M9", 409.120, 207.000], ["M9", 409.120, 208.600], ["M9", 409.120, 210.200], ["M9", 409.120, 211.800], ["M9", 409.120, 213.400], ["M9", 409.120, 215.000], ["M9", 409.120, 216.600], ["M9", 409.120, 218.200], ["M9", 396.320, 203.800], ["M9", 396.320, 205.400], ["M9", 396.320, 207.000], ["M9", 396.320, 208.600], ["M9", 396.320, 210.200], ["M9", 396.320, 211.800], ["M9", 396.320, 213.400], ["M9", 396.320, 215.000], ["M9", 396.320, 216.600], ["M9", 396.320, 218.200], ["M9", 402.720, 203.800], ["M9", 402.720, 205.400], ["M9", 402.720, 207.000], ["M9", 402.720, 208.600], ["M9", 402.720, 210.200], ["M9", 402.720, 211.800], ["M9", 402.720, 213.400]]
