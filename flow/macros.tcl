# ============================================================================
# macros.tcl          store and log macro placement
# ============================================================================

source [file dirname [info script]]/plan.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(STORE_MACRO)]
set macro_w [expr {double([$master getWidth]) / $dbu}]
set macro_h [expr {double([$master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Sort the macros by slice
# ----------------------------------------------------------------------------

# A store macro has its slice number in its hierarchical name; the one
# macro without it is the log.
set found [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} continue
  set name [$inst getName]
  if {[regexp {slice[^0-9./]*([0-3])} $name -> slice]} {
    dict lappend found $slice $name
  } else {
    dict lappend found log $name
  }
}

set columns [store_columns]
foreach slice {0 1 2 3 log} count [list $columns $columns $columns $columns 1] {
  set names [expr {[dict exists $found $slice] ? [dict get $found $slice] : {}}]
  if {[llength $names] != $count} {
    utl::error FLW 901 "expected $count macros of slice $slice, found [llength $names]"
  }
  dict set found $slice [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# Place and fix
# ----------------------------------------------------------------------------

set die  [microns [$block getDieArea]]
set core [microns [$block getCoreArea]]
foreach entry [macro_plan $core $die $macro_w $macro_h] {
  lassign $entry slice column x y orient
  set name [lindex [dict get $found $slice] $column]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "%-48s %-3s %9.2f %9.2f" $name $orient $x $y]
}

# ----------------------------------------------------------------------------
# Gaps between the macros of a row
# ----------------------------------------------------------------------------

# The 40 um gaps lead from the band and the spine into the channels.  Soft
# blockages keep the placer's fill out of them and leave their tracks to the
# wires that pass.
foreach slice {0 1 2 3} {
  set names [dict get $found $slice]
  foreach west [lrange $names 0 end-1] east [lrange $names 1 end] {
    set a [[$block findInst $west] getBBox]
    set b [[$block findInst $east] getBBox]
    set gap [odb::dbBlockage_create $block [$a xMax] [$a yMin] [$b xMin] [$a yMax]]
    $gap setSoft
  }
}
