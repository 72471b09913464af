# ============================================================================
# outline.tcl         derives the block outline from the netlist
# ============================================================================

source [file dirname [info script]]/plan.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ----------------------------------------------------------------------------
# Cell area at the start of placement
# ----------------------------------------------------------------------------

# Loads of a tie cell, past the buffers of synthesis
proc tie_loads {inst} {
  set loads {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        set load_inst [$load getInst]
        if {[string match sg13g2_buf_* [[$load_inst getMaster] getName]]} {
          lappend queue $load_inst
        } else {
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

set logic_area  0.0
set flop_count  0
set scan_extra  0.0
set buffer_area 0.0
set buffer_count 0
set cell_count  0
set tied        [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cell_count
  set name [$master getName]
  set area [master_area $master]
  set logic_area [expr {$logic_area + $area}]

  # Every flop becomes its scan twin after the floorplan
  set twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
  if {[string match sg13g2_df* $name] && $twin ne "NULL"} {
    incr flop_count
    set scan_extra [expr {$scan_extra + [master_area $twin] - $area}]
  }

  # Placement removes the buffers of synthesis and buffers anew
  if {[string match sg13g2_buf_* $name]} {
    incr buffer_count
    set buffer_area [expr {$buffer_area + $area}]
  }

  # Tied pins: eight of one value a tie cell, on each macro apart
  if {[string match sg13g2_tie* $name]} {
    foreach load [tie_loads $inst] {
      set load_inst [$load getInst]
      set group [expr {[[$load_inst getMaster] isBlock] ? [$load_inst getName] : "cells"}]
      dict incr tied "$name $group"
    }
  }
}

set tie_count 0
set tie_area  0.0
dict for {key pins} $tied {
  set tie_master [$db findMaster [lindex $key 0]]
  set cells [expr {($pins + 7) / 8}]
  incr tie_count $cells
  set tie_area [expr {$tie_area + $cells * [master_area $tie_master]}]
}
set synthesis_ties {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend synthesis_ties $inst
    set tie_area [expr {$tie_area - [master_area [$inst getMaster]]}]
  }
}

# Scan enable tree: one buffer for every eight scan flops, level by level
set scan_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set scan_buffers 0
for {set loads $flop_count} {$loads > 8} {set loads [expr {($loads + 7) / 8}]} {
  incr scan_buffers [expr {($loads + 7) / 8}]
}
set scan_tree [expr {$scan_buffers * [master_area $scan_master]}]

set cell_area [expr {$logic_area + $scan_extra - $buffer_area + $tie_area + $scan_tree}]
set macro_master [$db findMaster $::env(STORE_MACRO)]
set macro_w [expr {double([$macro_master getWidth]) / $dbu}]
set macro_h [expr {double([$macro_master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Area taken by macros with halos and by the keep-out
# ----------------------------------------------------------------------------

# Union of boxes clipped to a clip box, by coordinate compression
proc union_area {boxes clip} {
  lassign $clip kx0 ky0 kx1 ky1
  set clipped {}
  set xs [list $kx0 $kx1]
  set ys [list $ky0 $ky1]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $kx0)}]
    set y0 [expr {max($y0, $ky0)}]
    set x1 [expr {min($x1, $kx1)}]
    set y1 [expr {min($y1, $ky1)}]
    if {$x1 <= $x0 || $y1 <= $y0} continue
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys $j+1]
      foreach box $clipped {
        lassign $box x0 y0 x1 y1
        if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc blocked_area {core die macro_w macro_h} {
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set boxes [list [keepout_box $die]]
  foreach entry [macro_plan $core $die $macro_w $macro_h] {
    lassign $entry slice column x y orient
    lappend boxes [list [expr {$x - $halo_x}] [expr {$y - $halo_y}] \
                        [expr {$x + $macro_w + $halo_x}] [expr {$y + $macro_h + $halo_y}]]
  }
  union_area $boxes $core
}

# ----------------------------------------------------------------------------
# Outline for the target utilization
# ----------------------------------------------------------------------------

# Solve (4u - 2mx)(3u - 2my) = cell area / utilization + blocked area, and
# repeat because the blocked area moves a little with the row snapping.
# The margins keep the core on the site (0.48) and row (3.78) grid.
lassign $::env(CORE_MARGINS) margin_x margin_y
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set utilization $::env(START_UTILIZATION)
set free_needed [expr {$cell_area / $utilization}]
set macros      [expr {4 * [store_columns] + 1}]
set blocked     [expr {$macros * ($macro_w + 2 * $halo_x) * ($macro_h + 2 * $halo_y)}]
set b [expr {8 * $margin_y + 6 * $margin_x}]
for {set pass 0} {$pass < 6} {incr pass} {
  set c [expr {4 * $margin_x * $margin_y - $free_needed - $blocked}]
  set u [expr {ceil(($b + sqrt($b * $b - 48 * $c)) / 24 * 100) / 100}]
  set width  [expr {4 * $u}]
  set height [expr {3 * $u}]
  set die  [list 0 0 $width $height]
  set core [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
  set blocked [blocked_area $core $die $macro_w $macro_h]
}

set core_area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y)}]
set free_area [expr {$core_area - $blocked}]

# ----------------------------------------------------------------------------
# Fit of the plan
# ----------------------------------------------------------------------------

set plan [macro_plan $core $die $macro_w $macro_h]
set store_east 0.0
set store_south $height
foreach entry $plan {
  lassign $entry slice column x y orient
  if {$slice eq "log"} {
    set log_west $x
    set log_north [expr {$y + $macro_h}]
    continue
  }
  set store_east  [expr {max($store_east, $x + $macro_w)}]
  set store_south [expr {min($store_south, $y)}]
}
set keepout [keepout_box $die]
set band_height [expr {$store_south - $halo_y - $margin_y}]
set faults {}
if {$store_east + $halo_x > [lindex $keepout 0]} {
  lappend faults "the store block reaches into the keep-out"
}

# A log in the band leaves the spine its whole width, up to the core edge
if {$log_north <= $store_south} {
  set spine_width [expr {$width - $margin_x - $store_east - $halo_x}]
  set overlap [expr {$log_north + $halo_y > $store_south - $halo_y}]
} else {
  set spine_width [expr {$log_west - $store_east - 2 * $halo_x}]
  set overlap [expr {$spine_width < 0}]
}
if {$overlap} {
  lappend faults "the log macro overlaps the store block"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "%-40s %12d" "standard cells" $cell_count]
puts [format "%-40s %12d" "flops" $flop_count]
puts [format "%-40s %12.0f um2" "cell area as synthesized" $logic_area]
puts [format "%-40s %12.0f um2" "scan flops over plain flops" $scan_extra]
puts [format "%-40s %12.0f um2" "buffers of synthesis ($buffer_count)" [expr {-$buffer_area}]]
puts [format "%-40s %12.0f um2" "tie cells ($tie_count for the [llength $synthesis_ties] of synthesis)" $tie_area]
puts [format "%-40s %12.0f um2" "scan enable tree ($scan_buffers)" $scan_tree]
puts [format "%-40s %12.0f um2" "cell area at placement start" $cell_area]
puts [format "%-40s %12.0f um2" "free area at [expr {$utilization * 100}] %" $free_needed]
puts [format "%-40s %12.0f um2" "macros, halos and keep-out in the core" $blocked]
puts [format "%-40s %12.2f x %.2f um" "die (4:3)" $width $height]
puts [format "%-40s %12.2f x %.2f um" "core margins" $margin_x $margin_y]
puts [format "%-40s %12.0f um2" "core area" $core_area]
puts [format "%-40s %12.2f %%" "utilization of the free area" [expr {100 * $cell_area / $free_area}]]
puts [format "%-40s %12.1f um" "spine between store block and log macro" $spine_width]
puts [format "%-40s %12.1f um" "south band under the store block" $band_height]
puts ""
puts [format "export DIE_AREA  = 0 0 %.2f %.2f" $width $height]
puts [format "export CORE_AREA = %.2f %.2f %.2f %.2f" {*}$core]

foreach fault $faults {
  puts "Error: $fault"
}
exit [expr {[llength $faults] > 0}]
