# Before the clock tree
#
# Clock wires are estimated on M5 (19 ohm/um) rather than at the platform's
# 51 ohm/um. The SRAM clock pins are taken off the clock net, so that the
# tree builder does not put them on a macro tree of their own, clocked
# earlier than the flops; post_cts.tcl hangs each on the nearest leaf of the
# register tree.

set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set ::trf_sram_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![string match fake* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[lsearch -exact {clk rclk wclk} $pin] < 0} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::trf_sram_clocks [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "pre_cts: [llength $::trf_sram_clocks] SRAM clock pins taken off the clock nets"
