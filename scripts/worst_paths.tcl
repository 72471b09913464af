# ============================================================================
# worst_paths.tcl     worst setup and hold paths of a sign-off run
# ============================================================================

# openroad -exit -no_init scripts/worst_paths.tcl, with WORST_PATHS_RUN (the
# run's output folder), WORST_PATHS_OUT (the table file) and optionally
# WORST_PATHS_WORK, WORST_PATHS_JOBS and WORST_PATHS_TOLERANCE_NS

set check_name  worst_paths
set script_path [file join [pwd] [info script]]
set root        [file dirname [file dirname $script_path]]

set modes       {func shift capture}
set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C
set sram_cell   RM_IHPSG13_1P_256x32_c2_bm_bist
set shown_paths 5

proc fail {message} {
  puts "FAIL  $::check_name: $message"
  exit 1
}

# Absolute, but through the links as given, so that messages name the
# folders the user knows
proc absolute {path} {
  file join [pwd] $path
}

# A path inside the project, from the project's root
proc relative {path} {
  set prefix "[pwd]/"
  if {[string first $prefix $path] == 0} {
    return [string range $path [string length $prefix] end]
  }
  return $path
}

proc input_file {path} {
  if {![file isfile $path]} {
    error "$path does not exist"
  }
  return [absolute $path]
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

# ============================================================================
# Views
# ============================================================================

proc corner_views {corner} {
  set platform [file join [setting FLOW_HOME] platforms ihp-sg13g2]
  set sram     [file join [setting PDK_ROOT] ihp-sg13g2 libs.ref sg13g2_sram]
  # The SRAM has no -40 C view. Its fast view is characterized at -55 C.
  set sram_corner [string map {m40C m55C} $corner]
  dict create \
    lefs      [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/lef/$::sram_cell.lef] \
    libraries [list $platform/lib/sg13g2_stdcell_$corner.lib $sram/lib/${::sram_cell}_$sram_corner.lib]
}

proc run_inputs {run mode corner} {
  dict create \
    def  $run/layout/final.def \
    spef $run/parasitics/$corner.spef \
    sdc  $::root/constraints/$mode.sdc
}

# ============================================================================
# Path groups
# ============================================================================

# Key, title, start and end of each group; an end is a kind and its patterns
set path_groups {
  drain_data   "Drain write data"                {}                               {cells *u_store.macro_data*}
  plane_gate   "Dependence-plane gate enables"   {}                               {cells *u_plane_gate.u_cell}
  row_gate     "Basis-row gate enables"          {}                               {cells *u_row_gate.u_cell}
  other_gate   "Other clock gate enables"        {}                               {cells {*u_buffer_gate.u_cell *u_close_gate.u_cell
                                                                                    *u_forward_gate.u_cell *u_accumulator_gate.u_cell
                                                                                    *u_golden_gate.u_cell *u_entry_gate.u_cell
                                                                                    *u_patterns_gate.u_cell}}
  elim_loop    "Eliminator basis loop"           {cells *u_elim.*}                {cells *u_elim.*}
  row_select   "Read row into the eliminator"    {cells {*u_store.read_capture* *u_store.captured*}}
                                                                                  {cells *u_elim.*}
  read_check   "Parity read check flag"          {}                               {cells *u_store.parity_error*}
  read_capture "SRAM read capture"               {macros}                         {cells *u_store.read_capture*}
  macro_pins   "SRAM input pins"                 {}                               {macros}
  link_input   "Channel link inputs"             {ports {chan_valid chan_pattern_end chan_data* chan_xflag*}}
                                                                                  {}
  chan_ready   "Ready output"                    {}                               {ports chan_ready}
  results      "Result outputs"                  {}                               {ports {result_pass result_fail result_done}}
  apb_input    "APB inputs"                      {ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}}
                                                                                  {}
  apb_output   "APB outputs"                     {}                               {ports {apb_prdata* apb_pready apb_pslverr}}
  core_to_apb  "Crossings core_clk to apb_clk"   {clocks core_clk}                {clocks apb_clk}
  apb_to_core  "Crossings apb_clk to core_clk"   {clocks apb_clk}                 {clocks core_clk}
  resets       "Synchronized resets"             {cells {u_core_rst_sync.* u_apb_rst_sync.*}}
                                                                                  {}
}

# The read check exists only in the parity revision
set optional_groups {read_check}

proc group_objects {kind {patterns {}}} {
  switch $kind {
    cells  { return [get_cells -quiet $patterns] }
    ports  { return [get_ports -quiet $patterns] }
    clocks { return [get_clocks -quiet $patterns] }
    macros { return [get_cells -quiet -filter "ref_name == $::sram_cell" *] }
  }
  error "unknown kind of group end $kind"
}

# ============================================================================
# Timing session of one mode and corner
# ============================================================================

# The session is set up as the sign-off command sets up its own, so that the
# slacks can be compared with its reports.
proc time_session {mode corner} {
  set run   [setting WORST_PATHS_RUN]
  set work  [setting WORST_PATHS_WORK]
  set views [corner_views $corner]
  set files [run_inputs $run $mode $corner]

  suppress_message STA 1212
  foreach lef [dict get $views lefs] {
    read_lef [input_file $lef]
  }
  foreach library [dict get $views libraries] {
    read_liberty [input_file $library]
  }
  read_def [input_file [dict get $files def]]
  set spef [input_file [dict get $files spef]]
  read_spef $spef

  # The port delays count from the clock arrival at the registers, which the
  # constraints read from the built tree
  set ::clock_tree_built 1
  cd $::root
  source [input_file [dict get $files sdc]]
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # Read the parasitics again. Once a reference pin has been timed, the timer
  # keeps the reduced nets it made, which the constraints' set_load would
  # otherwise not reach.
  read_spef $spef

  set stem   [file join $work ${mode}_$corner]
  set fields {input_pin slew cap fanout}
  if {$corner eq $::slow_corner} {
    set side max
    set kind setup
  } else {
    set side min
    set kind hold
  }
  report_checks -path_delay $side -group_path_count $::shown_paths -endpoint_path_count 1 \
    -format full_clock_expanded -fields $fields -digits 4 > $stem.$kind.rpt
  report_worst_slack -$side -digits 4 > $stem.worst.rpt

  # Worst setup path of each group of the functional mode
  if {$mode eq "func" && $corner eq $::slow_corner} {
    foreach {key title from to} $::path_groups {
      set ends {}
      foreach {side spec} [list from $from to $to] {
        if {$spec eq ""} continue
        set objects [group_objects {*}$spec]
        if {![llength $objects]} {
          if {$key in $::optional_groups} {
            set ends none
            break
          }
          error "the group $key finds nothing for -$side $spec"
        }
        lappend ends -$side $objects
      }
      if {$ends eq "none"} {
        close [open $stem.group_$key.rpt w]
        continue
      }
      report_checks -path_delay max {*}$ends -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -fields $fields -digits 4 > $stem.group_$key.rpt
    }
  }

  # Setup on the path that sets the worst hold figure, for the room left to
  # delay its data
  if {[info exists ::env(WORST_PATHS_PATH_TO)] && $::env(WORST_PATHS_PATH_TO) ne ""} {
    set from [get_ports -quiet $::env(WORST_PATHS_PATH_FROM)]
    if {![llength $from]} {
      set from [get_cells -quiet $::env(WORST_PATHS_PATH_FROM)]
    }
    set to [get_pins -quiet $::env(WORST_PATHS_PATH_TO)]
    if {![llength $to]} {
      set to [get_ports -quiet $::env(WORST_PATHS_PATH_TO)]
    }
    if {[llength $from] != 1 || [llength $to] != 1} {
      error "can't find $::env(WORST_PATHS_PATH_FROM) and $::env(WORST_PATHS_PATH_TO) in the layout"
    }
    report_checks -path_delay max -from $from -to $to \
      -format full_clock_expanded -fields $fields -digits 4 > $stem.hold_path.rpt
  }
}

if {[info exists ::env(WORST_PATHS_SESSION)]} {
  lassign $::env(WORST_PATHS_SESSION) mode corner
  if {[catch {time_session $mode $corner} message]} {
    puts "$check_name: $mode $corner: $message"
    exit 1
  }
  puts "$check_name: $mode $corner timed"
  exit 0
}

# ============================================================================
# Report parsing
# ============================================================================

proc instance_of {pin} {
  set at [string last / $pin]
  expr {$at < 0 ? "" : [string range $pin 0 [expr {$at - 1}]]}
}

# The numbers that open a report line, and the words after them
proc split_line {line} {
  set tokens  [regexp -all -inline {\S+} $line]
  set numbers {}
  while {[llength $tokens] && [string is double -strict [lindex $tokens 0]]} {
    lappend numbers [lindex $tokens 0]
    set tokens [lrange $tokens 1 end]
  }
  list $numbers $tokens
}

# A report_checks report in full_clock_expanded format as a list of paths.
# Each path is a dict of its ends, its slack and its times split by kind.
proc parse_paths {file} {
  set text [read_text $file]

  set paths {}
  set path  {}
  set expect ""
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)\s*(.*)$} $line -> name rest]} {
      set path [dict create start $name start_text $rest section arrival arrival {} required {}]
      set expect [expr {$rest eq "" ? "start_text" : ""}]
      continue
    }
    if {![dict size $path]} {
      continue
    }
    if {$expect ne ""} {
      dict set path $expect [string trim $line]
      set expect ""
      continue
    }
    if {[regexp {^Endpoint: (\S+)\s*(.*)$} $line -> name rest]} {
      dict set path end $name
      dict set path end_text $rest
      set expect [expr {$rest eq "" ? "end_text" : ""}]
      continue
    }
    if {[regexp {^Path Group: (.*)$} $line -> group]} {
      dict set path group [string trim $group]
      continue
    }
    if {[regexp {^Path Type: (\S+)} $line -> type]} {
      dict set path type $type
      continue
    }

    lassign [split_line $line] numbers words
    if {![llength $numbers] || ![llength $words]} {
      continue
    }
    set time [lindex $numbers end]
    set description [join $words]
    if {$description eq "data arrival time"} {
      dict set path section required
    } elseif {$description eq "data required time"} {
      dict set path section done
    } elseif {[regexp {^slack \((MET|VIOLATED)\)} $description]} {
      dict set path slack $time
      lappend paths [split_path $path]
      set path {}
    } elseif {[dict get $path section] ne "done"} {
      set entry [dict create time $time text $description pin "" cell ""]
      if {[lindex $words 0] in {^ v} && [llength $words] == 3} {
        dict set entry pin  [lindex $words 1]
        dict set entry cell [string trim [lindex $words 2] ()]
      }
      dict lappend path [dict get $path section] $entry
    }
  }
  return $paths
}

proc kind_of {text cell} {
  if {[string match "*port*" $text]} {
    return port
  }
  if {$cell eq $::sram_cell} {
    return macro
  }
  if {[string match "*latch*" $text]} {
    return latch
  }
  return register
}

# Launch and capture clock latency, the data path by SRAM, wire, logic and
# port budget, and what the check takes on the capture side
proc split_path {path} {
  set arrival  [dict get $path arrival]
  set required [dict get $path required]
  set start    [dict get $path start]
  foreach key {sram wire logic io other borrow crpr uncertainty check} {
    dict set path $key 0.0
  }

  # Launch side
  set source_edge 0.0
  set begin -1
  set launch 0.0
  for {set index 0} {$index < [llength $arrival]} {incr index} {
    set entry [lindex $arrival $index]
    set text  [dict get $entry text]
    if {$index == 0 && [regexp {^clock \S+ \((rise|fall) edge\)$} $text]} {
      set source_edge [dict get $entry time]
    }
    if {[string match "*input external delay" $text]} {
      set begin $index
      if {$index > 0} {
        set launch [expr {[dict get [lindex $arrival $index-1] time] - $source_edge}]
      }
      break
    }
    if {[instance_of [dict get $entry pin]] eq $start || [dict get $entry pin] eq $start} {
      set begin $index
      set launch [expr {[dict get $entry time] - $source_edge}]
      break
    }
  }
  if {$begin < 0} {
    error "can't find where the data path of $start begins"
  }
  dict set path source_edge $source_edge
  dict set path launch $launch
  dict set path start_kind [kind_of [dict get $path start_text] [dict get [lindex $arrival $begin+1] cell]]
  dict set path start_pin $start

  set previous [expr {$source_edge + $launch}]
  set driver   ""
  foreach entry [lrange $arrival $begin end] {
    set delay [expr {[dict get $entry time] - $previous}]
    set previous [dict get $entry time]
    set pin  [dict get $entry pin]
    set cell [dict get $entry cell]
    if {$pin eq ""} {
      set key [expr {[string match "*external delay" [dict get $entry text]] ? "io" : "other"}]
    } elseif {$cell eq "in"} {
      set key logic
    } elseif {$cell eq "out"} {
      set key wire
    } elseif {[instance_of $pin] eq $driver} {
      set key [expr {$cell eq $::sram_cell ? "sram" : "logic"}]
      if {$key eq "sram" && [instance_of $pin] eq $start} {
        dict set path start_pin $pin
      }
    } else {
      set key wire
    }
    if {$pin ne ""} {
      set driver [instance_of $pin]
    }
    dict set path $key [expr {[dict get $path $key] + $delay}]
  }
  set last [lindex $arrival end]
  dict set path end_pin [dict get $last pin]
  dict set path end_kind [kind_of [dict get $path end_text] [dict get $last cell]]
  if {[dict get $path start_kind] eq "port"} {
    dict set path start_pin $start
  }

  # Capture side
  set target_edge 0.0
  set capture 0.0
  set clocked 1
  set previous 0.0
  foreach entry $required {
    set text  [dict get $entry text]
    set delay [expr {[dict get $entry time] - $previous}]
    set previous [dict get $entry time]
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $text] || $text in {max_delay min_delay}} {
      set target_edge [dict get $entry time]
    } elseif {$clocked && ([dict get $entry pin] ne "" || [string match "clock source latency*" $text]
                           || [string match "clock network delay*" $text])} {
      set capture [expr {[dict get $entry time] - $target_edge}]
    } else {
      set clocked 0
      switch -glob -- $text {
        "clock uncertainty"             { set key uncertainty }
        "clock reconvergence pessimism" { set key crpr }
        "library *"                     { set key check }
        "clock gating *"                { set key check }
        "*output external delay"        { set key io_out }
        "time borrowed *"               { set key borrow }
        default                         { set key other_required }
      }
      if {$key eq "io_out"} {
        dict set path io [expr {[dict get $path io] - $delay}]
      } elseif {$key eq "other_required"} {
        dict set path other [expr {[dict get $path other] - $delay}]
      } else {
        dict set path $key [expr {[dict get $path $key] + $delay}]
      }
    }
  }
  dict set path target_edge $target_edge
  dict set path capture $capture

  # The parts must add up to the slack the report gives
  set data [expr {[dict get $path sram] + [dict get $path wire] + [dict get $path logic]}]
  set early [expr {$source_edge + $launch + $data + [dict get $path io] + [dict get $path other]}]
  set late  [expr {$target_edge + $capture + [dict get $path crpr] + [dict get $path uncertainty]
                   + [dict get $path check] + [dict get $path borrow]}]
  set slack [expr {[dict get $path type] eq "min" ? $early - $late : $late - $early}]
  if {abs($slack - [dict get $path slack]) > 0.0006} {
    error [format "the parts of the path from %s to %s give a slack of %.4f ns, and the report %.4f ns" \
             $start [dict get $path end] $slack [dict get $path slack]]
  }
  dict set path data $data
  dict set path skew [expr {$capture + [dict get $path crpr] - $launch}]
  return $path
}

proc by_slack {paths} {
  lsort -command {apply {{a b} {
    set difference [expr {[dict get $a slack] - [dict get $b slack]}]
    expr {$difference < 0 ? -1 : $difference > 0 ? 1 : 0}
  }}} $paths
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc worst_slack_in {file} {
  set text [read_text $file]
  if {![regexp {worst slack (?:max|min) (-?[0-9.]+)} $text -> slack]} {
    error "$file holds no worst slack"
  }
  return $slack
}

# ============================================================================
# Tables
# ============================================================================

# A register's unit is its instance path up to the last module instance
proc unit_of {path side} {
  switch [dict get $path ${side}_kind] {
    port  { return port }
    macro { return "SRAM macro" }
  }
  set parts [lrange [split [dict get $path $side] .] 0 end-1]
  set last [lsearch -all -glob $parts u_*]
  if {![llength $last]} {
    return "top level"
  }
  literal [join [lrange $parts 0 [lindex $last end]] .]
}

# Macros are named with the pin the path takes, everything else as reported
proc end_name {path side} {
  if {[dict get $path ${side}_kind] eq "macro"} {
    return [dict get $path ${side}_pin]
  }
  dict get $path $side
}

proc literal {text} {
  return "``$text``"
}

proc ns {value} {
  format %.4f $value
}

# A reStructuredText simple table; the first column is never empty
proc rst_table {header rows} {
  # A one-character rule would read as a section title
  set widths [lmap title $header { expr {max(2, [string length $title])} }]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {![llength $row]} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return "[join $lines \n]\n"
}

proc ends_rows {paths compared} {
  set rows {}
  set number 0
  foreach path $paths {
    incr number
    set row [list $number [literal [end_name $path start]] [unit_of $path start] \
               [literal [end_name $path end]] [unit_of $path end] [ns [dict get $path slack]]]
    lappend row [dict get $compared [dict get $path key]]
    lappend rows $row
  }
  return $rows
}

proc other_of {path} {
  expr {[dict get $path other] - [dict get $path borrow]}
}

proc has_other {paths} {
  foreach path $paths {
    if {abs([other_of $path]) >= 0.00005} {
      return 1
    }
  }
  return 0
}

# The Other column is left out where every path has none
proc budget_table {first paths labels} {
  set header [list $first Period SRAM Wire Logic I/O Skew Uncertainty Setup]
  set other [has_other $paths]
  if {$other} {
    lappend header Other
  }
  lappend header Slack
  set rows {}
  foreach path $paths label $labels {
    set row [list $label \
      [ns [expr {[dict get $path target_edge] - [dict get $path source_edge]}]] \
      [ns [dict get $path sram]] [ns [dict get $path wire]] [ns [dict get $path logic]] \
      [ns [dict get $path io]] [ns [dict get $path skew]] [ns [expr {-[dict get $path uncertainty]}]] \
      [ns [expr {-[dict get $path check]}]]]
    if {$other} {
      lappend row [ns [other_of $path]]
    }
    lappend rows [lappend row [ns [dict get $path slack]]]
  }
  rst_table $header $rows
}

proc count_words {count} {
  set words {zero one two three four five six seven eight nine ten}
  expr {$count < [llength $words] ? [lindex $words $count] : $count}
}

set ends_header {# Start Unit End Unit Slack Sign-off}

# ============================================================================
# Inputs
# ============================================================================

if {[catch {
  set run       [absolute [setting WORST_PATHS_RUN]]
  set out       [absolute [setting WORST_PATHS_OUT]]
  set work      [absolute [setting WORST_PATHS_WORK [file join $root build checks worst_paths]]]
  set jobs      [setting WORST_PATHS_JOBS 3]
  set tolerance [setting WORST_PATHS_TOLERANCE_NS 0.003]
  if {![file isdirectory $run]} {
    error "the sign-off run folder $run does not exist"
  }
  foreach corner [list $slow_corner $fast_corner] {
    foreach {kind path} [corner_views $corner] {
      foreach file $path {
        input_file $file
      }
    }
    foreach mode $modes {
      dict for {kind file} [run_inputs $run $mode $corner] {
        input_file $file
      }
    }
  }
  foreach mode $modes {
    input_file $run/timing/$mode/$slow_corner/setup.rpt
    input_file $run/timing/$mode/$fast_corner/hold.rpt
  }
} message]} {
  fail $message
}

file mkdir $work [file dirname $out]
foreach old [glob -nocomplain -directory $work *.rpt *.log] {
  file delete $old
}
set ::env(WORST_PATHS_RUN)  $run
set ::env(WORST_PATHS_WORK) $work

# ============================================================================
# Sessions
# ============================================================================

# Each mode and corner is timed in an openroad session of its own, a few at a
# time. A session's output goes to its log in the work folder.
proc session_output {channel log name} {
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  fileevent $channel readable {}
  fconfigure $channel -blocking 1
  if {[catch {close $channel}]} {
    lappend ::failed_sessions $name
  }
  close $log
  incr ::running -1
}

proc run_sessions {sessions} {
  set ::failed_sessions {}
  set ::running 0
  set queue $sessions
  while {[llength $queue] || $::running} {
    while {[llength $queue] && $::running < $::jobs} {
      set queue [lassign $queue session]
      lassign $session mode corner from to
      set ::env(WORST_PATHS_SESSION)   [list $mode $corner]
      set ::env(WORST_PATHS_PATH_FROM) $from
      set ::env(WORST_PATHS_PATH_TO)   $to
      set log [file join $::work ${mode}_$corner.log]
      puts "$::check_name: timing $mode at $corner, log in $log"
      set channel [open "|[list openroad -exit -no_init -threads 1 $::script_path 2>@1]" r]
      fconfigure $channel -blocking 0
      fileevent $channel readable [list session_output $channel [open $log w] "$mode at $corner (see $log)"]
      incr ::running
    }
    vwait ::running
  }
  unset ::env(WORST_PATHS_SESSION)
  if {[llength $::failed_sessions]} {
    fail "the sessions of [join $::failed_sessions {, }] failed"
  }
}

proc session_paths {mode corner kind} {
  set stem [file join $::work ${mode}_$corner]
  set paths [by_slack [parse_paths [input_file $stem.$kind.rpt]]]
  if {![llength $paths]} {
    error "no $kind path was found in $mode at $corner"
  }
  set worst [worst_slack_in [input_file $stem.worst.rpt]]
  if {abs($worst - [dict get [lindex $paths 0] slack]) > 0.00005} {
    error "the worst $kind slack in $mode at $corner is $worst ns, but the worst path listed has [dict get [lindex $paths 0] slack] ns"
  }
  lmap path $paths { dict set path key "[dict get $path start] [dict get $path end]" }
}

if {[catch {
  run_sessions [lmap mode $modes { list $mode $fast_corner "" "" }]
  foreach mode $modes {
    dict set hold $mode [session_paths $mode $fast_corner hold]
  }

  # The worst hold figure, from the first mode that has it
  set hold_path {}
  foreach mode $modes {
    set path [lindex [dict get $hold $mode] 0]
    if {![dict size $hold_path] || [dict get $path slack] < [dict get $hold_path slack]} {
      set hold_path $path
      set hold_mode $mode
    }
  }

  run_sessions [lmap mode $modes {
    if {$mode eq $hold_mode} {
      list $mode $slow_corner [dict get $hold_path start] [dict get $hold_path end_pin]
    } else {
      list $mode $slow_corner "" ""
    }
  }]
  foreach mode $modes {
    dict set setup $mode [session_paths $mode $slow_corner setup]
  }
  set room_paths [parse_paths [input_file [file join $work ${hold_mode}_$slow_corner.hold_path.rpt]]]
  if {[llength $room_paths] != 1} {
    error "setup at $slow_corner found [llength $room_paths] paths from [dict get $hold_path start] to [dict get $hold_path end_pin]"
  }
  set room_path [lindex $room_paths 0]
} message]} {
  fail $message
}

# ============================================================================
# Sign-off reports
# ============================================================================

# Each printed path against the same start and end in the command's own
# report, which lists five paths a group
set agreement {}
set compared  {}
set misses    0
if {[catch {
  foreach {kind corner table} [list setup $slow_corner $setup hold $fast_corner $hold] {
    foreach mode $modes {
      set reported [dict create]
      set command_worst ""
      foreach path [parse_paths [input_file $run/timing/$mode/$corner/$kind.rpt]] {
        dict set reported "[dict get $path start] [dict get $path end]" [dict get $path slack]
        if {$command_worst eq "" || [dict get $path slack] < $command_worst} {
          set command_worst [dict get $path slack]
        }
      }
      if {$command_worst eq ""} {
        error "the sign-off report $run/timing/$mode/$corner/$kind.rpt lists no path"
      }
      set paths  [dict get $table $mode]
      set listed [lrange $paths 0 [expr {$shown_paths - 1}]]
      set found 0
      set largest 0.0
      foreach path $listed {
        set key [dict get $path key]
        if {[dict exists $reported $key]} {
          set difference [expr {[dict get $path slack] - [dict get $reported $key]}]
          if {abs($difference) > abs($largest)} {
            set largest $difference
          }
          incr found
          dict set compared $mode $kind $key [ns [dict get $reported $key]]
        } else {
          dict set compared $mode $kind $key "not listed"
        }
      }
      set worst [dict get [lindex $paths 0] slack]
      set worst_difference [expr {$worst - $command_worst}]
      if {abs($worst_difference) > abs($largest)} {
        set largest $worst_difference
      }
      set agrees [expr {abs($largest) <= $tolerance}]
      if {!$agrees} {
        incr misses
      }

      # The constraints and Liberty files the command read, against the ones used here
      set session_script $run/timing/$mode/$corner/sta.tcl
      set inputs {}
      if {![file isfile $session_script]} {
        set inputs [list "session script not found"]
      } else {
        set text [read_text $session_script]
        if {![regexp {set ::so::sdc \[list "([^"]+)"\]} $text -> used] || ![file isfile $used]} {
          lappend inputs "constraints not found"
        } elseif {[read_text $used] ne [read_text $root/constraints/$mode.sdc]} {
          lappend inputs "other constraints"
        }
        if {![regexp {set ::so::libs \[list ([^\]]+)\]} $text -> libraries]
            || [lmap file $libraries { file normalize $file }]
               ne [lmap file [dict get [corner_views $corner] libraries] { file normalize $file }]} {
          lappend inputs "other Liberty"
        }
      }
      set inputs [expr {[llength $inputs] ? [join $inputs {, }] : "same"}]

      lappend agreement [list $mode $corner $kind "$found of [llength $listed]" [ns $worst] [ns $command_worst] \
                           [format %+.4f $largest] $inputs]
      puts [format "%s: %s %-8s %-7s %s of %d paths in the command's report, worst %s against %s ns, largest difference %+.4f ns" \
              $check_name [expr {$agrees ? "agrees" : "DIFFERS"}] $mode $kind $found [llength $listed] \
              [ns $worst] [ns $command_worst] $largest]
    }
  }
} message]} {
  fail $message
}

# ============================================================================
# Tables file
# ============================================================================

set text [list ".. Generated by scripts/worst_paths.tcl (make worst-paths)" ""]
set title "Worst timing paths of [expr {[info exists ::env(WORST_PATHS_TOP)] ? $::env(WORST_PATHS_TOP) : {hollyhock_xmisr}}]"
lappend text $title [string repeat = [string length $title]] ""
lappend text "The paths were timed by OpenROAD on the layout and the extracted parasitics of the sign-off run in" \
  "[literal [relative $run]], with the constraints of the three modes, propagated clocks and on-chip variation." \
  "Each mode and corner was timed in a session of its own." \
  "Times are in ns." \
  "A unit is the instance path of a register, and a macro or a port is named as such." \
  "The sign-off column gives the slack of the same start and end in the command's own report," \
  "which lists five paths a group." ""

proc section {title underline} {
  list $title [string repeat $underline [string length $title]] ""
}

proc budget_text {paths} {
  set text [list "The period of each path is divided below." \
    "SRAM is the macro's clock-to-output arc, wire the net delays, logic the cell arcs from the launch" \
    "clock pin on, and I/O the port delays of the constraints." \
    "Skew is the capture clock latency less the launch clock latency, with the reconvergence credit."]
  if {[has_other $paths]} {
    lappend text "Other is time borrowed by a latch endpoint, given as a negative value." \
      "Each row holds period = SRAM + wire + logic + I/O - skew + uncertainty + setup + other + slack." ""
  } else {
    lappend text "Each row holds period = SRAM + wire + logic + I/O - skew + uncertainty + setup + slack." ""
  }
  return $text
}

lappend text {*}[section "1 Setup at $slow_corner" -]
lappend text {*}[section "1.1 Functional mode" ~]
set func_paths [lrange [dict get $setup func] 0 [expr {$shown_paths - 1}]]
set count [llength $func_paths]
lappend text "The [count_words $count] worst setup paths in func, one for each endpoint, are listed below." ""
lappend text [rst_table $ends_header [ends_rows $func_paths [dict get $compared func setup]]]
lappend text {*}[budget_text $func_paths]
set numbers {}
for {set index 1} {$index <= $count} {incr index} {
  lappend numbers $index
}
lappend text [budget_table # $func_paths $numbers]

lappend text {*}[section "1.2 Scan modes" ~]
set scan_paths {}
set scan_rows {}
foreach mode {capture shift} {
  set path [lindex [dict get $setup $mode] 0]
  lappend scan_paths $path
  set row [lindex [ends_rows [list $path] [dict get $compared $mode setup]] 0]
  lappend scan_rows [lreplace $row 0 0 $mode]
}
lappend text "The worst setup path of each scan mode is listed below." ""
lappend text [rst_table [lreplace $ends_header 0 0 Mode] $scan_rows]
lappend text "Their periods are divided as in the functional mode." ""
if {[has_other $scan_paths] && ![has_other $func_paths]} {
  lappend text "Other is time borrowed by a latch endpoint, given as a negative value." ""
}
lappend text [budget_table Mode $scan_paths {capture shift}]

lappend text {*}[section "1.3 Groups of the functional mode" ~]
lappend text "The worst setup path of each group in func is listed below, as timed in the same session." \
  "A group is named by where its paths start or end." ""
set group_rows {}
foreach {key title from to} $path_groups {
  set file [input_file [file join $work func_$slow_corner.group_$key.rpt]]
  if {[file size $file] == 0 && $key in $optional_groups} {
    lappend group_rows [list $title "not in this revision" "" "" "" ""]
    continue
  }
  set paths [by_slack [parse_paths $file]]
  if {![llength $paths]} {
    fail "the group $key has no path in $file"
  }
  set path [lindex $paths 0]
  lappend group_rows [list $title [literal [end_name $path start]] [literal [end_name $path end]] \
                        [ns [dict get $path logic]] [ns [dict get $path wire]] [ns [dict get $path slack]]]
}
lappend text [rst_table {Group Start End Logic Wire Slack} $group_rows]

lappend text {*}[section "2 Hold at $fast_corner" -]
set number 0
foreach mode $modes title {Functional Shift Capture} {
  incr number
  set paths [lrange [dict get $hold $mode] 0 [expr {$shown_paths - 1}]]
  lappend text {*}[section "2.$number $title mode" ~]
  lappend text "The [count_words [llength $paths]] worst hold paths in $mode are listed below." ""
  lappend text [rst_table $ends_header [ends_rows $paths [dict get $compared $mode hold]]]
}

lappend text {*}[section "3 Worst hold path" -]
set hold_slack [dict get $hold_path slack]
set same {}
foreach mode $modes {
  if {$mode ne $hold_mode && [dict get [lindex [dict get $hold $mode] 0] key] eq [dict get $hold_path key]} {
    lappend same $mode
  }
}
lappend text "The worst hold figure, [ns $hold_slack] ns at $fast_corner, is set in $hold_mode by the path" \
  "from [literal [end_name $hold_path start]] ([unit_of $hold_path start]) to" \
  "[literal [end_name $hold_path end]] ([unit_of $hold_path end])."
if {[llength $same]} {
  lappend text "The same path is the worst in [join $same { and }]."
}
lappend text "" "Its times are given below."  ""
set hold_rows [list \
  [list "launch clock latency"            [ns [dict get $hold_path launch]]] \
  [list "data path"                       [ns [expr {[dict get $hold_path data] + [dict get $hold_path io]}]]] \
  [list "capture clock latency"           [ns [dict get $hold_path capture]]] \
  [list "clock reconvergence pessimism"   [ns [dict get $hold_path crpr]]] \
  [list "clock uncertainty"               [ns [dict get $hold_path uncertainty]]] \
  [list "library hold time"               [ns [dict get $hold_path check]]] \
  [list "hold slack"                      [ns $hold_slack]]]
lappend text [rst_table {Part Time} $hold_rows]
set room [dict get $room_path slack]
lappend text "Hold fails at $fast_corner once the data arrives [ns $hold_slack] ns earlier, or the capture clock" \
  "[ns $hold_slack] ns later against the launch clock. Data delay added to this path is limited by" \
  "its setup slack at $slow_corner, which is [ns $room] ns. The margins are summed up below." ""
lappend text [rst_table {Change Margin} [list \
  [list "data path faster at $fast_corner"             [ns $hold_slack]] \
  [list "capture clock later at $fast_corner"          [ns $hold_slack]] \
  [list "data path slower at $slow_corner (setup)"     [ns $room]]]]

lappend text {*}[section "4 Agreement with the sign-off reports" -]
lappend text "Every path listed above was looked up by its start and end in the command's report of" \
  "the same mode and corner, and the worst slack of each report was compared with the worst" \
  "found here. The largest difference must be within [ns $tolerance] ns." ""
lappend text "The Found column counts the listed paths that the command's report also lists." \
  "Inputs tells whether the command read the same constraint file and Liberty files." ""
lappend text [rst_table {Mode Corner Check Found Worst Sign-off Difference Inputs} $agreement]

set channel [open $out w]
puts -nonewline $channel [join $text \n]
close $channel

puts [format "%s: worst setup in func at %s %s ns, %s to %s" $check_name $slow_corner \
        [ns [dict get [lindex $func_paths 0] slack]] [dict get [lindex $func_paths 0] start] [dict get [lindex $func_paths 0] end]]
puts [format "%s: worst hold at %s %s ns in %s, %s to %s" $check_name $fast_corner [ns $hold_slack] \
        $hold_mode [dict get $hold_path start] [end_name $hold_path end]]
puts "$check_name: tables in $out"
if {$misses} {
  fail "$misses of [llength $agreement] reports differ from the command's by more than [ns $tolerance] ns"
}
puts "PASS  $check_name: every slack agrees with the command's reports within [ns $tolerance] ns"
exit 0
