# ============================================================================
# handoff_check.tcl   checks of the hand-off views
# ============================================================================

set dir   $::env(VIEW_DIR)
set check $::env(VIEW_CHECK)
set fails 0

proc fail {text} {
  global fails check
  puts "FAIL $check: $text"
  incr fails
}

proc file_text {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Timing groups of each pin of a model: {pin {{related type early first_value} ...}}
proc model_arcs {text} {
  set arcs [dict create]
  set starts [lmap pair [regexp -all -indices -inline {\mpin\("[^"]+"\)} $text] {lindex $pair 0}]
  lappend starts [string length $text]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set body [string range $text [lindex $starts $index] [lindex $starts $index+1]]
    regexp {pin\("([^"]+)"\)} $body -> pin
    dict set arcs $pin {}
    foreach group [lrange [split [string map {"timing() \{" \x01} $body] \x01] 1 end] {
      set related ""
      regexp {related_pin : "([^"]+)"} $group -> related
      regexp {timing_type : (\w+)} $group -> type
      set early [regexp {sdf_cond} $group]
      set value ""
      regexp {(?:cell_rise|rise_constraint)\([^)]*\) \{\s*values\("\s*([0-9.eE+-]+)} $group -> value
      dict lappend arcs $pin [list $related $type $early $value]
    }
  }
  return $arcs
}

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set top   [$block getName]
if {$top ne $::env(VIEW_TOP)} {
  error "handoff_check: the layout's top cell is $top, the views are named $::env(VIEW_TOP)"
}
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
proc check_lef {} {
  global dir block top dbu die ports
  file_text $dir/$top.lef
  read_lef $dir/$top.lef
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "$top.lef has no macro $top"
  }
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "size [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy]"
  }
  dict for {name kind} $ports {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fail "no pin $name"
      continue
    }
    if {[$mterm getIoType] ne [lindex $kind 0] || [$mterm getSigType] ne [lindex $kind 1]} {
      fail "$name is [$mterm getIoType] [$mterm getSigType], the layout's port [join $kind]"
    }
    if {![llength [$mterm getMPins]]} {
      fail "$name has no shape"
    }
  }
  if {[llength [$master getMTerms]] != [dict size $ports]} {
    fail "[llength [$master getMTerms]] pins for [dict size $ports] ports"
  }
  foreach net {VDD VSS} {
    set straps 0
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          incr straps
        }
      }
    }
    set expected 0
    foreach bpin [[$block findBTerm $net] getBPins] {
      incr expected [llength [$bpin getBoxes]]
    }
    if {$straps != $expected} {
      fail "$net has $straps TopMetal1 shapes, the layout $expected"
    }
  }
  set covered [dict create]
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      dict set covered $layer whole
    } elseif {![dict exists $covered $layer]} {
      dict set covered $layer part
    }
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    if {![dict exists $covered $layer] || [dict get $covered $layer] ne "whole"} {
      fail "$layer is not blocked over the whole block"
    }
  }
  if {![dict exists $covered Metal5]} {
    fail "no Metal5 obstruction"
  }
  foreach layer {TopMetal1 TopMetal2} {
    if {[dict exists $covered $layer]} {
      fail "obstruction on $layer"
    }
  }
  puts "lef: [llength [$master getMTerms]] pins, obstructions on [join [dict keys $covered] {, }]"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
proc check_netlist {} {
  global dir block top dbu die ports
  set cells 0
  foreach inst [$block getInsts] {
    set signals 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals} {
      incr cells
    }
  }
  foreach {file supplies} [list $top.v 0 ${top}_pg.v 1] {
    set text [file_text $dir/$file]
    if {![regexp "module $top\\s*\\((\[^;\]*)\\);" $text -> header]} {
      fail "$file has no module $top"
      continue
    }
    set declared [dict create]
    foreach {- way range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;} $text] {
      if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set declared "$name\[$bit\]" $way
        }
      } else {
        dict set declared $name $way
      }
    }
    dict for {name kind} $ports {
      set supply [expr {[lindex $kind 1] in {POWER GROUND}}]
      if {$supply && !$supplies} continue
      if {![dict exists $declared $name]} {
        fail "$file lacks port $name"
      } elseif {[string toupper [dict get $declared $name]] ne [lindex $kind 0]} {
        fail "$file declares $name as [dict get $declared $name]"
      }
    }
    set expected [expr {[dict size $ports] - ($supplies ? 0 : 2)}]
    if {[dict size $declared] != $expected} {
      fail "$file has [dict size $declared] ports, the layout $expected"
    }
    set instances [regexp -all -line {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(} $text]
    if {$instances != $cells} {
      fail "$file has $instances instances, the layout $cells with a signal pin"
    }
    if {$supplies && [regexp -all {\.VDD\(VDD\)} $text] < $cells / 2} {
      fail "$file ties few cells to VDD"
    }
    puts "netlist: $file, [dict size $declared] ports, $instances instances"
  }
}

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
proc check_pins {} {
  global dir block top dbu die ports
  set rows [lsearch -all -inline -not -regexp [split [file_text $dir/${top}_pins.txt] \n] {^#|^\s*$}]
  set seen [dict create]
  set last [dict create]
  foreach row $rows {
    lassign $row edge order layer x y name
    if {[dict exists $seen $name]} {
      fail "$name listed twice"
    }
    dict set seen $name $edge
    if {$order != [dict get [dict incr last $edge] $edge]} {
      fail "$name is number $order on the $edge edge, out of sequence"
    }
    # The link is on the south edge on Metal2, every other port on the west edge on Metal3
    set side [expr {[string match chan_* $name] ? {south Metal2} : {west Metal3}}]
    if {[list $edge $layer] ne $side} {
      fail "$name on the $edge edge on $layer, expected [join $side { on }]"
    }
    set on_edge [expr {$edge eq "south" ? abs($y * $dbu - [$die yMin]) : abs($x * $dbu - [$die xMin])}]
    if {$on_edge > 2 * $dbu} {
      fail "$name lies [expr {$on_edge / $dbu}] um inside the $edge edge"
    }
  }
  dict for {name kind} $ports {
    if {[lindex $kind 1] ni {POWER GROUND} && ![dict exists $seen $name]} {
      fail "$name is not listed"
    }
  }
  puts "pins: [llength $rows] pins, [join [lmap {edge count} $last {list $count $edge}] {, }]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
proc check_spef {} {
  global dir block top dbu die ports
  # The extraction writes the supply nets too
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
      incr routed
    }
  }
  set nominal [file_text $dir/${top}_nom.spef]
  foreach {rc scale} {nom 1 max 1.12 min 0.88} {
    set text [expr {$rc eq "nom" ? $nominal : [file_text $dir/${top}_$rc.spef]}]
    if {![regexp -line {^\*C_UNIT (\S+) PF} $text -> unit] || $unit != $scale} {
      fail "${top}_$rc.spef has no *C_UNIT $scale PF"
    }
    set nets [regexp -all -line {^\*D_NET } $text]
    if {$nets != $routed} {
      fail "${top}_$rc.spef has $nets nets, the layout $routed with wires"
    }
    if {$rc ne "nom" && [string map [list "*C_UNIT $unit PF" "*C_UNIT 1 PF"] $text] ne $nominal} {
      fail "${top}_$rc.spef differs from the nominal file beyond its unit line"
    }
    puts "spef: ${top}_$rc.spef, $nets nets, C_UNIT $unit PF"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
proc check_sdc {} {
  global dir block top dbu die ports
  set mode   $::env(VIEW_MODE)
  set corner $::env(VIEW_CORNER)
  set text [file_text $dir/${top}_$mode.sdc]
  foreach pattern {{^\s*source\s} {mean_arrival} {/opt/signoff} {::env} {-library}} {
    if {[regexp -line -- $pattern $text]} {
      fail "${top}_$mode.sdc matches $pattern"
    }
  }
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty $lib
  }
  read_spef $::env(VIEW_SPEF_$corner)
  read_sdc $dir/${top}_$mode.sdc
  set clocks [lsort [lmap clock [all_clocks] {list [get_name $clock] [format %.2f [get_property $clock period]]}]]
  set expected [lsort [lmap {name period} $::env(VIEW_CLOCKS) {list $name [format %.2f $period]}]]
  if {$clocks ne $expected} {
    fail "clocks $clocks, expected $expected"
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      fail "[get_name $clock] is not propagated"
    }
  }
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  set written [lsearch -inline -index 0 [split [file_text $::env(VIEW_LOG_DIR)/sdc_$mode.slack] \n] $corner]
  if {[llength $written] != 3} {
    fail "no slack of $corner in sdc_$mode.slack"
  } elseif {abs($setup - [lindex $written 1]) > 0.001 || abs($hold - [lindex $written 2]) > 0.001} {
    fail [format "slack %.4f / %.4f read back, %.4f / %.4f as written" $setup $hold {*}[lrange $written 1 2]]
  }
  puts [format "sdc: %s, clocks %s, %s setup %.3f hold %.3f ns" ${top}_$mode.sdc $clocks $corner $setup $hold]
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
proc check_liberty {} {
  global dir block top dbu die ports
  set corner $::env(VIEW_CORNER)
  set path   $dir/${top}_$corner.lib
  set arcs   [model_arcs [file_text $path]]
  read_liberty $path
  set cell [get_lib_cells ${top}_$corner/$top]
  if {![llength $cell]} {
    error "$path has no cell $top"
  }
  set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 6.45}]
  set periods [dict create core_clk $core_period apb_pclk 20.0]
  dict for {name kind} $ports {
    if {[lindex $kind 1] in {POWER GROUND}} continue
    if {![dict exists $arcs $name]} {
      fail "no pin $name"
      continue
    }
    set pin [get_lib_pins ${top}_$corner/$top/$name]
    if {[string toupper [get_property $pin direction]] ne [lindex $kind 0]} {
      fail "$name is [get_property $pin direction]"
    }
    set types [lsort -unique [lmap arc [dict get $arcs $name] {lindex $arc 1}]]

    # An input that reaches no cell has no arc (apb_paddr bits 1:0), the
    # resets have no hold check, and scan_mode, scan_en and scan_in are
    # held by case analysis in func
    if {[dict exists $periods $name]} {
      set wanted {max_clock_tree_path min_clock_tree_path minimum_period}
    } elseif {[lindex $kind 0] eq "OUTPUT"} {
      set wanted rising_edge
    } elseif {![llength [[[$block findBTerm $name] getNet] getITerms]]} {
      set wanted {}
    } elseif {$name in {core_rst_n apb_presetn}} {
      set wanted setup_rising
    } elseif {![regexp {^(scan_mode|scan_en|scan_in\[\d+\])$} $name]} {
      set wanted {hold_rising setup_rising}
    } else {
      set wanted {}
    }
    foreach type $wanted {
      if {$type ni $types} {
        fail "$name has no $type arc"
      }
    }
    foreach arc [dict get $arcs $name] {
      lassign $arc related type early value
      if {$value eq ""} continue
      if {$type eq "rising_edge" && !$early && ($value <= 0.05 || $value >= [dict get $periods $related])} {
        fail "$name from $related: clock to output $value ns"
      }
      if {$type eq "setup_rising" && $value >= [dict get $periods $related]} {
        fail "$name to $related: setup $value ns"
      }
      if {$type eq "minimum_period" && $value >= [dict get $periods $name]} {
        fail "$name: minimum period $value ns"
      }
    }
  }
  set counts [dict create]
  dict for {name list} $arcs {
    foreach arc $list {
      dict incr counts [lindex $arc 1]
    }
  }
  puts "liberty: [file tail $path], [dict size $arcs] pins, arcs $counts"
}

# ----------------------------------------------------------------------------
# Models of the corners against each other
# ----------------------------------------------------------------------------
proc check_corners {} {
  global dir block top dbu die ports
  lassign $::env(VIEW_CORNERS) slow typical fast
  foreach corner [list $slow $typical $fast] {
    set model($corner) [model_arcs [file_text $dir/${top}_$corner.lib]]
  }
  set compared 0
  set worst 0.0
  dict for {pin list} $model($slow) {
    foreach arc $list {
      lassign $arc related type early value
      if {$type ni {rising_edge max_clock_tree_path minimum_period} || $early || $value eq ""} continue
      set values [list $value]
      foreach corner [list $typical $fast] {
        set same [lsearch -inline -all -index 1 [lsearch -inline -all -index 0 [dict get $model($corner) $pin] $related] $type]
        set same [lsearch -inline -all -index 2 $same 0]
        if {![llength $same]} {
          fail "$corner lacks $type of $pin from $related"
          continue
        }
        lappend values [lindex $same 0 3]
      }
      if {[llength $values] != 3} continue
      lassign $values at_slow at_typical at_fast
      if {!($at_fast < $at_typical && $at_typical < $at_slow)} {
        fail "$type of $pin from $related: slow $at_slow, typical $at_typical, fast $at_fast ns"
      }
      set worst [expr {max($worst, $at_fast / $at_slow)}]
      incr compared
    }
  }
  if {$compared == 0} {
    fail "no arc compared"
  }
  puts [format "corners: %d late arcs fall from slow to typical to fast, fast at most %.2f of slow" $compared $worst]
}

if {[info commands check_$check] eq ""} {
  error "handoff_check: no check named $check"
}
check_$check

if {$fails} {
  error "handoff_check: $fails $check faults"
}
puts "PASS $check"
