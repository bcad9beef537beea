# Clock tree hooks of the top with its own trunk

source [file join [file dirname [info script]] .. common pre_cts.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
