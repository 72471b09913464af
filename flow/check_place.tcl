# ============================================================================
# check_place.tcl     constraint, macro and supply checks after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow's own SDC is read again from the source, because the copy that
# the flow writes has already dropped what matched nothing.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::redirectStringEnd]
foreach line [split $messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend faults "constraints: $line"
  }
}

estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set messages [utl::redirectStringEnd]

# Spare flops have their clock tied low until a metal change hangs them on
# a leaf, so their clock pins are the only unclocked ones allowed
set spare_clocks 0
set unclocked    0
foreach line [split [string trim $messages] \n] {
  set line [string trim $line]
  if {[regexp {^spare_i[0-9]+_flop_[0-9]+/CLK$} $line]} {
    incr spare_clocks
  } elseif {[regexp {There are ([0-9]+) unclocked register/latch pins} $line -> unclocked]} {
  } elseif {$line ne ""} {
    lappend faults "timing setup: $line"
  }
}
if {$unclocked != $spare_clocks} {
  lappend faults "timing setup: $unclocked unclocked register pins, of which $spare_clocks are spare flops"
}
puts "check_place: $spare_clocks spare flops with their clock tied low"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set keepout_size [expr {round($::env(FUSE_KEEPOUT) * $dbu)}]
set keepout [odb::Rect x [expr {[$die xMax] - $keepout_size}] [expr {[$die yMax] - $keepout_size}] \
                         [$die xMax] [$die yMax]]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "macro $name has orientation [$inst getOrient], not R0 or MX"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
    lappend faults "macro $name reaches into the fuse keep-out"
  }
}

foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [$first getName] and [$second getName] overlap"
    }
  }
}

utl::redirectStringBegin
set legal [catch {check_placement -verbose} result]
set messages [utl::redirectStringEnd]
if {$legal} {
  lappend faults "placement: $result"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 20} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_pins > 20} {
  lappend faults "[expr {$open_pins - 20}] further supply pins are unconnected"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    lappend faults "grid $net: $result"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach fault $faults {
  puts "FAIL: $fault"
}
if {[llength $faults]} {
  puts "check_place: [llength $faults] faults"
  exit 1
}
puts "check_place: clean ([llength $macros] macros, [llength [$block getInsts]] instances)"
