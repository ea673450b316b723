# Clock tree report

set failures 0

proc fail {message} {
  global failures
  puts "clock_report: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "clock_report: ok   $message"
}

# Check the inputs
foreach name {CLOCK_DB CLOCK_SDC CLOCK_CORNER CLOCK_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "clock_report: FAIL $name is not set"
    puts "clock_report: FAIL"
    exit 1
  }
}
set database $::env(CLOCK_DB)
set constraints $::env(CLOCK_SDC)
set corner $::env(CLOCK_CORNER)
set libraries $::env(CLOCK_LIBS)
set spef ""
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef [string trim $::env(CLOCK_SPEF)]
}
set missing 0
if {$corner ni {slow fast}} {
  puts "clock_report: FAIL corner '$corner' is neither slow nor fast"
  incr missing
}
foreach file [concat [list $database $constraints] $libraries [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $file]} {
    puts "clock_report: FAIL missing input $file"
    incr missing
  }
}
if {$missing} {
  puts "clock_report: FAIL"
  exit 1
}

# Read the corner and the design
puts "clock_report: $corner corner, $database, $constraints"
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_sdc $constraints
set_propagated_clock [all_clocks]

# Annotate parasitics
if {$spef ne ""} {
  puts "clock_report: parasitics from $spef"
  if {[catch {read_spef $spef} message]} {
    puts "clock_report: FAIL $spef cannot be read: $message"
    puts "clock_report: FAIL"
    exit 1
  }
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no annotation count after reading $spef"
  } else {
    # A driver whose net has no load has no wire to extract: the tree's
    # dummy loads (clkload*) drive nothing. Every other driver must be
    # annotated.
    set missing {}
    set unloaded 0
    foreach line [split $annotation \n] {
      if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend missing $name
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      set loads 0
      if {$net ne ""} {
        foreach other [get_pins -quiet -of_objects $net] {
          if {[get_property $other direction] eq "input"} {
            incr loads
          }
        }
      }
      if {$loads == 0} {
        incr unloaded
      } else {
        lappend missing $name
      }
    }
    if {$unloaded + [llength $missing] != $unannotated} {
      fail "$unannotated unannotated drivers counted, [expr {$unloaded + [llength $missing]}] listed"
    }
    puts "clock_report: $unloaded drivers without a load have no parasitics (nothing to extract)"
    if {[llength $missing] > 0} {
      fail "[llength $missing] drivers with loads have no parasitics in $spef, for example [lindex $missing 0]"
    }
  }
} else {
  puts "clock_report: parasitics estimated from placement"
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# Collect the sinks
# Macros are left out of all_registers and added by their two clock pins,
# so that a macro is counted whether or not Liberty makes it a register.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
set sinks {}
set register_clock {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
    dict set register_clock [[sta::sta_to_db_inst $cell] getName] [get_full_name $pin]
  }
}
set register_count [dict size $sinks]
foreach inst $macros {
  foreach pin_name {A_CLK A_BIST_CLK} {
    set name "[$inst getName]/$pin_name"
    dict set sinks $name [get_pins $name]
  }
}
puts "clock_report: $register_count register clock pins and [llength $macros] macros with two clock pins each"
if {$register_count == 0} {
  fail "no register is clocked by core_clk"
}
if {[llength $macros] == 0} {
  fail "no SRAM macro in the database"
}

# Read the arrivals
# Skew is the spread of the late arrivals, which is the tree's own spread
# at this corner. The span from the earliest early arrival, which adds the
# SDC's derates on both sides, is printed beside it.
set late {}
set early {}
dict for {name pin} $sinks {
  set late_arrival [get_property $pin arrival_max_rise]
  set early_arrival [get_property $pin arrival_min_rise]
  if {![string is double -strict $late_arrival] || ![string is double -strict $early_arrival]
      || abs($late_arrival) > 1e6 || abs($early_arrival) > 1e6} {
    fail "$name has no arrival of core_clk"
    continue
  }
  dict set late $name $late_arrival
  dict set early $name $early_arrival
}

# Judge insertion delay and skew
set insertion_limit 3.0
set skew_limit 0.6
if {[dict size $late]} {
  lassign [lsort -real -stride 2 -index 1 -decreasing $late] latest_pin latest
  lassign [lsort -real -stride 2 -index 1 $late] earliest_pin earliest
  lassign [lsort -real -stride 2 -index 1 $early] early_pin early_first
  set skew [expr {$latest - $earliest}]
  set message [format "insertion delay %.3f ns at %s (limit under %.1f ns)" $latest $latest_pin $insertion_limit]
  if {$latest < $insertion_limit} { pass $message } else { fail $message }
  puts [format "clock_report: derated span %.3f ns, earliest early arrival %.3f ns at %s" \
    [expr {$latest - $early_first}] $early_first $early_pin]
  set message [format "skew %.3f ns, earliest %.3f ns at %s (limit under %.1f ns)" \
    $skew $earliest $earliest_pin $skew_limit]
  if {$skew < $skew_limit} { pass $message } else { fail $message }
}

# Judge each macro's clock
# Liberty times A_DOUT from A_CLK alone, so both clock pins must share one
# net, and that net must reach the macro no later than the registers that
# take A_DOUT, or the read path loses what the macro is late.
foreach inst $macros {
  set name [$inst getName]
  set clock_net [[$inst findITerm A_CLK] getNet]
  set bist_net [[$inst findITerm A_BIST_CLK] getNet]
  if {$clock_net eq "NULL" || $bist_net eq "NULL"} {
    fail "$name has an unconnected clock pin"
    continue
  }
  if {$clock_net eq $bist_net} {
    pass "$name A_CLK and A_BIST_CLK on [$clock_net getName]"
  } else {
    fail "$name A_CLK on [$clock_net getName], A_BIST_CLK on [$bist_net getName]"
  }

  # Find the output registers
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set register [[$load getInst] getName]
      if {[[$load getMTerm] getName] eq "D" && [dict exists $register_clock $register]} {
        lappend outputs [dict get $register_clock $register]
      }
    }
  }
  set outputs [lsort -unique $outputs]
  if {![llength $outputs]} {
    fail "$name has no register on A_DOUT"
    continue
  }

  # Compare the macro's clock with its registers' earliest
  if {![dict exists $late "$name/A_CLK"]} continue
  set macro_arrival [dict get $late "$name/A_CLK"]
  set register_arrival {}
  foreach pin $outputs {
    if {[dict exists $late $pin]} {
      lappend register_arrival [dict get $late $pin]
    }
  }
  if {![llength $register_arrival]} {
    fail "$name output registers have no arrival of core_clk"
    continue
  }
  set first [tcl::mathfunc::min {*}$register_arrival]
  set message [format "%s A_CLK at %.3f ns, its %d output registers from %.3f ns" \
    $name $macro_arrival [llength $outputs] $first]
  if {$macro_arrival <= $first} {
    pass $message
  } else {
    fail [format "%s, %.3f ns late" $message [expr {$macro_arrival - $first}]]
  }
}

# Report the verdict
if {$failures} {
  puts "clock_report: FAIL ($failures failed, $corner corner)"
  exit 1
}
puts "clock_report: PASS ($corner corner)"
