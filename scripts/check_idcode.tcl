# IDCODE tie cell check

set design $::env(CHECK_DESIGN)
puts "check_idcode: $design"
read_db $design

set block [ord::get_db_block]
set unit [expr {double([[$block getTech] getDbUnitsPerMicron])}]
set failures 0
set idcode 0x15243001
set prefix u_tap.u_idcode_fields

# Each pair abuts (1.92 um between centres), so that a metal change reaches
# the partner with a short wire. Up to 4 um allows one free site between.
set reach 4.0

proc fail {message} {
  global failures
  puts "check_idcode: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check_idcode: ok   $message"
}

proc connected {term} {
  set net [$term getNet]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  return $net
}

# Count the cells of the fields
set found 0
foreach inst [$block getInsts] {
  if {[string match $prefix.* [$inst getName]]} {
    incr found
  }
}
if {$found == 30} {
  pass "30 cells under $prefix"
} else {
  fail "$found cells under $prefix, 30 expected"
}

# Check each bit's pair
# Version is IDCODE bits 31 to 28 and manufacturer bits 11 to 1.
foreach {field width lowest} {version 4 28 manufacturer 11 1} {
  for {set bit 0} {$bit < $width} {incr bit} {
    set value [expr {($idcode >> ($lowest + $bit)) & 1}]
    set name ${field}_$bit
    set high [$block findInst $prefix.u_${name}_high]
    set low [$block findInst $prefix.u_${name}_low]
    if {$high eq "NULL" || $low eq "NULL"} {
      fail "$name: tie cell missing (high [expr {$high ne "NULL"}], low [expr {$low ne "NULL"}])"
      continue
    }
    set before $failures

    # Masters, dont_touch and placement
    foreach inst [list $high $low] master {sg13g2_tiehi sg13g2_tielo} {
      if {[[$inst getMaster] getName] ne $master} {
        fail "[$inst getName] is [[$inst getMaster] getName], not $master"
      }
      if {![$inst isDoNotTouch]} {
        fail "[$inst getName] is not dont_touch"
      }
      if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
      }
      foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set supply [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne $supply} {
          fail "[$inst getName]/[[$pin getMTerm] getName] is not on $supply"
        }
      }
    }
    if {$failures > $before} continue

    # Driver of the bit
    if {$value} {
      set driver $high
      set waiting $low
      set driver_term [$high findITerm L_HI]
      set waiting_term [$low findITerm L_LO]
    } else {
      set driver $low
      set waiting $high
      set driver_term [$low findITerm L_LO]
      set waiting_term [$high findITerm L_HI]
    }
    set net [connected $driver_term]
    if {$net eq ""} {
      fail "$name: [$driver getName] drives no net, bit $value expected"
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads < 1} {
      fail "$name: net [$net getName] of [$driver getName] has no load"
    }
    set other [connected $waiting_term]
    if {$other ne "" && [llength [$other getITerms]] + [llength [$other getBTerms]] > 1} {
      fail "$name: [$waiting getName] drives net [$other getName], which should wait unconnected"
    }

    # Distance between the pair
    set box_high [$high getBBox]
    set box_low [$low getBBox]
    set dx [expr {abs(([$box_high xMin] + [$box_high xMax]) - ([$box_low xMin] + [$box_low xMax])) / 2.0 / $unit}]
    set dy [expr {abs(([$box_high yMin] + [$box_high yMax]) - ([$box_low yMin] + [$box_low yMax])) / 2.0 / $unit}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance > $reach} {
      fail "$name: pair centres [format %.2f $distance] um apart, over $reach um"
    }
    if {$failures == $before} {
      pass "$name = $value from [$driver getName] on [$net getName], partner at [format %.2f $distance] um"
    }
  }
}

if {$failures} {
  puts "check_idcode: FAIL $failures misses"
  exit 1
}
puts "check_idcode: PASS"
