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
sources.VDD = [["M9", 79.826, 3.800], ["M9", 79.826, 5.400], ["M9", 79.826, 7.000], ["M9", 79.826, 8.600], ["M9", 79.826, 10.200], ["M9", 79.826, 11.800], ["M9", 79.826, 13.400], ["M9", 79.826, 15.000], ["M9", 79.826, 16.600], ["M9", 79.826, 18.200], ["M9", 79.826, 3.800], ["M9", 79.826, 5.400], ["M9", 79.826, 7.000], ["M9", 79.826, 8.600], ["M9", 79.826, 10.200], ["M9", 79.826, 11.800], ["M9", 178.848, 3.800], ["M9", 178.848, 5.400], ["M9", 178.848, 7.000], ["M9", 178.848, 8.600], ["M9", 178.848, 10.200], ["M9", 178.848, 11.800], ["M9", 178.848, 13.400], ["M9", 178.848, 15.000], ["M9", 178.848, 16.600], ["M9", 178.848, 18.200], ["M9", 182.226, 3.800], ["M9", 182.226, 5.400], ["M9", 182.226, 7.000], ["M9", 182.226, 8.600], ["M9", 182.226, 10.200], ["M9", 182.226, 11.800], ["M9", 284.626, 3.800], ["M9", 284.626, 5.400], ["M9", 284.626, 7.000], ["M9", 284.626, 8.600], ["M9", 284.626, 10.200], ["M9", 284.626, 11.800], ["M9", 387.026, 3.800], ["M9", 387.026, 5.400], ["M9", 387.026, 7.000], ["M9", 387.026, 8.600], ["M9", 387.026, 10.200], ["M9", 387.026, 11.800], ["M9", 489.426, 3.800], ["M9", 489.426, 5.400], ["M9", 489.426, 7.000], ["M9", 489.426, 8.600], ["M9", 489.426, 10.200], ["M9", 489.426, 11.800], ["M9", 476.626, 3.800], ["M9", 476.626, 5.400], ["M9", 476.626, 7.000], ["M9", 476.626, 8.600], ["M9", 476.626, 10.200], ["M9", 476.626, 11.800], ["M9", 35.026, 53.800], ["M9", 35.026, 55.400], ["M9", 35.026, 57.000], ["M9", 35.026, 58.600], ["M9", 35.026, 60.200], ["M9", 35.026, 61.800], ["M9", 35.026, 63.400], ["M9", 35.026, 65.000], ["M9", 35.026, 66.600], ["M9", 35.026, 68.200], ["M9", 41.426, 53.800], ["M9", 41.426, 55.400], ["M9", 41.426, 57.000], ["M9", 41.426, 58.600], ["M9", 41.426, 60.200], ["M9", 41.426, 61.800], ["M9", 41.426, 63.400], ["M9", 41.426, 65.000], ["M9", 41.426, 66.600], ["M9", 41.426, 68.200], ["M9", 28.626, 53.800], ["M9", 28.626, 55.400], ["M9", 28.626, 57.000], ["M9", 28.626, 58.600], ["M9", 28.626, 60.200], ["M9", 28.626, 61.800], ["M9", 28.626, 63.400], ["M9", 28.626, 65.000], ["M9", 28.626, 66.600], ["M9", 28.626, 68.200], ["M9", 379.856, 103.800], ["M9", 379.856, 105.400], ["M9", 379.856, 107.000], ["M9", 379.856, 108.600], ["M9", 379.856, 110.200], ["M9", 379.856, 111.800], ["M9", 379.856, 113.400], ["M9", 379.856, 115.000], ["M9", 379.856, 116.600], ["M9", 379.856, 118.200], ["M9", 35.026, 153.800], ["M9", 35.026, 155.400], ["M9", 35.026, 157.000], ["M9", 35.026, 158.600], ["M9", 35.026, 160.200], ["M9", 35.026, 161.800], ["M9", 35.026, 163.400], ["M9", 35.026, 165.000], ["M9", 35.026, 166.600], ["M9", 35.026, 168.200], ["M9", 41.426, 153.800], ["M9", 41.426, 155.400], ["M9", 41.426, 157.000], ["M9", 41.426, 158.600], ["M9", 41.426, 160.200], ["M9", 41.426, 161.800], ["M9", 41.426, 163.400], ["M9", 41.426, 165.000], ["M9", 41.426, 166.600], ["M9", 41.426, 168.200], ["M9", 28.626, 153.800], ["M9", 28.626, 155.400], ["M9", 28.626, 157.000], ["M9", 28.626, 158.600], ["M9", 28.626, 160.200], ["M9", 28.626, 161.800], ["M9", 28.626, 163.400], ["M9", 28.626, 165.000], ["M9", 28.626, 166.600], ["M9", 28.626, 168.200], ["M9", 379.856, 203.800], ["M9", 379.856, 205.400], ["M9", 379.856, 207.000], ["M9", 379.856, 208.600], ["M9", 379.856, 210.200], ["M9", 379.856, 211.800], ["M9", 379.856, 213.400], ["M9", 379.856, 215.000], ["M9", 379.856, 216.600], ["M9", 379.856, 218.200]]
sources.VDD_RPL = [["M9", 137.840, 53.800], ["M9", 137.840, 55.400], ["M9", 137.840, 57.000], ["M9", 137.840, 58.600], ["M9", 137.840, 60.200], ["M9", 137.840, 61.800], ["M9", 137.840, 63.400], ["M9", 137.840, 65.000], ["M9", 137.840, 66.600], ["M9", 137.840, 68.200], ["M9", 236.448, 53.800], ["M9", 236.448, 55.400], ["M9", 236.448, 57.000], ["M9", 236.448, 58.600], ["M9", 236.448, 60.200], ["M9", 236.448, 61.800], ["M9", 236.448, 63.400], ["M9", 236.448, 65.000], ["M9", 236.448, 66.600], ["M9", 236.448, 68.200], ["M9", 335.056, 53.800], ["M9", 335.056, 55.400], ["M9", 335.056, 57.000], ["M9", 335.056, 58.600], ["M9", 335.056, 60.200], ["M9", 335.056, 61.800], ["M9", 335.056, 63.400], ["M9", 335.056, 65.000], ["M9", 335.056, 66.600], ["M9", 335.056, 68.200], ["M9", 433.616, 53.800], ["M9", 433.616, 55.400], ["M9", 433.616, 57.000], ["M9", 433.616, 58.600], ["M9", 433.616, 60.200], ["M9", 433.616, 61.800], ["M9", 433.616, 63.400], ["M9", 433.616, 65.000], ["M9", 433.616, 66.600], ["M9", 433.616, 68.200], ["M9", 86.640, 103.800], ["M9", 86.640, 105.400], ["M9", 86.640, 107.000], ["M9", 86.640, 108.600], ["M9", 86.640, 110.200], ["M9", 86.640, 111.800], ["M9", 86.640, 113.400], ["M9", 86.640, 115.000], ["M9", 86.640, 116.600], ["M9", 86.640, 118.200], ["M9", 185.248, 103.800], ["M9", 185.248, 105.400], ["M9", 185.248, 107.000], ["M9", 185.248, 108.600], ["M9", 185.248, 110.200], ["M9", 185.248, 111.800], ["M9", 185.248, 113.400], ["M9", 185.248, 115.000], ["M9", 185.248, 116.600], ["M9", 185.248, 118.200], ["M9", 283.856, 103.800], ["M9", 283.856, 105.400], ["M9", 283.856, 107.000], ["M9", 283.856, 108.600], ["M9", 283.856, 110.200], ["M9", 283.856, 111.800], ["M9", 283.856, 113.400], ["M9", 283.856, 115.000], ["M9", 283.856, 116.600], ["M9", 283.856, 118.200], ["M9", 484.816, 103.800], ["M9", 484.816, 105.400], ["M9", 484.816, 107.000], ["M9", 484.816, 108.600], ["M9", 484.816, 110.200], ["M9", 484.816, 111.800], ["M9", 484.816, 113.400], ["M9", 484.816, 115.000], ["M9", 484.816, 116.600], ["M9", 484.816, 118.200], ["M9", 137.840, 153.800], ["M9", 137.840, 155.400], ["M9", 137.840, 157.000], ["M9", 137.840, 158.600], ["M9", 137.840, 160.200], ["M9", 137.840, 161.800], ["M9", 137.840, 163.400], ["M9", 137.840, 165.000], ["M9", 137.840, 166.600], ["M9", 137.840, 168.200], ["M9", 236.448, 153.800], ["M9", 236.448, 155.400], ["M9", 236.448, 157.000], ["M9", 236.448, 158.600], ["M9", 236.448, 160.200], ["M9", 236.448, 161.800], ["M9", 236.448, 163.400], ["M9", 236.448, 165.000], ["M9", 236.448, 166.600], ["M9", 236.448, 168.200], ["M9", 335.056, 153.800], ["M9", 335.056, 155.400], ["M9", 335.056, 157.000], ["M9", 335.056, 158.600], ["M9", 335.056, 160.200], ["M9", 335.056, 161.800], ["M9", 335.056, 163.400], ["M9", 335.056, 165.000], ["M9", 335.056, 166.600], ["M9", 335.056, 168.200], ["M9", 433.616, 153.800], ["M9", 433.616, 155.400], ["M9", 433.616, 157.000], ["M9", 433.616, 158.600], ["M9", 433.616, 160.200], ["M9", 433.616, 161.800], ["M9", 433.616, 163.400], ["M9", 433.616, 165.000], ["M9", 433.616, 166.600], ["M9", 433.616, 168.200], ["M9", 86.640, 203.800], ["M9", 86.640, 205.400], ["M9", 86.640, 207.000], ["M9", 86.640, 208.600], ["M9", 86.640, 210.200], ["M9", 185.248, 203.800], ["M9", 185.248, 205.400], ["M9", 185.248, 207.000], ["M9", 185.248, 208.600], ["M9", 185.248, 210.200], ["M9", 283.856, 203.800], ["M9", 283.856, 205.400], ["M9", 283.856, 207.000], ["M9", 283.856, 208.600], ["M9", 283.856, 210.200], ["M9", 484.816, 203.800], ["M9", 484.816, 205.400], ["M9", 484.816, 207.000], ["M9", 484.816, 208.600], ["M9", 484.816, 210.200]]
sources.VSS = [["M9", 38.226, 7.000], ["M9", 38.226, 8.600], ["M9", 38.226, 10.200], ["M9", 38.226, 11.800], ["M9", 38.226, 13.400], ["M9", 38.226, 15.000], ["M9", 38.226, 16.600], ["M9", 38.226, 18.200], ["M9", 31.826, 7.000], ["M9", 31.826, 8.600], ["M9", 31.826, 10.200], ["M9", 31.826, 11.800], ["M9", 31.826, 13.400], ["M9", 31.826, 15.000], ["M9", 31.826, 16.600], ["M9", 31.826, 18.200], ["M9", 134.226, 7.000], ["M9", 134.226, 8.600], ["M9", 134.226, 10.200], ["M9", 134.226, 11.800], ["M9", 134.226, 13.400], ["M9", 134.226, 15.000], ["M9", 134.226, 16.600], ["M9", 134.226, 18.200], ["M9", 134.226, 7.000], ["M9", 134.226, 8.600], ["M9", 134.226, 10.200], ["M9", 134.226, 11.800], ["M9", 134.226, 13.400], ["M9", 134.226, 15.000], ["M9", 236.626, 7.000], ["M9", 236.626, 8.600], ["M9", 236.626, 10.200], ["M9", 236.626, 11.800], ["M9", 236.626, 13.400], ["M9", 236.626, 15.000], ["M9", 339.026, 7.000], ["M9", 339.026, 8.600], ["M9", 339.026, 10.200], ["M9", 339.026, 11.800], ["M9", 339.026, 13.400], ["M9", 339.026, 15.000], ["M9", 326.226, 7.000], ["M9", 326.226, 8.600], ["M9", 326.226, 10.200], ["M9", 326.226, 11.800], ["M9", 326.226, 13.400], ["M9", 326.226, 15.000], ["M9", 430.416, 7.000], ["M9", 430.416, 8.600], ["M9", 430.416, 10.200], ["M9", 430.416, 11.800], ["M9", 430.416, 13.400], ["M9", 430.416, 15.000], ["M9", 430.416, 16.600], ["M9", 430.416, 18.200], ["M9", 441.426, 7.000], ["M9", 441.426, 8.600], ["M9", 441.426, 10.200], ["M9", 441.426, 11.800], ["M9", 441.426, 13.400], ["M9", 441.426, 15.000], ["M9", 428.626, 7.000], ["M9", 428.626, 8.600], ["M9", 428.626, 10.200], ["M9", 428.626, 11.800], ["M9", 428.626, 13.400], ["M9", 428.626, 15.000], ["M9", 89.840, 53.800], ["M9", 89.840, 55.400], ["M9", 89.840, 57.000], ["M9", 89.840, 58.600], ["M9", 89.840, 60.200], ["M9", 89.840, 61.800], ["M9", 89.840, 63.400], ["M9", 89.840, 65.000], ["M9", 89.840, 66.600], ["M9", 89.840, 68.200], ["M9", 77.040, 53.800], ["M9", 77.040, 55.400], ["M9", 77.040, 57.000], ["M9", 77.040, 58.600], ["M9", 77.040, 60.200], ["M9", 77.040, 61.800], ["M9", 77.040, 63.400], ["M9", 77.040, 65.000], ["M9", 77.040, 66.600], ["M9", 77.040, 68.200], ["M9", 182.048, 53.800], ["M9", 182.048, 55.400], ["M9", 182.048, 57.000], ["M9", 182.048, 58.600], ["M9", 182.048, 60.200], ["M9", 182.048, 61.800], ["M9", 182.048, 63.400], ["M9", 182.048, 65.000], ["M9", 182.048, 66.600], ["M9", 182.048, 68.200], ["M9", 188.448, 53.800], ["M9", 188.448, 55.400], ["M9", 188.448, 57.000], ["M9", 188.448, 58.600], ["M9", 188.448, 60.200], ["M9", 188.448, 61.800], ["M9", 188.448, 63.400], ["M9", 188.448, 65.000], ["M9", 188.448, 66.600], ["M9", 188.448, 68.200], ["M9", 175.648, 53.800], ["M9", 175.648, 55.400], ["M9", 175.648, 57.000], ["M9", 175.648, 58.600], ["M9", 175.648, 60.200], ["M9", 175.648, 61.800], ["M9", 175.648, 63.400], ["M9", 175.648, 65.000], ["M9", 175.648, 66.600], ["M9", 175.648, 68.200], ["M9", 287.056, 53.800], ["M9", 287.056, 55.400], ["M9", 287.056, 57.000], ["M9", 287.056, 58.600], ["M9", 287.056, 60.200], ["M9", 287.056, 61.800], ["M9", 287.056, 63.400], ["M9", 287.056, 65.000], ["M9", 287.056, 66.600], ["M9", 287.056, 68.200], ["M9", 383.056, 53.800], ["M9", 383.056, 55.400], ["M9", 383.056, 57.000], ["M9", 383.056, 58.600], ["M9", 383.056, 60.200], ["M9", 383.056, 61.800], ["M9", 383.056, 63.400], ["M9", 383.056, 65.000], ["M9", 383.056, 66.600], ["M9", 383.056, 68.200], ["M9", 376.656, 53.800], ["M9", 376.656, 55.400], ["M9", 376.656, 57.000], ["M9", 376.656, 58.600], ["M9", 376.656, 60.200], ["M9", 376.656, 61.800], ["M9", 376.656, 63.400], ["M9", 376.656, 65.000], ["M9", 376.656, 66.600], ["M9", 376.656, 68.200], ["M9", 390.226, 53.800], ["M9", 390.226, 55.400], ["M9", 390.226, 57.000], ["M9", 390.226, 58.600], ["M9", 390.226, 60.200], ["M9", 390.226, 61.800], ["M9", 390.226, 63.400], ["M9", 390.226, 65.000], ["M9", 390.226, 66.600], ["M9", 390.226, 68.200], ["M9", 488.016, 53.800], ["M9", 488.016, 55.400], ["M9", 488.016, 57.000], ["M9", 488.016, 58.600], ["M9", 488.016, 60.200], ["M9", 488.016, 61.800], ["M9", 488.016, 63.400], ["M9", 488.016, 65.000], ["M9", 488.016, 66.600], ["M9", 488.016, 68.200], ["M9", 38.226, 103.800], ["M9", 38.226, 105.400], ["M9", 38.226, 107.000], ["M9", 38.226, 108.600], ["M9", 38.226, 110.200], ["M9", 38.226, 111.800], ["M9", 38.226, 113.400], ["M9", 38.226, 115.000], ["M9", 38.226, 116.600], ["M9", 38.226, 118.200], ["M9", 31.826, 103.800], ["M9", 31.826, 105.400], ["M9", 31.826, 107.000], ["M9", 31.826, 108.600], ["M9", 31.826, 110.200], ["M9", 31.826, 111.800], ["M9", 31.826, 113.400], ["M9", 31.826, 115.000], ["M9", 31.826, 116.600], ["M9", 31.826, 118.200], ["M9", 134.226, 103.800], ["M9", 134.226, 105.400], ["M9", 134.226, 107.000], ["M9", 134.226, 108.600], ["M9", 134.226, 110.200], ["M9", 134.226, 111.800], ["M9", 134.226, 113.400], ["M9", 134.226, 115.000], ["M9", 134.226, 116.600], ["M9", 134.226, 118.200], ["M9", 141.040, 103.800], ["M9", 141.040, 105.400], ["M9", 141.040, 107.000], ["M9", 141.040, 108.600], ["M9", 141.040, 110.200], ["M9", 141.040, 111.800], ["M9", 141.040, 113.400], ["M9", 141.040, 115.000], ["M9", 141.040, 116.600], ["M9", 141.040, 118.200], ["M9", 128.240, 103.800], ["M9", 128.240, 105.400], ["M9", 128.240, 107.000], ["M9", 128.240, 108.600], ["M9", 128.240, 110.200], ["M9", 128.240, 111.800], ["M9", 128.240, 113.400], ["M9", 128.240, 115.000], ["M9", 128.240, 116.600], ["M9", 128.240, 118.200], ["M9", 239.648, 103.800], ["M9", 239.648, 105.400], ["M9", 239.648, 107.000], ["M9", 239.648, 108.600], ["M9", 239.648, 110.200], ["M9", 239.648, 111.800], ["M9", 239.648, 113.400], ["M9", 239.648, 115.000], ["M9", 239.648, 116.600], ["M9", 239.648, 118.200], ["M9", 226.848, 103.800], ["M9", 226.848, 105.400], ["M9", 226.848, 107.000], ["M9", 226.848, 108.600], ["M9", 226.848, 110.200], ["M9", 226.848, 111.800], ["M9", 226.848, 113.400], ["M9", 226.848, 115.000], ["M9", 226.848, 116.600], ["M9", 226.848, 118.200], ["M9", 338.256, 103.800], ["M9", 338.256, 105.400], ["M9", 338.256, 107.000], ["M9", 338.256, 108.600], ["M9", 338.256, 110.200], ["M9", 338.256, 111.800], ["M9", 338.256, 113.400], ["M9", 338.256, 115.000], ["M9", 338.256, 116.600], ["M9", 338.256, 118.200], ["M9", 430.416, 103.800], ["M9", 430.416, 105.400], ["M9", 430.416, 107.000], ["M9", 430.416, 108.600], ["M9", 430.416, 110.200], ["M9", 430.416, 111.800], ["M9", 430.416, 113.400], ["M9", 430.416, 115.000], ["M9", 430.416, 116.600], ["M9", 430.416, 118.200], ["M9", 436.816, 103.800], ["M9", 436.816, 105.400], ["M9", 436.816, 107.000], ["M9", 436.816, 108.600], ["M9", 436.816, 110.200], ["M9", 436.816, 111.800], ["M9", 436.816, 113.400], ["M9", 436.816, 115.000], ["M9", 436.816, 116.600], ["M9", 436.816, 118.200], ["M9", 89.840, 153.800], ["M9", 89.840, 155.400], ["M9", 89.840, 157.000], ["M9", 89.840, 158.600], ["M9", 89.840, 160.200], ["M9", 89.840, 161.800], ["M9", 89.840, 163.400], ["M9", 89.840, 165.000], ["M9", 89.840, 166.600], ["M9", 89.840, 168.200], ["M9", 77.040, 153.800], ["M9", 77.040, 155.400], ["M9", 77.040, 157.000], ["M9", 77.040, 158.600], ["M9", 77.040, 160.200], ["M9", 77.040, 161.800], ["M9", 77.040, 163.400], ["M9", 77.040, 165.000], ["M9", 77.040, 166.600], ["M9", 77.040, 168.200], ["M9", 182.048, 153.800], ["M9", 182.048, 155.400], ["M9", 182.048, 157.000], ["M9", 182.048, 158.600], ["M9", 182.048, 160.200], ["M9", 182.048, 161.800], ["M9", 182.048, 163.400], ["M9", 182.048, 165.000], ["M9", 182.048, 166.600], ["M9", 182.048, 168.200], ["M9", 188.448, 153.800], ["M9", 188.448, 155.400], ["M9", 188.448, 157.000], ["M9", 188.448, 158.600], ["M9", 188.448, 160.200], ["M9", 188.448, 161.800], ["M9", 188.448, 163.400], ["M9", 188.448, 165.000], ["M9", 188.448, 166.600], ["M9", 188.448, 168.200], ["M9", 175.648, 153.800], ["M9", 175.648, 155.400], ["M9", 175.648, 157.000], ["M9", 175.648, 158.600], ["M9", 175.648, 160.200], ["M9", 175.648, 161.800], ["M9", 175.648, 163.400], ["M9", 175.648, 165.000], ["M9", 175.648, 166.600], ["M9", 175.648, 168.200], ["M9", 287.056, 153.800], ["M9", 287.056, 155.400], ["M9", 287.056, 157.000], ["M9", 287.056, 158.600], ["M9", 287.056, 160.200], ["M9", 287.056, 161.800], ["M9", 287.056, 163.400], ["M9", 287.056, 165.000], ["M9", 287.056, 166.600], ["M9", 287.056, 168.200], ["M9", 383.056, 153.800], ["M9", 383.056, 155.400], ["M9", 383.056, 157.000], ["M9", 383.056, 158.600], ["M9", 383.056, 160.200], ["M9", 383.056, 161.800], ["M9", 383.056, 163.400], ["M9", 383.056, 165.000], ["M9", 383.056, 166.600], ["M9", 383.056, 168.200], ["M9", 376.656, 153.800], ["M9", 376.656, 155.400], ["M9", 376.656, 157.000], ["M9", 376.656, 158.600], ["M9", 376.656, 160.200], ["M9", 376.656, 161.800], ["M9", 376.656, 163.400], ["M9", 376.656, 165.000], ["M9", 376.656, 166.600], ["M9", 376.656, 168.200], ["M9", 390.226, 153.800], ["M9", 390.226, 155.400], ["M9", 390.226, 157.000], ["M9", 390.226, 158.600], ["M9", 390.226, 160.200], ["M9", 390.226, 161.800], ["M9", 390.226, 163.400], ["M9", 390.226, 165.000], ["M9", 390.226, 166.600], ["M9", 390.226, 168.200], ["M9", 488.016, 153.800], ["M9", 488.016, 155.400], ["M9", 488.016, 157.000], ["M9", 488.016, 158.600], ["M9", 488.016, 160.200], ["M9", 488.016, 161.800], ["M9", 488.016, 163.400], ["M9", 488.016, 165.000], ["M9", 488.016, 166.600], ["M9", 488.016, 168.200], ["M9", 38.226, 203.800], ["M9", 38.226, 205.400], ["M9", 38.226, 207.000], ["M9", 38.226, 208.600], ["M9", 38.226, 210.200], ["M9", 38.226, 211.800], ["M9", 38.226, 213.400], ["M9", 38.226, 215.000], ["M9", 38.226, 216.600], ["M9", 38.226, 218.200], ["M9", 31.826, 203.800], ["M9", 31.826, 205.400], ["M9", 31.826, 207.000], ["M9", 31.826, 208.600], ["M9", 31.826, 210.200], ["M9", 31.826, 211.800], ["M9", 31.826, 213.400], ["M9", 31.826, 215.000], ["M9", 31.826, 216.600], ["M9", 31.826, 218.200], ["M9", 134.226, 203.800], ["M9", 134.226, 205.400], ["M9", 134.226, 207.000], ["M9", 134.226, 208.600], ["M9", 134.226, 210.200], ["M9", 134.226, 211.800], ["M9", 134.226, 213.400], ["M9", 134.226, 215.000], ["M9", 134.226, 216.600], ["M9", 134.226, 218.200], ["M9", 141.040, 203.800], ["M9", 141.040, 205.400], ["M9", 141.040, 207.000], ["M9", 141.040, 208.600], ["M9", 141.040, 210.200], ["M9", 141.040, 211.800], ["M9", 141.040, 213.400], ["M9", 128.240, 203.800], ["M9", 128.240, 205.400], ["M9", 128.240, 207.000], ["M9", 128.240, 208.600], ["M9", 128.240, 210.200], ["M9", 128.240, 211.800], ["M9", 128.240, 213.400], ["M9", 239.648, 203.800], ["M9", 239.648, 205.400], ["M9", 239.648, 207.000], ["M9", 239.648, 208.600], ["M9", 239.648, 210.200], ["M9", 239.648, 211.800], ["M9", 239.648, 213.400], ["M9", 226.848, 203.800], ["M9", 226.848, 205.400], ["M9", 226.848, 207.000], ["M9", 226.848, 208.600], ["M9", 226.848, 210.200], ["M9", 226.848, 211.800], ["M9", 226.848, 213.400], ["M9", 338.256, 203.800], ["M9", 338.256, 205.400], ["M9", 338.256, 207.000], ["M9", 338.256, 208.600], ["M9", 338.256, 210.200], ["M9", 338.256, 211.800], ["M9", 338.256, 213.400], ["M9", 430.416, 203.800], ["M9", 430.416, 205.400], ["M9", 430.416, 207.000], ["M9", 430.416, 208.600], ["M9", 430.416, 210.200], ["M9", 430.416, 211.800], ["M9", 430.416, 213.400], ["M9", 430.416, 215.000], ["M9", 430.416, 216.600], ["M9", 430.416, 218.200], ["M9", 436.816, 203.800], ["M9", 436.816, 205.400], ["M9", 436.816, 207.000], ["M9", 436.816, 208.600], ["M9", 436.816, 210.200], ["M9", 436.816, 211.800], ["M9", 436.816, 213.400]]
