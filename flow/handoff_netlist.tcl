# ============================================================================
# handoff_netlist.tcl Verilog netlists with and without supply pins
# ============================================================================

read_db $::env(VIEW_ODB)

set block [ord::get_db_block]
set top   [$block getName]

# Fill and other cells without a signal pin have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(VIEW_DIR)/$top.v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEW_DIR)/${top}_pg.v
puts "handoff_netlist: left out [join [lsort $physical] {, }]"
