# Timing view and abstract

source $::env(SCRIPTS_DIR)/util.tcl
set view_corner $::env(CORNERS)
set stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set design $::env(DESIGN_NAME)

# Describe each supply pin strap as pieces, one at each strap below it
# Sign-off's power grid analysis (PSM) gives a macro's pin one terminal at
# the centre of each of its rectangles and draws the block's current there,
# so a lane pin strap of 98.5 um on M6 took all of its current at its
# middle, through 49 um of a 0.288 um strap (top-s13: 2.23% on VDD_RPL).
# In the lane, the current leaves each M6 strap at every M5 strap of its net
# that crosses it, 5.4 um apart. The rectangles written here are pieces of
# the same strap, cut halfway between those M5 straps, so their union is
# the strap itself and each terminal lies on one M5 crossing. Only the
# routed lane's abstract, which the top's final stage and sign-off read, is
# cut; the lane's own layout is not changed.
proc split_supply_pins {lef_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_height [expr {[[$block getDieArea] dy]}]
    # Centres of the long M5 straps of each supply net
    set centres [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
        set xs {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                if {[$box getDY] < $core_height / 2} continue
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
        dict set centres [$net getName] [lsort -integer -unique $xs]
    }
    set in [open $lef_file]
    set lines [split [read $in] "\n"]
    close $in
    set out_lines {}
    set pin ""
    set layer ""
    set cut 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "PIN"} {
            set pin [lindex $words 1]
        } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $pin} {
            set pin ""
        } elseif {[lindex $words 0] eq "LAYER"} {
            set layer [lindex $words 1]
        }
        if {$pin eq "" || $layer ne "M6" || [lindex $words 0] ne "RECT" || ![dict exists $centres $pin]} {
            lappend out_lines $line
            continue
        }
        if {[llength $words] != 6 || [lindex $words 5] ne ";"} {
            error "abstract: cannot read the line '$line' of pin $pin"
        }
        lassign [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}] x0 y0 x1 y1
        if {$x1 - $x0 < $y1 - $y0} {
            error "abstract: the M6 rectangle '$line' of pin $pin does not run east to west"
        }
        set inside [lmap x [dict get $centres $pin] {expr {$x > $x0 && $x < $x1 ? $x : [continue]}}]
        if {[llength $inside] < 2} {
            error "abstract: fewer than two M5 straps of $pin cross '$line'"
        }
        set edges [list $x0]
        foreach left [lrange $inside 0 end-1] right [lrange $inside 1 end] {
            lappend edges [expr {($left + $right) / 2}]
        }
        lappend edges $x1
        set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
        foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
            lappend out_lines [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent \
                [expr {double($left) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($right) / $dbu}] [expr {double($y1) / $dbu}]]
            incr cut
        }
    }
    if {$cut == 0} {
        error "abstract: no supply pin rectangle on M6 in $lef_file"
    }
    set out [open $lef_file w]
    puts -nonewline $out [join $out_lines "\n"]
    close $out
    puts "abstract: supply pins written as $cut pieces on M6"
}
puts "abstract: $design from $stage at the $view_corner corner"

# Load one corner and the lane
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the constraints without port drivers
# write_timing_model would count the clock port's driver into every arc.
set ::env(LANE_VIEW) 1
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(TRF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
    # The routed block: its extracted parasitics
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    estimate_parasitics -placement
}

# Write the timing view, and the abstract once
set view_dir [expr {[info exists ::env(TRF_VIEW_DIR)] ? $::env(TRF_VIEW_DIR) : $::env(RESULTS_DIR)}]
set_clock_latency -source 0 [all_clocks]
write_timing_model $view_dir/${design}_$view_corner.lib
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    # The top's own abstract, written for the hand-off, has no M6 straps
    if {$stage eq "6_final" && $design eq "trf_lane"} {
        split_supply_pins $view_dir/$design.lef
    }
}
puts "abstract: wrote ${design}_$view_corner.lib"
