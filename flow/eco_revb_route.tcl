# ============================================================================
# eco_revb_route.tcl  revision B's new wires, all other wires held
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco_revb_patched.def
set_thread_count $::env(NUM_CORES)

set block   [ord::get_db_block]
set reports $::env(ECO_REPORTS)
set grid    [[[ord::get_db] getTech] getManufacturingGrid]

# Masks of the change: the routing layers named and the cuts between them
set eco_layers [split $::env(ECO_LAYERS) -]
set eco_masks  {}
set route_layers {}
set inside 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  if {[$layer getName] eq [lindex $eco_layers 0]} { set inside 1 }
  if {$inside} {
    lappend eco_masks [$layer getName]
    if {[$layer getType] eq "ROUTING"} { lappend route_layers [$layer getName] }
  }
  if {[$layer getName] eq [lindex $eco_layers end]} { set inside 0 }
}

# ============================================================================
# Nets of the change
# ============================================================================

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco_revb_route: net $name of the plan is not in the design"
  }
  return $net
}

set routed   [dict create]
set branches [dict create]
set plan [open $::env(RESULTS_DIR)/eco_revb_nets.txt]
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  set fields [split $line \t]
  set net [find_net [lindex $fields 1]]
  switch [lindex $fields 0] {
    route {
      dict set routed [$net getName] $net
    }
    branch {
      set pins {}
      foreach {inst_name pin_name} [lrange $fields 2 end] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
          error "eco_revb_route: pin $inst_name $pin_name of the plan is not in the design"
        }
        lappend pins [$inst findITerm $pin_name]
      }
      dict set branches [$net getName] [list $net $pins]
    }
    default {
      error "eco_revb_route: unknown line in the plan: $line"
    }
  }
}
close $plan

# ============================================================================
# Held wires
# ============================================================================

# Layers of a wire's shapes, a via by its cut and metal layers
proc wire_layers {wire} {
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

proc within_masks {wire} {
  foreach layer [wire_layers $wire] {
    if {$layer ni $::eco_masks} { return 0 }
  }
  return 1
}

# The router loads every regular wire as its own, may move one to make way,
# and joins a new branch to the nearest wire of its net. A wire with a
# shape on a held mask is therefore turned into special wiring with the
# same shapes, which the router keeps as it is.
proc hold {net} {
  set wire   [$net getWire]
  set swire  [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      # A special wire is written by its centre line, so a patch that is
      # odd in both directions grows by one step of the grid
      set x_max [$shape xMax]
      if {[$shape getDX] % 2 && [$shape getDY] % 2} { incr x_max $::grid }
      odb::dbSBox_create $swire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] $x_max [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

# Where a branch starts: the centre of a via of the net, on the via's
# Metal2 or Metal3 side, nearest to the middle of the new pins. The pin that
# stands in for the old wire there is one wire width square, so that the
# branch ends on the via's centre and joins the old wire at one of its
# points. The held masks stay as they are.
proc tap_point {net pins} {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set px [expr {$sum_x / [llength $pins]}]
  set py [expr {$sum_y / [llength $pins]}]
  set best {}
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia] || [$shape getTechVia] eq "NULL"} continue
    lassign [$shape getViaXY] x y
    set gap [expr {abs($x - $px) + abs($y - $py)}]
    if {$best ne {} && $gap >= [lindex $best 0]} continue
    set via [$shape getTechVia]
    foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
      if {[$layer getName] in $::tap_layers} {
        set best [list $gap $layer $x $y]
        break
      }
    }
  }
  return $best
}

set held   0
set free   0
set grown  0
set tapped 0
set dbu     [$block getDbUnitsPerMicron]
set tap_layers [lrange $route_layers 1 end]
set taps [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {[dict exists $routed $name]} {
    error "eco_revb_route: $name is to be routed whole but has wires"
  }
  if {[within_masks [$net getWire]]} {
    if {[dict exists $branches $name]} {
      dict unset branches $name
      incr grown
    } else {
      incr free
    }
    continue
  }
  if {![dict exists $branches $name]} {
    hold $net
    $net setSpecial
    incr held
    continue
  }

  # A net that gains a branch stays regular with all its wires held. Its
  # old pins leave it, and a pin of its own at the tap point takes their
  # place, so that the router draws only the branch.
  lassign [dict get $branches $name] net pins
  set tap [tap_point $net $pins]
  if {$tap eq {}} {
    error "eco_revb_route: $name has no via onto [join $tap_layers {, }] to start a branch from"
  }
  lassign $tap gap layer x y
  set half [expr {[$layer getWidth] / 2}]
  hold $net
  incr held
  foreach iterm [$net getITerms] {
    if {$iterm in $pins} continue
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set bterm [odb::dbBTerm_create $net revb_tap_$tapped]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $bpin setPlacementStatus FIRM
  dict set taps $name [list [$layer getName] $x $y]
  puts [format "eco_revb_route: %s starts at (%.3f %.3f) on %s, %.1f um from its new pins" $name \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$layer getName] [expr {double($gap) / $dbu}]]
  incr tapped
}
puts "eco_revb_route: [dict size $routed] nets routed whole, [dict size $branches] branches from a via,\
  $grown nets within the masks that gain pins, $free other nets within the masks left movable, $held nets held"

set branch_file [open $::env(RESULTS_DIR)/eco_revb_branches.txt w]
puts $branch_file "# Generated by flow/eco_revb_route.tcl: nets whose new wires are added to their old ones, and where"
puts $branch_file "# NET LAYER X Y"
dict for {name tap} $taps {
  puts $branch_file [join [concat [list $name] $tap] \t]
}
close $branch_file

# ============================================================================
# Routing
# ============================================================================

set_routing_layers -signal [lindex $route_layers 1]-[lindex $route_layers end]
global_route -allow_congestion -guide_file $::env(RESULTS_DIR)/eco_revb_route.guide
detailed_route -bottom_routing_layer [lindex $route_layers 1] \
  -top_routing_layer [lindex $route_layers end] \
  -output_drc $reports/eco_revb_route_drc.rpt -verbose 1

# Every new wire must lie on the change's masks
set outside 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts "eco_revb_route: [$net getName] has no wires"
      incr unrouted
    }
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layers [lmap box [$via getBoxes] {[$box getTechLayer] getName}]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer ni $eco_masks} {
        puts "eco_revb_route: [$net getName] has a shape on $layer"
        incr outside
        break
      }
    }
  }
}
if {$outside || $unrouted} {
  error "eco_revb_route: $outside new shapes lie outside [join $eco_masks {, }], $unrouted nets have no wires"
}

write_def $::env(RESULTS_DIR)/eco_revb_branches.def
