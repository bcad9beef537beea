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
# apart along the pad's height; a supply pad over a lane's edge that meets
# no VDD_RPL strap feeds VDD. Generated by scripts/bumps.py (make
# top-bumps); make check-bumps compares them with the final top's grid.
sources.VDD = [["M9", 67.026, 3.800], ["M9", 67.026, 5.400], ["M9", 67.026, 7.000], ["M9", 67.026, 8.600], ["M9", 67.026, 10.200], ["M9", 67.026, 11.800], ["M9", 67.026, 13.400], ["M9", 67.026, 15.000], ["M9", 67.026, 16.600], ["M9", 67.026, 18.200], ["M9", 67.026, 3.800], ["M9", 67.026, 5.400], ["M9", 67.026, 7.000], ["M9", 67.026, 8.600], ["M9", 67.026, 10.200], ["M9", 67.026, 11.800], ["M9", 54.226, 3.800], ["M9", 54.226, 5.400], ["M9", 54.226, 7.000], ["M9", 54.226, 8.600], ["M9", 54.226, 10.200], ["M9", 54.226, 11.800], ["M9", 54.226, 13.400], ["M9", 54.226, 15.000], ["M9", 54.226, 16.600], ["M9", 54.226, 18.200], ["M9", 156.626, 3.800], ["M9", 156.626, 5.400], ["M9", 156.626, 7.000], ["M9", 156.626, 8.600], ["M9", 156.626, 10.200], ["M9", 156.626, 11.800], ["M9", 156.626, 13.400], ["M9", 156.626, 15.000], ["M9", 156.626, 16.600], ["M9", 156.626, 18.200], ["M9", 156.626, 3.800], ["M9", 156.626, 5.400], ["M9", 156.626, 7.000], ["M9", 156.626, 8.600], ["M9", 156.626, 10.200], ["M9", 156.626, 11.800], ["M9", 268.880, 3.800], ["M9", 268.880, 5.400], ["M9", 268.880, 7.000], ["M9", 268.880, 8.600], ["M9", 268.880, 10.200], ["M9", 268.880, 11.800], ["M9", 268.880, 13.400], ["M9", 268.880, 15.000], ["M9", 268.880, 16.600], ["M9", 268.880, 18.200], ["M9", 256.080, 3.800], ["M9", 256.080, 5.400], ["M9", 256.080, 7.000], ["M9", 256.080, 8.600], ["M9", 256.080, 10.200], ["M9", 256.080, 11.800], ["M9", 256.080, 13.400], ["M9", 256.080, 15.000], ["M9", 256.080, 16.600], ["M9", 256.080, 18.200], ["M9", 259.026, 3.800], ["M9", 259.026, 5.400], ["M9", 259.026, 7.000], ["M9", 259.026, 8.600], ["M9", 259.026, 10.200], ["M9", 259.026, 11.800], ["M9", 367.920, 3.800], ["M9", 367.920, 5.400], ["M9", 367.920, 7.000], ["M9", 367.920, 8.600], ["M9", 367.920, 10.200], ["M9", 367.920, 11.800], ["M9", 367.920, 13.400], ["M9", 367.920, 15.000], ["M9", 367.920, 16.600], ["M9", 367.920, 18.200], ["M9", 358.320, 3.800], ["M9", 358.320, 5.400], ["M9", 358.320, 7.000], ["M9", 358.320, 8.600], ["M9", 358.320, 10.200], ["M9", 358.320, 11.800], ["M9", 358.320, 13.400], ["M9", 358.320, 15.000], ["M9", 358.320, 16.600], ["M9", 358.320, 18.200], ["M9", 355.120, 3.800], ["M9", 355.120, 5.400], ["M9", 355.120, 7.000], ["M9", 355.120, 8.600], ["M9", 355.120, 10.200], ["M9", 355.120, 11.800], ["M9", 355.120, 13.400], ["M9", 355.120, 15.000], ["M9", 355.120, 16.600], ["M9", 355.120, 18.200], ["M9", 361.426, 3.800], ["M9", 361.426, 5.400], ["M9", 361.426, 7.000], ["M9", 361.426, 8.600], ["M9", 361.426, 10.200], ["M9", 361.426, 11.800], ["M9", 457.360, 3.800], ["M9", 457.360, 5.400], ["M9", 457.360, 7.000], ["M9", 457.360, 8.600], ["M9", 457.360, 10.200], ["M9", 457.360, 11.800], ["M9", 457.360, 13.400], ["M9", 457.360, 15.000], ["M9", 457.360, 16.600], ["M9", 457.360, 18.200], ["M9", 463.826, 3.800], ["M9", 463.826, 5.400], ["M9", 463.826, 7.000], ["M9", 463.826, 8.600], ["M9", 463.826, 10.200], ["M9", 463.826, 11.800], ["M9", 9.426, 53.800], ["M9", 9.426, 55.400], ["M9", 9.426, 57.000], ["M9", 9.426, 58.600], ["M9", 9.426, 60.200], ["M9", 9.426, 61.800], ["M9", 9.426, 63.400], ["M9", 9.426, 65.000], ["M9", 9.426, 66.600], ["M9", 9.426, 68.200], ["M9", 15.826, 53.800], ["M9", 15.826, 55.400], ["M9", 15.826, 57.000], ["M9", 15.826, 58.600], ["M9", 15.826, 60.200], ["M9", 15.826, 61.800], ["M9", 15.826, 63.400], ["M9", 15.826, 65.000], ["M9", 15.826, 66.600], ["M9", 15.826, 68.200], ["M9", 3.026, 53.800], ["M9", 3.026, 55.400], ["M9", 3.026, 57.000], ["M9", 3.026, 58.600], ["M9", 3.026, 60.200], ["M9", 3.026, 61.800], ["M9", 3.026, 63.400], ["M9", 3.026, 65.000], ["M9", 3.026, 66.600], ["M9", 3.026, 68.200], ["M9", 160.240, 103.800], ["M9", 160.240, 105.400], ["M9", 160.240, 107.000], ["M9", 160.240, 108.600], ["M9", 160.240, 110.200], ["M9", 160.240, 111.800], ["M9", 160.240, 113.400], ["M9", 160.240, 115.000], ["M9", 160.240, 116.600], ["M9", 160.240, 118.200], ["M9", 156.626, 103.800], ["M9", 156.626, 105.400], ["M9", 156.626, 107.000], ["M9", 156.626, 108.600], ["M9", 156.626, 110.200], ["M9", 156.626, 111.800], ["M9", 156.626, 113.400], ["M9", 156.626, 115.000], ["M9", 156.626, 116.600], ["M9", 156.626, 118.200], ["M9", 9.426, 153.800], ["M9", 9.426, 155.400], ["M9", 9.426, 157.000], ["M9", 9.426, 158.600], ["M9", 9.426, 160.200], ["M9", 9.426, 161.800], ["M9", 9.426, 163.400], ["M9", 9.426, 165.000], ["M9", 9.426, 166.600], ["M9", 9.426, 168.200], ["M9", 15.826, 153.800], ["M9", 15.826, 155.400], ["M9", 15.826, 157.000], ["M9", 15.826, 158.600], ["M9", 15.826, 160.200], ["M9", 15.826, 161.800], ["M9", 15.826, 163.400], ["M9", 15.826, 165.000], ["M9", 15.826, 166.600], ["M9", 15.826, 168.200], ["M9", 3.026, 153.800], ["M9", 3.026, 155.400], ["M9", 3.026, 157.000], ["M9", 3.026, 158.600], ["M9", 3.026, 160.200], ["M9", 3.026, 161.800], ["M9", 3.026, 163.400], ["M9", 3.026, 165.000], ["M9", 3.026, 166.600], ["M9", 3.026, 168.200], ["M9", 160.240, 203.800], ["M9", 160.240, 205.400], ["M9", 160.240, 207.000], ["M9", 160.240, 208.600], ["M9", 160.240, 210.200], ["M9", 160.240, 211.800], ["M9", 160.240, 213.400], ["M9", 160.240, 215.000], ["M9", 160.240, 216.600], ["M9", 160.240, 218.200], ["M9", 156.626, 203.800], ["M9", 156.626, 205.400], ["M9", 156.626, 207.000], ["M9", 156.626, 208.600], ["M9", 156.626, 210.200], ["M9", 156.626, 211.800], ["M9", 156.626, 213.400], ["M9", 156.626, 215.000], ["M9", 156.626, 216.600], ["M9", 156.626, 218.200]]
sources.VDD_RPL = [["M9", 112.240, 53.800], ["M9", 112.240, 55.400], ["M9", 112.240, 57.000], ["M9", 112.240, 58.600], ["M9", 112.240, 60.200], ["M9", 112.240, 61.800], ["M9", 112.240, 63.400], ["M9", 112.240, 65.000], ["M9", 112.240, 66.600], ["M9", 112.240, 68.200], ["M9", 211.280, 53.800], ["M9", 211.280, 55.400], ["M9", 211.280, 57.000], ["M9", 211.280, 58.600], ["M9", 211.280, 60.200], ["M9", 211.280, 61.800], ["M9", 211.280, 63.400], ["M9", 211.280, 65.000], ["M9", 211.280, 66.600], ["M9", 211.280, 68.200], ["M9", 310.320, 53.800], ["M9", 310.320, 55.400], ["M9", 310.320, 57.000], ["M9", 310.320, 58.600], ["M9", 310.320, 60.200], ["M9", 310.320, 61.800], ["M9", 310.320, 63.400], ["M9", 310.320, 65.000], ["M9", 310.320, 66.600], ["M9", 310.320, 68.200], ["M9", 409.360, 53.800], ["M9", 409.360, 55.400], ["M9", 409.360, 57.000], ["M9", 409.360, 58.600], ["M9", 409.360, 60.200], ["M9", 409.360, 61.800], ["M9", 409.360, 63.400], ["M9", 409.360, 65.000], ["M9", 409.360, 66.600], ["M9", 409.360, 68.200], ["M9", 61.040, 103.800], ["M9", 61.040, 105.400], ["M9", 61.040, 107.000], ["M9", 61.040, 108.600], ["M9", 61.040, 110.200], ["M9", 61.040, 111.800], ["M9", 61.040, 113.400], ["M9", 61.040, 115.000], ["M9", 61.040, 116.600], ["M9", 61.040, 118.200], ["M9", 262.480, 103.800], ["M9", 262.480, 105.400], ["M9", 262.480, 107.000], ["M9", 262.480, 108.600], ["M9", 262.480, 110.200], ["M9", 262.480, 111.800], ["M9", 262.480, 113.400], ["M9", 262.480, 115.000], ["M9", 262.480, 116.600], ["M9", 262.480, 118.200], ["M9", 361.520, 103.800], ["M9", 361.520, 105.400], ["M9", 361.520, 107.000], ["M9", 361.520, 108.600], ["M9", 361.520, 110.200], ["M9", 361.520, 111.800], ["M9", 361.520, 113.400], ["M9", 361.520, 115.000], ["M9", 361.520, 116.600], ["M9", 361.520, 118.200], ["M9", 460.560, 103.800], ["M9", 460.560, 105.400], ["M9", 460.560, 107.000], ["M9", 460.560, 108.600], ["M9", 460.560, 110.200], ["M9", 460.560, 111.800], ["M9", 460.560, 113.400], ["M9", 460.560, 115.000], ["M9", 460.560, 116.600], ["M9", 460.560, 118.200], ["M9", 112.240, 153.800], ["M9", 112.240, 155.400], ["M9", 112.240, 157.000], ["M9", 112.240, 158.600], ["M9", 112.240, 160.200], ["M9", 112.240, 161.800], ["M9", 112.240, 163.400], ["M9", 112.240, 165.000], ["M9", 112.240, 166.600], ["M9", 112.240, 168.200], ["M9", 211.280, 153.800], ["M9", 211.280, 155.400], ["M9", 211.280, 157.000], ["M9", 211.280, 158.600], ["M9", 211.280, 160.200], ["M9", 211.280, 161.800], ["M9", 211.280, 163.400], ["M9", 211.280, 165.000], ["M9", 211.280, 166.600], ["M9", 211.280, 168.200], ["M9", 310.320, 153.800], ["M9", 310.320, 155.400], ["M9", 310.320, 157.000], ["M9", 310.320, 158.600], ["M9", 310.320, 160.200], ["M9", 310.320, 161.800], ["M9", 310.320, 163.400], ["M9", 310.320, 165.000], ["M9", 310.320, 166.600], ["M9", 310.320, 168.200], ["M9", 409.360, 153.800], ["M9", 409.360, 155.400], ["M9", 409.360, 157.000], ["M9", 409.360, 158.600], ["M9", 409.360, 160.200], ["M9", 409.360, 161.800], ["M9", 409.360, 163.400], ["M9", 409.360, 165.000], ["M9", 409.360, 166.600], ["M9", 409.360, 168.200], ["M9", 61.040, 203.800], ["M9", 61.040, 205.400], ["M9", 61.040, 207.000], ["M9", 61.040, 208.600], ["M9", 61.040, 210.200], ["M9", 262.480, 203.800], ["M9", 262.480, 205.400], ["M9", 262.480, 207.000], ["M9", 262.480, 208.600], ["M9", 262.480, 210.200], ["M9", 361.520, 203.800], ["M9", 361.520, 205.400], ["M9", 361.520, 207.000], ["M9", 361.520, 208.600], ["M9", 361.520, 210.200], ["M9", 460.560, 203.800], ["M9", 460.560, 205.400], ["M9", 460.560, 207.000], ["M9", 460.560, 208.600], ["M9", 460.560, 210.200]]
sources.VSS = [["M9", 12.626, 7.000], ["M9", 12.626, 8.600], ["M9", 12.626, 10.200], ["M9", 12.626, 11.800], ["M9", 12.626, 13.400], ["M9", 12.626, 15.000], ["M9", 12.626, 16.600], ["M9", 12.626, 18.200], ["M9", 6.226, 7.000], ["M9", 6.226, 8.600], ["M9", 6.226, 10.200], ["M9", 6.226, 11.800], ["M9", 6.226, 13.400], ["M9", 6.226, 15.000], ["M9", 6.226, 16.600], ["M9", 6.226, 18.200], ["M9", 108.626, 7.000], ["M9", 108.626, 8.600], ["M9", 108.626, 10.200], ["M9", 108.626, 11.800], ["M9", 108.626, 13.400], ["M9", 108.626, 15.000], ["M9", 211.026, 7.000], ["M9", 211.026, 8.600], ["M9", 211.026, 10.200], ["M9", 211.026, 11.800], ["M9", 211.026, 13.400], ["M9", 211.026, 15.000], ["M9", 307.120, 7.000], ["M9", 307.120, 8.600], ["M9", 307.120, 10.200], ["M9", 307.120, 11.800], ["M9", 307.120, 13.400], ["M9", 307.120, 15.000], ["M9", 307.120, 16.600], ["M9", 307.120, 18.200], ["M9", 313.426, 7.000], ["M9", 313.426, 8.600], ["M9", 313.426, 10.200], ["M9", 313.426, 11.800], ["M9", 313.426, 13.400], ["M9", 313.426, 15.000], ["M9", 415.826, 7.000], ["M9", 415.826, 8.600], ["M9", 415.826, 10.200], ["M9", 415.826, 11.800], ["M9", 415.826, 13.400], ["M9", 415.826, 15.000], ["M9", 403.026, 7.000], ["M9", 403.026, 8.600], ["M9", 403.026, 10.200], ["M9", 403.026, 11.800], ["M9", 403.026, 13.400], ["M9", 403.026, 15.000], ["M9", 64.240, 53.800], ["M9", 64.240, 55.400], ["M9", 64.240, 57.000], ["M9", 64.240, 58.600], ["M9", 64.240, 60.200], ["M9", 64.240, 61.800], ["M9", 64.240, 63.400], ["M9", 64.240, 65.000], ["M9", 64.240, 66.600], ["M9", 64.240, 68.200], ["M9", 64.240, 53.800], ["M9", 64.240, 55.400], ["M9", 64.240, 57.000], ["M9", 64.240, 58.600], ["M9", 64.240, 60.200], ["M9", 64.240, 61.800], ["M9", 64.240, 63.400], ["M9", 64.240, 65.000], ["M9", 64.240, 66.600], ["M9", 64.240, 68.200], ["M9", 153.840, 53.800], ["M9", 153.840, 55.400], ["M9", 153.840, 57.000], ["M9", 153.840, 58.600], ["M9", 153.840, 60.200], ["M9", 153.840, 61.800], ["M9", 153.840, 63.400], ["M9", 153.840, 65.000], ["M9", 153.840, 66.600], ["M9", 153.840, 68.200], ["M9", 259.280, 53.800], ["M9", 259.280, 55.400], ["M9", 259.280, 57.000], ["M9", 259.280, 58.600], ["M9", 259.280, 60.200], ["M9", 259.280, 61.800], ["M9", 259.280, 63.400], ["M9", 259.280, 65.000], ["M9", 259.280, 66.600], ["M9", 259.280, 68.200], ["M9", 265.680, 53.800], ["M9", 265.680, 55.400], ["M9", 265.680, 57.000], ["M9", 265.680, 58.600], ["M9", 265.680, 60.200], ["M9", 265.680, 61.800], ["M9", 265.680, 63.400], ["M9", 265.680, 65.000], ["M9", 265.680, 66.600], ["M9", 265.680, 68.200], ["M9", 364.720, 53.800], ["M9", 364.720, 55.400], ["M9", 364.720, 57.000], ["M9", 364.720, 58.600], ["M9", 364.720, 60.200], ["M9", 364.720, 61.800], ["M9", 364.720, 63.400], ["M9", 364.720, 65.000], ["M9", 364.720, 66.600], ["M9", 364.720, 68.200], ["M9", 463.760, 53.800], ["M9", 463.760, 55.400], ["M9", 463.760, 57.000], ["M9", 463.760, 58.600], ["M9", 463.760, 60.200], ["M9", 463.760, 61.800], ["M9", 463.760, 63.400], ["M9", 463.760, 65.000], ["M9", 463.760, 66.600], ["M9", 463.760, 68.200], ["M9", 12.626, 103.800], ["M9", 12.626, 105.400], ["M9", 12.626, 107.000], ["M9", 12.626, 108.600], ["M9", 12.626, 110.200], ["M9", 12.626, 111.800], ["M9", 12.626, 113.400], ["M9", 12.626, 115.000], ["M9", 12.626, 116.600], ["M9", 12.626, 118.200], ["M9", 6.226, 103.800], ["M9", 6.226, 105.400], ["M9", 6.226, 107.000], ["M9", 6.226, 108.600], ["M9", 6.226, 110.200], ["M9", 6.226, 111.800], ["M9", 6.226, 113.400], ["M9", 6.226, 115.000], ["M9", 6.226, 116.600], ["M9", 6.226, 118.200], ["M9", 115.440, 103.800], ["M9", 115.440, 105.400], ["M9", 115.440, 107.000], ["M9", 115.440, 108.600], ["M9", 115.440, 110.200], ["M9", 115.440, 111.800], ["M9", 115.440, 113.400], ["M9", 115.440, 115.000], ["M9", 115.440, 116.600], ["M9", 115.440, 118.200], ["M9", 214.480, 103.800], ["M9", 214.480, 105.400], ["M9", 214.480, 107.000], ["M9", 214.480, 108.600], ["M9", 214.480, 110.200], ["M9", 214.480, 111.800], ["M9", 214.480, 113.400], ["M9", 214.480, 115.000], ["M9", 214.480, 116.600], ["M9", 214.480, 118.200], ["M9", 307.120, 103.800], ["M9", 307.120, 105.400], ["M9", 307.120, 107.000], ["M9", 307.120, 108.600], ["M9", 307.120, 110.200], ["M9", 307.120, 111.800], ["M9", 307.120, 113.400], ["M9", 307.120, 115.000], ["M9", 307.120, 116.600], ["M9", 307.120, 118.200], ["M9", 313.520, 103.800], ["M9", 313.520, 105.400], ["M9", 313.520, 107.000], ["M9", 313.520, 108.600], ["M9", 313.520, 110.200], ["M9", 313.520, 111.800], ["M9", 313.520, 113.400], ["M9", 313.520, 115.000], ["M9", 313.520, 116.600], ["M9", 313.520, 118.200], ["M9", 412.560, 103.800], ["M9", 412.560, 105.400], ["M9", 412.560, 107.000], ["M9", 412.560, 108.600], ["M9", 412.560, 110.200], ["M9", 412.560, 111.800], ["M9", 412.560, 113.400], ["M9", 412.560, 115.000], ["M9", 412.560, 116.600], ["M9", 412.560, 118.200], ["M9", 64.240, 153.800], ["M9", 64.240, 155.400], ["M9", 64.240, 157.000], ["M9", 64.240, 158.600], ["M9", 64.240, 160.200], ["M9", 64.240, 161.800], ["M9", 64.240, 163.400], ["M9", 64.240, 165.000], ["M9", 64.240, 166.600], ["M9", 64.240, 168.200], ["M9", 64.240, 153.800], ["M9", 64.240, 155.400], ["M9", 64.240, 157.000], ["M9", 64.240, 158.600], ["M9", 64.240, 160.200], ["M9", 64.240, 161.800], ["M9", 64.240, 163.400], ["M9", 64.240, 165.000], ["M9", 64.240, 166.600], ["M9", 64.240, 168.200], ["M9", 153.840, 153.800], ["M9", 153.840, 155.400], ["M9", 153.840, 157.000], ["M9", 153.840, 158.600], ["M9", 153.840, 160.200], ["M9", 153.840, 161.800], ["M9", 153.840, 163.400], ["M9", 153.840, 165.000], ["M9", 153.840, 166.600], ["M9", 153.840, 168.200], ["M9", 259.280, 153.800], ["M9", 259.280, 155.400], ["M9", 259.280, 157.000], ["M9", 259.280, 158.600], ["M9", 259.280, 160.200], ["M9", 259.280, 161.800], ["M9", 259.280, 163.400], ["M9", 259.280, 165.000], ["M9", 259.280, 166.600], ["M9", 259.280, 168.200], ["M9", 265.680, 153.800], ["M9", 265.680, 155.400], ["M9", 265.680, 157.000], ["M9", 265.680, 158.600], ["M9", 265.680, 160.200], ["M9", 265.680, 161.800], ["M9", 265.680, 163.400], ["M9", 265.680, 165.000], ["M9", 265.680, 166.600], ["M9", 265.680, 168.200], ["M9", 364.720, 153.800], ["M9", 364.720, 155.400], ["M9", 364.720, 157.000], ["M9", 364.720, 158.600], ["M9", 364.720, 160.200], ["M9", 364.720, 161.800], ["M9", 364.720, 163.400], ["M9", 364.720, 165.000], ["M9", 364.720, 166.600], ["M9", 364.720, 168.200], ["M9", 463.760, 153.800], ["M9", 463.760, 155.400], ["M9", 463.760, 157.000], ["M9", 463.760, 158.600], ["M9", 463.760, 160.200], ["M9", 463.760, 161.800], ["M9", 463.760, 163.400], ["M9", 463.760, 165.000], ["M9", 463.760, 166.600], ["M9", 463.760, 168.200], ["M9", 12.626, 203.800], ["M9", 12.626, 205.400], ["M9", 12.626, 207.000], ["M9", 12.626, 208.600], ["M9", 12.626, 210.200], ["M9", 12.626, 211.800], ["M9", 12.626, 213.400], ["M9", 12.626, 215.000], ["M9", 12.626, 216.600], ["M9", 12.626, 218.200], ["M9", 6.226, 203.800], ["M9", 6.226, 205.400], ["M9", 6.226, 207.000], ["M9", 6.226, 208.600], ["M9", 6.226, 210.200], ["M9", 6.226, 211.800], ["M9", 6.226, 213.400], ["M9", 6.226, 215.000], ["M9", 6.226, 216.600], ["M9", 6.226, 218.200], ["M9", 115.440, 203.800], ["M9", 115.440, 205.400], ["M9", 115.440, 207.000], ["M9", 115.440, 208.600], ["M9", 115.440, 210.200], ["M9", 115.440, 211.800], ["M9", 115.440, 213.400], ["M9", 214.480, 203.800], ["M9", 214.480, 205.400], ["M9", 214.480, 207.000], ["M9", 214.480, 208.600], ["M9", 214.480, 210.200], ["M9", 214.480, 211.800], ["M9", 214.480, 213.400], ["M9", 307.120, 203.800], ["M9", 307.120, 205.400], ["M9", 307.120, 207.000], ["M9", 307.120, 208.600], ["M9", 307.120, 210.200], ["M9", 307.120, 211.800], ["M9", 307.120, 213.400], ["M9", 307.120, 215.000], ["M9", 307.120, 216.600], ["M9", 307.120, 218.200], ["M9", 313.520, 203.800], ["M9", 313.520, 205.400], ["M9", 313.520, 207.000], ["M9", 313.520, 208.600], ["M9", 313.520, 210.200], ["M9", 313.520, 211.800], ["M9", 313.520, 213.400], ["M9", 412.560, 203.800], ["M9", 412.560, 205.400], ["M9", 412.560, 207.000], ["M9", 412.560, 208.600], ["M9", 412.560, 210.200], ["M9", 412.560, 211.800], ["M9", 412.560, 213.400]]
