# Lane power grid

# Connect the lane's supplies
add_global_connection -net VDD_RPL -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_RPL -ground VSS

# Rails, M5 and M6 straps, block pins on M6
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Connect the trace buffer's M4 rails to the M5 straps that cross them
define_pdn_grid -name upright_macros -voltage_domains CORE -macro -default -orient {R0 MY MX R180} -halo {1 1 1 1}
add_pdn_connect -grid upright_macros -layers {M4 M5}

# Connect the turned register files from M6
# Turned, their M4 rails run parallel to the M5 straps, so they are reached by
# via stacks from the M6 straps, which cross every rail at least once.
define_pdn_grid -name turned_macros -voltage_domains CORE -macro -default -orient {R90 R270 MXR90 MYR90} -halo {1 1 1 1}
add_pdn_connect -grid turned_macros -layers {M4 M6}
