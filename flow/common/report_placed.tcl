# Placed timing and cell report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
puts "report: $::env(DESIGN_NAME) at $stage"
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(TRF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string index $stage 0] >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Count cells by kind and threshold
set counts {cells 0 flops 0 scan_flops 0 clock_gates 0 macros 0 buffers 0 LVT 0 RVT 0 SLVT 0}
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[$master isFiller] || [string match TAPCELL* $name]} continue
    dict incr counts cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match SDFH* $name]} { dict incr counts scan_flops }
    if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $name]} { dict incr counts flops }
    if {[string match ICG* $name]} { dict incr counts clock_gates }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
    switch -glob -- $name {
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
    }
}
set cells [dict get $counts cells]
puts [format "report: cells %d (area %.0f um2), flops %d (scan %d), clock gates %d, buffers %d, macros %d" \
    $cells $area [dict get $counts flops] [dict get $counts scan_flops] [dict get $counts clock_gates] \
    [dict get $counts buffers] [dict get $counts macros]]
puts [format "report: threshold share LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
    [expr {100.0 * [dict get $counts LVT] / $cells}] [expr {100.0 * [dict get $counts RVT] / $cells}] \
    [expr {100.0 * [dict get $counts SLVT] / $cells}]]

# Report setup and hold over both corners, and the paths behind them
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
