# ============================================================================
# sta_design.tcl      layout, corners and parasitics for timing checks
# ============================================================================

# Sourced by clock_report.tcl, which sets check_name and check_corners
# first. A routed layout needs CHECK_SPEF, or CHECK_SPEF_<corner>
# for each corner.

proc check_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  if {![file exists $::env($name)]} {
    error "$name names $::env($name), which does not exist"
  }
  return $::env($name)
}

proc existing {path} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
  return $path
}

# ============================================================================
# Views
# ============================================================================

set platform   [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_views [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set macro      RM_IHPSG13_1P_256x32_c2_bm_bist

set corner_libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_views/lib/${macro}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_views/lib/${macro}_fast_1p32V_m55C.lib] \
  typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib   $sram_views/lib/${macro}_typ_1p20V_25C.lib]]

read_lef [existing $platform/lef/sg13g2_tech.lef]
read_lef [existing $platform/lef/sg13g2_stdcell.lef]
read_lef [existing $sram_views/lef/$macro.lef]

define_corners {*}$check_corners
foreach corner $check_corners {
  foreach library [dict get $corner_libraries $corner] {
    read_liberty -corner $corner [existing $library]
  }
}

set check_def [check_input CHECK_DEF]
read_def $check_def
set block [ord::get_db_block]

# ============================================================================
# State of the layout
# ============================================================================

set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}

# The tree builder names its buffers clkbuf_*
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
set ::clock_tree_built [expr {$tree_buffers > 0}]

# ============================================================================
# Parasitics
# ============================================================================

set spef_files [dict create]
foreach corner $check_corners {
  foreach name [list CHECK_SPEF_$corner CHECK_SPEF] {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      dict set spef_files $corner [check_input $name]
      break
    }
  }
}

if {[dict size $spef_files] == 0} {
  if {$routed_nets} {
    error "$check_def is routed ($routed_nets nets with wires), but no extracted parasitics are given (CHECK_SPEF)"
  }
  source [existing $platform/setRC.tcl]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} elseif {[dict size $spef_files] != [llength $check_corners]} {
  error "extracted parasitics are given for [dict keys $spef_files] only, not for every corner of $check_corners"
} else {
  dict for {corner path} $spef_files {
    read_spef -corner $corner $path
  }

  # Completeness of the parasitics is judged by sign-off, and only reported here
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "can't parse the parasitic annotation report: $annotation"
  }
  puts "$check_name: $unannotated drivers without parasitics, $partial with part of their net"
  set parasitics "extracted ([join [lmap {corner path} $spef_files {string cat "$corner " [file tail $path]}] {, }])"
}

set layout_kind [expr {$routed_nets ? "routed layout" : "placed design, not the final layout"}]
set clock_kind  [expr {$::clock_tree_built ? "a clock tree of $tree_buffers buffers" : "no clock tree"}]
puts "$check_name: $check_def, $layout_kind, $clock_kind, parasitics $parasitics"
