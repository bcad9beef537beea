# Madrone-TRF power intent

upf_version 2.1

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_RPL -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_RPL
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_RPL -ports VDD_RPL
connect_supply_net VSS -ports VSS

# Supply sets
create_supply_set SS_VDD -function {power VDD} -function {ground VSS}
create_supply_set SS_RPL -function {power VDD_RPL} -function {ground VSS}

# Power domains
create_power_domain PD_TOP -include_scope -supply {primary SS_VDD}
create_power_domain PD_LANE -elements {u_lane0 u_lane1 u_lane2 u_lane3} -supply {primary SS_RPL}

# Supply states
add_power_state SS_VDD \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}} -simstate NORMAL}

# The package regulator removes VDD_RPL on pwr_off_req and reports it back on pwr_good.
add_power_state SS_RPL \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.00}} -simstate CORRUPT}

# Domain states
add_power_state PD_TOP \
  -state RUN {-logic_expr {SS_VDD == ON}}

add_power_state PD_LANE \
  -state RUN {-logic_expr {SS_RPL == ON}} \
  -state OFF {-logic_expr {SS_RPL == OFF}}

# Block states
add_power_state PD_TOP -update \
  -state LANES_ON {-logic_expr {PD_TOP == RUN && PD_LANE == RUN}} \
  -state LANES_OFF {-logic_expr {PD_TOP == RUN && PD_LANE == OFF}}

# List the clamp cells of every lane output bit
# Each trf_iso_and instance packs its lane's outputs into one vector, highest bit first.
set clamp_map {
  north 132 rec_valid     1
  north 128 rec_ctx       4
  north 0   rec_data      128
  south 18  lk_credit     1
  south 17  lk_free_valid 1
  south 13  lk_free_ctx   4
  south 12  idle          1
  south 11  bist_done     1
  south 4   bist_fail     7
  south 0   scan_out      4
}

# Isolation
# The clamps are AND2x2 cells already placed in the top's RTL, so each strategy names them
# with -instance and no tool is to insert a second set. Every clamp group has its own
# registered enable, which gives one strategy per group. The clamps close while it is low.
set strategies {}
foreach lane {0 1 2 3} {
  foreach group {north south} {
    set ports {}
    set clamp_cells {}
    foreach {side offset port width} $clamp_map {
      if {$side ne $group} {
        continue
      }
      lappend ports "u_lane$lane/$port"
      for {set bit 0} {$bit < $width} {incr bit} {
        set cell "g_clamp\[$lane\]/u_$group/g_bit\[[expr {$offset + $bit}]\]/u_and"
        if {$width == 1} {
          set pin "u_lane$lane/$port"
        } else {
          set pin "u_lane$lane/$port\[$bit\]"
        }
        lappend clamp_cells [list $cell $pin]
      }
    }

    set_isolation iso_lane${lane}_$group \
      -domain PD_LANE \
      -elements $ports \
      -applies_to outputs \
      -location parent \
      -clamp_value 0 \
      -isolation_supply SS_VDD \
      -isolation_signal "g_clamp\[$lane\]/u_${group}_enable/enable" \
      -isolation_sense low \
      -instance $clamp_cells
    lappend strategies iso_lane${lane}_$group
  }
}

use_interface_cell lane_clamp \
  -strategy $strategies \
  -domain PD_LANE \
  -lib_cells {AND2x2_ASAP7_75t_R}

# Level shifters
# None are needed, because VDD and VDD_RPL are held at the same voltage in every state.
set_level_shifter no_shift_lane \
  -domain PD_LANE \
  -applies_to both \
  -no_shift
