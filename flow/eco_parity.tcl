# ============================================================================
# eco_parity.tcl      parity revision on the routed base database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_thread_count $::env(NUM_CORES)

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(ECO_REPORTS)
file mkdir $reports

set fanout_limit 8

set ::eco_cells   {}
set ::eco_removed {}
set ::eco_count   0
set ::eco_hint    [dict create]

# ============================================================================
# Helpers
# ============================================================================

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the base database"
  }
  return $inst
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] drives no net"
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Names as the database gives them carry escapes before brackets
proc eco_plain {inst} {
  string map {\\ {}} [$inst getName]
}

proc eco_escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# Buffers and delay cells pass a signal unchanged
proc eco_is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A new cell with its output on a new net, placed later. Inputs are pairs of
# pin and net.
proc eco_gate {master_name name inputs {hint {}}} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set out {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      set out [odb::dbNet_create $::block "${name}_out"]
      [$inst findITerm [$mterm getName]] connect $out
    }
  }
  lappend ::eco_cells $inst
  if {$hint ne {}} {
    dict set ::eco_hint $inst $hint
  }
  return $out
}

proc eco_name {prefix} {
  incr ::eco_count
  return "eco_${prefix}_$::eco_count"
}

# Balanced xor tree over pairs of net and point, in the order given, so
# that neighbours pair. Each gate is meant to stand midway between its
# inputs. With invert set, the last gate is an xnor. Returns the output
# net and its point.
proc eco_midpoint {a b} {
  list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]
}

proc eco_xor_tree {inputs prefix {invert 0}} {
  while {[llength $inputs] > 1} {
    set next {}
    set last [expr {[llength $inputs] == 2 && $invert}]
    foreach {a b} $inputs {
      if {$b eq ""} {
        lappend next $a
      } else {
        set master [expr {$last ? "sg13g2_xnor2_1" : "sg13g2_xor2_1"}]
        set point  [eco_midpoint [lindex $a 1] [lindex $b 1]]
        set net    [eco_gate $master [eco_name $prefix] [list A [lindex $a 0] B [lindex $b 0]] $point]
        lappend next [list $net $point]
      }
    }
    set inputs $next
  }
  return [lindex $inputs 0]
}

# A tree in which every input passes the same number of gates, give or
# take one: the inputs beyond the largest power of two are paired first.
# Its root stands at root_point.
proc eco_xor_tree_balanced {inputs prefix root_point} {
  set full 1
  while {2 * $full <= [llength $inputs]} {
    set full [expr {2 * $full}]
  }
  set level {}
  set pairs [expr {[llength $inputs] - $full}]
  for {set k 0} {$k < $pairs} {incr k} {
    lassign [lrange $inputs [expr {2 * $k}] [expr {2 * $k + 1}]] a b
    set point [eco_midpoint [lindex $a 1] [lindex $b 1]]
    set net   [eco_gate sg13g2_xor2_1 [eco_name $prefix] [list A [lindex $a 0] B [lindex $b 0]] $point]
    lappend level [list $net $point]
  }
  set level [concat $level [lrange $inputs [expr {2 * $pairs}] end]]
  while {[llength $level] > 2} {
    set next {}
    foreach {a b} $level {
      set point [eco_midpoint [lindex $a 1] [lindex $b 1]]
      set net   [eco_gate sg13g2_xor2_1 [eco_name $prefix] [list A [lindex $a 0] B [lindex $b 0]] $point]
      lappend next [list $net $point]
    }
    set level $next
  }
  lassign $level a b
  eco_gate sg13g2_xor2_1 [eco_name $prefix] [list A [lindex $a 0] B [lindex $b 0]] $root_point
}

# Nets that carry the same signal as net through buffers and inverter
# pairs: the whole repeater tree that net belongs to, in the same sense
proc eco_is_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

# Nets behind net through buffers alone, net first
proc eco_buffered {net} {
  set nets [list $net]
  for {set next 0} {$next < [llength $nets]} {incr next} {
    foreach iterm [eco_loads [lindex $nets $next]] {
      if {[eco_is_buffer [$iterm getInst]]} {
        lappend nets [eco_output [$iterm getInst]]
      }
    }
  }
  return $nets
}

proc eco_copies {net} {
  set sense 0
  while {1} {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} break
    if {[eco_is_buffer $driver]} {
      set net [eco_pin_net $driver A]
    } elseif {[eco_is_inverter $driver]} {
      set net [eco_pin_net $driver A]
      set sense [expr {1 - $sense}]
    } else {
      break
    }
  }
  set front  [list [list $net 0]]
  set copies {}
  for {set next 0} {$next < [llength $front]} {incr next} {
    lassign [lindex $front $next] from from_sense
    if {$from_sense == $sense} {
      lappend copies $from
    }
    foreach iterm [eco_loads $from] {
      set inst [$iterm getInst]
      if {[eco_is_buffer $inst]} {
        lappend front [list [eco_output $inst] $from_sense]
      } elseif {[eco_is_inverter $inst]} {
        lappend front [list [eco_output $inst] [expr {1 - $from_sense}]]
      }
    }
  }
  return $copies
}

# The copy of a signal with a free fanout that lies nearest to a point. A
# fanout limit is held here rather than repaired later. Where every copy is
# full, a new buffer takes over the load of the nearest copy that lies
# nearest to the point, and serves the new load too.
proc eco_tap {net point} {
  set best     "NULL"
  set best_gap 0
  set full     "NULL"
  set full_gap 0
  foreach copy [eco_copies $net] {
    set driver [eco_driver $copy]
    if {$driver eq "NULL"} continue
    set gap [eco_distance [eco_center $driver] $point]
    if {[llength [eco_loads $copy]] >= $::fanout_limit} {
      if {$full eq "NULL" || $gap < $full_gap} {
        set full     $copy
        set full_gap $gap
      }
      continue
    }
    if {$best eq "NULL" || $gap < $best_gap} {
      set best     $copy
      set best_gap $gap
    }
  }
  if {$best ne "NULL"} {
    return $best
  }
  if {$full eq "NULL"} {
    error "eco: [$net getName] has no driver to tap"
  }
  set moved "NULL"
  foreach iterm [eco_loads $full] {
    set gap [eco_distance [eco_center [$iterm getInst]] $point]
    if {$moved eq "NULL" || $gap < $moved_gap} {
      set moved     $iterm
      set moved_gap $gap
    }
  }
  $moved disconnect
  set out [eco_gate sg13g2_buf_2 [eco_name tap] [list A $full] [eco_center [$moved getInst]]]
  $moved connect $out
  return $out
}

# Where a new cell goes: the mean of the cells that it connects to and that
# already have a place
proc eco_target {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      lassign [eco_center $peer] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "eco: [$inst getName] connects to nothing placed"
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# ============================================================================
# Store shape
# ============================================================================

set slices 0
while {[$block findInst "g_slice\[$slices\].u_slice.u_store.captured\[6\]\$_DFF_PP0_"] ne "NULL"} {
  incr slices
}

set counts {}
for {set s 0} {$s < $slices} {incr s} {
  set count 0
  while {[$block findInst "g_slice\[$s\].u_slice.u_store.g_macro\[$count\].u_macro.u_macro"] ne "NULL"} {
    incr count
  }
  lappend counts $count
}
if {[llength [lsort -unique $counts]] != 1} {
  error "eco: slices hold different numbers of store macros ([join $counts {, }])"
}
set macros [lindex $counts 0]

set captures 0
while {[$block findInst "g_slice\[0\].u_slice.u_store.read_capture\[$captures\]\$_DFF_P_"] ne "NULL"} {
  incr captures
}
if {$macros == 0 || $captures == 0 || $captures % $macros} {
  error "eco: $captures read capture flops do not divide among $macros macros"
}
set row_bits [expr {$captures / $macros}]

# The read track's macro field has two bits, and STATUS bits 11:8 hold one
# flag a slice
if {$slices != 4 || $macros < 2 || $macros > 4} {
  error "eco: a store of $slices slices with $macros macros each is outside this change"
}
puts "eco: $slices slices, $macros store macros a slice, $row_bits row bits"

# ============================================================================
# Base figures
# ============================================================================

estimate_parasitics -global_routing
set base_setup [worst_slack -max]
set base_hold  [worst_slack -min]
puts "eco: base worst setup [format %.3f $base_setup] ns, hold [format %.3f $base_hold] ns"

global_route -start_incremental

# ============================================================================
# Write parity
# ============================================================================

# Bit K+1 of the macro's write data is the parity of the write-data flops,
# formed behind them. Their D side has 1.7 ns of slack at the slow corner,
# too little for five xor levels across the 550 um over which a macro's
# write-data flops lie, so the spare parity flop of the base is not used:
# it and the cells that only it used are removed, and its chain closes.
set removed_flops {}

proc eco_remove_dead {net} {
  # Buffers and tie cells left with no load, back from a net
  while {$net ne "NULL" && [llength [eco_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [eco_driver $net]
    set input "NULL"
    if {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {![eco_is_buffer $driver] && ![string match sg13g2_tie* $master]} break
      if {[eco_is_buffer $driver]} {
        set input [eco_pin_net $driver A]
      }
      lappend ::eco_removed [$driver getName]
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $input
  }
}

set write_tree [expr {[info exists ::env(ECO_PARITY_WRITE_TREE)] ? $::env(ECO_PARITY_WRITE_TREE) : "delayed"}]
if {$write_tree ni {delayed balanced}} {
  error "eco: ECO_PARITY_WRITE_TREE is $write_tree, not delayed or balanced"
}

for {set s 0} {$s < $slices} {incr s} {
  set store "g_slice\[$s\].u_slice.u_store"
  for {set m 0} {$m < $macros} {incr m} {
    set macro [eco_inst "$store.g_macro\[$m\].u_macro.u_macro"]
    set pin   [$macro findITerm "A_DIN\[$row_bits\]"]

    # The SRAM's data pins need about 0.33 ns of hold at the fast corner, and
    # the shortest input of the plain tree passes only three gates: a delay
    # cell holds the parity as the base's hold cells held the spare flop's,
    # and a buffer drives the wire to the pin. A balanced tree instead
    # stands at the macro's pins and reads each data bit where it reaches
    # its pin, after its hold cells, so every input passes four or five
    # gates more and the root drives a short wire to the parity pin.
    if {$write_tree eq "balanced"} {
      set inputs {}
      for {set i 0} {$i < $row_bits} {incr i} {
        set data_pin [$macro findITerm "A_DIN\[$i\]"]
        lassign [$data_pin getAvgXY] found x y
        lappend inputs [list [$data_pin getNet] [list $x $y]]
      }
      lassign [$pin getAvgXY] found x y
      set parity [eco_xor_tree_balanced [lsort -integer -index {1 0} $inputs] "wpar_s${s}_m${m}" [list $x $y]]
    } else {
      set inputs {}
      for {set i 0} {$i < $row_bits} {incr i} {
        set data [eco_inst "$store.macro_data\[[expr {$m * $row_bits + $i}]\]\$_DFF_P_"]
        lappend inputs [list [eco_output $data] [eco_center $data]]
      }
      lassign [eco_xor_tree [lsort -integer -index {1 0} $inputs] "wpar_s${s}_m${m}"] root root_point
      set delayed [eco_gate sg13g2_dlygate4sd3_1 [eco_name wpar_s${s}_m${m}] [list A $root] $root_point]
      set parity  [eco_gate sg13g2_buf_4 [eco_name wpar_s${s}_m${m}] [list A $delayed] $root_point]
    }

    # The macro pin leaves the spare flop's net for the parity
    set old   [$pin getNet]
    $pin disconnect
    $pin connect $parity
    eco_remove_dead $old

    # The spare flop leaves its chain: its scan loads take its scan input
    set flop [eco_inst "$store.write_parity\[$m\]\$_DFF_P_"]
    set scan_in [eco_pin_net $flop SCD]
    set q_net   [eco_output $flop]
    set copies  [eco_buffered $q_net]

    # A spare flop at the end of a chain hands its scan_out, and the port
    # buffer beside the pin, to the flop before it in the chain
    foreach copy $copies {
      if {[llength [$copy getBTerms]] == 0} continue
      if {$copy eq $q_net} {
        foreach bterm [$copy getBTerms] {
          $bterm disconnect
          $bterm connect $scan_in
        }
        continue
      }
      set net $copy
      while {$net ne $q_net} {
        set buffer [eco_driver $net]
        set net [eco_pin_net $buffer A]
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $scan_in
      puts "eco: [$flop getName] ended a chain, [$buffer getName] now takes its scan input"
    }
    set copies [eco_buffered $q_net]

    foreach copy $copies {
      foreach iterm [eco_loads $copy] {
        if {[eco_is_buffer [$iterm getInst]]} continue
        if {[[$iterm getMTerm] getName] ne "SCD"} {
          error "eco: [$flop getName] still drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        $iterm disconnect
        $iterm connect $scan_in
      }
      if {[llength [$copy getBTerms]] > 0} {
        error "eco: [$flop getName] drives a port"
      }
    }
    foreach copy [lreverse [lrange $copies 1 end]] {
      eco_remove_dead $copy
    }
    set d_net [eco_pin_net $flop D]
    set reset_net [eco_pin_net $flop RESET_B]
    lappend removed_flops [eco_plain $flop]
    lappend ::eco_removed [$flop getName]
    odb::dbInst_destroy $flop
    if {[llength [eco_loads $q_net]] > 0} {
      error "eco: the output of [lindex $removed_flops end] still has loads"
    }
    odb::dbNet_destroy $q_net
    eco_remove_dead $d_net
    eco_remove_dead $reset_net
  }
}

# ============================================================================
# Read check and error flags
# ============================================================================

# The row select into the eliminator already exists for bits 0 to K: for
# each bit, the first gate that the capture flops of every macro reach
# carries the row bit, straight or inverted. Its sense follows from the
# unate gates on the way, and the selects of bit 0 also choose the parity
# bit.
proc eco_sense {master pin} {
  switch -glob -- $master {
    sg13g2_buf_* - sg13g2_and* - sg13g2_or* - sg13g2_a21o_* { return 1 }
    sg13g2_inv_* - sg13g2_nand2_* - sg13g2_nand3_* - sg13g2_nand4_* -
    sg13g2_nor2_* - sg13g2_nor3_* - sg13g2_nor4_* -
    sg13g2_a21oi_* - sg13g2_a22oi_* - sg13g2_a221oi_* - sg13g2_o21ai_* { return -1 }
    sg13g2_nand2b_* - sg13g2_nand3b_* { return [expr {$pin eq "A_N" ? 1 : -1}] }
    sg13g2_nor2b_* { return [expr {$pin eq "B_N" ? 1 : -1}] }
    sg13g2_mux2_* - sg13g2_mux4_* { return [expr {[string match S* $pin] ? 0 : 1}] }
  }
  return 0
}

proc eco_reached {net depth} {
  set reached [dict create]
  set front   [list [list $net 1]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach entry $front {
      lassign $entry from sense
      foreach iterm [eco_loads $from] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master] || [[$inst getMaster] isBlock]} continue
        if {[dict exists $reached $inst]} continue
        set pin_sense [eco_sense $master [[$iterm getMTerm] getName]]
        set out_sense [expr {$sense * $pin_sense}]
        dict set reached $inst [list $level $out_sense]
        if {$out_sense != 0} {
          lappend next [list [eco_output $inst] $out_sense]
        }
      }
    }
    set front $next
  }
  return $reached
}

# The registers that a net depends on, through at most depth gates. A cone
# that goes deeper ends in an empty name, which no caller accepts.
proc eco_cone_starts {net depth} {
  set starts {}
  set front  [list $net]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach from $front {
      set driver [eco_driver $from]
      if {$driver eq "NULL"} {
        lappend starts [$from getName]
        continue
      }
      set master [$driver getMaster]
      if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]]
          || [string match sg13g2_tie* [$master getName]]} {
        lappend starts [$driver getName]
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front [lsort -unique $next]
  }
  if {[llength $front]} {
    lappend starts ""
  }
  lsort -unique $starts
}

# Returns the gate whose output is row bit i, and its sense: 1 for the bit,
# -1 for its inverse. Of the gates that the capture flops of every macro
# reach, the nearest is taken whose cone holds only those flops and the
# macro field, since synthesis can merge the select into the eliminator's
# own gates. Returns nothing where no net carries the bare row bit.
proc eco_row_gate {store i} {
  set cones {}
  set allowed [lmap bit {4 5} { [eco_inst "$store.captured\[$bit\]\$_DFF_PP0_"] getName }]
  for {set m 0} {$m < $::macros} {incr m} {
    set flop [eco_inst "$store.read_capture\[[expr {$m * $::row_bits + $i}]\]\$_DFF_P_"]
    lappend cones [eco_reached [eco_output $flop] 4]
    lappend allowed [$flop getName]
  }
  set candidates {}
  dict for {inst entry} [lindex $cones 0] {
    set deepest [lindex $entry 0]
    foreach cone [lrange $cones 1 end] {
      if {![dict exists $cone $inst]} {
        set deepest -1
        break
      }
      set deepest [expr {max($deepest, [lindex [dict get $cone $inst] 0])}]
    }
    if {$deepest >= 0} {
      lappend candidates [list $inst $deepest]
    }
  }
  foreach candidate [lsort -integer -index 1 $candidates] {
    set gate [lindex $candidate 0]
    set senses [lsort -unique [lmap cone $cones {lindex [dict get $cone $gate] 1}]]
    if {[llength $senses] != 1 || $senses == 0} continue
    set pure 1
    foreach start [eco_cone_starts [eco_output $gate] 16] {
      if {$start ni $allowed} {
        set pure 0
        break
      }
    }
    if {$pure} {
      return [list $gate $senses]
    }
  }
  return {}
}

# Data pins of a mux on the macro field, one net a macro. A field value
# past the last macro reads macro 0, as the store's default branch does:
# with three macros, 3 selects macro 0.
proc eco_field_inputs {nets} {
  set pins {}
  for {set k 0} {$k < 4} {incr k} {
    lappend pins A$k [lindex $nets [expr {$k < [llength $nets] ? $k : 0}]]
  }
  return $pins
}

set flags {}
for {set s 0} {$s < $slices} {incr s} {
  set store "g_slice\[$s\].u_slice.u_store"

  # The read track's macro field. Its flops start the row select into the
  # eliminator, the slowest path of the read, so the muxes that the check
  # adds stand beside them and the long wires go to their data inputs and
  # outputs instead.
  set field_low   [eco_inst "$store.captured\[4\]\$_DFF_PP0_"]
  set field_high  [eco_inst "$store.captured\[5\]\$_DFF_PP0_"]
  set field_point [eco_midpoint [eco_center $field_low] [eco_center $field_high]]

  # Row bits as the eliminator's select gives them, with the parity bit
  # joined at the last gate. A bit that no net carries bare is selected
  # again from its capture flops.
  set inputs {}
  set inverted 0
  for {set i 0} {$i < $row_bits} {incr i} {
    set found [eco_row_gate $store $i]
    if {[llength $found]} {
      lassign $found gate sense
      lappend inputs [list [eco_output $gate] [eco_center $gate]]
      if {$sense < 0} { incr inverted }
      continue
    }
    set bits {}
    for {set m 0} {$m < $macros} {incr m} {
      lappend bits [eco_output [eco_inst "$store.read_capture\[[expr {$m * $row_bits + $i}]\]\$_DFF_P_"]]
    }
    set row_bit [eco_gate sg13g2_mux4_1 [eco_name rsel_s$s] \
                   [concat [eco_field_inputs $bits] \
                      [list S0 [eco_tap [eco_output $field_low] $field_point] \
                            S1 [eco_tap [eco_output $field_high] $field_point]]] $field_point]
    puts "eco: row bit $i of $store has no bare net; a mux selects it from the capture flops"
    lappend inputs [list $row_bit $field_point]
  }
  lassign [eco_xor_tree [lsort -integer -index {1 0} $inputs] "rchk_s$s"] row_xor point

  # The parity bit takes the same choice as the row
  set parity {}
  for {set m 0} {$m < $macros} {incr m} {
    lappend parity [eco_output [eco_inst "$store.read_parity\[$m\]\$_DFF_P_"]]
  }
  set macro_low  [eco_tap [eco_output $field_low] $field_point]
  set macro_high [eco_tap [eco_output $field_high] $field_point]
  set row_parity [eco_gate sg13g2_mux4_1 [eco_name rpar_s$s] \
                    [concat [eco_field_inputs $parity] [list S0 $macro_low S1 $macro_high]] $field_point]

  # With an odd number of inverted bits the last gate is an xnor
  set master [expr {$inverted % 2 ? "sg13g2_xnor2_1" : "sg13g2_xor2_1"}]
  set mismatch [eco_gate $master [eco_name rchk_s$s] [list A $row_xor B $row_parity] $point]

  # Sticky flag: set by a mismatch on a valid row, cleared by run_start
  set valid [eco_inst "$store.captured\[6\]\$_DFF_PP0_"]
  set flag_master [$db findMaster sg13g2_sdfrbpq_1]
  # Named as the base names its registers, with escaped brackets, so that
  # the netlist and the DEF agree on the flag
  set flag [odb::dbInst_create $block $flag_master [eco_escaped "$store.parity_error\$_DFFE_PP0P_"]]
  set flag_net [odb::dbNet_create $block [eco_escaped "$store.parity_error"]]
  [$flag findITerm Q] connect $flag_net
  lappend ::eco_cells $flag
  dict set ::eco_hint $flag $point

  set run_start [eco_output [eco_inst "u_run_ctrl.run_start\$_DFF_PP0_"]]
  set held [eco_gate sg13g2_a21o_1 [eco_name flag_s$s] \
              [list A1 [eco_tap [eco_output $valid] $point] A2 $mismatch B1 $flag_net] $point]
  set next [eco_gate sg13g2_nor2b_1 [eco_name flag_s$s] \
              [list A [eco_tap $run_start $point] B_N $held] $point]
  [$flag findITerm D] connect $next

  # Reset and scan enable as the read-capture neighbours have them
  set neighbour [eco_inst "$store.captured\[6\]\$_DFF_PP0_"]
  [$flag findITerm RESET_B] connect [eco_tap [eco_pin_net $neighbour RESET_B] $point]
  [$flag findITerm SCE] connect [eco_tap [eco_pin_net $neighbour SCE] $point]
  lappend flags $flag
}

# ============================================================================
# Result and STATUS
# ============================================================================

# run_active falls exactly at run end, so run_active and not its next value
# is the run-end term, and an error flag then turns PASS into FAIL
set run_active [eco_inst "u_run_ctrl.run_active\$_DFFE_PP0P_"]
set result_pass [eco_inst "u_run_ctrl.result_pass\$_DFFE_PP0P_"]
set result_fail [eco_inst "u_run_ctrl.result_fail\$_DFFE_PP0P_"]
set point [eco_center $result_fail]

set flag_nets {}
foreach flag $flags {
  lappend flag_nets [eco_output $flag]
}
set any_error [eco_gate sg13g2_or4_1 [eco_name result] \
                 [list A [lindex $flag_nets 0] B [lindex $flag_nets 1] C [lindex $flag_nets 2] D [lindex $flag_nets 3]]]
set no_forced [eco_gate sg13g2_nand3b_1 [eco_name result] \
                 [list A_N [eco_tap [eco_pin_net $run_active D] $point] \
                       B [eco_tap [eco_output $run_active] $point] C $any_error]]

set fail_d [eco_pin_net $result_fail D]
set fail_next [eco_gate sg13g2_nand2b_1 [eco_name result] [list A_N $fail_d B $no_forced]]
[$result_fail findITerm D] disconnect
[$result_fail findITerm D] connect $fail_next

set pass_d [eco_pin_net $result_pass D]
set pass_next [eco_gate sg13g2_and2_1 [eco_name result] [list A $pass_d B $no_forced]]
[$result_pass findITerm D] disconnect
[$result_pass findITerm D] connect $pass_next

# A STATUS read takes the flags into response bits 8 to 11 in the cycle in
# which the request is valid: address word 0x008, a read, no log read open
proc eco_q {name} {
  eco_output [eco_inst $name]
}

set held_word [eco_inst "u_cdc.response_data_held\[8\]\$_DFFE_PP_"]
set point [eco_center $held_word]
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address [eco_tap [eco_q "u_cdc.held_address\[$bit\]\$_DFFE_PP_"] $point]
}
set quiet [eco_gate sg13g2_nor4_1 [eco_name status] \
             [list A [eco_tap [eco_q "u_cdc.acknowledge\$_DFF_PP0_"] $point] \
                   B [eco_tap [eco_q "u_cdc.busy\$_DFF_PP0_"] $point] \
                   C [eco_tap [eco_q "u_cdc.held_write\$_DFFE_PP_"] $point] \
                   D [eco_tap [eco_q "u_run_ctrl.log_waiting\$_DFFE_PP0P_"] $point]]]
set low_a [eco_gate sg13g2_nor4_1 [eco_name status] \
             [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D [lindex $address 4]]]
set low_b [eco_gate sg13g2_nor4_1 [eco_name status] \
             [list A [lindex $address 5] B [lindex $address 6] C [lindex $address 7] D [lindex $address 8]]]
set word8 [eco_gate sg13g2_nor2b_1 [eco_name status] [list A [lindex $address 9] B_N [lindex $address 3]]]
set decode [eco_gate sg13g2_and4_1 [eco_name status] [list A $quiet B $low_a C $low_b D $word8]]
set request [eco_tap [eco_q "u_cdc.u_request_sync.stage2\$_DFF_PP0_"] $point]
set status_take [eco_gate sg13g2_and2_1 [eco_name status] [list A $decode B $request]]

for {set s 0} {$s < $slices} {incr s} {
  set word [eco_inst "u_cdc.response_data_held\[[expr {8 + $s}]\]\$_DFFE_PP_"]
  set old  [eco_pin_net $word D]
  set new  [eco_gate sg13g2_a21o_1 [eco_name status] \
              [list A1 $status_take A2 [lindex $flag_nets $s] B1 $old]]
  [$word findITerm D] disconnect
  [$word findITerm D] connect $new
}

puts "eco: [llength $::eco_cells] cells added, [llength $::eco_removed] cells removed"

# ============================================================================
# Placement in free sites
# ============================================================================

# Each new cell takes the place of a run of abutting fillers of exactly its
# width, nearest to its target, so that no placed cell moves and no filler
# has to be added
set fillers [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend fillers [$box yMin] [list [$box xMin] [expr {[$box xMax] - [$box xMin]}] $inst]
}
dict for {y row} $fillers {
  dict set fillers $y [lsort -integer -index 0 $row]
}
set filler_rows [lsort -integer [dict keys $fillers]]
set row_height  [expr {[lindex $filler_rows 1] - [lindex $filler_rows 0]}]
foreach y $filler_rows {
  set gap [expr {$y - [lindex $filler_rows 0]}]
  if {$gap % $row_height} {
    set row_height [expr {min($row_height, $gap % $row_height)}]
  }
}

proc eco_fit {row first width} {
  set sum  0
  set last $first
  set end  [lindex $row $first 0]
  while {$last < [llength $row]} {
    lassign [lindex $row $last] x w
    if {$x != $end} { return -1 }
    incr sum $w
    set end [expr {$x + $w}]
    if {$sum == $width} { return $last }
    if {$sum > $width} { return -1 }
    incr last
  }
  return -1
}

proc eco_place {inst target} {
  lassign $target tx ty
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost 0
  foreach y $::filler_rows {
    set dy [expr {abs($y + $::row_height / 2 - $ty)}]
    if {$best ne {} && $dy >= $best_cost} continue
    set row [dict get $::fillers $y]
    set xs  [lmap entry $row {lindex $entry 0}]
    set at  [lsearch -sorted -integer -bisect $xs [expr {$tx - $width / 2}]]
    for {set first [expr {max(0, $at - 60)}]} {$first < min([llength $row], $at + 60)} {incr first} {
      set last [eco_fit $row $first $width]
      if {$last < 0} continue
      set x    [lindex $row $first 0]
      set cost [expr {$dy + abs($x + $width / 2 - $tx)}]
      if {$best eq {} || $cost < $best_cost} {
        set best      [list $y $first $last]
        set best_cost $cost
      }
    }
  }
  if {$best eq {}} {
    error "eco: no run of fillers fits [$inst getName]"
  }
  lassign $best y first last
  set row [dict get $::fillers $y]
  set filler [lindex $row $first 2]
  $inst setOrient [$filler getOrient]
  $inst setLocation [lindex $row $first 0] $y
  $inst setPlacementStatus PLACED
  for {set k $first} {$k <= $last} {incr k} {
    odb::dbInst_destroy [lindex $row $k 2]
    incr ::fillers_removed
  }
  dict set ::fillers $y [lreplace $row $first $last]
  return $best_cost
}

# Targets are taken from data pins only; the flags' clock, reset and scan
# pins join nets that reach far
proc eco_data_target {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      if {[[$other getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
      lassign [eco_center $peer] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "eco: [$inst getName] connects to nothing placed"
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set fillers_removed 0
set worst_shift     0
# Gates first, in the order built, so that each tree grows from its inputs,
# then the flags between their gates
set gates {}
foreach inst $::eco_cells {
  if {$inst ni $flags} { lappend gates $inst }
}
foreach inst [concat $gates $flags] {
  if {[dict exists $::eco_hint $inst]} {
    set target [dict get $::eco_hint $inst]
  } else {
    set target [eco_data_target $inst]
  }
  set shift [eco_place $inst $target]
  set worst_shift [expr {max($worst_shift, $shift)}]
}
puts "eco: [llength $::eco_cells] cells placed in the place of $fillers_removed fillers, farthest [format %.1f [expr {double($worst_shift) / $dbu}]] um from its target"

# ============================================================================
# Clock leaves
# ============================================================================

# A leaf of the register tree of core_clk: a buffer net that the clock port
# reaches through buffers alone, with fewer sinks than the fanout limit
proc eco_ungated {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} { return 1 }
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} { return 0 }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return 0 }
    set net [eco_pin_net $driver A]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver [eco_driver $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set sinks 0
  set flops 0
  foreach iterm [eco_loads $net] {
    incr sinks
    if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} { incr flops }
  }
  if {$flops == 0 || $flops != $sinks || $sinks >= $fanout_limit} continue
  if {![eco_ungated $net]} continue
  lappend leaves $net
}
puts "eco: [llength $leaves] ungated leaves of core_clk have a free fanout"

set used_leaves {}
foreach flag $flags {
  set point [eco_center $flag]
  set best "NULL"
  foreach net $leaves {
    if {$net in $used_leaves} continue
    set gap [eco_distance [eco_center [eco_driver $net]] $point]
    if {$best eq "NULL" || $gap < $best_gap} {
      set best     $net
      set best_gap $gap
    }
  }
  [$flag findITerm CLK] connect $best
  lappend used_leaves $best
  puts "eco: [$flag getName] on [$best getName], [llength [eco_loads $best]] sinks, driver [format %.1f [expr {double($best_gap) / $dbu}]] um away"
}

# ============================================================================
# Scan chains
# ============================================================================

# The spare flops have left their chains. Each flag goes into a different
# one of the shortest chains, after the core-domain flop of that chain that
# lies nearest to it, and flops are then handed from the longest to the
# shortest chain until all are within one flop. Only scan inputs are
# rewired: no flop moves.
set chains [dict create]
set chain_file [open $::env(ECO_BASE_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign [split $line "\t"] chain position name cell domain
  set name [string map {\\ {}} $name]
  if {$name in $removed_flops} continue
  dict lappend chains $chain [list $name $cell $domain]
}
close $chain_file

proc eco_chain_flops {entries} {
  set count 0
  foreach entry $entries {
    if {[lindex $entry 2] ne "lockup"} { incr count }
  }
  return $count
}

proc eco_chain_lengths {} {
  set lengths {}
  dict for {chain entries} $::chains {
    lappend lengths [list $chain [eco_chain_flops $entries]]
  }
  lsort -integer -index 1 $lengths
}

# A place in a chain between two core-domain flops, nearest to a point
proc eco_splice_point {entries point} {
  set best  -1
  set best_gap 0
  for {set k 0} {$k < [llength $entries] - 1} {incr k} {
    if {[lindex $entries $k 2] ne "core" || [lindex $entries [expr {$k + 1}] 2] ne "core"} continue
    set gap [eco_distance [eco_center [eco_inst [lindex $entries $k 0]]] $point]
    if {$best < 0 || $gap < $best_gap} {
      set best     $k
      set best_gap $gap
    }
  }
  list $best $best_gap
}

# Puts a flop into a chain after position k
proc eco_chain_insert {chain k flop} {
  set entries [dict get $::chains $chain]
  set after   [eco_inst [lindex $entries [expr {$k + 1}] 0]]
  [$flop findITerm SCD] connect [eco_pin_net $after SCD]
  [$after findITerm SCD] disconnect
  [$after findITerm SCD] connect [eco_output $flop]
  dict set ::chains $chain [linsert $entries [expr {$k + 1}] [list [eco_plain $flop] [[$flop getMaster] getName] core]]
}

# Takes the flop at position k out of a chain
proc eco_chain_take {chain k} {
  set entries [dict get $::chains $chain]
  set flop    [eco_inst [lindex $entries $k 0]]
  set after   [eco_inst [lindex $entries [expr {$k + 1}] 0]]
  set scan_in [eco_pin_net $flop SCD]
  [$after findITerm SCD] disconnect
  [$after findITerm SCD] connect $scan_in
  [$flop findITerm SCD] disconnect
  dict set ::chains $chain [lreplace $entries $k $k]
  return $flop
}

# The assignment of flags to chains with the least total distance
proc eco_permutations {items} {
  if {[llength $items] <= 1} { return [list $items] }
  set result {}
  foreach item $items {
    foreach rest [eco_permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

set shortest [lrange [eco_chain_lengths] 0 [expr {[llength $flags] - 1}]]
set splice [dict create]
foreach flag $flags {
  foreach pair $shortest {
    set chain [lindex $pair 0]
    dict set splice $flag $chain [eco_splice_point [dict get $chains $chain] [eco_center $flag]]
  }
}
set best_order {}
foreach order [eco_permutations [lmap pair $shortest {lindex $pair 0}]] {
  set total 0
  foreach flag $flags chain $order {
    incr total [lindex [dict get $splice $flag $chain] 1]
  }
  if {$best_order eq {} || $total < $best_total} {
    set best_order $order
    set best_total $total
  }
}
foreach flag $flags chain $best_order {
  set k [lindex [eco_splice_point [dict get $chains $chain] [eco_center $flag]] 0]
  set previous [lindex [dict get $chains $chain] $k 0]
  eco_chain_insert $chain $k $flag
  puts "eco: [$flag getName] in chain $chain after $previous"
}

# Hand over the flop of the longest chain that lies nearest to a splice
# point of the shortest chain
set handed 0
while {1} {
  set lengths [eco_chain_lengths]
  lassign [lindex $lengths 0] short short_length
  lassign [lindex $lengths end] long long_length
  if {$long_length - $short_length <= 1} break
  set long_entries  [dict get $chains $long]
  set short_entries [dict get $chains $short]
  set best {}
  for {set k 1} {$k < [llength $long_entries] - 1} {incr k} {
    if {[lindex $long_entries [expr {$k - 1}] 2] ne "core" || [lindex $long_entries $k 2] ne "core" \
          || [lindex $long_entries [expr {$k + 1}] 2] ne "core"} continue
    if {[lindex $long_entries $k 0] in [lmap flag $flags {eco_plain $flag}]} continue
    set point [eco_center [eco_inst [lindex $long_entries $k 0]]]
    lassign [eco_splice_point $short_entries $point] at gap
    if {$at >= 0 && ($best eq {} || $gap < [lindex $best 2])} {
      set best [list $k $at $gap]
    }
  }
  if {$best eq {}} {
    error "eco: no flop of chain $long can move to chain $short"
  }
  lassign $best k at gap
  set flop [eco_chain_take $long $k]
  eco_chain_insert $short $at $flop
  incr handed
  puts "eco: [$flop getName] handed from chain $long to chain $short, [format %.1f [expr {double($gap) / $dbu}]] um from its new neighbour"
}
puts "eco: chains of [join [lmap pair [eco_chain_lengths] {lindex $pair 1}] {, }] flops after $handed hand-overs"

set chain_out [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_out "# chain\tposition\tinstance\tcell\tdomain"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach entry [dict get $chains $chain] {
    lassign $entry name cell domain
    puts $chain_out "$chain\t$position\t[string map {\[ \\\[ \] \\\]} $name]\t$cell\t$domain"
    incr position
  }
}
close $chain_out

# ============================================================================
# Supplies, routing and checks
# ============================================================================

# The cells that the spare flops left behind leave gaps in their rows, and a
# gap narrower than the NWell spacing breaks rule NW.b, so the gaps are
# filled as the flow fills its rows
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)

global_connect
foreach inst $::eco_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
set global_setup [worst_slack -max]
set global_hold  [worst_slack -min]
puts "eco: after global route, worst setup [format %.3f $global_setup] ns, hold [format %.3f $global_hold] ns"
report_checks -path_delay max -through [lindex $::eco_cells 0] -format full -digits 3 > $reports/eco_path_sample.rpt

detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco: $antenna_count antenna violations after detailed route"

# ============================================================================
# Results
# ============================================================================

set summary [open $reports/eco_summary.txt w]
puts $summary "cells added      [llength $::eco_cells]"
puts $summary "cells removed    [llength $::eco_removed] (spare parity flops and the buffers and ties only they used)"
puts $summary "fillers removed  $fillers_removed"
puts $summary "cells moved      0"
puts $summary "scan hand-overs  $handed"
set masters [dict create]
foreach inst $::eco_cells {
  dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
  puts $summary [format "  %-20s %4d" $master $count]
}
puts $summary "base setup / hold (global route estimate)  [format %.3f $base_setup] / [format %.3f $base_hold] ns"
puts $summary "after ECO, global route estimate           [format %.3f $global_setup] / [format %.3f $global_hold] ns"
puts $summary "antenna violations $antenna_count"
close $summary

# The frozen check of sign-off names what the change may alter: the cells it
# removes and the flops that it adds to clock leaves
set frozen [open $reports/eco_frozen.toml w]
puts $frozen "# Generated by flow/eco_parity.tcl: cells that the parity ECO removes, and the flags it adds to clock leaves"
puts $frozen "\[frozen\]"
puts $frozen "except = \["
foreach name [lsort [concat [lmap name $::eco_removed {string map {\\ {}} $name}] [lmap flag $flags {eco_plain $flag}]]] {
  puts $frozen "  \"$name\","
}
puts $frozen "\]"
close $frozen

write_db $::env(RESULTS_DIR)/6_1_fill.odb
