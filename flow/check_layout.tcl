# Landing checks of the placed layout

set results $::env(FLOW_RESULTS)
puts "check: layout of $results/3_place.odb"
read_db $results/3_place.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

# Macros inside the core, fixed, on the grid and apart
# The manufacturing grid is 5 nm, which is 5 database units.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros"
if {[llength $macros] != 14} {
  fail "expected 14 macros"
}

# Legal standard-cell placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Every supply pin on its net
set unconnected 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$pin getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$unconnected < 5} {
        fail "[$inst getName]/[[$pin getMTerm] getName] is not on $expected"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 5} {
  fail "[expr {$unconnected - 5}] more supply pins off their net"
}

# Supply grid in one piece, reaching every instance
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "check_power_grid $net_name: $message"
  }
}

if {$failures} {
  puts "check: layout FAILED with $failures problems"
  exit 1
}
puts "check: layout passed"
