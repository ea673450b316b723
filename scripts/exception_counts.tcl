# Exception counts by mode

set failures 0

proc fail {message} {
  global failures
  puts "exception_counts: FAIL $message"
  incr failures
}

proc note {message} {
  puts "exception_counts: $message"
}

proc stop {message} {
  puts "exception_counts: FAIL $message"
  puts "exception_counts: FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

# Read the sign-off configuration
set config [setting EXCEPTION_CONFIG signoff/reconstructor.toml]
if {![file readable $config]} {
  stop "missing configuration $config"
}
set channel [open $config]
set config_text [read $channel]
close $channel
if {![regexp -line {^odb\s*=\s*"([^"]+)"} $config_text -> config_odb]} {
  stop "$config names no odb under \[files\]"
}
set config_modes {}
set in_mode 0
foreach line [split $config_text \n] {
  if {[regexp {^\s*\[} $line]} {
    set in_mode [regexp {^\s*\[\[mode\]\]} $line]
    if {$in_mode} {
      lappend config_modes {}
    }
  } elseif {$in_mode && [regexp {^name\s*=\s*"([^"]+)"} $line -> name]} {
    lset config_modes end [linsert [lindex $config_modes end] 0 $name]
  } elseif {$in_mode && [regexp {^sdc\s*=\s*\[\s*"([^"]+)"\s*\]} $line -> sdc]} {
    lset config_modes end [concat [lindex $config_modes end] $sdc]
  }
}
set config_modes [lmap pair $config_modes {
  if {[llength $pair] != 2} {
    stop "a \[\[mode\]\] of $config has no name or no single sdc"
  }
  join $pair =
}]

set database [setting EXCEPTION_DB $config_odb]
set modes [setting EXCEPTION_MODES $config_modes]
set out [setting EXCEPTION_OUT build/constraints/exceptions]
set run [setting EXCEPTION_RUN build/signoff/reconstructor]
set corner [setting EXCEPTION_CORNER slow_1p08V_125C]
set libraries [setting EXCEPTION_LIBS {}]
if {![llength $libraries]} {
  if {![info exists ::env(PDK_ROOT)]} {
    stop "PDK_ROOT is not set and EXCEPTION_LIBS is empty"
  }
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
  foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend libraries $kit/sg13g2_sram/lib/${master}_[string map {m40C m55C} $corner].lib
  }
}
foreach file [concat $database $libraries] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
file mkdir $out

if {[info exists ::env(EXCEPTION_MODE)]} {
  # Count one mode in this session
  lassign [split $::env(EXCEPTION_MODE) =] mode sdc
  foreach library $libraries {
    read_liberty $library
  }
  read_db $database
  set ::clock_tree_built 1

  # Record every exception with its place in the SDC
  # Each command is passed on by eval, because OpenSTA reads the caller's
  # frame as a list and a {*} in it fails.
  set exceptions {}
  set watched {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
    set_disable_timing set_clock_groups set_logic_zero set_logic_one set_logic_dc set_sense}
  foreach command $watched {
    if {[info commands ::$command] ne ""} {
      rename ::$command {}
    }
    proc ::$command {args} [string map [list @ $command] {
      set site ""
      for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source"} {
          set site [file tail [dict get $frame file]]:[dict get $frame line]
          break
        }
      }
      lappend ::exceptions [list @ $site $args]
      eval [linsert $args 0 ::sta::@]
    }]
  }
  uplevel #0 [list source $sdc]
  note "$mode: [llength $exceptions] exceptions read from $sdc"

  # Split the arguments of a path exception
  proc selection {arguments} {
    set points {}
    set sides {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      switch -- $word {
        -from - -rise_from - -fall_from { lappend points -from [lindex $arguments [incr index]] }
        -to - -rise_to - -fall_to { lappend points -to [lindex $arguments [incr index]] }
        -through - -rise_through - -fall_through { lappend points -through [lindex $arguments [incr index]] }
        -setup { lappend sides max }
        -hold { lappend sides min }
        -comment { incr index }
        default {}
      }
    }
    return [list $points $sides]
  }

  # Find the endpoints and startpoints of one selection
  proc matches {points sides} {
    set ends {}
    set starts {}
    set capped 0
    foreach side $sides {
      set found [sta::find_timing_paths -path_delay $side {*}$points \
        -group_path_count 10000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
      set per_end {}
      foreach path_end $found {
        set end [sta::get_full_name [[$path_end vertex] pin]]
        dict set ends $end 1
        dict incr per_end $end
        dict set starts [sta::get_full_name [sta::get_property $path_end startpoint]] 1
      }
      foreach end [dict keys $per_end] {
        if {[dict get $per_end $end] >= 1000} {
          set capped 1
        }
      }
    }
    return [list [dict keys $ends] [dict keys $starts] $capped]
  }

  # Count each exception
  set rows [open $out/$mode.tsv w]
  foreach exception $exceptions {
    lassign $exception command site arguments
    set capped 0
    switch -- $command {
      set_case_analysis {
        # Count the held port's own paths with the constant lifted.
        set value [lindex $arguments 0]
        set objects [lindex $arguments 1]
        unset_case_analysis $objects
        lassign [matches [list -from $objects] {max min}] ends starts capped
        ::sta::set_case_analysis $value $objects
        set kind "case $value"
      }
      set_false_path {
        lassign [selection $arguments] points cut
        if {![llength $cut] || [llength $cut] == 2} {
          # A full false path leaves no path to count, so it is lifted while
          # its paths are found.
          eval [linsert $points 0 unset_path_exceptions]
          lassign [matches $points {max min}] ends starts capped
          eval [linsert $arguments 0 ::sta::set_false_path]
          set kind "false path"
        } elseif {$cut eq "min"} {
          lassign [matches $points max] ends starts capped
          set kind "false path, hold"
        } else {
          lassign [matches $points min] ends starts capped
          set kind "false path, setup"
        }
      }
      set_max_delay {
        lassign [selection $arguments] points
        lassign [matches $points max] ends starts capped
        set kind "max delay [lindex $arguments 0]"
      }
      set_min_delay {
        lassign [selection $arguments] points
        lassign [matches $points min] ends starts capped
        set kind "min delay [lindex $arguments 0]"
      }
      set_multicycle_path {
        lassign [selection $arguments] points sides
        if {![llength $sides]} {
          set sides max
        }
        lassign [matches $points $sides] ends starts capped
        set kind "multicycle $sides [lsearch -inline -regexp $arguments {^[0-9]+$}]"
      }
      default {
        fail "$mode $site: $command has no count method"
        continue
      }
    }
    if {![llength $ends]} {
      fail "$mode $site: $command matches no endpoint"
    }
    set start_count [llength $starts]
    if {$capped} {
      set start_count ">=$start_count"
    }
    puts $rows [join [list $mode $site $command $kind [llength $ends] $start_count [lsort $ends]] \t]
    note "$mode $site $command ($kind): [llength $ends] endpoints, $start_count startpoints"
  }
  close $rows
  if {$failures} {
    puts "exception_counts: FAIL"
    exit 1
  }
  note "$mode: done"
  exit 0
}

# Count every mode in its own session
set openroad [setting EXCEPTION_OPENROAD openroad]
foreach entry $modes {
  lassign [split $entry =] mode sdc
  if {$sdc eq "" || ![file readable $sdc]} {
    stop "mode $mode has no readable SDC ($entry)"
  }
  file delete $out/$mode.tsv
  note "counting $mode from $sdc on $database"
  set ::env(EXCEPTION_MODE) $entry
  if {[catch {exec $openroad -threads 1 -no_splash -no_init -exit [info script] 2>@1} log]} {
    puts $log
    unset ::env(EXCEPTION_MODE)
    stop "the session of mode $mode failed"
  }
  unset ::env(EXCEPTION_MODE)
  foreach line [split $log \n] {
    if {[string match "exception_counts:*" $line]} {
      puts $line
    }
  }
}

# Group endpoint names by unit and pin
# Case analysis reaches the whole core, so its endpoints are grouped by pin
# alone.
proc groups {names by_unit} {
  set counts {}
  foreach name $names {
    set pin [lindex [split $name /] end]
    set unit top
    if {[regexp {^([^./]+)\.} $name -> prefix]} {
      set unit $prefix
    }
    if {$by_unit} {
      dict incr counts "$unit $pin"
    } else {
      dict incr counts $pin
    }
  }
  return [join [lmap group [lsort [dict keys $counts]] {string cat ``$group`` " " [dict get $counts $group]}] {, }]
}

# Gather the rows
set table {}
set totals {}
foreach entry $modes {
  lassign [split $entry =] mode sdc
  set channel [open $out/$mode.tsv]
  foreach line [split [string trimright [read $channel] \n] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 7} {
      stop "unparsed line in $out/$mode.tsv: $line"
    }
    lappend table $fields
    lassign $fields - site command kind end_count
    if {$command ne "set_case_analysis"} {
      dict incr totals $mode $end_count
    } elseif {![dict exists $totals $mode]} {
      dict set totals $mode 0
    }
  }
  close $channel
}

# Compare with the sign-off run
# Sign-off counts the endpoints of every path exception in every mode, the
# case analysis aside, and reports their sum as excepted_endpoints.
set grand 0
foreach mode [dict keys $totals] {
  incr grand [dict get $totals $mode]
}
set report $run/report.json
if {![file readable $report]} {
  fail "missing sign-off report $report"
} else {
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {"excepted_endpoints":\s*\{\s*"value":\s*([0-9]+)} $text -> signoff_total]} {
    fail "$report has no excepted_endpoints figure"
  } elseif {$signoff_total != $grand} {
    fail "$grand excepted endpoints counted, sign-off reports $signoff_total"
  } else {
    note "$grand excepted endpoints counted, as sign-off reports"
  }
}
foreach mode [dict keys $totals] {
  set files [glob -nocomplain $run/timing/$mode/*/audit.tsv]
  if {![llength $files]} {
    fail "no sign-off timing record of mode $mode under $run/timing"
    continue
  }
  set signoff_mode 0
  set channel [open [lindex $files 0]]
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "covers"} {
      incr signoff_mode [lindex $fields 3]
    }
  }
  close $channel
  if {$signoff_mode != [dict get $totals $mode]} {
    fail "$mode: [dict get $totals $mode] excepted endpoints counted, sign-off counted $signoff_mode"
  } else {
    note "$mode: [dict get $totals $mode] excepted endpoints, as in sign-off"
  }
}

# Write the table
# One row for each exception, with its endpoints and startpoints in each mode
# and the endpoint groups of the mode in which it matches most.
set sites {}
foreach row $table {
  lassign $row mode site command kind end_count start_count ends
  if {![dict exists $sites $site]} {
    dict set sites $site [dict create kind $kind command $command counts {} ends {}]
  }
  dict set sites $site counts $mode "$end_count / $start_count"
  if {[llength $ends] > [llength [dict get $sites $site ends]]} {
    dict set sites $site ends $ends
  }
}
set mode_names [lmap entry $modes {lindex [split $entry =] 0}]
set channel [open $out/exception_counts.rst w]
puts $channel ".. Generated by scripts/exception_counts.tcl from [file tail $database] and the"
puts $channel "   SDC of [join $mode_names {, }]. Do not edit by hand."
puts $channel ""
puts $channel ".. list-table::"
puts $channel "   :header-rows: 1"
puts $channel ""
puts $channel "   * - line"
puts $channel "     - command"
foreach mode $mode_names {
  puts $channel "     - ``$mode``"
}
puts $channel "     - endpoints by [join {unit and pin} { }]"
foreach site [dict keys $sites] {
  set entry [dict get $sites $site]
  puts $channel "   * - ``$site``"
  puts $channel "     - [dict get $entry kind]"
  foreach mode $mode_names {
    set count -
    if {[dict exists $entry counts $mode]} {
      set count [dict get $entry counts $mode]
    }
    puts $channel "     - $count"
  }
  puts $channel "     - [groups [dict get $entry ends] [expr {[dict get $entry command] ne "set_case_analysis"}]]"
}
puts $channel ""
set sums [lmap mode [dict keys $totals] {string cat [dict get $totals $mode] " in " ``$mode``}]
lset sums 0 [string map {" in " " endpoints in "} [lindex $sums 0]]
puts $channel "Each mode gives endpoints / startpoints. The path exceptions, case analysis"
puts $channel "aside, match [join [lrange $sums 0 end-1] {, }] and [lindex $sums end],"
puts $channel "$grand in all."
close $channel
note "table in $out/exception_counts.rst"

if {$failures} {
  puts "exception_counts: FAIL"
  exit 1
}
puts "exception_counts: PASS"
