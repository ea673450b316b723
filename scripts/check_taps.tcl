# Supply tap check

set failures 0

proc fail {message} {
  global failures
  puts "check_taps: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check_taps: ok   $message"
}

# Check the inputs
set config signoff/reconstructor.toml
if {[info exists ::env(TAPS_CONFIG)]} {
  set config $::env(TAPS_CONFIG)
}
if {![info exists ::env(TAPS_DB)] || $::env(TAPS_DB) eq ""} {
  puts "check_taps: FAIL TAPS_DB is not set"
  puts "check_taps: FAIL"
  exit 1
}
set database $::env(TAPS_DB)
foreach file [list $database $config] {
  if {![file readable $file]} {
    puts "check_taps: FAIL missing input $file"
    puts "check_taps: FAIL"
    exit 1
  }
}
puts "check_taps: $database against $config"

# Read the [power] table of the configuration
set stream [open $config]
set table ""
set power_text ""
foreach line [split [read $stream] "\n"] {
  regsub {#.*$} $line "" line
  if {[regexp {^\s*\[\[?\s*([A-Za-z0-9_.-]+)\s*\]\]?\s*$} $line -> table]} continue
  if {$table eq "power"} {
    append power_text $line "\n"
  }
}
close $stream

# Collect the listed sources of each net
set listed {}
foreach net_name {VDD VSS} {
  set points {}
  set pattern [format {sources\.%s\s*=\s*\[((?:[^\[\]]*\[[^\]]*\])*[^\[\]]*)\]} $net_name]
  if {[regexp $pattern $power_text -> body]} {
    foreach {- layer x y} [regexp -all -inline {\[\s*"([^"]*)"\s*,\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\]} $body] {
      lappend points [list $layer $x $y]
    }
  }
  if {![llength $points]} {
    fail "$config lists no power.sources.$net_name"
  }
  dict set listed $net_name $points
}

# Read the grid
read_db $database
set block [ord::get_db_block]
set tech [$block getTech]
set unit [expr {double([$tech getDbUnitsPerMicron])}]
set top_metal1 [$tech findLayer TopMetal1]
set die [$block getDieArea]

# Plan the taps
# The chip's TopMetal2 rails cross the block at a quarter, a half and three
# quarters of its height, and feed each net at a quarter and three quarters
# of the width on the outer pairs and at the centre on the middle pair.
set fractions {{0.25 0.25} {0.75 0.25} {0.5 0.5} {0.25 0.75} {0.75 0.75}}
set tap_width 20.0
set tolerance 0.01

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name in $database"
    continue
  }

  # Collect the net's TopMetal1 straps
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal1} {
        lappend straps $box
      }
    }
  }
  if {![llength $straps]} {
    fail "$net_name has no TopMetal1 strap"
    continue
  }

  # Find the strap under each tap
  set expected {}
  foreach point $fractions {
    lassign $point fx fy
    set x [expr {round([$die xMin] + $fx * [$die dx])}]
    set y [expr {round([$die yMin] + $fy * [$die dy])}]
    set nearest ""
    foreach strap $straps {
      if {$y < [$strap yMin] || $y > [$strap yMax]} continue
      set distance [expr {abs(([$strap xMin] + [$strap xMax]) / 2.0 - $x)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $strap
        set nearest_distance $distance
      }
    }
    set where [format "(%.2f, %.2f)" [expr {$x / $unit}] [expr {$y / $unit}]]
    if {$nearest eq ""} {
      fail "$net_name tap at $where has no TopMetal1 strap of its net"
      continue
    }
    set centre [expr {([$nearest xMin] + [$nearest xMax]) / 2.0 / $unit}]
    set width [expr {[$nearest getDX] / $unit}]
    set message [format "%s tap at %s lands on the strap at x %.2f, %.2f um wide" $net_name $where $centre $width]
    if {$width >= $tap_width} {
      pass $message
    } else {
      fail [format "%s, narrower than %.1f um" $message $tap_width]
    }
    lappend expected [list $centre [expr {$y / $unit}]]
  }

  # Match the listed sources to the taps
  set sources [dict get $listed $net_name]
  if {[llength $sources] != [llength $fractions]} {
    fail "$config lists [llength $sources] sources for $net_name, the plan has [llength $fractions] taps"
  }
  foreach tap $expected {
    lassign $tap x y
    set found 0
    foreach source $sources {
      lassign $source layer source_x source_y
      if {$layer eq "TopMetal1" && abs($source_x - $x) <= $tolerance && abs($source_y - $y) <= $tolerance} {
        set found 1
      }
    }
    set where [format "(%.2f, %.2f)" $x $y]
    if {$found} {
      pass "$net_name source listed at $where"
    } else {
      fail "$net_name tap at $where on TopMetal1 is not among the listed sources"
    }
  }
  foreach source $sources {
    lassign $source layer source_x source_y
    set found 0
    foreach tap $expected {
      lassign $tap x y
      if {$layer eq "TopMetal1" && abs($source_x - $x) <= $tolerance && abs($source_y - $y) <= $tolerance} {
        set found 1
      }
    }
    if {!$found} {
      fail "$net_name source $layer ($source_x, $source_y) is at no tap"
    }
  }
}

# Report the verdict
if {$failures} {
  puts "check_taps: FAIL ($failures failed)"
  exit 1
}
puts "check_taps: PASS"
