# ============================================================================
# scan_replace.tcl    swap every flop for its scan twin
# ============================================================================

# Runs after the floorplan and before the power grid, whose global connect
# then joins the new flops to the supplies.

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Scan enable
# ============================================================================

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan_replace: the design has no scan_en port"
}
set enable_net [$enable_port getNet]

# ============================================================================
# Flops and their twins
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(dfrbpq?_[0-9]+)$} $cell -> kind]} {
    lappend flops $inst sg13g2_s$kind
  } elseif {[regexp {^sg13g2_df} $cell]} {
    error "scan_replace: [$inst getName] is a $cell, which has no scan twin"
  }
}

# ============================================================================
# Swap
# ============================================================================

# odb swaps masters only between cells of the same pins, so each flop is
# rebuilt under its own name
set swapped [dict create]
set hold_nets 0
foreach {inst twin} $flops {
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "scan_replace: the library has no $twin"
  }

  set name   [$inst getName]
  set status [$inst getPlacementStatus]
  set place  [$inst getLocation]
  set orient [$inst getOrient]
  set pins   {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  $scan setOrient $orient
  $scan setLocation {*}$place
  $scan setPlacementStatus $status

  # SCE goes to scan_en for good. SCD holds the flop's own Q until the chains
  # are stitched, so that no net spans the die while the placer runs
  [$scan findITerm SCE] connect $enable_net
  set q_net [[$scan findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}_scan_hold"]
    [$scan findITerm Q] connect $q_net
    incr hold_nets
  }
  [$scan findITerm SCD] connect $q_net

  dict incr swapped $twin
}

# ============================================================================
# Summary
# ============================================================================

set total [expr {[llength $flops] / 2}]
puts "scan_replace: $total flops swapped for scan flops"
dict for {twin count} $swapped {
  puts [format "scan_replace:   %-18s %6d" $twin $count]
}
if {$hold_nets} {
  puts "scan_replace: $hold_nets flops had no Q net and got one"
}
