# ============================================================================
# scan_stitch.tcl     stitch eight scan chains by location
# ============================================================================

# Runs after global placement, on the flops that scan_replace.tcl swapped.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  8
set strip_height [expr {40.0 * $dbu}]

# ============================================================================
# Helpers
# ============================================================================

proc scan_is_flop {inst} {
  regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc scan_is_latch {inst} {
  regexp {^sg13g2_dl} [[$inst getMaster] getName]
}

proc scan_is_input {iterm} {
  expr {[[$iterm getMTerm] getIoType] eq "INPUT"}
}

# Registers whose clock pin the port reaches through buffers, gates and the
# test clock mux
proc scan_clocked_by {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_stitch: the design has no $port port"
  }
  set reached [dict create]
  set seen    [dict create]
  set queue   [list [$bterm getNet]]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![scan_is_input $iterm]} continue
      set inst [$iterm getInst]
      if {[scan_is_flop $inst] || [scan_is_latch $inst]} {
        dict set reached $inst 1
        continue
      }
      if {[[$inst getMaster] isBlock]} continue
      foreach out [$inst getITerms] {
        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $reached
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Units in snake order, strips from south to north, eastward in even strips
# and westward in odd ones. An even strip count ends the snake in the west,
# near the scan pins
proc scan_snake {units strip_height} {
  if {[llength $units] < 2} {
    return $units
  }
  set ys     [lmap unit $units {lindex $unit 1}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set span   [expr {[tcl::mathfunc::max {*}$ys] - $bottom + 1}]
  set strips [expr {2 * max(1, round($span / (2.0 * $strip_height)))}]
  set keyed  {}
  foreach unit $units {
    lassign $unit x y
    set strip [expr {min($strips - 1, int(($y - $bottom) * $strips / $span))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: the design has no $name port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes the tie cells that held a scan output low, and the buffers behind
# them, once nothing else reads them
proc scan_drop_constant {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[scan_is_input $iterm]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(tie|buf_|inv_)} $cell]} {
      error "scan_stitch: [$net getName] is driven by [$inst getName] ($cell), not by a tie"
    }
    foreach pin [$inst getITerms] {
      if {[scan_is_input $pin] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_drop_constant $input
  }
}

# ============================================================================
# Flops, domains and synchronizers
# ============================================================================

if {[$block findInst scan_lockup_0] ne "NULL"} {
  error "scan_stitch: the chains are stitched already"
}

set flops {}
foreach inst [$block getInsts] {
  if {![scan_is_flop $inst]} continue
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    error "scan_stitch: [$inst getName] is no scan flop; run scan_replace.tcl first"
  }
  lappend flops $inst
}

set apb_registers  [scan_clocked_by $block apb_pclk]
set core_registers [scan_clocked_by $block core_clk]

set domain [dict create]
foreach inst $flops {
  if {[dict exists $apb_registers $inst]} {
    dict set domain $inst apb
  } elseif {[dict exists $core_registers $inst]} {
    dict set domain $inst core
  } else {
    error "scan_stitch: neither core_clk nor apb_pclk clocks [$inst getName]"
  }
}

# A first stage is stitched with its own second stage behind it, so that no
# chain can end on it
set partner [dict create]
foreach inst $flops {
  if {![regexp {^(.*?)stage1($|[^0-9])} [$inst getName] -> scope]} continue
  if {$scope ne "" && ![regexp {[./]$} $scope]} continue
  set q_net [[$inst findITerm Q] getNet]
  foreach iterm [$q_net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [scan_is_flop $load]
        && [string first "${scope}stage2" [$load getName]] == 0} {
      dict set partner $inst $load
    }
  }
  if {![dict exists $partner $inst]} {
    error "scan_stitch: [$inst getName] has no second stage behind it"
  }
}

set paired [dict create]
dict for {first second} $partner {
  dict set paired $second 1
}

set units {}
foreach inst $flops {
  if {[dict exists $paired $inst]} continue
  set members [list $inst]
  if {[dict exists $partner $inst]} {
    lappend members [dict get $partner $inst]
  }
  lappend units [list {*}[scan_center $inst] [dict get $domain $inst] $members]
}

# ============================================================================
# Bands
# ============================================================================

set flop_count [llength $flops]
set base       [expr {$flop_count / $chain_count}]
set extra      [expr {$flop_count % $chain_count}]

# One chain a band of the die, from south to north. A pair that would
# overfill a band by one gives way to the next single flop
set sorted [lsort -integer -index 1 [lsort -integer -index 0 $units]]
set taken  [dict create]
set head   0
set bands  {}
for {set band 0} {$band < $chain_count} {incr band} {
  set need    [expr {$base + ($band < $extra)}]
  set members {}
  while {$need > 0} {
    while {[dict exists $taken $head]} {
      incr head
    }
    if {$head >= [llength $sorted]} {
      error "scan_stitch: ran out of flops while filling band $band"
    }
    set pick $head
    if {[llength [lindex $sorted $pick 3]] > $need} {
      for {incr pick} {$pick < [llength $sorted]} {incr pick} {
        if {![dict exists $taken $pick] && [llength [lindex $sorted $pick 3]] == 1} break
      }
      if {$pick >= [llength $sorted]} {
        error "scan_stitch: no single flop left to balance band $band"
      }
    }
    dict set taken $pick 1
    lappend members [lindex $sorted $pick]
    incr need -[llength [lindex $sorted $pick 3]]
  }
  lappend bands $members
}

# Bands follow the scan_in pins from south to north once the pins are placed
set ports {}
set placed 1
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "scan_stitch: the design has no scan_in\[$chain\] port"
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    set placed 0
  } else {
    lappend ports [list $chain [[$bterm getBBox] yMin]]
  }
}
if {$placed} {
  set chain_of_band [lmap entry [lsort -integer -index 1 $ports] {lindex $entry 0}]
} else {
  set chain_of_band {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chain_of_band $chain
  }
}

# ============================================================================
# Stitch
# ============================================================================

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set enable_net   [scan_port_net $block scan_en]

# APB flops come last in a chain, so that scan_in always meets a core flop,
# whose hold the flow repairs, and the chain leaves the core domain once
set order {}
set summary {}
foreach members $bands chain $chain_of_band {
  set core_units {}
  set apb_units  {}
  foreach unit $members {
    if {[lindex $unit 2] eq "apb"} {
      lappend apb_units $unit
    } else {
      lappend core_units $unit
    }
  }
  set core_insts [concat {*}[lmap unit [scan_snake $core_units $strip_height] {lindex $unit 3}]]
  set apb_insts  [concat {*}[lmap unit [scan_snake $apb_units $strip_height] {lindex $unit 3}]]

  set net [scan_port_net $block "scan_in\[$chain\]"]
  set position 0
  foreach inst [concat $core_insts $apb_insts] {

    # Lockup latch where the chain leaves the core domain, open while the
    # core clock is low, so the APB flop sees the shifted bit half a cycle late
    if {$inst eq [lindex $apb_insts 0] && [llength $core_insts]} {
      set last  [lindex $core_insts end]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      set tie   [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
      set high  [odb::dbNet_create $block "scan_lockup_high_$chain"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_q_$chain"]
      [$latch findITerm Q] connect $net
      lassign [scan_center $last] x0 y0
      lassign [scan_center $inst] x1 y1
      foreach cell [list $latch $tie] {
        $cell setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $cell setPlacementStatus PLACED
      }
      lappend order [list $chain $position [$latch getName] sg13g2_dllrq_1 lockup]
      incr position
    }

    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    set sce [$inst findITerm SCE]
    if {[$sce getNet] ne $enable_net} {
      $sce disconnect
      $sce connect $enable_net
    }
    set net [[$inst findITerm Q] getNet]
    lappend order [list $chain $position [$inst getName] [[$inst getMaster] getName] [dict get $domain $inst]]
    incr position
  }

  # The RTL ties the scan output low, and that tie gives way to the chain
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "scan_stitch: the design has no scan_out\[$chain\] port"
  }
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    scan_drop_constant $old
  }
  $bterm connect $net

  set flops_in_chain [expr {[llength $core_insts] + [llength $apb_insts]}]
  set latches [expr {[llength $core_insts] && [llength $apb_insts]}]
  lappend summary [list $chain $flops_in_chain [llength $core_insts] [llength $apb_insts] $latches]
}

# ============================================================================
# Scan enable tree
# ============================================================================

# scan_en reaches every flop. Left to the repair, it took about twice the
# buffers of a tree, so the loads are grouped by location in eights, each
# group behind a buffer at its centre, level by level, until eight or fewer
# drive the port's net. A net never shares its buffer's name, because the
# name map of a parasitics file holds both in one space.
set tree_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set tree_fanout 8

proc scan_groups {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set groups [expr {([llength $items] + $fanout - 1) / $fanout}]
  set split  [expr {(($groups + 1) / 2) * $fanout}]
  concat [scan_groups [lrange $sorted 0 $split-1] $fanout] \
         [scan_groups [lrange $sorted $split end] $fanout]
}

set items {}
foreach iterm [$enable_net getITerms] {
  if {![scan_is_input $iterm]} continue
  lappend items [list $iterm {*}[scan_center [$iterm getInst]]]
}
set level   0
set buffers 0
while {[llength $items] > $tree_fanout} {
  set parents {}
  set index 0
  foreach group [scan_groups $items $tree_fanout] {
    set name "scan_en_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $tree_master $name]
    set net    [odb::dbNet_create $block "scan_en_branch_${level}_$index"]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach item $group {
      lassign $item iterm item_x item_y
      $iterm disconnect
      $iterm connect $net
      incr x $item_x
      incr y $item_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend parents [list [$buffer findITerm A] $x $y]
    incr index
  }
  set items $parents
  incr buffers $index
  incr level
}
foreach item $items {
  set iterm [lindex $item 0]
  if {[$iterm getNet] ne $enable_net} {
    $iterm connect $enable_net
  }
}
puts "scan_stitch: scan_en drives $buffers buffers in $level levels"

# ============================================================================
# Chain order
# ============================================================================

if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set path $::env(SCAN_CHAIN_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set path [file join $::env(RESULTS_DIR) scan_chains.txt]
} else {
  set path scan_chains.txt
}
file mkdir [file dirname $path]
set out [open $path w]
puts $out "# chain\tposition\tinstance\tcell\tdomain"
foreach entry [lsort -integer -index 0 $order] {
  puts $out [join $entry "\t"]
}
close $out

# ============================================================================
# Summary
# ============================================================================

set lengths {}
foreach entry [lsort -integer -index 0 $summary] {
  lassign $entry chain length core apb latches
  lappend lengths $length
  puts [format "scan_stitch: chain %d  scan_in\[%d\] to scan_out\[%d\]  %5d flops (core %5d, apb %4d, lockup latches %d)" \
          $chain $chain $chain $length $core $apb $latches]
}
puts "scan_stitch: $flop_count flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts "scan_stitch: chain order written to $path"
