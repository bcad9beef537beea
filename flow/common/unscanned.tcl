# Flops kept off the scan chains

# Synchronizer first stages, the test access port, the power sequencer's
# isolation and power-request flops, and the clamp enable registers
set unscanned_patterns {
    *first_stage*
    g_clamp*_enable[./]*
    u_tap[./]*
    u_power_seq[./]isolate*
    u_power_seq[./]request*
}
