# ============================================================================
# plan.tcl            macro positions of the floorplan
# ============================================================================

# Box of the database as {x0 y0 x1 y1} in um
proc microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}

proc snap_down {value origin pitch} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

proc snap_up {value origin pitch} {
  expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}
}

# Store macros a slice, counted in the design: all but the log's one, shared
# by the four slices
proc store_columns {} {
  set master [[ord::get_db] findMaster $::env(STORE_MACRO)]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $master} {
      incr count
    }
  }
  expr {($count - 1) / 4}
}

# One entry {slice column x y orient} per macro, lower-left corners in um.
# Store rows run from slice 0 at the south to slice 3 at the north, and
# every row faces its channel.  The log macro has slice "log".
proc macro_plan {core die macro_w macro_h} {
  lassign $core cx0 cy0 cx1 cy1
  lassign $die dx0 dy0 dx1 dy1
  set site 0.48
  set row  3.78

  # Store rows from the north edge down
  set top [snap_down $cy1 $cy0 $row]
  set y3  [snap_down [expr {$top - $macro_h}] $cy0 $row]
  set y2  [snap_down [expr {$y3 - $::env(STORE_CHANNEL) - $macro_h}] $cy0 $row]
  set y1  [snap_down [expr {$y2 - $::env(STORE_BACK_GAP) - $macro_h}] $cy0 $row]
  set y0  [snap_down [expr {$y1 - $::env(STORE_CHANNEL) - $macro_h}] $cy0 $row]

  set plan {}
  set columns [store_columns]
  foreach slice {0 1 2 3} y [list $y0 $y1 $y2 $y3] orient {MX R0 MX R0} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [snap_up [expr {$cx0 + $column * ($macro_w + $::env(STORE_COLUMN_GAP))}] $cx0 $site]
      lappend plan [list $slice $column $x $y $orient]
    }
  }

  # Log macro flush east under the keep-out, pins down to its writer.  Where
  # a wider store block leaves too narrow a spine beside it, the log stands
  # in the band instead, LOG_BAND_GAP below slice 0's row so that the band
  # stays open into the spine, pins up to its writer.
  set x [snap_down [expr {$cx1 - $macro_w}] $cx0 $site]
  if {[info exists ::env(LOG_MACRO_SITE)] && $::env(LOG_MACRO_SITE) eq "band"} {
    set halo_y [lindex $::env(MACRO_PLACE_HALO) 1]
    set y [snap_down [expr {$y0 - 2 * $halo_y - $::env(LOG_BAND_GAP) - $macro_h}] $cy0 $row]
    lappend plan [list log 0 $x $y MX]
  } else {
    set y [snap_down [expr {[lindex [keepout_box $die] 1] - $macro_h}] $cy0 $row]
    lappend plan [list log 0 $x $y R0]
  }
  return $plan
}

# Fuse bank keep-out at the northeast corner of the die
proc keepout_box {die} {
  lassign $die dx0 dy0 dx1 dy1
  set size $::env(FUSE_KEEPOUT)
  list [expr {$dx1 - $size}] [expr {$dy1 - $size}] $dx1 $dy1
}
