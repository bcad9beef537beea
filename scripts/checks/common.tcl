# Own check reports and limits

namespace eval check {
    variable root [file normalize [file join [file dirname [info script]] .. ..]]
    variable name ""
    variable lines {}
    variable failures 0
    variable announced {}

    # Limits
    # The clock figures are those of the Madrone-TRF specification, Clocking.
    # The SLVT share, the channels, the outline and the starting utilization
    # are the README's targets, and the strips are sized in the Madrone-TRF
    # floorplan, Top level. CHECK_<NAME> in the environment replaces one, so
    # that a check can be run against a tighter bar.
    variable limits {
        slack_ps 0
        insertion_ps 600
        skew_ps 100
        lane_insertion_ps 250
        trunk_ps 300
        slvt_pct 32
        channel_um 12
        outline_ratio 2
        start_utilization_pct 53
        south_strip_um 21
        north_strip_um 8
    }
}

proc check::begin {check_name} {
    variable name $check_name
    variable lines {}
    variable failures 0
    say "started [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S}]"
}

proc check::say {text} {
    variable name
    variable lines
    puts "$name: $text"
    lappend lines $text
}

proc check::pass {text} {
    say "ok   $text"
}

proc check::fail {text} {
    variable failures
    incr failures
    say "FAIL $text"
}

proc check::limit {key} {
    variable limits
    set variable CHECK_[string toupper $key]
    if {[info exists ::env($variable)]} {
        set value $::env($variable)
        if {![string is double -strict $value]} {
            fail "$variable is not a number: $value"
            return [dict get $limits $key]
        }
        variable announced
        if {![dict exists $announced $key]} {
            dict set announced $key 1
            say "limit $key is $value from $variable (default [dict get $limits $key])"
        }
        return $value
    }
    return [dict get $limits $key]
}

# Judge a figure against a bound
proc check::at_most {label value key unit {digits 1}} {
    set bound [limit $key]
    set text [format "%s %.${digits}f %s, at most %s %s" $label $value $unit $bound $unit]
    if {$value > $bound} {
        fail $text
    } else {
        pass $text
    }
}

proc check::at_least {label value key unit {digits 1}} {
    set bound [limit $key]
    set text [format "%s %.${digits}f %s, at least %s %s" $label $value $unit $bound $unit]
    if {$value < $bound} {
        fail $text
    } else {
        pass $text
    }
}

# Name an input, and fail when it is missing
proc check::input {label path} {
    if {$path eq ""} {
        fail "no $label given"
        return 0
    }
    if {![file readable $path]} {
        fail "$label $path is missing"
        return 0
    }
    say "$label $path"
    return 1
}

proc check::environment {variable} {
    if {[info exists ::env($variable)]} {
        return $::env($variable)
    }
    return ""
}

# Write the report and leave with the verdict
proc check::finish {} {
    variable root
    variable name
    variable lines
    variable failures
    set directory [environment CHECK_OUT]
    if {$directory eq ""} {
        set directory [file join $root build checks]
    }
    set report_name [environment CHECK_REPORT]
    if {$report_name eq ""} {
        set report_name $name
    }
    if {$failures} {
        say "$failures items failed"
    } else {
        say "every item passed"
    }
    file mkdir $directory
    set report [file join $directory $report_name.txt]
    set file [open $report w]
    puts $file "$name\n"
    puts $file [join $lines "\n"]
    close $file
    puts "$name: report in $report"
    exit [expr {$failures ? 1 : 0}]
}

# Liberty of the slow (SS) or fast (FF) corner, as the platform's config.mk
# lists it for LVT, RVT and SLVT, and the macros' typical views
proc check::liberty {corner} {
    set directory [file join [environment FLOW_HOME] platforms asap7 lib NLDM]
    set process [dict get {slow SS fast FF} $corner]
    set files {}
    foreach threshold {L R SL} {
        foreach pattern {
            AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
            SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz
        } {
            lappend files [file join $directory asap7sc7p5t_[format $pattern $threshold $process]]
        }
    }
    foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256} {
        lappend files [file join $directory $macro.lib]
    }
    return $files
}

proc check::read_liberty {corner} {
    set found 1
    foreach path [liberty $corner] {
        if {![file readable $path]} {
            fail "Liberty $path is missing"
            set found 0
        } elseif {[catch {::read_liberty $path} message]} {
            fail "cannot read $path: $message"
            set found 0
        }
    }
    if {$found} {
        say "Liberty: [llength [liberty $corner]] files of the $corner corner"
    }
    return $found
}

# Physical-only standard cells (fillers, decaps, taps, end caps, antenna
# diodes) by their LEF class
proc check::physical_only {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
        ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}}
}

# Open a second database beside the session's own
proc check::read_database {label path} {
    if {![input $label $path]} {
        return ""
    }
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $path} message]} {
        fail "cannot read $path: $message"
        return ""
    }
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        fail "$path holds no block"
        return ""
    }
    return [$chip getBlock]
}
