# ============================================================================
# floorplan.tcl       keep-out, pins and scan flops after the floorplan
# ============================================================================

source [file dirname [info script]]/plan.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# Parity capture flops: held through the floorplan step, free from here on
foreach inst [$block getInsts] {
  if {[string match *u_store.read_parity* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

set die  [microns [$block getDieArea]]
set core [microns [$block getCoreArea]]
lassign $die  die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

# ----------------------------------------------------------------------------
# Fuse bank keep-out
# ----------------------------------------------------------------------------

# The chip's fuse bank sits over this corner: no cells, and no wires on the
# layers it uses.
lassign [lmap value [keepout_box $die] {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $kx0 $ky0 $kx1 $ky1
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Bits of a bus, lowest first, found among the block's ports
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base index] && $base eq $name} {
      lappend bits [list $index $port]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}

set placed {}

# South edge: the band under the store block spans the die, and each
# slice's link bits sit under its own quarter of it, data and flag of a
# channel side by side, with the link controls in the middle.
set band_width  [expr {$core_x1 - $core_x0}]
set south_pitch 1.92
set data  [bus_bits chan_data]
set xflag [bus_bits chan_xflag]
for {set slice 0} {$slice < 4} {incr slice} {
  set center [expr {$core_x0 + ($slice + 0.5) * $band_width / 4}]
  set x [snap_down [expr {$center - 32 * $south_pitch}] 0 0.48]
  for {set channel 0} {$channel < 32} {incr channel} {
    set bit [expr {32 * $slice + $channel}]
    foreach pin [list [lindex $data $bit] [lindex $xflag $bit]] {
      place_pin -pin_name $pin -layer Metal2 -location [list $x $die_y0] -force_to_die_boundary
      lappend placed $pin
      set x [expr {$x + $south_pitch}]
    }
  }
}
set x [snap_down [expr {$core_x0 + $band_width / 2 - $south_pitch}] 0 0.48]
foreach pin {chan_valid chan_pattern_end chan_ready} {
  place_pin -pin_name $pin -layer Metal2 -location [list $x $die_y0] -force_to_die_boundary
  lappend placed $pin
  set x [expr {$x + $south_pitch}]
}

# West edge, from the south: results and the APB port by the register file,
# then clocks, resets and scan.
set west {result_done result_fail result_pass apb_pslverr apb_pready}
foreach read [bus_bits apb_prdata] write [bus_bits apb_pwdata] {
  lappend west $read $write
}
lappend west {*}[bus_bits apb_paddr] apb_pwrite apb_penable apb_psel
lappend west apb_presetn apb_pclk core_clk core_rst_n scan_mode scan_en
lappend west {*}[bus_bits scan_in] {*}[bus_bits scan_out]
set west_pitch 2.52
set y [snap_down [expr {$core_y0 + 20}] 0 0.42]
foreach pin $west {
  place_pin -pin_name $pin -layer Metal3 -location [list $die_x0 $y] -force_to_die_boundary
  lappend placed $pin
  set y [expr {$y + $west_pitch}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    utl::error FLW 902 "port [$bterm getName] has no place in the pin plan"
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The swap must come before the power grid is built
if {$::env(SCAN)} {
  source [file dirname [info script]]/scan_replace.tcl
}
