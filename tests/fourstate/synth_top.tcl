# Stand-in netlist of trf_top

yosys -import

set out $::env(NETLIST_DIR)
set libraries [lsort [glob $out/lib/asap7sc7p5t_*.lib]]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Read the kit cells and the descriptor macro as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libraries $out/lib/fakeram7_64x256.lib

# Read the top with the lane as a black box
# The lane's own sources stay out, as in the flow, and its port list comes from a stub
# written from rtl/trf_lane.sv.
set sources [lsort [glob rtl/*.sv]]
set lane_sources [lsearch -all -inline -regexp $sources {/trf_lane.*\.sv$|/trf_sram_sp256x128\.sv$|/trf_sram_rf128x64\.sv$}]
foreach source $lane_sources {
  set sources [lsearch -all -inline -exact -not $sources $source]
}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top trf_top \
  --blackboxed-module trf_lane --blackboxed-module fakeram7_64x256 {*}$sources $out/trf_lane_stub.sv
setattr -unset init
hierarchy -check -top trf_top

# Map to kit cells, keeping the hierarchy
synth -top trf_top -run :fine
keep_hierarchy
synth -top trf_top -run fine:
renames -wire
opt -purge

set liberty_args {}
set dont_use_args {}
foreach library $libraries {
  lappend liberty_args -liberty $library
}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero
abc -D 1000 {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

# Write the netlist
tee -o $out/synth_stat.txt stat
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/trf_top.v
