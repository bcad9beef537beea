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
sources.VDD = [["M9", 47.826, 3.800], ["M9", 47.826, 5.400], ["M9", 47.826, 7.000], ["M9", 47.826, 8.600], ["M9", 47.826, 10.200], ["M9", 47.826, 11.800], ["M9", 47.826, 13.400], ["M9", 47.826, 15.000], ["M9", 47.826, 16.600], ["M9", 47.826, 18.200], ["M9", 54.226, 3.800], ["M9", 54.226, 5.400], ["M9", 54.226, 7.000], ["M9", 54.226, 8.600], ["M9", 54.226, 10.200], ["M9", 54.226, 11.800], ["M9", 54.226, 13.400], ["M9", 54.226, 15.000], ["M9", 54.226, 16.600], ["M9", 54.226, 18.200], ["M9", 156.626, 3.800], ["M9", 156.626, 5.400], ["M9", 156.626, 7.000], ["M9", 156.626, 8.600], ["M9", 156.626, 10.200], ["M9", 156.626, 11.800], ["M9", 156.626, 13.400], ["M9", 156.626, 15.000], ["M9", 156.626, 16.600], ["M9", 156.626, 18.200], ["M9", 156.626, 3.800], ["M9", 156.626, 5.400], ["M9", 156.626, 7.000], ["M9", 156.626, 8.600], ["M9", 156.626, 10.200], ["M9", 156.626, 11.800], ["M9", 254.736, 3.800], ["M9", 254.736, 5.400], ["M9", 254.736, 7.000], ["M9", 254.736, 8.600], ["M9", 254.736, 10.200], ["M9", 254.736, 11.800], ["M9", 254.736, 13.400], ["M9", 254.736, 15.000], ["M9", 254.736, 16.600], ["M9", 254.736, 18.200], ["M9", 259.026, 3.800], ["M9", 259.026, 5.400], ["M9", 259.026, 7.000], ["M9", 259.026, 8.600], ["M9", 259.026, 10.200], ["M9", 259.026, 11.800], ["M9", 246.226, 3.800], ["M9", 246.226, 5.400], ["M9", 246.226, 7.000], ["M9", 246.226, 8.600], ["M9", 246.226, 10.200], ["M9", 246.226, 11.800], ["M9", 361.426, 3.800], ["M9", 361.426, 5.400], ["M9", 361.426, 7.000], ["M9", 361.426, 8.600], ["M9", 361.426, 10.200], ["M9", 361.426, 11.800], ["M9", 348.626, 3.800], ["M9", 348.626, 5.400], ["M9", 348.626, 7.000], ["M9", 348.626, 8.600], ["M9", 348.626, 10.200], ["M9", 348.626, 11.800], ["M9", 451.026, 3.800], ["M9", 451.026, 5.400], ["M9", 451.026, 7.000], ["M9", 451.026, 8.600], ["M9", 451.026, 10.200], ["M9", 451.026, 11.800], ["M9", 451.026, 13.400], ["M9", 451.026, 15.000], ["M9", 451.026, 16.600], ["M9", 451.026, 18.200], ["M9", 451.026, 3.800], ["M9", 451.026, 5.400], ["M9", 451.026, 7.000], ["M9", 451.026, 8.600], ["M9", 451.026, 10.200], ["M9", 451.026, 11.800], ["M9", 9.426, 53.800], ["M9", 9.426, 55.400], ["M9", 9.426, 57.000], ["M9", 9.426, 58.600], ["M9", 9.426, 60.200], ["M9", 9.426, 61.800], ["M9", 9.426, 63.400], ["M9", 9.426, 65.000], ["M9", 9.426, 66.600], ["M9", 9.426, 68.200], ["M9", 3.026, 53.800], ["M9", 3.026, 55.400], ["M9", 3.026, 57.000], ["M9", 3.026, 58.600], ["M9", 3.026, 60.200], ["M9", 3.026, 61.800], ["M9", 3.026, 63.400], ["M9", 3.026, 65.000], ["M9", 3.026, 66.600], ["M9", 3.026, 68.200], ["M9", 47.826, 103.800], ["M9", 47.826, 105.400], ["M9", 47.826, 107.000], ["M9", 47.826, 108.600], ["M9", 47.826, 110.200], ["M9", 47.826, 111.800], ["M9", 47.826, 113.400], ["M9", 47.826, 115.000], ["M9", 47.826, 116.600], ["M9", 47.826, 118.200], ["M9", 54.226, 103.800], ["M9", 54.226, 105.400], ["M9", 54.226, 107.000], ["M9", 54.226, 108.600], ["M9", 54.226, 110.200], ["M9", 54.226, 111.800], ["M9", 54.226, 113.400], ["M9", 54.226, 115.000], ["M9", 54.226, 116.600], ["M9", 54.226, 118.200], ["M9", 9.426, 153.800], ["M9", 9.426, 155.400], ["M9", 9.426, 157.000], ["M9", 9.426, 158.600], ["M9", 9.426, 160.200], ["M9", 9.426, 161.800], ["M9", 9.426, 163.400], ["M9", 9.426, 165.000], ["M9", 9.426, 166.600], ["M9", 9.426, 168.200], ["M9", 3.026, 153.800], ["M9", 3.026, 155.400], ["M9", 3.026, 157.000], ["M9", 3.026, 158.600], ["M9", 3.026, 160.200], ["M9", 3.026, 161.800], ["M9", 3.026, 163.400], ["M9", 3.026, 165.000], ["M9", 3.026, 166.600], ["M9", 3.026, 168.200], ["M9", 47.826, 203.800], ["M9", 47.826, 205.400], ["M9", 47.826, 207.000], ["M9", 47.826, 208.600], ["M9", 47.826, 210.200], ["M9", 47.826, 211.800], ["M9", 47.826, 213.400], ["M9", 47.826, 215.000], ["M9", 47.826, 216.600], ["M9", 47.826, 218.200], ["M9", 54.226, 203.800], ["M9", 54.226, 205.400], ["M9", 54.226, 207.000], ["M9", 54.226, 208.600], ["M9", 54.226, 210.200], ["M9", 54.226, 211.800], ["M9", 54.226, 213.400], ["M9", 54.226, 215.000], ["M9", 54.226, 216.600], ["M9", 54.226, 218.200]]
sources.VDD_RPL = [["M9", 99.440, 53.800], ["M9", 99.440, 55.400], ["M9", 99.440, 57.000], ["M9", 99.440, 58.600], ["M9", 99.440, 60.200], ["M9", 99.440, 61.800], ["M9", 99.440, 63.400], ["M9", 99.440, 65.000], ["M9", 99.440, 66.600], ["M9", 99.440, 68.200], ["M9", 209.936, 53.800], ["M9", 209.936, 55.400], ["M9", 209.936, 57.000], ["M9", 209.936, 58.600], ["M9", 209.936, 60.200], ["M9", 209.936, 61.800], ["M9", 209.936, 63.400], ["M9", 209.936, 65.000], ["M9", 209.936, 66.600], ["M9", 209.936, 68.200], ["M9", 197.136, 53.800], ["M9", 197.136, 55.400], ["M9", 197.136, 57.000], ["M9", 197.136, 58.600], ["M9", 197.136, 60.200], ["M9", 197.136, 61.800], ["M9", 197.136, 63.400], ["M9", 197.136, 65.000], ["M9", 197.136, 66.600], ["M9", 197.136, 68.200], ["M9", 307.632, 53.800], ["M9", 307.632, 55.400], ["M9", 307.632, 57.000], ["M9", 307.632, 58.600], ["M9", 307.632, 60.200], ["M9", 307.632, 61.800], ["M9", 307.632, 63.400], ["M9", 307.632, 65.000], ["M9", 307.632, 66.600], ["M9", 307.632, 68.200], ["M9", 405.328, 53.800], ["M9", 405.328, 55.400], ["M9", 405.328, 57.000], ["M9", 405.328, 58.600], ["M9", 405.328, 60.200], ["M9", 405.328, 61.800], ["M9", 405.328, 63.400], ["M9", 405.328, 65.000], ["M9", 405.328, 66.600], ["M9", 405.328, 68.200], ["M9", 150.640, 103.800], ["M9", 150.640, 105.400], ["M9", 150.640, 107.000], ["M9", 150.640, 108.600], ["M9", 150.640, 110.200], ["M9", 150.640, 111.800], ["M9", 150.640, 113.400], ["M9", 150.640, 115.000], ["M9", 150.640, 116.600], ["M9", 150.640, 118.200], ["M9", 261.136, 103.800], ["M9", 261.136, 105.400], ["M9", 261.136, 107.000], ["M9", 261.136, 108.600], ["M9", 261.136, 110.200], ["M9", 261.136, 111.800], ["M9", 261.136, 113.400], ["M9", 261.136, 115.000], ["M9", 261.136, 116.600], ["M9", 261.136, 118.200], ["M9", 248.336, 103.800], ["M9", 248.336, 105.400], ["M9", 248.336, 107.000], ["M9", 248.336, 108.600], ["M9", 248.336, 110.200], ["M9", 248.336, 111.800], ["M9", 248.336, 113.400], ["M9", 248.336, 115.000], ["M9", 248.336, 116.600], ["M9", 248.336, 118.200], ["M9", 358.832, 103.800], ["M9", 358.832, 105.400], ["M9", 358.832, 107.000], ["M9", 358.832, 108.600], ["M9", 358.832, 110.200], ["M9", 358.832, 111.800], ["M9", 358.832, 113.400], ["M9", 358.832, 115.000], ["M9", 358.832, 116.600], ["M9", 358.832, 118.200], ["M9", 346.032, 103.800], ["M9", 346.032, 105.400], ["M9", 346.032, 107.000], ["M9", 346.032, 108.600], ["M9", 346.032, 110.200], ["M9", 346.032, 111.800], ["M9", 346.032, 113.400], ["M9", 346.032, 115.000], ["M9", 346.032, 116.600], ["M9", 346.032, 118.200], ["M9", 456.528, 103.800], ["M9", 456.528, 105.400], ["M9", 456.528, 107.000], ["M9", 456.528, 108.600], ["M9", 456.528, 110.200], ["M9", 456.528, 111.800], ["M9", 456.528, 113.400], ["M9", 456.528, 115.000], ["M9", 456.528, 116.600], ["M9", 456.528, 118.200], ["M9", 99.440, 153.800], ["M9", 99.440, 155.400], ["M9", 99.440, 157.000], ["M9", 99.440, 158.600], ["M9", 99.440, 160.200], ["M9", 99.440, 161.800], ["M9", 99.440, 163.400], ["M9", 99.440, 165.000], ["M9", 99.440, 166.600], ["M9", 99.440, 168.200], ["M9", 209.936, 153.800], ["M9", 209.936, 155.400], ["M9", 209.936, 157.000], ["M9", 209.936, 158.600], ["M9", 209.936, 160.200], ["M9", 209.936, 161.800], ["M9", 209.936, 163.400], ["M9", 209.936, 165.000], ["M9", 209.936, 166.600], ["M9", 209.936, 168.200], ["M9", 197.136, 153.800], ["M9", 197.136, 155.400], ["M9", 197.136, 157.000], ["M9", 197.136, 158.600], ["M9", 197.136, 160.200], ["M9", 197.136, 161.800], ["M9", 197.136, 163.400], ["M9", 197.136, 165.000], ["M9", 197.136, 166.600], ["M9", 197.136, 168.200], ["M9", 307.632, 153.800], ["M9", 307.632, 155.400], ["M9", 307.632, 157.000], ["M9", 307.632, 158.600], ["M9", 307.632, 160.200], ["M9", 307.632, 161.800], ["M9", 307.632, 163.400], ["M9", 307.632, 165.000], ["M9", 307.632, 166.600], ["M9", 307.632, 168.200], ["M9", 405.328, 153.800], ["M9", 405.328, 155.400], ["M9", 405.328, 157.000], ["M9", 405.328, 158.600], ["M9", 405.328, 160.200], ["M9", 405.328, 161.800], ["M9", 405.328, 163.400], ["M9", 405.328, 165.000], ["M9", 405.328, 166.600], ["M9", 405.328, 168.200], ["M9", 150.640, 203.800], ["M9", 150.640, 205.400], ["M9", 150.640, 207.000], ["M9", 150.640, 208.600], ["M9", 150.640, 210.200], ["M9", 261.136, 203.800], ["M9", 261.136, 205.400], ["M9", 261.136, 207.000], ["M9", 261.136, 208.600], ["M9", 261.136, 210.200], ["M9", 248.336, 203.800], ["M9", 248.336, 205.400], ["M9", 248.336, 207.000], ["M9", 248.336, 208.600], ["M9", 248.336, 210.200], ["M9", 358.832, 203.800], ["M9", 358.832, 205.400], ["M9", 358.832, 207.000], ["M9", 358.832, 208.600], ["M9", 358.832, 210.200], ["M9", 346.032, 203.800], ["M9", 346.032, 205.400], ["M9", 346.032, 207.000], ["M9", 346.032, 208.600], ["M9", 346.032, 210.200], ["M9", 456.528, 203.800], ["M9", 456.528, 205.400], ["M9", 456.528, 207.000], ["M9", 456.528, 208.600], ["M9", 456.528, 210.200]]
sources.VSS = [["M9", 6.226, 7.000], ["M9", 6.226, 8.600], ["M9", 6.226, 10.200], ["M9", 6.226, 11.800], ["M9", 6.226, 13.400], ["M9", 6.226, 15.000], ["M9", 6.226, 16.600], ["M9", 6.226, 18.200], ["M9", 108.626, 7.000], ["M9", 108.626, 8.600], ["M9", 108.626, 10.200], ["M9", 108.626, 11.800], ["M9", 108.626, 13.400], ["M9", 108.626, 15.000], ["M9", 108.626, 16.600], ["M9", 108.626, 18.200], ["M9", 95.826, 7.000], ["M9", 95.826, 8.600], ["M9", 95.826, 10.200], ["M9", 95.826, 11.800], ["M9", 95.826, 13.400], ["M9", 95.826, 15.000], ["M9", 95.826, 16.600], ["M9", 95.826, 18.200], ["M9", 108.626, 7.000], ["M9", 108.626, 8.600], ["M9", 108.626, 10.200], ["M9", 108.626, 11.800], ["M9", 108.626, 13.400], ["M9", 108.626, 15.000], ["M9", 95.826, 7.000], ["M9", 95.826, 8.600], ["M9", 95.826, 10.200], ["M9", 95.826, 11.800], ["M9", 95.826, 13.400], ["M9", 95.826, 15.000], ["M9", 211.026, 7.000], ["M9", 211.026, 8.600], ["M9", 211.026, 10.200], ["M9", 211.026, 11.800], ["M9", 211.026, 13.400], ["M9", 211.026, 15.000], ["M9", 198.226, 7.000], ["M9", 198.226, 8.600], ["M9", 198.226, 10.200], ["M9", 198.226, 11.800], ["M9", 198.226, 13.400], ["M9", 198.226, 15.000], ["M9", 304.432, 7.000], ["M9", 304.432, 8.600], ["M9", 304.432, 10.200], ["M9", 304.432, 11.800], ["M9", 304.432, 13.400], ["M9", 304.432, 15.000], ["M9", 304.432, 16.600], ["M9", 304.432, 18.200], ["M9", 300.626, 7.000], ["M9", 300.626, 8.600], ["M9", 300.626, 10.200], ["M9", 300.626, 11.800], ["M9", 300.626, 13.400], ["M9", 300.626, 15.000], ["M9", 403.026, 7.000], ["M9", 403.026, 8.600], ["M9", 403.026, 10.200], ["M9", 403.026, 11.800], ["M9", 403.026, 13.400], ["M9", 403.026, 15.000], ["M9", 51.026, 53.800], ["M9", 51.026, 55.400], ["M9", 51.026, 57.000], ["M9", 51.026, 58.600], ["M9", 51.026, 60.200], ["M9", 51.026, 61.800], ["M9", 51.026, 63.400], ["M9", 51.026, 65.000], ["M9", 51.026, 66.600], ["M9", 51.026, 68.200], ["M9", 159.826, 53.800], ["M9", 159.826, 55.400], ["M9", 159.826, 57.000], ["M9", 159.826, 58.600], ["M9", 159.826, 60.200], ["M9", 159.826, 61.800], ["M9", 159.826, 63.400], ["M9", 159.826, 65.000], ["M9", 159.826, 66.600], ["M9", 159.826, 68.200], ["M9", 147.026, 53.800], ["M9", 147.026, 55.400], ["M9", 147.026, 57.000], ["M9", 147.026, 58.600], ["M9", 147.026, 60.200], ["M9", 147.026, 61.800], ["M9", 147.026, 63.400], ["M9", 147.026, 65.000], ["M9", 147.026, 66.600], ["M9", 147.026, 68.200], ["M9", 153.840, 53.800], ["M9", 153.840, 55.400], ["M9", 153.840, 57.000], ["M9", 153.840, 58.600], ["M9", 153.840, 60.200], ["M9", 153.840, 61.800], ["M9", 153.840, 63.400], ["M9", 153.840, 65.000], ["M9", 153.840, 66.600], ["M9", 153.840, 68.200], ["M9", 257.936, 53.800], ["M9", 257.936, 55.400], ["M9", 257.936, 57.000], ["M9", 257.936, 58.600], ["M9", 257.936, 60.200], ["M9", 257.936, 61.800], ["M9", 257.936, 63.400], ["M9", 257.936, 65.000], ["M9", 257.936, 66.600], ["M9", 257.936, 68.200], ["M9", 251.536, 53.800], ["M9", 251.536, 55.400], ["M9", 251.536, 57.000], ["M9", 251.536, 58.600], ["M9", 251.536, 60.200], ["M9", 251.536, 61.800], ["M9", 251.536, 63.400], ["M9", 251.536, 65.000], ["M9", 251.536, 66.600], ["M9", 251.536, 68.200], ["M9", 355.632, 53.800], ["M9", 355.632, 55.400], ["M9", 355.632, 57.000], ["M9", 355.632, 58.600], ["M9", 355.632, 60.200], ["M9", 355.632, 61.800], ["M9", 355.632, 63.400], ["M9", 355.632, 65.000], ["M9", 355.632, 66.600], ["M9", 355.632, 68.200], ["M9", 349.232, 53.800], ["M9", 349.232, 55.400], ["M9", 349.232, 57.000], ["M9", 349.232, 58.600], ["M9", 349.232, 60.200], ["M9", 349.232, 61.800], ["M9", 349.232, 63.400], ["M9", 349.232, 65.000], ["M9", 349.232, 66.600], ["M9", 349.232, 68.200], ["M9", 459.728, 53.800], ["M9", 459.728, 55.400], ["M9", 459.728, 57.000], ["M9", 459.728, 58.600], ["M9", 459.728, 60.200], ["M9", 459.728, 61.800], ["M9", 459.728, 63.400], ["M9", 459.728, 65.000], ["M9", 459.728, 66.600], ["M9", 459.728, 68.200], ["M9", 446.928, 53.800], ["M9", 446.928, 55.400], ["M9", 446.928, 57.000], ["M9", 446.928, 58.600], ["M9", 446.928, 60.200], ["M9", 446.928, 61.800], ["M9", 446.928, 63.400], ["M9", 446.928, 65.000], ["M9", 446.928, 66.600], ["M9", 446.928, 68.200], ["M9", 6.226, 103.800], ["M9", 6.226, 105.400], ["M9", 6.226, 107.000], ["M9", 6.226, 108.600], ["M9", 6.226, 110.200], ["M9", 6.226, 111.800], ["M9", 6.226, 113.400], ["M9", 6.226, 115.000], ["M9", 6.226, 116.600], ["M9", 6.226, 118.200], ["M9", 108.626, 103.800], ["M9", 108.626, 105.400], ["M9", 108.626, 107.000], ["M9", 108.626, 108.600], ["M9", 108.626, 110.200], ["M9", 108.626, 111.800], ["M9", 108.626, 113.400], ["M9", 108.626, 115.000], ["M9", 108.626, 116.600], ["M9", 108.626, 118.200], ["M9", 95.826, 103.800], ["M9", 95.826, 105.400], ["M9", 95.826, 107.000], ["M9", 95.826, 108.600], ["M9", 95.826, 110.200], ["M9", 95.826, 111.800], ["M9", 95.826, 113.400], ["M9", 95.826, 115.000], ["M9", 95.826, 116.600], ["M9", 95.826, 118.200], ["M9", 102.640, 103.800], ["M9", 102.640, 105.400], ["M9", 102.640, 107.000], ["M9", 102.640, 108.600], ["M9", 102.640, 110.200], ["M9", 102.640, 111.800], ["M9", 102.640, 113.400], ["M9", 102.640, 115.000], ["M9", 102.640, 116.600], ["M9", 102.640, 118.200], ["M9", 206.736, 103.800], ["M9", 206.736, 105.400], ["M9", 206.736, 107.000], ["M9", 206.736, 108.600], ["M9", 206.736, 110.200], ["M9", 206.736, 111.800], ["M9", 206.736, 113.400], ["M9", 206.736, 115.000], ["M9", 206.736, 116.600], ["M9", 206.736, 118.200], ["M9", 200.336, 103.800], ["M9", 200.336, 105.400], ["M9", 200.336, 107.000], ["M9", 200.336, 108.600], ["M9", 200.336, 110.200], ["M9", 200.336, 111.800], ["M9", 200.336, 113.400], ["M9", 200.336, 115.000], ["M9", 200.336, 116.600], ["M9", 200.336, 118.200], ["M9", 304.432, 103.800], ["M9", 304.432, 105.400], ["M9", 304.432, 107.000], ["M9", 304.432, 108.600], ["M9", 304.432, 110.200], ["M9", 304.432, 111.800], ["M9", 304.432, 113.400], ["M9", 304.432, 115.000], ["M9", 304.432, 116.600], ["M9", 304.432, 118.200], ["M9", 310.832, 103.800], ["M9", 310.832, 105.400], ["M9", 310.832, 107.000], ["M9", 310.832, 108.600], ["M9", 310.832, 110.200], ["M9", 310.832, 111.800], ["M9", 310.832, 113.400], ["M9", 310.832, 115.000], ["M9", 310.832, 116.600], ["M9", 310.832, 118.200], ["M9", 298.032, 103.800], ["M9", 298.032, 105.400], ["M9", 298.032, 107.000], ["M9", 298.032, 108.600], ["M9", 298.032, 110.200], ["M9", 298.032, 111.800], ["M9", 298.032, 113.400], ["M9", 298.032, 115.000], ["M9", 298.032, 116.600], ["M9", 298.032, 118.200], ["M9", 408.528, 103.800], ["M9", 408.528, 105.400], ["M9", 408.528, 107.000], ["M9", 408.528, 108.600], ["M9", 408.528, 110.200], ["M9", 408.528, 111.800], ["M9", 408.528, 113.400], ["M9", 408.528, 115.000], ["M9", 408.528, 116.600], ["M9", 408.528, 118.200], ["M9", 395.728, 103.800], ["M9", 395.728, 105.400], ["M9", 395.728, 107.000], ["M9", 395.728, 108.600], ["M9", 395.728, 110.200], ["M9", 395.728, 111.800], ["M9", 395.728, 113.400], ["M9", 395.728, 115.000], ["M9", 395.728, 116.600], ["M9", 395.728, 118.200], ["M9", 51.026, 153.800], ["M9", 51.026, 155.400], ["M9", 51.026, 157.000], ["M9", 51.026, 158.600], ["M9", 51.026, 160.200], ["M9", 51.026, 161.800], ["M9", 51.026, 163.400], ["M9", 51.026, 165.000], ["M9", 51.026, 166.600], ["M9", 51.026, 168.200], ["M9", 159.826, 153.800], ["M9", 159.826, 155.400], ["M9", 159.826, 157.000], ["M9", 159.826, 158.600], ["M9", 159.826, 160.200], ["M9", 159.826, 161.800], ["M9", 159.826, 163.400], ["M9", 159.826, 165.000], ["M9", 159.826, 166.600], ["M9", 159.826, 168.200], ["M9", 147.026, 153.800], ["M9", 147.026, 155.400], ["M9", 147.026, 157.000], ["M9", 147.026, 158.600], ["M9", 147.026, 160.200], ["M9", 147.026, 161.800], ["M9", 147.026, 163.400], ["M9", 147.026, 165.000], ["M9", 147.026, 166.600], ["M9", 147.026, 168.200], ["M9", 153.840, 153.800], ["M9", 153.840, 155.400], ["M9", 153.840, 157.000], ["M9", 153.840, 158.600], ["M9", 153.840, 160.200], ["M9", 153.840, 161.800], ["M9", 153.840, 163.400], ["M9", 153.840, 165.000], ["M9", 153.840, 166.600], ["M9", 153.840, 168.200], ["M9", 257.936, 153.800], ["M9", 257.936, 155.400], ["M9", 257.936, 157.000], ["M9", 257.936, 158.600], ["M9", 257.936, 160.200], ["M9", 257.936, 161.800], ["M9", 257.936, 163.400], ["M9", 257.936, 165.000], ["M9", 257.936, 166.600], ["M9", 257.936, 168.200], ["M9", 251.536, 153.800], ["M9", 251.536, 155.400], ["M9", 251.536, 157.000], ["M9", 251.536, 158.600], ["M9", 251.536, 160.200], ["M9", 251.536, 161.800], ["M9", 251.536, 163.400], ["M9", 251.536, 165.000], ["M9", 251.536, 166.600], ["M9", 251.536, 168.200], ["M9", 355.632, 153.800], ["M9", 355.632, 155.400], ["M9", 355.632, 157.000], ["M9", 355.632, 158.600], ["M9", 355.632, 160.200], ["M9", 355.632, 161.800], ["M9", 355.632, 163.400], ["M9", 355.632, 165.000], ["M9", 355.632, 166.600], ["M9", 355.632, 168.200], ["M9", 349.232, 153.800], ["M9", 349.232, 155.400], ["M9", 349.232, 157.000], ["M9", 349.232, 158.600], ["M9", 349.232, 160.200], ["M9", 349.232, 161.800], ["M9", 349.232, 163.400], ["M9", 349.232, 165.000], ["M9", 349.232, 166.600], ["M9", 349.232, 168.200], ["M9", 459.728, 153.800], ["M9", 459.728, 155.400], ["M9", 459.728, 157.000], ["M9", 459.728, 158.600], ["M9", 459.728, 160.200], ["M9", 459.728, 161.800], ["M9", 459.728, 163.400], ["M9", 459.728, 165.000], ["M9", 459.728, 166.600], ["M9", 459.728, 168.200], ["M9", 446.928, 153.800], ["M9", 446.928, 155.400], ["M9", 446.928, 157.000], ["M9", 446.928, 158.600], ["M9", 446.928, 160.200], ["M9", 446.928, 161.800], ["M9", 446.928, 163.400], ["M9", 446.928, 165.000], ["M9", 446.928, 166.600], ["M9", 446.928, 168.200], ["M9", 6.226, 203.800], ["M9", 6.226, 205.400], ["M9", 6.226, 207.000], ["M9", 6.226, 208.600], ["M9", 6.226, 210.200], ["M9", 6.226, 211.800], ["M9", 6.226, 213.400], ["M9", 6.226, 215.000], ["M9", 6.226, 216.600], ["M9", 6.226, 218.200], ["M9", 108.626, 203.800], ["M9", 108.626, 205.400], ["M9", 108.626, 207.000], ["M9", 108.626, 208.600], ["M9", 108.626, 210.200], ["M9", 108.626, 211.800], ["M9", 108.626, 213.400], ["M9", 108.626, 215.000], ["M9", 108.626, 216.600], ["M9", 108.626, 218.200], ["M9", 95.826, 203.800], ["M9", 95.826, 205.400], ["M9", 95.826, 207.000], ["M9", 95.826, 208.600], ["M9", 95.826, 210.200], ["M9", 95.826, 211.800], ["M9", 95.826, 213.400], ["M9", 95.826, 215.000], ["M9", 95.826, 216.600], ["M9", 95.826, 218.200], ["M9", 102.640, 203.800], ["M9", 102.640, 205.400], ["M9", 102.640, 207.000], ["M9", 102.640, 208.600], ["M9", 102.640, 210.200], ["M9", 102.640, 211.800], ["M9", 102.640, 213.400], ["M9", 206.736, 203.800], ["M9", 206.736, 205.400], ["M9", 206.736, 207.000], ["M9", 206.736, 208.600], ["M9", 206.736, 210.200], ["M9", 206.736, 211.800], ["M9", 206.736, 213.400], ["M9", 206.736, 215.000], ["M9", 206.736, 216.600], ["M9", 206.736, 218.200], ["M9", 200.336, 203.800], ["M9", 200.336, 205.400], ["M9", 200.336, 207.000], ["M9", 200.336, 208.600], ["M9", 200.336, 210.200], ["M9", 200.336, 211.800], ["M9", 200.336, 213.400], ["M9", 304.432, 203.800], ["M9", 304.432, 205.400], ["M9", 304.432, 207.000], ["M9", 304.432, 208.600], ["M9", 304.432, 210.200], ["M9", 304.432, 211.800], ["M9", 304.432, 213.400], ["M9", 304.432, 215.000], ["M9", 304.432, 216.600], ["M9", 304.432, 218.200], ["M9", 310.832, 203.800], ["M9", 310.832, 205.400], ["M9", 310.832, 207.000], ["M9", 310.832, 208.600], ["M9", 310.832, 210.200], ["M9", 310.832, 211.800], ["M9", 310.832, 213.400], ["M9", 298.032, 203.800], ["M9", 298.032, 205.400], ["M9", 298.032, 207.000], ["M9", 298.032, 208.600], ["M9", 298.032, 210.200], ["M9", 298.032, 211.800], ["M9", 298.032, 213.400], ["M9", 408.528, 203.800], ["M9", 408.528, 205.400], ["M9", 408.528, 207.000], ["M9", 408.528, 208.600], ["M9", 408.528, 210.200], ["M9", 408.528, 211.800], ["M9", 408.528, 213.400], ["M9", 395.728, 203.800], ["M9", 395.728, 205.400], ["M9", 395.728, 207.000], ["M9", 395.728, 208.600], ["M9", 395.728, 210.200], ["M9", 395.728, 211.800], ["M9", 395.728, 213.400]]
