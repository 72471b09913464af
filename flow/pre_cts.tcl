# ============================================================================
# pre_cts.tcl         clock nets made ready for the tree
# ============================================================================

source [file join [file dirname [info script]] clock_detach.tcl]
source [file join [file dirname [info script]] gate_place.tcl]
