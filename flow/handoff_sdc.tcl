# ============================================================================
# handoff_sdc.tcl     one mode's constraints as read on the final layout
# ============================================================================

set corners $::env(VIEW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEW_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_SPEF_$corner)
}

set top  [[ord::get_db_block] getName]
set mode $::env(VIEW_MODE)

# The port budgets follow the built tree, so the reference pins are chosen
# with every corner and its parasitics loaded
set ::clock_tree_built 1
source $::env(VIEW_CONSTRAINTS)
set sdc $::env(VIEW_DIR)/${top}_$mode.sdc
write_sdc $sdc

# With several corners loaded the driving cells name the slow library. The
# cell is the same at every corner, so the library is left to the reader.
set channel [open $sdc]
set text [read $channel]
close $channel
set channel [open $sdc w]
puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $channel

# Slack at each corner, for the check of the written file
set channel [open $::env(VIEW_LOG_DIR)/sdc_$mode.slack w]
foreach corner $corners {
  puts $channel [format "%s %.4f %.4f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $channel
