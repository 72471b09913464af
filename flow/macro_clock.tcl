# ============================================================================
# macro_clock.tcl     clock arrival at macros and their capture flops
# ============================================================================

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GATE_N}} {
      return $iterm
    }
  }
  return NULL
}

proc late_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Registers that capture a macro's outputs, directly or behind up to three
# gates, with buffers and inverters not counted
proc capture_flops {macro} {
  set found [dict create]
  set seen  [dict create]
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 0} {$level < 4 && ![dict size $found]} {incr level} {
    set next {}
    while {[llength $nets]} {
      set net  [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach load [net_loads $net] {
        set inst   [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          dict set found $inst 1
          continue
        }
        foreach out [$inst getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
          if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            lappend nets [$out getNet]
          } else {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  dict keys $found
}

proc capture_arrival {captures} {
  set arrivals [lmap flop $captures {late_arrival [clock_pin_of $flop]}]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
