# ============================================================================
# eco_revb.tcl        revision B in metal, from spare cells
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_thread_count $::env(NUM_CORES)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(ECO_REPORTS)
file mkdir $reports

# Masks that the change may use: the routing layers named and the cuts
# between them. Every other metal and cut mask is held.
set eco_layers [split $::env(ECO_LAYERS) -]
set eco_masks  {}
set held_masks {}
set inside 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  if {[$layer getName] eq [lindex $eco_layers 0]} { set inside 1 }
  if {$inside} {
    lappend eco_masks [$layer getName]
  } else {
    lappend held_masks [$layer getName]
  }
  if {[$layer getName] eq [lindex $eco_layers end]} { set inside 0 }
}

# ============================================================================
# Registers that the change reads and writes
# ============================================================================

proc plain {inst} {
  string map {\\ {}} [$inst getName]
}

# The flop of a register bit, by its name in the RTL
set ::flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[regexp {^(.*\])\$} [plain $inst] -> register]} {
    dict set ::flops $register $inst
  } elseif {[regexp {^([^$]*)\$} [plain $inst] -> register]} {
    dict set ::flops $register $inst
  }
}

proc flop {register} {
  if {![dict exists $::flops $register]} {
    error "eco_revb: no flop of $register"
  }
  dict get $::flops $register
}

proc flop_output {register} {
  set net [[[flop $register] findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "eco_revb: $register drives no net"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each signal is a net with the point where it starts
set signals [dict create]
for {set bit 0} {$bit < 6} {incr bit} {
  set register "u_log.read_word\[[expr {$bit + 2}]\]"
  dict set signals word_$bit [list [flop_output $register] [center [flop $register]]]
}
for {set slice 0} {$slice < 4} {incr slice} {
  for {set bit 0} {$bit < 7} {incr bit} {
    set register "u_log.written\[[expr {7 * $slice + $bit}]\]"
    dict set signals written_${slice}_$bit [list [flop_output $register] [center [flop $register]]]
  }
}
dict set signals valid    [list [flop_output u_log.read_valid] [center [flop u_log.read_valid]]]
dict set signals waiting  [list [flop_output u_run_ctrl.log_waiting] [center [flop u_run_ctrl.log_waiting]]]
dict set signals in_macro [list [flop_output u_log.read_in_macro] [center [flop u_log.read_in_macro]]]

# The new flop takes its reset and scan enable from the trees that serve
# the log's own read flop, at a copy chosen once its place is known
set neighbour    [flop u_log.read_in_macro]
set reset_tree   [[$neighbour findITerm RESET_B] getNet]
set enable_tree  [[$neighbour findITerm SCE] getNet]

# The error flop of the response takes the new function at its D pin, and
# the net that drives D today joins the new logic
set error_flop [flop u_cdc.response_error_held]
set error_pin  [$error_flop findITerm D]
set old_error  [$error_pin getNet]
set old_driver [$old_error getFirstOutput]
if {$old_driver eq "NULL"} {
  error "eco_revb: the D pin of the response error flop has no driver"
}
dict set signals old_error [list $old_error [center [$old_driver getInst]]]

# ============================================================================
# The change as spare functions
# ============================================================================

# Word w of the log is unwritten when w[7:2] >= LOG_COUNT, the least of the
# four slices' counts. That is the case when w[7:2] >= the count of any
# slice, so each slice gets a ripple compare: less[i] is word < count over
# bits 0 to i, and the count's bit 6 alone means 64 intervals. The result is
# held from the cycle after the read goes to the macro to the answer. Each
# line gives the function, the spare kind and its inputs by pin. LOW keeps
# the spare's tie, CLOCK is the nearest leaf with a free fanout, and the
# scan input is spliced into a chain afterwards.
set functions {}
for {set slice 0} {$slice < 4} {incr slice} {
  lappend functions [list less_${slice}_0 mux2 [list A0 written_${slice}_0 A1 LOW S word_0]]
  for {set bit 1} {$bit < 6} {incr bit} {
    lappend functions [list differ_${slice}_$bit xor2 [list A word_$bit B written_${slice}_$bit]]
    lappend functions [list less_${slice}_$bit mux2 \
                         [list A0 less_${slice}_[expr {$bit - 1}] A1 written_${slice}_$bit S differ_${slice}_$bit]]
  }
  lappend functions [list reached_$slice nor2 [list A written_${slice}_6 B less_${slice}_5]]
}
lappend functions [list below_01   nor2  {A reached_0 B reached_1}]
lappend functions [list below_23   nor2  {A reached_2 B reached_3}]
lappend functions [list unwritten  nand2 {A below_01 B below_23}]
lappend functions [list held_next  mux2  {A0 held A1 unwritten S in_macro}]
lappend functions [list held       flop  {D held_next CLK CLOCK RESET_B RESET SCE SCAN_ENABLE}]

# The flop's D is the response error behind its enable. The new term is
# and-ed with log_waiting, which holds the enable high whenever read_valid
# answers, so or-ing it in after the enable gives the RTL's next state.
lappend functions [list answer     mux2  {A0 LOW A1 valid S waiting}]
lappend functions [list error_n    aoi21 {A1 answer A2 held B1 old_error}]
lappend functions [list error      inv   {A error_n}]

# ============================================================================
# Spares by query
# ============================================================================

# Unused spares of each kind: every input on a tie and the output open
set ::spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_i[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} continue
  if {$kind eq "tie"} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { set used 1 }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_i*_low_* [$net getName]])} { set used 1 }
  }
  if {!$used} {
    dict lappend ::spares $kind $inst
  }
}
set unused_before 0
dict for {kind insts} $::spares {
  puts "eco_revb: [llength $insts] unused $kind spares"
  incr unused_before [llength $insts]
}

proc take_spare {kind point} {
  if {![dict exists $::spares $kind] || [llength [dict get $::spares $kind]] == 0} {
    error "eco_revb: no unused $kind spare is left"
  }
  lassign $point x y
  set best -1
  set best_gap 0
  set index 0
  foreach inst [dict get $::spares $kind] {
    lassign [center $inst] sx sy
    set gap [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best < 0 || $gap < $best_gap} {
      set best     $index
      set best_gap $gap
    }
    incr index
  }
  set inst [lindex [dict get $::spares $kind] $best]
  dict set ::spares $kind [lreplace [dict get $::spares $kind] $best $best]

  # A spare that takes a function is a cell of the design from now on
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $inst
}

# A net that loses a pin has its wires taken up and is routed again, so it
# must lie within the masks. A net that only gains pins keeps its wires,
# and its new pins get a branch of their own (see the end).
set ::lost     [dict create]
set ::gained   [dict create]
set ::new_pins [dict create]
proc lose {net} {
  dict set ::lost [$net getName] $net
}
proc gain {net {iterms {}}} {
  dict set ::gained [$net getName] $net
  foreach iterm $iterms {
    dict lappend ::new_pins [$net getName] $iterm
  }
}

# Layers of a net's wires, vias by their cut and metal layers
proc net_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::end_decode} {
    if {$opcode in $::opcodes_with_layer} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} { lappend layers [$layer getName] }
    }
    if {$opcode == $::opcode_via} {
      foreach box [[$decoder getVia] getBoxes] { lappend layers [[$box getTechLayer] getName] }
    } elseif {$opcode == $::opcode_tech_via} {
      foreach box [[$decoder getTechVia] getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  lsort -unique $layers
}

# Opcodes of the wire decoder: path, junction, short, virtual wire, via,
# technology via, rectangle, and the end
set ::opcodes_with_layer {0 1 2 3 8}
set ::opcode_via         6
set ::opcode_tech_via    7
set ::end_decode         12

proc within_masks {net} {
  foreach layer [net_layers $net] {
    if {$layer ni $::eco_masks} { return 0 }
  }
  return 1
}

# Spares are chosen in the order of the list, each nearest to the middle of
# its inputs that are known by then, and get their output nets. The inputs
# are connected afterwards, since the held flop feeds its own select.
set chosen [dict create]
foreach function $functions {
  lassign $function name kind pins
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {pin source} $pins {
    if {![dict exists $signals $source]} continue
    lassign [lindex [dict get $signals $source] 1] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$name eq "error"} {
    lassign [center $error_flop] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  set spare [take_spare $kind [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
  dict set chosen $name $spare
  set output [odb::dbNet_create $block revb_$name]
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  dict set signals $name [list $output [center $spare]]
}

# ----------------------------------------------------------------------------
# Clock leaf of the held flop
# ----------------------------------------------------------------------------

# An ungated leaf of core_clk: a net driven by a buffer that the clock port
# reaches through buffers alone, with only flops below the fanout limit
proc driver_of {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} { return NULL }
  $iterm getInst
}

proc ungated {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} { return 1 }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
}

set fanout_limit 8
set held [dict get $chosen held]
set best NULL
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set sinks 0
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr sinks
    if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} { incr flops }
  }
  if {$flops == 0 || $flops != $sinks || $sinks >= $fanout_limit || ![ungated $net]} continue
  lassign [center $driver] x y
  lassign [center $held] hx hy
  set gap [expr {abs($x - $hx) + abs($y - $hy)}]
  if {$best eq "NULL" || $gap < $best_gap} {
    set best     $net
    set best_gap $gap
  }
}
if {$best eq "NULL"} {
  error "eco_revb: no ungated leaf of core_clk has a free fanout"
}
dict set signals CLOCK [list $best [center [driver_of $best]]]
puts "eco_revb: [$held getName] joins leaf [$best getName], driver [format %.1f [expr {double($best_gap) / $dbu}]] um away"

# ----------------------------------------------------------------------------
# Reset and scan enable of the held flop
# ----------------------------------------------------------------------------

# Every net of the buffer tree that carries the same signal as net
proc tree_copies {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  set copies [list $net]
  for {set next 0} {$next < [llength $copies]} {incr next} {
    foreach iterm [[lindex $copies $next] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend copies [$output getNet]
        }
      }
    }
  }
  return $copies
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# The nearest copy with a free fanout. Where every copy within the reach is
# full, the load of the nearest full copy that lies nearest to the point is
# moved behind a spare buffer, which then serves that load and the new pin,
# so that no driver goes over the limit and no cell is added.
proc tap {net point name} {
  lassign $point px py
  set free {}
  set full {}
  foreach copy [tree_copies $net] {
    set driver [driver_of $copy]
    if {$driver eq "NULL"} continue
    lassign [center $driver] x y
    set gap [expr {abs($x - $px) + abs($y - $py)}]
    if {[load_count $copy] < $::fanout_limit} {
      lappend free [list $gap $copy]
    } elseif {[within_masks $copy]} {
      lappend full [list $gap $copy]
    }
  }
  set free [lsort -integer -index 0 $free]
  if {[llength $free] && [lindex $free 0 0] <= $::reach} {
    puts "eco_revb: $name taps [[lindex $free 0 1] getName], [format %.1f [expr {double([lindex $free 0 0]) / $::dbu}]] um away"
    return [lindex $free 0 1]
  }
  if {![llength $full]} {
    error "eco_revb: [$net getName] has no copy to tap for $name"
  }
  set copy [lindex [lsort -integer -index 0 $full] 0 1]
  set moved NULL
  foreach iterm [$copy getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [center [$iterm getInst]] x y
    set gap [expr {abs($x - $px) + abs($y - $py)}]
    if {$moved eq "NULL" || $gap < $moved_gap} {
      set moved     $iterm
      set moved_gap $gap
    }
  }
  set buffer [take_spare buf $point]
  set input  [$buffer findITerm A]
  lose [$input getNet]
  $input disconnect
  $moved disconnect
  $input connect $copy
  set output [odb::dbNet_create $::block revb_${name}_tap]
  [$buffer findITerm X] connect $output
  $moved connect $output
  lose $copy
  gain $output
  lassign [center $buffer] x y
  lappend ::map_lines [format "  %-14s %-6s %-26s %9.2f %9.2f  %s" ${name}_tap buf [$buffer getName] \
                         [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] [list A [$copy getName]]]
  puts "eco_revb: $name takes [$buffer getName] behind [$copy getName], with [[$moved getInst] getName]"
  return $output
}

set reach     [expr {round($::env(SPARE_REACH) * $dbu)}]
set map_lines {}
set held_point [center [dict get $chosen held]]
dict set signals RESET       [list [tap $reset_tree $held_point reset] $held_point]
dict set signals SCAN_ENABLE [list [tap $enable_tree $held_point scan_enable] $held_point]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set map [open $reports/eco_revb_map.txt w]
puts $map "# Generated by flow/eco_revb.tcl: spare cells that took the functions of revision B"
puts $map [format "# %-14s %-6s %-26s %9s %9s  %s" function kind spare x_um y_um inputs]
set feeds [dict create]
foreach function $functions {
  lassign $function name kind pins
  set spare [dict get $chosen $name]
  foreach {pin source} $pins {
    if {$source eq "LOW"} continue
    set iterm [$spare findITerm $pin]
    lose [$iterm getNet]
    $iterm disconnect
    dict lappend feeds $source $iterm
  }
  lassign [center $spare] x y
  puts $map [format "  %-14s %-6s %-26s %9.2f %9.2f  %s" $name $kind [$spare getName] \
               [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pins]
}

# A source whose new loads would take it over the fanout limit feeds them
# through an island's buffer instead. Where the source is already full,
# its load nearest to the buffer moves behind the buffer as well, so that
# no driver goes over the limit and no cell is added.
proc feed {source net iterms} {
  if {[load_count $net] + [llength $iterms] <= $::fanout_limit} {
    foreach iterm $iterms {
      $iterm connect $net
    }
    gain $net $iterms
    return
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set point  [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
  set buffer [take_spare buf $point]
  set input  [$buffer findITerm A]
  lose [$input getNet]
  $input disconnect
  set output [odb::dbNet_create $::block revb_${source}_buffered]
  [$buffer findITerm X] connect $output
  set moved {}
  if {[load_count $net] >= $::fanout_limit} {
    lassign [center $buffer] bx by
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [center [$iterm getInst]] x y
      set gap [expr {abs($x - $bx) + abs($y - $by)}]
      if {$moved eq {} || $gap < $moved_gap} {
        set moved     $iterm
        set moved_gap $gap
      }
    }
    $moved disconnect
    $moved connect $output
    lose $net
  }
  $input connect $net
  gain $net [list $input]
  foreach iterm $iterms {
    $iterm connect $output
  }
  gain $output
  lassign [center $buffer] x y
  lappend ::map_lines [format "  %-14s %-6s %-26s %9.2f %9.2f  %s" ${source}_buffer buf [$buffer getName] \
                         [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] \
                         [concat [list A $source] [expr {$moved eq {} ? {} : [list moved [[$moved getInst] getName]]}]]]
}

dict for {source iterms} $feeds {
  feed $source [lindex [dict get $signals $source] 0] $iterms
}
foreach line $map_lines {
  puts $map $line
}

$error_pin disconnect
$error_pin connect [lindex [dict get $signals error] 0]
lose $old_error

# ----------------------------------------------------------------------------
# Scan chain of the held flop
# ----------------------------------------------------------------------------

# The flop goes into the shortest chain, after the core-domain flop of that
# chain that lies nearest to it, so the chains stay within one flop
set chains [dict create]
set chain_file [open $::env(ECO_BASE_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign [split $line "\t"] chain position name cell domain
  dict lappend chains $chain [list $name $cell $domain]
}
close $chain_file

# Chains of the least length, each splice point between two core-domain
# flops whose scan wire lies within the masks
set lengths [dict create]
dict for {chain entries} $chains {
  dict set lengths $chain [llength [lsearch -all -not -index 2 $entries lockup]]
}
set least [tcl::mathfunc::min {*}[dict values $lengths]]
lassign [center $held] hx hy
set best {}
dict for {chain entries} $chains {
  if {[dict get $lengths $chain] != $least} continue
  for {set k 0} {$k < [llength $entries] - 1} {incr k} {
    if {[lindex $entries $k 2] ne "core" || [lindex $entries [expr {$k + 1}] 2] ne "core"} continue
    set inst [$block findInst [lindex $entries $k 0]]
    set next [$block findInst [lindex $entries [expr {$k + 1}] 0]]
    if {$inst eq "NULL" || $next eq "NULL"} {
      error "eco_revb: chain entry [lindex $entries $k 0] is not in the database"
    }
    lassign [center $inst] x y
    set gap [expr {abs($x - $hx) + abs($y - $hy)}]
    if {$best ne {} && $gap >= [lindex $best 2]} continue
    if {![within_masks [[$next findITerm SCD] getNet]]} continue
    set best [list $chain $k $gap]
  }
}
if {$best eq {}} {
  error "eco_revb: no splice point of the shortest chains has its scan wire within the masks"
}
lassign $best shortest best best_gap
set entries [dict get $chains $shortest]
set after    [$block findInst [lindex $entries [expr {$best + 1}] 0]]
set scan_in  [[$after findITerm SCD] getNet]
lose [[$held findITerm SCD] getNet]
[$held findITerm SCD] disconnect
[$held findITerm SCD] connect $scan_in
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect [lindex [dict get $signals held] 0]
lose $scan_in
gain [lindex [dict get $signals held] 0]
dict set chains $shortest [linsert $entries [expr {$best + 1}] \
                             [list [$held getName] [[$held getMaster] getName] core]]
puts "eco_revb: [$held getName] in chain $shortest after [lindex $entries $best 0], [format %.1f [expr {double($best_gap) / $dbu}]] um away"

set chain_out [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_out "# chain\tposition\tinstance\tcell\tdomain"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach entry [dict get $chains $chain] {
    lassign $entry name cell domain
    puts $chain_out "$chain\t$position\t$name\t$cell\t$domain"
    incr position
  }
}
close $chain_out

close $map
puts "eco_revb: [llength $functions] spares take the functions of the change, map in $reports/eco_revb_map.txt"

# ============================================================================
# Nets that the change routes
# ============================================================================

# Only metal changes: no cell is added, moved or removed. A net that loses
# a pin is routed again whole, so it must lie within the masks.
dict for {name net} $::lost {
  if {![within_masks $net]} {
    error "eco_revb: $name loses a pin but has wires on [net_layers $net], outside [join $eco_masks {, }]"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc term_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}
}

# A net without wires is routed whole. A net that keeps its wires gets a
# branch to its new pins, which the routing stage starts from one of its
# old wires.
set plan [open $::env(RESULTS_DIR)/eco_revb_nets.txt w]
puts $plan "# Generated by flow/eco_revb.tcl: nets that revision B routes whole, and nets that gain pins"
puts $plan "# route NET | branch NET NEW_INSTANCE NEW_PIN ..."
set routed   0
set branched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [term_count $net] < 2} continue
  set name [$net getName]
  if {[$net getWire] eq "NULL"} {
    if {![dict exists $::lost $name] && ![dict exists $::gained $name] && ![string match revb_* $name]} {
      error "eco_revb: $name has no wires but the change did not touch it"
    }
    puts $plan "route\t$name"
    incr routed
    continue
  }
  if {![dict exists $::new_pins $name]} continue
  set line [list branch $name]
  foreach iterm [dict get $::new_pins $name] {
    if {[$iterm getNet] eq $net} {
      lappend line [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }
  }
  if {[llength $line] == 2} continue
  puts $plan [join $line \t]
  incr branched
}
close $plan
puts "eco_revb: $routed nets routed whole, $branched nets gain pins, on [join $eco_masks {, }]"

# ============================================================================
# Results
# ============================================================================

set summary [open $reports/eco_revb_summary.txt w]
set unused_after 0
dict for {kind insts} $::spares {
  incr unused_after [llength $insts]
}
puts $summary "spares used      [expr {$unused_before - $unused_after}] ([llength $functions] functions, the rest buffers)"
puts $summary "cells added      0"
puts $summary "nets             $routed routed whole ([dict size $::lost] of them taken up), $branched nets that gain pins"
puts $summary "masks            [join $eco_masks {, }]"
close $summary

# The frozen check of sign-off holds every mask that the change does not
# use, and names the held flop that joins a clock leaf
set frozen [open $reports/eco_revb_frozen.toml w]
puts $frozen "# Generated by flow/eco_revb.tcl: masks that the metal-only change holds, and the spare flop it hangs on a clock leaf"
puts $frozen "# The change uses [join $eco_masks {, }]"
puts $frozen "\[frozen\]"
puts $frozen "layers = \[[join [lmap layer $held_masks {format {"%s"} $layer}] {, }]\]"
puts $frozen "except = \[\"[string map {\\ {}} [$held getName]]\"\]"
close $frozen

write_db $::env(RESULTS_DIR)/eco_revb_patched.odb
write_def $::env(RESULTS_DIR)/eco_revb_patched.def
