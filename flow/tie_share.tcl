# ============================================================================
# tie_share.tcl       one tie cell for up to eight tied macro pins
# ============================================================================

# The repair after global placement gives every tied macro pin a tie cell of
# its own (about 1,570 cells). The pins of one value on one macro are taken
# here in order along the pin edge, eight to a tie cell, and the middle
# pin's tie serves its group. The shared ties and their nets are held under
# dont_touch, or the later repairs would part them again.

set block [ord::get_db_block]
set share_fanout 8

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Tied pins by macro and value
# ----------------------------------------------------------------------------

set tied [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set tie [$driver getInst]
    set master [[$tie getMaster] getName]
    if {![string match sg13g2_tie* $master]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend tied "[$inst getName] $master" [list $iterm $x $tie]
  }
}

# ----------------------------------------------------------------------------
# Groups of eight along the edge
# ----------------------------------------------------------------------------

set kept    0
set touched [dict create]
dict for {key pins} $tied {
  set pins [lsort -integer -index 1 $pins]
  for {set first 0} {$first < [llength $pins]} {incr first $share_fanout} {
    set group [lrange $pins $first [expr {$first + $share_fanout - 1}]]
    set tie   [lindex $group [expr {[llength $group] / 2}] 2]
    set net   [[tie_output $tie] getNet]

    foreach pin $group {
      lassign $pin iterm x other
      dict set touched [$other getName] 1
      if {[$iterm getNet] eq $net} continue
      $iterm disconnect
      $iterm connect $net
    }

    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr kept
  }
}

# Ties left without a load
set removed 0
foreach name [dict keys $touched] {
  set inst [$block findInst $name]
  set net  [[tie_output $inst] getNet]
  if {[llength [$net getITerms]] > 1} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}

puts "tie_share: [dict size $tied] macro pin groups by value, $kept tie cells serve them, $removed removed"
