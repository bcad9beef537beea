# Top level sign-off
include = "signoff/trf_top.limits.toml"
design = "designs/trf_top.json"
patience = 6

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

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "trf_lane"
lef = "build/flow/results/asap7/trf_lane/base/trf_lane.lef"
gds = "build/flow/results/asap7/trf_lane/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/trf_lane/base/trf_lane_slow.lib", fast = "build/flow/results/asap7/trf_lane/base/trf_lane_fast.lib", typical = "build/flow/results/asap7/trf_lane/base/trf_lane_typical.lib" }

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[power]
workload = "test=workload"
