# ============================================================================
# handoff_spef.tcl    parasitics at nominal, maximum and minimum RC
# ============================================================================

read_db $::env(VIEW_ODB)

set top  [[ord::get_db_block] getName]
set stem $::env(VIEW_DIR)/$top

# The database holds the flow's estimate of the via resistances, so the
# technology LEF's values are set before extraction, as sign-off does.
set channel [open $::env(VIEW_TECH_LEF)]
regsub -all -line {#.*$} [read $channel] {} tech
close $channel
foreach {- layer body} [regexp -all -inline -line {^\s*LAYER\s+(\w+)\s*\n((?:.*\n)*?)\s*END\s+\1\M} $tech] {
  if {![regexp {TYPE\s+CUT} $body]} continue
  if {[regexp {RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "handoff_spef: $layer $ohms ohm a cut"
  }
}

extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef ${stem}_nom.spef

# The kit's rules are nominal only. Maximum and minimum RC scale every
# capacitance by 1.12 and 0.88 through the unit line and keep resistance.
set channel [open ${stem}_nom.spef]
set text [read $channel]
close $channel
set unit [string first "*C_UNIT 1 PF" $text]
if {$unit < 0} {
  error "handoff_spef: ${stem}_nom.spef has no *C_UNIT 1 PF line"
}
foreach {corner scale} {max 1.12 min 0.88} {
  set channel [open ${stem}_$corner.spef w]
  puts -nonewline $channel [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $scale PF"]
  close $channel
}
