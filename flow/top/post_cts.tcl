# After the top's clock tree: strong clock buffers onto via stack pairs
# (flow/top/clock_snap.tcl), then the steps that both levels share, whose
# timing repair and legalization then work around the fixed buffers.

source [file join [file dirname [info script]] clock_snap.tcl]
trf_snap::run
source [file join [file dirname [info script]] .. common post_cts.tcl]
