# Before the lane's detailed route

# Route every net under the default rules
# The tree gives its nets a non-default rule of double spacing (CTS_NDR_*),
# and the clk pin on the south edge stands one M5 track from the next port
# pins, 0.024 um apart, so that its rule can never be met there: lane-r5 kept
# two M5 spacing markers between clk and lk_data[5] or bist_fail[0], and five
# M4 markers between leaf clock nets and the VDD_RPL straps, from its fourth
# pass to its seventh. The global route keeps the room that the rule
# reserved, and the final stage's route ECO drops the rules as well
# (flow/lane/eco_route.tcl).
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "pre_detail_route: $ndr_nets nets routed under the default rules"
