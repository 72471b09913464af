# ============================================================================
# scan_ports.tcl      buffers on the scan ports after stitching
# ============================================================================

# The placer buffers the ports before the chains exist, so the scan ports
# that the stitching joined to flops get their buffer here, beside the pin.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
set added  0

proc scan_port_buffered {net} {
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [scan_port_buffered $net]} continue

  # The port keeps its net, whose name a netlist gives to the port, and
  # every pin on it moves to a net behind the buffer.
  set index [regsub -all {[^0-9]} $name ""]
  set kind  [expr {[string match scan_in* $name] ? "in" : "out"}]
  set inst  [odb::dbInst_create $block $buffer "scan_${kind}_buffer_$index"]
  set inner [odb::dbNet_create $block "scan_${kind}_branch_$index"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {$kind eq "in"} {
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm X] connect $net
  }
  set box [$bterm getBBox]
  $inst setLocation [expr {max([[$block getCoreArea] xMin], [$box xMin])}] [$box yMin]
  $inst setPlacementStatus PLACED
  incr added
}
puts "scan_ports: $added scan ports buffered"
