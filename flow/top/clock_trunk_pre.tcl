# Clock tree hooks of the top with its own trunk

source [file join [file dirname [info script]] .. common pre_cts.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]

# After the tree, the top's own hook runs first
# flow/top/config.mk names the shared hook, as the lane's does; the top's
# (flow/top/post_cts.tcl) moves the strong clock buffers onto via stack
# pairs and then sources the shared one. It is named here, in a file that
# only the clock tree stage reads, since flow/top/config.mk is an input of
# every stage of the top and a change there would synthesize it again.
set ::env(POST_CTS_TCL) [file join [file dirname [info script]] post_cts.tcl]
