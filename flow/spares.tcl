# ============================================================================
# spares.tcl          spare cell islands after global placement
# ============================================================================

# Islands are placed FIXED into the globally placed design, so that detailed
# placement legalizes the logic around them. A grid at SPARE_PITCH covers the
# core, a finer grid at SPARE_HOT_PITCH covers the units where late changes
# are most likely, and a last pass adds an island beside every register that
# is still farther than SPARE_REACH from one.

# The flow sources its hooks inside a procedure, so the values that the
# procedures below share are global
set ::block [ord::get_db_block]
set ::db    [ord::get_db]
set ::dbu   [$::block getDbUnitsPerMicron]
set ::core  [$::block getCoreArea]

proc um {value} {
  expr {round($value * $::dbu)}
}

set ::pitch      [um $::env(SPARE_PITCH)]
set ::hot_pitch  [um $::env(SPARE_HOT_PITCH)]
set ::read_pitch [um $::env(SPARE_READ_PITCH)]
set ::reach      [um $::env(SPARE_REACH)]

# Islands may be placed to a shorter reach than the one checked, which
# leaves margin at the grid corners
if {[info exists ::env(SPARE_PLACE_REACH)]} {
  set ::reach [um $::env(SPARE_PLACE_REACH)]
}
set ::margin     [um 2.0]

# ----------------------------------------------------------------------------
# Island content
# ----------------------------------------------------------------------------

# Two rows. The lower row holds the flop and the wide cells, the upper row
# the small gates and the ties.
set lower_row {
  flop  sg13g2_sdfrbpq_1
  mux2  sg13g2_mux2_1
  mux2  sg13g2_mux2_1
  xor2  sg13g2_xor2_1
  xor2  sg13g2_xor2_1
  buf   sg13g2_buf_4
}
set upper_row {
  nand2 sg13g2_nand2_2
  nand2 sg13g2_nand2_2
  nor2  sg13g2_nor2_2
  nor2  sg13g2_nor2_2
  inv   sg13g2_inv_2
  inv   sg13g2_inv_2
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
}
set tie_master   sg13g2_tielo
set tie_fanout   8

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "spares: no master $name"
  }
  return $found
}

proc row_width {cells} {
  set width 0
  foreach {kind name} $cells {
    incr width [[master $name] getWidth]
  }
  return $width
}

# Every input of the island is tied low, so the ties needed follow from the
# input count
set input_count 0
foreach {kind name} [concat $lower_row $upper_row] {
  foreach mterm [[master $name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr input_count
    }
  }
}
set tie_count [expr {($input_count + $tie_fanout - 1) / $tie_fanout}]
for {set k 0} {$k < $tie_count} {incr k} {
  lappend upper_row tie $tie_master
}
set ::island_width [expr {max([row_width $lower_row], [row_width $upper_row])}]

# ----------------------------------------------------------------------------
# Rows and obstacles
# ----------------------------------------------------------------------------

set ::site_width 0
set ::row_height 0
set ::rows [dict create]
foreach row [$::block getRows] {
  set box [$row getBBox]
  dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
  set ::site_width [$row getSpacing]
  set ::row_height [expr {[$box yMax] - [$box yMin]}]
}
set ::row_ys [lsort -integer [dict keys $::rows]]

# Macros with their halos, the keep-out and the gap blockages between
# macros, where the drain and read wiring passes
lassign $::env(SPARE_HALO) halo_x halo_y
set ::obstacles {}
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::obstacles [list [expr {[$box xMin] - [um $halo_x]}] [expr {[$box yMin] - [um $halo_y]}] \
                          [expr {[$box xMax] + [um $halo_x]}] [expr {[$box yMax] + [um $halo_y]}]]
}
foreach blockage [$::block getBlockages] {
  set box [$blockage getBBox]
  lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# A row segment at y that holds x0 to x1, or an empty list
proc segment_at {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return {}
  }
  foreach segment [dict get $::rows $y] {
    lassign $segment left right
    if {$x0 >= $left && $x1 <= $right} {
      return $segment
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Island sites
# ----------------------------------------------------------------------------

set ::islands {}
set ::taken   {}

# The legal island nearest to a point, searched outwards over rows and
# sites, or an empty list
proc island_site {x y} {
  set width  $::island_width
  set height [expr {2 * $::row_height}]
  set best {}
  set best_cost 0
  foreach row_y $::row_ys {
    set upper_y [expr {$row_y + $::row_height}]
    set dy [expr {abs($row_y + $::row_height - $y)}]
    if {$best ne {} && $dy >= $best_cost} continue
    if {$dy > 4 * $::pitch} continue
    foreach segment [dict get $::rows $row_y] {
      lassign $segment left right orient spacing
      set x0 [expr {$x - $width / 2}]
      set x0 [expr {$left + (($x0 - $left) / $spacing) * $spacing}]
      for {set step 0} {$step < 200} {incr step} {
        set candidate [expr {$x0 + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * 4 * $spacing}]
        set cost [expr {$dy + abs($candidate + $width / 2 - $x)}]
        if {$best ne {} && $cost >= $best_cost} continue
        set x1 [expr {$candidate + $width}]
        if {[segment_at $row_y $candidate $x1] eq {} || [segment_at $upper_y $candidate $x1] eq {}} continue
        set box [list [expr {$candidate - $::margin}] [expr {$row_y - $::margin}] \
                      [expr {$x1 + $::margin}] [expr {$row_y + $height + $::margin}]]
        if {[overlaps $box $::obstacles] || [overlaps $box $::taken]} continue
        set best [list $candidate $row_y]
        set best_cost $cost
      }
    }
  }
  return $best
}

proc add_island {x y reason} {
  set site [island_site $x $y]
  if {$site eq {}} {
    return 0
  }
  lassign $site x0 y0
  lappend ::islands [list $x0 $y0 $reason]
  lappend ::taken [list $x0 $y0 [expr {$x0 + $::island_width}] [expr {$y0 + 2 * $::row_height}]]
  return 1
}

proc grid_islands {box step reason} {
  lassign $box x0 y0 x1 y1
  set count 0
  for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $::obstacles]} continue
      incr count [add_island $x $y $reason]
    }
  }
  return $count
}

# Units where late changes are most likely: the register file, run control
# with the core side of the APB handshake, the log writer's counters and
# read registers, and the store's read capture. Each covers the middle 80 %
# of its cells in x and y.
set hot_units {
  register_file  {u_apb_regs.*}
  run_control    {u_run_ctrl.* u_cdc.*}
  log_writer     {u_log.written* u_log.read_word* u_log.read_pending* u_log.read_valid*
                  u_log.read_in_macro* u_log.read_at_output*}
  store_read     {u_store.read_capture* u_store.captured*}
}

proc unit_boxes {patterns} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no cell matches $patterns"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set n  [llength $xs]
  list [lindex $xs [expr {$n / 10}]] [lindex $ys [expr {$n / 10}]] \
       [lindex $xs [expr {9 * $n / 10}]] [lindex $ys [expr {9 * $n / 10}]]
}

set summary {}
foreach {unit patterns} $hot_units {
  if {$unit ne "store_read"} {
    set step  $::hot_pitch
    set boxes [list [unit_boxes $patterns]]
  } else {
    # The read capture of each slice lines the pin edge of its macro row,
    # so the store read path is covered slice by slice
    set step  $::read_pitch
    set boxes {}
    for {set slice 0} {$slice < 4} {incr slice} {
      lappend boxes [unit_boxes [lmap pattern $patterns {format "g_slice\\\[%d\\\].u_slice.%s" $slice $pattern}]]
    }
  }
  set count 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0 - $step / 2, [$::core xMin])}]
    set y0 [expr {max($y0 - $step / 2, [$::core yMin])}]
    set x1 [expr {min($x1 + $step / 2, [$::core xMax])}]
    set y1 [expr {min($y1 + $step / 2, [$::core yMax])}]
    incr count [grid_islands [list $x0 $y0 $x1 $y1] $step $unit]
  }
  lappend summary $unit $count
}

set count [grid_islands [list [$::core xMin] [$::core yMin] [$::core xMax] [$::core yMax]] $::pitch grid]
lappend summary grid $count

# Registers still out of reach get an island of their own
proc nearest_island {x y} {
  set best -1
  foreach island $::islands {
    lassign $island ix iy
    set gap [expr {abs($ix + $::island_width / 2 - $x) + abs($iy + $::row_height - $y)}]
    if {$best < 0 || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

set count 0
foreach inst [$::block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {[nearest_island $x $y] <= $::reach} continue
  incr count [add_island $x $y reach]
}
lappend summary reach $count

# ----------------------------------------------------------------------------
# Cells, ties and dont_touch
# ----------------------------------------------------------------------------

proc place_row {prefix cells x y orient} {
  set insts {}
  set counts [dict create]
  foreach {kind name} $cells {
    set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$index + 1}]
    set inst [odb::dbInst_create $::block [master $name] "${prefix}_${kind}_$index"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend insts $kind $inst
    incr x [[master $name] getWidth]
  }
  return $insts
}

proc row_orient {y x} {
  lindex [segment_at $y $x [expr {$x + 1}]] 2
}

set number 0
set spare_cells 0
set spare_area  0
foreach island $::islands {
  lassign $island x y reason
  set prefix [format "spare_i%03d" $number]
  incr number
  set insts [concat [place_row $prefix $lower_row $x $y [row_orient $y $x]] \
                    [place_row $prefix $upper_row $x [expr {$y + $::row_height}] \
                       [row_orient [expr {$y + $::row_height}] $x]]]

  set ties {}
  set loads {}
  foreach {kind inst} $insts {
    set box [$inst getBBox]
    incr spare_cells
    incr spare_area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu}]
    if {$kind eq "tie"} {
      lappend ties $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }

  set k 0
  foreach tie $ties {
    set net [odb::dbNet_create $::block "${prefix}_low_$k"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $loads [expr {$k * $tie_fanout}] [expr {($k + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr k
  }
  foreach {kind inst} $insts {
    $inst setDoNotTouch 1
  }
}

puts [format "spares: %d islands (%s), %d cells, %.0f um2" [llength $::islands] \
        [join [lmap {unit count} $summary {format "%s %d" $unit $count}] {, }] \
        $spare_cells [expr {double($spare_area) / $::dbu}]]
