# ============================================================================
# check_floorplan.tcl floorplan and scan targets of a placed design
# ============================================================================

# openroad -exit -no_init scripts/check_floorplan.tcl, with CHECK_DESIGN
# naming a placed DEF or OpenROAD database and CHECK_START_DESIGN the DEF at
# the start of placement, and CHECK_PENDING another pending list than
# signoff/pending. The flow settings are read from the environment
# where the make file exports them, else from flow/config.mk and the
# platform's settings behind it (CHECK_CONFIG overrides the path, and must
# be the derivative's flow/deep/config.mk for hollyhock_xmisr_deep).

# ============================================================================
# Targets
# ============================================================================

set target_aspect      [expr {4.0 / 3.0}]
set aspect_margin      0.002
set target_utilization 0.52
set utilization_margin 0.01
set keepout_size       260.0
set chain_count        8
set lowest_layer       Metal1
set highest_layer      Metal5
set forbidden_layer    TopMetal2
set keepout_layers     {Metal1 Metal2 Metal3 Metal4}
set store_orients      {MX R0 MX R0}
set parity_bit         19
set spare_tie_fanout   8
set spare_bands        4
set spare_kinds        {flop mux2 xor2 buf nand2 nor2 inv aoi21 oai21 tie}

# Placement snaps macros to sites and rows, so gaps may differ by that much
set column_margin 1.0
set row_margin    4.0

# Cells that the flow adds after placement starts, by the names its repair
# and clock tree steps give them
set inserted_names {^(input|output|split|wire|rebuffer|hold|fanout|load_slew|max_cap|max_length|place|clkload|delaybuf)[0-9]+$
                    ^clkbuf_ ^cts_}
set physical_cells {^sg13g2_(fill|decap|antenna)}

# Spare cells, which the flow adds after global placement
set spare_names {^spare_i([0-9]+)_([a-z0-9]+)_([0-9]+)$}

# ============================================================================
# Results
# ============================================================================

set ::check_failures 0
set ::check_open     0

# Keys of the pending list, the first word of each row
set ::pending_keys {}
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING)
                        : [file join [file dirname [file normalize [info script]]] .. signoff pending]}]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
      lappend ::pending_keys [lindex [split [string trim $line]] 0]
    }
  }
  close $handle
}

# A miss whose key is on the pending list is open and printed, not failed.
# A listed key whose check passes fails, so that the row is removed.
proc check {passed text {key ""}} {
  set listed [expr {$key ne "" && $key in $::pending_keys}]
  if {$passed && $listed} {
    puts "FAIL  $text (passes, but $key is still in signoff/pending)"
    incr ::check_failures
  } elseif {$passed} {
    puts "PASS  $text"
  } elseif {$listed} {
    puts "OPEN  $text (listed in signoff/pending as $key)"
    incr ::check_open
  } else {
    puts "FAIL  $text"
    incr ::check_failures
  }
}

proc fail {text} {
  check 0 $text
}

# The first few names of a list, for the end of a line
proc first_few {names} {
  if {![llength $names]} {
    return ""
  }
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return "([join $shown {, }])"
}

# ============================================================================
# Settings
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG)
                  : [file join $script_dir .. flow config.mk]}]

set setting_names {DESIGN_NAME DIE_AREA CORE_AREA START_UTILIZATION FUSE_KEEPOUT MACRO_PLACE_HALO
                   STORE_MACRO STORE_COLUMN_GAP STORE_CHANNEL STORE_BACK_GAP LOG_MACRO_SITE LOG_BAND_GAP
                   SPARE_REACH SPARE_PLACE_REACH
                   MIN_ROUTING_LAYER MAX_ROUTING_LAYER TECH_LEF SC_LEF ADDITIONAL_LEFS}

# make reads the settings as the flow does, platform defaults included
proc read_config {config names} {
  if {![file exists $config]} {
    error "check_floorplan: no flow settings at $config"
  }
  if {![info exists ::env(FLOW_HOME)]} {
    error "check_floorplan: FLOW_HOME is not set, so the platform settings can't be read"
  }
  set helper [file tempfile helper_path check_floorplan.mk]
  puts $helper {PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)}
  puts $helper {include $(PLATFORM_DIR)/config.mk}
  puts $helper {print-settings:}
  puts $helper "\t@\$(foreach name,\$(SETTING_NAMES),echo '\$(name)=\$(\$(name))';)"
  close $helper
  set text [exec make -s --no-print-directory -f $config -f $helper_path print-settings \
              SETTING_NAMES=$names 2>@1]
  file delete $helper_path
  set values [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^([A-Z_]+)=(.*)$} $line -> name value]} {
      dict set values $name [string trim $value]
    }
  }
  return $values
}

set settings [read_config $config $setting_names]
foreach name $setting_names {
  if {[info exists ::env($name)]} {
    dict set settings $name $::env($name)
  }
}

proc setting {name} {
  set value [dict get $::settings $name]
  if {$value eq ""} {
    error "check_floorplan: the flow settings give no $name"
  }
  return $value
}

# Settings that only a derivative gives
proc optional_setting {name} {
  dict get $::settings $name
}

# ============================================================================
# Design
# ============================================================================

if {![info exists ::env(CHECK_DESIGN)] || ![file exists $::env(CHECK_DESIGN)]} {
  error "check_floorplan: set CHECK_DESIGN to a placed DEF or database"
}
set design $::env(CHECK_DESIGN)

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef [setting TECH_LEF]
  read_lef [setting SC_LEF]
  foreach lef [setting ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_def $design
}

# A routed design no longer carries the placement's routing obstructions, and
# its cells include those of every later step
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "base"}]
if {$revision ni {base parity}} {
  error "check_floorplan: CHECK_REVISION is base or parity, not $revision"
}

proc note {text} {
  puts "NOTE  $text"
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
if {[$block getName] ne [setting DESIGN_NAME]} {
  error "check_floorplan: $design holds [$block getName], but $config is for [setting DESIGN_NAME] (set CHECK_CONFIG)"
}
puts "check_floorplan: $design against $config"

proc microns {box} {
  set dbu $::dbu
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
       [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  expr {$ox0 <= $ix0 + 1e-6 && $oy0 <= $iy0 + 1e-6 && $ox1 >= $ix1 - 1e-6 && $oy1 >= $iy1 - 1e-6}
}

# Area of a union of boxes clipped to a box, by coordinate compression
proc union_area {boxes clip} {
  lassign $clip cx0 cy0 cx1 cy1
  set parts {}
  set xs [list $cx0 $cx1]
  set ys [list $cy0 $cy1]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $cx0)}]
    set y0 [expr {max($y0, $cy0)}]
    set x1 [expr {min($x1, $cx1)}]
    set y1 [expr {min($y1, $cy1)}]
    if {$x1 <= $x0 || $y1 <= $y0} continue
    lappend parts [list $x0 $y0 $x1 $y1]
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
      foreach part $parts {
        if {[covers $part [list $xa $ya $xb $yb]]} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "check_floorplan: the technology has no layer $name"
  }
  $layer getRoutingLevel
}

# ============================================================================
# Outline
# ============================================================================

set die [microns [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set width  [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
set aspect [expr {$width / $height}]
check [expr {abs($aspect - $target_aspect) <= $aspect_margin * $target_aspect}] \
  [format "die %.2f x %.2f um, aspect %.4f (4:3 is %.4f)" $width $height $aspect $target_aspect]

set die_setting [setting DIE_AREA]
set same 1
foreach value $die wanted $die_setting {
  if {$wanted eq "" || abs($value - $wanted) > 0.005} {
    set same 0
  }
}
check $same "die equals DIE_AREA of the settings ($die_setting)"

set core [setting CORE_AREA]
check [covers $die $core] "core $core lies inside the die"

# ============================================================================
# Macros
# ============================================================================

set store_master [setting STORE_MACRO]
set halo [setting MACRO_PLACE_HALO]
lassign $halo halo_x halo_y
if {$halo_y eq ""} {
  set halo_y $halo_x
}

set macros {}
set rows [dict create]
set log_macros {}
set turned {}
set outside {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend outside "$name (not placed)"
    continue
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend turned "$name [$inst getOrient]"
  }
  if {![covers $core [microns [$inst getBBox]]]} {
    lappend outside $name
  }
  if {[[$inst getMaster] getName] ne $store_master} continue
  if {[regexp {slice[^0-9./]*([0-3])} $name -> slice]} {
    dict lappend rows $slice $inst
  } else {
    lappend log_macros $inst
  }
}
check [expr {![llength $turned]}] "[llength $macros] macros in R0 or MX [first_few $turned]"
check [expr {![llength $outside]}] "macros placed inside the core [first_few $outside]"

for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    if {[overlaps [microns [$a getBBox]] [microns [$b getBBox]]]} {
      fail "macros [$a getName] and [$b getName] overlap"
    }
  }
}

# Store block, one row a slice with slice 0 at the south, every row facing
# its channel, at the northwest of the core. The base has three macros a
# slice and the deep-store derivative four, so the count is taken from the
# fullest row.
set column_count [tcl::mathfunc::max 0 {*}[lmap insts [dict values $rows] {llength $insts}]]
set column_word  [lindex {none one two three four five six seven eight nine} $column_count]
if {$column_word eq ""} {
  set column_word $column_count
}

set block_ok 1
set row_boxes {}
set column_xs {}
foreach slice {0 1 2 3} orient $store_orients {
  set count [expr {[dict exists $rows $slice] ? [llength [dict get $rows $slice]] : 0}]
  if {!$count || $count != $column_count} {
    fail "slice $slice has $count store macros, not $column_count"
    set block_ok 0
    continue
  }
  set boxes [lsort -real -index 0 [lmap inst [dict get $rows $slice] {microns [$inst getBBox]}]]
  set ys [lsort -unique [lmap box $boxes {format %.3f [lindex $box 1]}]]
  check [expr {[llength $ys] == 1}] "slice $slice's store macros share one row"
  set facing [lsort -unique [lmap inst [dict get $rows $slice] {$inst getOrient}]]
  check [expr {$facing eq $orient}] "slice $slice's store macros are $facing ($orient faces its channel)"
  set gaps {}
  set even 1
  for {set column 1} {$column < $column_count} {incr column} {
    set gap [expr {[lindex $boxes $column 0] - [lindex $boxes $column-1 2]}]
    lappend gaps [format %.2f $gap]
    if {abs($gap - [setting STORE_COLUMN_GAP]) > $column_margin} {
      set even 0
    }
  }
  if {[llength $gaps] > 1} {
    set gaps "[join [lrange $gaps 0 end-1] {, }] and [lindex $gaps end]"
  }
  check $even "slice $slice's store macros $gaps um apart ([setting STORE_COLUMN_GAP] um)"
  lappend row_boxes [list [lindex $boxes 0 0] [lindex $boxes 0 1] [lindex $boxes end 2] [lindex $boxes 0 3]]
  lappend column_xs [lmap box $boxes {lindex $box 0}]
}

if {$block_ok} {
  foreach lower {0 1 2} wanted [list [setting STORE_CHANNEL] [setting STORE_BACK_GAP] [setting STORE_CHANNEL]] {
    set gap [expr {[lindex $row_boxes $lower+1 1] - [lindex $row_boxes $lower 3]}]
    check [expr {abs($gap - $wanted) <= $row_margin}] \
      [format "store rows %d and %d are %.2f um apart (%s um)" $lower [expr {$lower + 1}] $gap $wanted]
  }
  set aligned 1
  foreach row $column_xs {
    foreach x $row x0 [lindex $column_xs 0] {
      if {abs($x - $x0) > $column_margin} {
        set aligned 0
      }
    }
  }
  check $aligned "store macros stand in $column_word columns"
  lassign $core core_x0 core_y0 core_x1 core_y1
  set west  [expr {[lindex $row_boxes 0 0] - $core_x0}]
  set north [expr {$core_y1 - [lindex $row_boxes 3 3]}]
  check [expr {$west <= $halo_x + $column_margin && $north <= $halo_y + $row_margin}] \
    [format "store block at the northwest corner of the core (%.2f um from the west edge, %.2f um from the north edge)" $west $north]
}

# ============================================================================
# Keep-out
# ============================================================================

check [expr {abs([setting FUSE_KEEPOUT] - $keepout_size) < 1e-6}] "FUSE_KEEPOUT is [setting FUSE_KEEPOUT] um ($keepout_size um)"
set keepout [list [expr {$die_x1 - $keepout_size}] [expr {$die_y1 - $keepout_size}] $die_x1 $die_y1]

set log_site [optional_setting LOG_MACRO_SITE]
if {$log_site ni {"" band}} {
  error "check_floorplan: LOG_MACRO_SITE is band or unset, not $log_site"
}

# The log stands under the keep-out, or with LOG_MACRO_SITE = band in the
# south band, flush east and pins up, LOG_BAND_GAP between its halo and that
# of slice 0's row
check [expr {[llength $log_macros] == 1}] "one log macro beside the store block ([llength $log_macros] found)"
foreach inst $log_macros {
  set box [microns [$inst getBBox]]
  if {$log_site eq "band"} {
    set slice_south [expr {[dict exists $rows 0]
                           ? [tcl::mathfunc::min {*}[lmap macro [dict get $rows 0] {lindex [microns [$macro getBBox]] 1}]] : 0}]
    set below [expr {$slice_south - [lindex $box 3]}]
    set east  [expr {[lindex $core 2] - [lindex $box 2]}]
    set side  [expr {$below >= 0 ? "below" : "above"}]
    set gap [optional_setting LOG_BAND_GAP]
    if {$gap eq ""} {
      set gap 0
    }
    check [expr {[$inst getOrient] eq "MX" && abs($below - 2 * $halo_y - $gap) <= $row_margin && $east >= 0 && $east <= $column_margin}] \
      [format "log macro %s in the south band, flush east, pins up (%s, %.2f um %s slice 0's row for %.0f um, %.2f um from the east edge)" \
         [$inst getName] [$inst getOrient] [expr {abs($below)}] $side [expr {2 * $halo_y + $gap}] $east]
    continue
  }
  set store_east [expr {[llength $row_boxes] ? [tcl::mathfunc::max {*}[lmap row $row_boxes {lindex $row 2}]] : 0}]
  check [expr {[lindex $box 0] >= $store_east && [lindex $box 3] <= [lindex $keepout 1]}] \
    "log macro [$inst getName] lies east of the store block and south of the keep-out"
}

set intruders {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  if {[overlaps [microns [$inst getBBox]] $keepout]} {
    lappend intruders [$inst getName]
  }
}
check [expr {![llength $intruders]}] "no cell in the keep-out [first_few $intruders]"

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [microns [$blockage getBBox]] $keepout]} {
    set placement_blocked 1
  }
}
check $placement_blocked "a placement blockage covers the keep-out"

set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {[covers [microns $box] $keepout]} {
    lappend obstructed $layer
  }
}
foreach layer $keepout_layers {
  if {$routed} {
    note "a $layer obstruction over the keep-out is not checked on a routed design, which no longer carries it; the shapes are checked below"
  } else {
    check [expr {$layer in $obstructed}] "a $layer obstruction covers the keep-out"
  }
}

# ============================================================================
# Shapes on the layers
# ============================================================================

set keepout_levels [lmap layer $keepout_layers {layer_level $layer}]
set keepout_top    [tcl::mathfunc::max {*}$keepout_levels]
set forbidden      [$tech findLayer $forbidden_layer]

# Layers that a box of a special wire touches, vias by both their metals
proc box_layers {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [list [$via getBottomLayer] [$via getTopLayer]]
  }
  list [$box getTechLayer]
}

set keepout_shapes {}
set forbidden_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach layer [box_layers $box] {
        if {$layer eq $forbidden} {
          lappend forbidden_shapes [$net getName]
        }
        if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $keepout_top
            && [overlaps [microns $box] $keepout]} {
          lappend keepout_shapes "[$net getName] on [$layer getName]"
        }
      }
    }
  }

  # Signal wiring by its extent. A net whose wires reach into the keep-out
  # may do so only above Metal4
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers  {}
  set reached {}
  set layer   "NULL"
  set last    {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                     $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set last  {}
      lappend layers $layer
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set from [expr {[llength $last] ? $last : $point}]
      set segment [list [expr {min([lindex $from 0], [lindex $point 0])}] [expr {min([lindex $from 1], [lindex $point 1])}] \
                        [expr {max([lindex $from 0], [lindex $point 0])}] [expr {max([lindex $from 1], [lindex $point 1])}]]
      if {[overlaps $segment $keepout]} {
        lappend reached $layer
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lappend layers [$via getBottomLayer] [$via getTopLayer]
      if {[llength $last] && [overlaps [concat $last $last] $keepout]} {
        lappend reached [$via getBottomLayer] [$via getTopLayer]
      }
    }
  }
  foreach layer [lsort -unique $layers] {
    if {$layer eq "NULL"} continue
    if {$layer eq $forbidden} {
      lappend forbidden_shapes [$net getName]
    }
  }
  # A wire's centre lines, segment by segment, may enter the keep-out only
  # above Metal4
  foreach layer [lsort -unique $reached] {
    if {$layer eq "NULL"} continue
    if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $keepout_top} {
      lappend keepout_shapes "[$net getName] on [$layer getName]"
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq $forbidden} {
        lappend forbidden_shapes "pin [$bterm getName]"
      }
      if {[$layer getRoutingLevel] <= $keepout_top && [overlaps [microns $box] $keepout]} {
        lappend keepout_shapes "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}

foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $forbidden_layer} {
    lappend forbidden_shapes "an obstruction"
  }
}

set keepout_shapes [lsort -unique $keepout_shapes]
check [expr {![llength $keepout_shapes]}] "no $keepout_layers shape in the keep-out but its blockage [first_few $keepout_shapes]"
set forbidden_shapes [lsort -unique $forbidden_shapes]
check [expr {![llength $forbidden_shapes]}] "no $forbidden_layer shape [first_few $forbidden_shapes]"

set low  [setting MIN_ROUTING_LAYER]
set high [setting MAX_ROUTING_LAYER]
check [expr {[layer_level $low] >= [layer_level $lowest_layer] && [layer_level $high] <= [layer_level $highest_layer]}] \
  "signal layers $low to $high in the settings ($lowest_layer to $highest_layer)"

# ============================================================================
# Pins
# ============================================================================

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [expr {[string match chan_* $name] ? "south" : "west"}]
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend misplaced "$name (not placed)"
    continue
  }
  lassign [microns [$bterm getBBox]] x0 y0 x1 y1
  if {($side eq "south" && abs($y0 - $die_y0) > 1e-6) || ($side eq "west" && abs($x0 - $die_x0) > 1e-6)} {
    lappend misplaced "$name (not on the $side edge)"
  }
}
check [expr {![llength $misplaced]}] "chan_* pins on the south edge, the others on the west edge [first_few $misplaced]"

# ============================================================================
# Spare islands
# ============================================================================

set islands   [dict create]
set misnamed  {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
    continue
  }
  if {[regexp $spare_names $name -> number kind]} {
    dict lappend islands $number $kind $inst
  } else {
    lappend misnamed $name
  }
}

# Counts by kind in the order of an island's rows, for the end of a line
proc kind_list {counts} {
  set order $::spare_kinds
  foreach kind [lsort [dict keys $counts]] {
    if {$kind ni $order} {
      lappend order $kind
    }
  }
  set shown {}
  foreach kind $order {
    if {[dict exists $counts $kind]} {
      lappend shown "$kind [dict get $counts $kind]"
    }
  }
  if {![llength $shown]} {
    return ""
  }
  return "([join $shown {, }])"
}

# ----------------------------------------------------------------------------
# Count and mix
# ----------------------------------------------------------------------------

set kind_counts [dict create]
set spare_cells 0
set spare_area  0.0
set mixes       [dict create]
set tally       [dict create]
dict for {number cells} $islands {
  set mix [dict create]
  foreach {kind inst} $cells {
    set master [$inst getMaster]
    dict incr kind_counts $kind
    dict incr mix "$kind [$master getName]"
    incr spare_cells
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set mix [lsort -stride 2 -index 0 $mix]
  dict set mixes $number $mix
  dict incr tally $mix
}
check [expr {[dict size $islands] > 0}] \
  "[dict size $islands] spare islands of $spare_cells cells [kind_list $kind_counts]"
check [expr {![llength $misnamed]}] "spare cells named spare_iNNN_<kind>_<k> [first_few $misnamed]"

# An island is complete when it holds the mix that most islands hold
set usual {}
set most  0
dict for {mix count} $tally {
  if {$count > $most} {
    set usual $mix
    set most  $count
  }
}
set usual_kinds [dict create]
dict for {key count} $usual {
  dict incr usual_kinds [lindex $key 0] $count
}
set odd {}
dict for {number mix} $mixes {
  if {$mix eq $usual} continue
  set differences {}
  foreach key [lsort -unique [concat [dict keys $usual] [dict keys $mix]]] {
    set have [expr {[dict exists $mix $key] ? [dict get $mix $key] : 0}]
    set want [expr {[dict exists $usual $key] ? [dict get $usual $key] : 0}]
    if {$have != $want} {
      lappend differences "[lindex $key 0] $have of $want"
    }
  }
  lappend odd "spare_i$number [join $differences { and }]"
}
check [expr {![llength $odd]}] \
  "$most of [dict size $islands] islands hold the usual mix [kind_list $usual_kinds] [first_few $odd]"

# ----------------------------------------------------------------------------
# Shape, status and obstacles
# ----------------------------------------------------------------------------

set from_db [expr {[file extension $design] eq ".odb"}]
set halo_boxes {}
foreach inst $macros {
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  lappend halo_boxes [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
set gap_boxes {}
foreach blockage [$block getBlockages] {
  set box [microns [$blockage getBBox]]
  if {![covers $box $keepout]} {
    lappend gap_boxes $box
  }
}

set points     [dict create]
set scattered  {}
set movable    {}
set touchable  {}
set intrusions [dict create keepout {} halo {} blockage {}]
dict for {number cells} $islands {
  set boxes {}
  foreach {kind inst} $cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      lappend movable "[$inst getName] ([$inst getPlacementStatus])"
    }
    if {$from_db && ![$inst isDoNotTouch]} {
      lappend touchable [$inst getName]
    }
  }

  # Two abutted rows, the reference point in the middle as the flow puts it
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set row_height [expr {[lindex $boxes 0 3] - [lindex $boxes 0 1]}]
  set row_widths [dict create]
  foreach box $boxes {
    lassign $box bx0 by0 bx1
    dict incr row_widths [expr {$by0 - $y0}] [expr {$bx1 - $bx0}]
  }
  if {$y1 - $y0 != 2 * $row_height || [lsort -integer [dict keys $row_widths]] ne [list 0 $row_height]
      || $x1 - $x0 != [tcl::mathfunc::max {*}[dict values $row_widths]]} {
    lappend scattered "spare_i$number"
  }
  dict set points $number [list [expr {$x0 + ($x1 - $x0) / 2}] [expr {$y0 + $row_height}]]

  set island_box [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                       [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  foreach {place areas} [list keepout [list $keepout] halo $halo_boxes blockage $gap_boxes] {
    foreach area $areas {
      if {![overlaps $island_box $area]} continue
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1 inst
        set cell_box [list [expr {double($bx0) / $dbu}] [expr {double($by0) / $dbu}] \
                           [expr {double($bx1) / $dbu}] [expr {double($by1) / $dbu}]]
        if {[overlaps $cell_box $area]} {
          dict lappend intrusions $place [$inst getName]
        }
      }
    }
  }
}
check [expr {![llength $scattered]}] "every island fills two abutted rows [first_few $scattered]"
check [expr {![llength $movable]}] "every spare cell is FIRM or FIXED [first_few $movable]"
if {$from_db} {
  check [expr {![llength $touchable]}] "every spare cell is dont_touch [first_few $touchable]"
} else {
  note "dont_touch of the spare cells is not checked on a DEF, which does not carry it"
}
check [expr {![llength [dict get $intrusions keepout]]}] \
  "no spare cell in the keep-out [first_few [lsort -unique [dict get $intrusions keepout]]]"
check [expr {![llength [dict get $intrusions halo]]}] \
  "no spare cell in a macro or its $halo um halo [first_few [lsort -unique [dict get $intrusions halo]]]"
check [expr {![llength [dict get $intrusions blockage]]}] \
  "no spare cell on the [llength $gap_boxes] placement blockages between the macros [first_few [lsort -unique [dict get $intrusions blockage]]]"

# ----------------------------------------------------------------------------
# Ties and open outputs
# ----------------------------------------------------------------------------

set tie_nets   [dict create]
set overloaded {}
dict for {number cells} $islands {
  foreach {kind inst} $cells {
    if {$kind ne "tie"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      dict set tie_nets $net $number
      set loads  0
      set others 0
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        incr loads
        if {![string match "spare_i${number}_*" [[$load getInst] getName]]} {
          incr others
        }
      }
      incr others [llength [$net getBTerms]]
      if {$loads > $spare_tie_fanout || $others} {
        lappend overloaded "[$inst getName] ($loads loads, $others outside its island)"
      }
    }
  }
}

set untied  {}
set driving {}
dict for {number cells} $islands {
  foreach {kind inst} $cells {
    if {$kind eq "tie"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ![dict exists $tie_nets $net] || [dict get $tie_nets $net] ne $number} {
          lappend untied $pin
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"
                && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        lappend driving $pin
      }
    }
  }
}
check [expr {![llength $overloaded]}] \
  "every spare tie drives at most $spare_tie_fanout inputs, all in its own island [first_few $overloaded]"
check [expr {![llength $untied]}] "every spare input is tied low by a tie of its own island [first_few $untied]"
check [expr {![llength $driving]}] "no spare output is connected [first_few $driving]"

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Islands go into buckets as wide as the reach, so an island within reach of
# a register lies in the register's bucket or one of the eight around it
set reach     [setting SPARE_REACH]
set reach_dbu [expr {round($reach * $dbu)}]
set buckets   [dict create]
dict for {number point} $points {
  lassign $point x y
  dict lappend buckets "[expr {$x / $reach_dbu}] [expr {$y / $reach_dbu}]" [list $number $x $y]
}

# Nearest island to a point as its number and distance, or an empty list
proc nearest_island {x y} {
  set best {}
  set bucket_x [expr {$x / $::reach_dbu}]
  set bucket_y [expr {$y / $::reach_dbu}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bucket_x + $dx}] [expr {$bucket_y + $dy}]"
      if {![dict exists $::buckets $key]} continue
      foreach island [dict get $::buckets $key] {
        lassign $island number ix iy
        set gap [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq {} || $gap < [lindex $best 1]} {
          set best [list $number $gap]
        }
      }
    }
  }
  if {$best ne {} && [lindex $best 1] <= $::reach_dbu} {
    return $best
  }
  dict for {number point} $::points {
    lassign $point ix iy
    set gap [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $number $gap]
    }
  }
  return $best
}

set band_width [expr {double($reach) / $spare_bands}]
set bands      [lrepeat [expr {$spare_bands + 1}] 0]
set far        {}
set worst      {}

# A derivative may place its islands to a shorter reach than the one held
# here. Detailed placement can still move a register a little past it.
set place_reach [optional_setting SPARE_PLACE_REACH]
set past_place  0
foreach inst $registers {
  lassign [$inst getLocation] x y
  set nearest [nearest_island $x $y]
  if {$nearest eq {}} {
    lappend far [list [$inst getName] Inf]
    lset bands end [expr {[lindex $bands end] + 1}]
    continue
  }
  lassign $nearest number gap
  set distance [expr {double($gap) / $dbu}]
  set band [expr {$gap > $reach_dbu ? $spare_bands : min(int($distance / $band_width), $spare_bands - 1)}]
  lset bands $band [expr {[lindex $bands $band] + 1}]
  if {$gap > $reach_dbu} {
    lappend far [list [$inst getName] $distance]
  }
  if {$place_reach ne "" && $distance > $place_reach} {
    incr past_place
  }
  if {$worst eq {} || $distance > [lindex $worst 1]} {
    set worst [list [$inst getName] $distance $number]
  }
}
set far_shown [lmap entry [lsort -real -decreasing -index 1 $far] {
  lassign $entry name distance
  expr {$distance eq "Inf" ? "$name (no island)" : [format "%s (%.1f um)" $name $distance]}
}]
check [expr {[llength $registers] && ![llength $far]}] \
  "every register within $reach um of an island ([llength $far] of [llength $registers] beyond) [first_few $far_shown]"
if {$worst ne {}} {
  note [format "farthest register %s, %.1f um from spare_i%s" {*}$worst]
}
if {$place_reach ne "" && $worst ne {}} {
  set noun [expr {$past_place == 1 ? "register" : "registers"}]
  note [format "islands placed to %s um (SPARE_PLACE_REACH), %d %s now beyond it, the farthest %.1f um inside the %s um reach" \
          $place_reach $past_place $noun [expr {$reach - [lindex $worst 1]}] $reach]
}
set shown {}
for {set band 0} {$band < $spare_bands} {incr band} {
  lappend shown [format "%d up to %.0f um" [lindex $bands $band] [expr {($band + 1) * $band_width}]]
}
lappend shown "[lindex $bands end] beyond"
note "registers by distance to the nearest island: [join $shown {, }]"

# ============================================================================
# Utilization at placement start
# ============================================================================

# Cell area of a DEF's components, by their masters in the loaded libraries
proc def_cell_area {path} {
  set area    0.0
  set inside  0
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^COMPONENTS } $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> inst name]} continue
    if {[string match spare_* $inst]} continue
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
      close $channel
      error "check_floorplan: $path places a $name, which no library holds"
    }
    if {[$master isBlock] || [regexp $::physical_cells $name]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  close $channel
  return $area
}

# Repair merges the tie cells of the floorplan and adds buffers, so the area
# at placement start is read from that stage's DEF where one is given, and
# else estimated from the cells that the flow did not add
set db [ord::get_db]
if {[info exists ::env(CHECK_START_DESIGN)]} {
  set start $::env(CHECK_START_DESIGN)
  set cell_area [def_cell_area $start]
  set counted "the cells of $start"
} else {
  set cell_area 0.0
  set inserted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp $physical_cells [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set late 0
    foreach pattern $inserted_names {
      if {[regexp $pattern [$inst getName]]} {
        set late 1
      }
    }
    if {$late} {
      incr inserted
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set counted "$inserted cells that the flow added and $spare_cells spare cells left out"
}

set boxes [list $keepout]
foreach inst $macros {
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  lappend boxes [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
lassign $core core_x0 core_y0 core_x1 core_y1
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - [union_area $boxes $core]}]
set utilization [expr {$cell_area / $free_area}]
check [expr {abs([setting START_UTILIZATION] - $target_utilization) < 1e-6}] \
  "START_UTILIZATION is [setting START_UTILIZATION] ($target_utilization)"
if {$routed && ![info exists ::env(CHECK_START_DESIGN)]} {
  note [format "utilization %.2f %% is not checked on a routed design: the starting utilization is a target of the placed design" [expr {100 * $utilization}]]
} else {
check [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "utilization %.2f %% of %.0f um2 left by macros, %s um halos and the keep-out (%.0f +/- %.0f %%, %s)" \
     [expr {100 * $utilization}] $free_area $halo [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}] $counted] \
  floorplan-utilization
}
note [format "spare cells %.0f um2 in %d islands, another %.2f %% of the free area" \
        $spare_area [dict size $islands] [expr {100 * $spare_area / $free_area}]]

# ----------------------------------------------------------------------------
# Density by region
# ----------------------------------------------------------------------------

# The placer is free over the band, the channels and the spine, so the
# density that each region reached is reported, not held to a limit.
if {$block_ok && [llength $row_boxes] == 4} {
  set block_east  [expr {[lindex $row_boxes 0 2] + $halo_x}]
  set block_south [expr {[lindex $row_boxes 0 1] - $halo_y}]
  set regions [list \
    band      [list $core_x0 $core_y0 $core_x1 $block_south] \
    channel_a [list $core_x0 [expr {[lindex $row_boxes 0 3] + $halo_y}] $block_east [expr {[lindex $row_boxes 1 1] - $halo_y}]] \
    channel_b [list $core_x0 [expr {[lindex $row_boxes 2 3] + $halo_y}] $block_east [expr {[lindex $row_boxes 3 1] - $halo_y}]] \
    spine     [list $block_east $block_south $core_x1 $core_y1]]
  set region_cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $physical_cells [$master getName]]} continue
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    foreach {name box} $regions {
      lassign $box rx0 ry0 rx1 ry1
      if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
        dict incr region_cells $name [expr {round(($x1 - $x0) * ($y1 - $y0))}]
        break
      }
    }
  }
  foreach {name box} $regions {
    lassign $box rx0 ry0 rx1 ry1
    set free [expr {($rx1 - $rx0) * ($ry1 - $ry0) - [union_area $boxes $box]}]
    set cells [expr {[dict exists $region_cells $name] ? [dict get $region_cells $name] : 0}]
    note [format "%-9s %7.1f x %6.1f um, %8.0f um2 free, cells %8.0f um2, density %5.1f %%" \
      $name [expr {$rx1 - $rx0}] [expr {$ry1 - $ry0}] $free $cells [expr {$free > 0 ? 100 * $cells / $free : 0}]]
  }
}

# ============================================================================
# Scan chains
# ============================================================================

proc is_flop {inst} {
  regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc is_latch {inst} {
  regexp {^sg13g2_dl} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# What a chain net feeds through buffers, as scan data pins, lockup latches and
# scan outputs
proc chain_loads {net} {
  set found {}
  set queue [list $net]
  set seen  [dict create]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [is_flop $inst]} {
        lappend found flop $inst
      } elseif {$pin eq "D" && [is_latch $inst]} {
        lappend found latch $inst
      } elseif {[is_buffer $inst]} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $found
}

# Registers whose clock pin the port reaches through the tree, gates and muxes
proc clocked_by {port} {
  set reached [dict create]
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return $reached
  }
  set queue [list [$bterm getNet]]
  set seen  [dict create]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_flop $inst] || [is_latch $inst]} {
        dict set reached $inst 1
      } elseif {![[$inst getMaster] isBlock] && [output_net $inst] ne "NULL"} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $reached
}

proc is_first_stage {inst} {
  if {![is_flop $inst] || ![regexp {^(.*?)stage1($|[^0-9])} [$inst getName] -> scope]} {
    return 0
  }
  if {$scope ne "" && ![regexp {[./]$} $scope]} {
    return 0
  }
  set q [[$inst findITerm Q] getNet]
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string first "${scope}stage2" [[$iterm getInst] getName]] == 0} {
      return 1
    }
  }
  return 0
}

set apb_registers [clocked_by apb_pclk]

# Spare flops are left out of the chains on purpose, with their scan inputs
# tied low like every other spare input
set flops       {}
set spare_flops {}
set plain       {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    lappend plain [$inst getName]
  } elseif {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } else {
    lappend flops $inst
  }
}
check [expr {![llength $plain]}] "every flop is a scan flop [first_few $plain]"

set member  [dict create]
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] is missing"
    lappend lengths 0
    continue
  }
  set net    [$bterm getNet]
  set length 0
  set last   NULL
  set latch  0
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 2} {
      set after [expr {$last eq "NULL" ? "scan_in\[$chain\]" : [$last getName]}]
      if {![llength $loads]} {
        lappend chain_faults "chain $chain ends after $after without a scan output"
      } else {
        lappend chain_faults "chain $chain branches after $after"
      }
      break
    }
    lassign $loads kind next
    if {$kind eq "port"} {
      if {$next ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on $next"
      }
      if {$last ne "NULL" && [is_first_stage $last]} {
        lappend chain_faults "chain $chain ends on the first stage [$last getName]"
      }
      break
    }
    if {$kind eq "latch"} {
      set latch 1
      set net [[$next findITerm Q] getNet]
      continue
    }
    if {[dict exists $member $next]} {
      lappend chain_faults "chain $chain runs into [$next getName] again"
      break
    }
    dict set member $next $chain
    if {$last ne "NULL" && !$latch
        && [dict exists $apb_registers $last] != [dict exists $apb_registers $next]} {
      lappend chain_faults "chain $chain passes from [$last getName] to [$next getName] between clock domains without a lockup latch"
    }
    set latch 0
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  lappend lengths $length
}

foreach fault $chain_faults {
  fail $fault
}
set missing {}
foreach inst $flops {
  if {![dict exists $member $inst]} {
    lappend missing [$inst getName]
  }
}
check [expr {![llength $missing]}] \
  "every scan flop of the design is in a chain ([expr {[llength $flops] - [llength $missing]}] of [llength $flops]) [first_few $missing]"
set chained_spares {}
foreach inst $spare_flops {
  if {[dict exists $member $inst]} {
    lappend chained_spares [$inst getName]
  }
}
check [expr {![llength $chained_spares]}] \
  "[expr {[llength $spare_flops] - [llength $chained_spares]}] spare flops are outside the chains, as planned [first_few $chained_spares]"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
check [expr {$longest - $shortest <= 1 && $shortest > 0}] "$chain_count chains of $shortest to $longest flops ([join $lengths {, }])"
check [expr {![llength $chain_faults]}] "chains run from scan_in to scan_out, with lockup latches between domains, and none ends on a first stage"

# ============================================================================
# Parity flops
# ============================================================================

# The parity revision takes over bit K+1 of every store macro. Its write-data
# flops are constant and its read-capture flops are unread in this design, so
# synthesis and the floorplan step can drop them. Both flops of every store
# macro must be kept and wired to its macro pin through buffers, or through
# inverters in pairs, which timing repair puts in as well.
set repeater_cells {^sg13g2_(buf|dlygate)}
set inverter_cells {^sg13g2_inv_}

proc unescaped {name} {
  string map {\\ {}} $name
}

proc drives_pin {net target pin} {
  set queue [list [list $net 0]]
  set seen  [dict create]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] net inverted
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {$inst eq $target && [[$iterm getMTerm] getName] eq $pin} {
        if {!$inverted} {
          return 1
        }
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp $::repeater_cells $master]} {
        lappend queue [list [output_net $inst] $inverted]
      } elseif {[regexp $::inverter_cells $master]} {
        lappend queue [list [output_net $inst] [expr {!$inverted}]]
      }
    }
  }
  return 0
}

set store_macros [dict create]
set parity_flops [dict create]
foreach inst [$block getInsts] {
  set name [unescaped [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    if {[regexp {^g_slice\[([0-3])\]\.u_slice\.u_store\.g_macro\[([0-9]+)\]\.} $name -> slice macro]} {
      dict set store_macros "$slice $macro" $inst
    }
  } elseif {[is_flop $inst]
            && [regexp {^g_slice\[([0-3])\]\.u_slice\.u_store\.(write|read)_parity\[([0-9]+)\]($|[^\[])} $name -> slice kind macro]} {
    dict lappend parity_flops "$kind $slice $macro" $inst
  }
}

# The parity revision reads the capture flops, drives bit K+1 of each macro's
# write data from its parity tree and has removed the spare write flops
set kinds [expr {$revision eq "base" ? {write read} : {read}}]
set absent  {}
set unwired {}
foreach kind $kinds {
  foreach slice {0 1 2 3} {
    for {set macro 0} {$macro < $column_count} {incr macro} {
      set register "g_slice\[$slice\].u_slice.u_store.${kind}_parity\[$macro\]"
      if {![dict exists $parity_flops "$kind $slice $macro"]} {
        lappend absent $register
        continue
      }
      if {![dict exists $store_macros "$slice $macro"]} {
        lappend unwired "$register (no macro)"
        continue
      }
      set macro_inst [dict get $store_macros "$slice $macro"]
      foreach flop [dict get $parity_flops "$kind $slice $macro"] {
        if {$kind eq "write"} {
          set wired [drives_pin [[$flop findITerm Q] getNet] $macro_inst "A_DIN\[$parity_bit\]"]
        } else {
          set wired [drives_pin [[$macro_inst findITerm "A_DOUT\[$parity_bit\]"] getNet] $flop D]
        }
        if {!$wired} {
          lappend unwired [unescaped [$flop getName]]
        }
      }
    }
  }
}
set expected [expr {4 * $column_count * [llength $kinds]}]
check [expr {![llength $absent]}] \
  "parity [join $kinds { and }] flops of bit K+1 of the [expr {4 * $column_count}] store macros kept ([expr {$expected - [llength $absent]}] of $expected) [first_few $absent]"
check [expr {![llength $unwired]}] \
  "parity flops wired to bit $parity_bit of their macros, write data to A_DIN and capture from A_DOUT [first_few $unwired]"

if {$revision eq "parity"} {
  set spare [dict keys [dict filter $parity_flops key "write *"]]
  check [expr {![llength $spare]}] "no spare parity write flop is left ([llength $spare] found)"
  set flags {}
  set logic_driven {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst] && [regexp {^g_slice\[[0-3]\]\.u_slice\.u_store\.parity_error} [unescaped [$inst getName]]]} {
      lappend flags $inst
    }
  }
  check [expr {[llength $flags] == 4}] "four parity error flags, one a slice ([llength $flags] found)"
  dict for {key macro_inst} $store_macros {
    set net [[$macro_inst findITerm "A_DIN\[$parity_bit\]"] getNet]
    set driver "NULL"
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
      }
    }
    if {$driver eq "NULL" || [is_flop $driver] || [regexp {^sg13g2_tie} [[$driver getMaster] getName]]} {
      lappend logic_driven "[unescaped [$macro_inst getName]]"
    }
  }
  check [expr {![llength $logic_driven]}] "bit $parity_bit of every store macro's write data is driven by its parity logic [first_few $logic_driven]"
}

# ============================================================================
# Verdict
# ============================================================================

if {$::check_failures} {
  puts "check_floorplan: $::check_failures checks failed, $::check_open open"
  exit 1
}
if {$::check_open} {
  puts "check_floorplan: $::check_open checks open, all listed in signoff/pending"
  exit 0
}
puts "check_floorplan: all checks passed"
exit 0
