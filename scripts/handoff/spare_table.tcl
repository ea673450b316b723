# Spare cell and IDCODE table

set database $::env(SPARE_DB)
set table $::env(SPARE_TABLE)

puts "spare_table: reading $database"
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  global micron
  return [format "%.2f" [expr {$value / $micron}]]
}

proc fail {message} {
  puts "spare_table: FAIL $message"
  exit 1
}

# Planned clusters
# The two end-stack channels hold the small mix, every other region the
# full one. The tie counts follow from the tied pins of each mix.
set regions {
  lane_0 lane_1 lane_2 lane_3 lane_4 lane_5 lane_6 lane_7
  compare waveform calibration hit result test store_south store_north
}
set kinds {inv nand2 nor2 a21oi a22oi xor2 mux2 buf2 buf8 reg tielo tiehi}
set mixes {
  full {inv 6 nand2 6 nor2 6 a21oi 4 a22oi 2 xor2 8 mux2 4 buf2 3 buf8 2 reg 4 tielo 12 tiehi 4}
  small {inv 2 nand2 2 nor2 2 a21oi 1 a22oi 0 xor2 1 mux2 1 buf2 1 buf8 0 reg 1 tielo 3 tiehi 1}
}

# Sort the spares by region and kind
set members {}
set unnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp "^spare_(.+)_([join $kinds |])_(\[0-9\]+)\$" $name -> region kind]
      || $region ni $regions} {
    lappend unnamed $name
    continue
  }
  if {![$inst isPlaced]} {
    fail "$name is not placed"
  }
  dict lappend members $region [list $kind $inst]
}
if {![dict size $members] && ![llength $unnamed]} {
  fail "no spare cell (spare_*) in $database"
}
if {[llength $unnamed]} {
  fail "[llength $unnamed] spare cells outside the planned regions and kinds, first [lindex $unnamed 0]"
}

# Count each region against its mix
set rows {}
set totals {}
set total_cells 0
set total_area 0.0
foreach region $regions {
  if {![dict exists $members $region]} {
    fail "region $region has no spare cell"
  }
  set mix [dict get $mixes [expr {[string match store_* $region] ? "small" : "full"}]]
  set counts {}
  set area 0.0
  set box {}
  foreach member [dict get $members $region] {
    lassign $member kind inst
    dict incr counts $kind
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set bounds [$inst getBBox]
    set corners [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    if {$box eq ""} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
        [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
  foreach kind $kinds {
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    set planned [dict get $mix $kind]
    if {$found != $planned} {
      fail "region $region has $found $kind cells, $planned planned"
    }
    dict incr totals $kind $found
  }
  set cells [llength [dict get $members $region]]
  incr total_cells $cells
  set total_area [expr {$total_area + $area}]
  lappend rows [list $region $counts $cells $area $box]
}
puts [format "spare_table: %d spare cells in %d regions, %.2f um2, every region and kind as planned" \
  $total_cells [llength $rows] $total_area]

# Read the IDCODE fields
# Today's value of a bit is that of the tie cell whose output has loads.
set prefix u_tap.u_idcode_fields
set found 0
foreach inst [$block getInsts] {
  if {[string match $prefix.* [$inst getName]]} {
    incr found
  }
}
if {$found != 30} {
  fail "$found cells under $prefix, 30 expected"
}

proc loads {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

set bits {}
set field_values {version 0 manufacturer 0}
foreach {field width lowest} {version 4 28 manufacturer 11 1} {
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    set high [$block findInst $prefix.u_${field}_${bit}_high]
    set low [$block findInst $prefix.u_${field}_${bit}_low]
    if {$high eq "NULL" || $low eq "NULL"} {
      fail "${field}_$bit has no pair of tie cells"
    }
    if {![$high isPlaced] || ![$low isPlaced]} {
      fail "${field}_$bit is not placed"
    }
    set high_loads [loads $high L_HI]
    set low_loads [loads $low L_LO]
    if {($high_loads > 0) == ($low_loads > 0)} {
      fail "${field}_$bit is driven by [expr {$high_loads ? "both" : "neither"} ] of its tie cells"
    }
    set value [expr {$high_loads > 0}]
    set driver [expr {$value ? $high : $low}]
    dict set field_values $field [expr {[dict get $field_values $field] | ($value << $bit)}]
    set high_box [$high getBBox]
    set low_box [$low getBBox]
    set x [expr {(min([$high_box xMin], [$low_box xMin]) + max([$high_box xMax], [$low_box xMax])) / 2.0}]
    set y [expr {(min([$high_box yMin], [$low_box yMin]) + max([$high_box yMax], [$low_box yMax])) / 2.0}]
    lappend bits [list [expr {$lowest + $bit}] "$field\[$bit\]" $value [$driver getName] [um $x] [um $y]]
  }
}
set version [format 0x%X [dict get $field_values version]]
set manufacturer [format 0x%03X [dict get $field_values manufacturer]]
puts "spare_table: IDCODE version $version, manufacturer $manufacturer, from 30 tie cells"

# Write the tables
set out [open $table w]
puts $out ".. Generated by scripts/handoff/spare_table.tcl from $database (make integration-tables). Do not edit."
puts $out ""
puts $out ".. list-table:: Spare cells by region"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - region"
foreach kind [lrange $kinds 0 end-2] {
  puts $out "     - $kind"
}
puts $out "     - tie cells (low + high)"
puts $out "     - cells"
puts $out "     - area (um2)"
puts $out "     - cells placed within (um)"
foreach row $rows {
  lassign $row region counts cells area box
  puts $out "   * - ``$region``"
  foreach kind [lrange $kinds 0 end-2] {
    puts $out "     - [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]"
  }
  puts $out "     - [dict get $counts tielo] + [dict get $counts tiehi]"
  puts $out "     - $cells"
  puts $out "     - [format %.2f $area]"
  lassign $box left bottom right top
  puts $out "     - ([um $left], [um $bottom]) to ([um $right], [um $top])"
}
puts $out "   * - total"
foreach kind [lrange $kinds 0 end-2] {
  puts $out "     - [dict get $totals $kind]"
}
puts $out "     - [dict get $totals tielo] + [dict get $totals tiehi]"
puts $out "     - $total_cells"
puts $out "     - [format %.2f $total_area]"
puts $out "     -"
puts $out ""
puts $out ".. list-table:: IDCODE bits on tie cells (version $version, manufacturer $manufacturer)"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - IDCODE bit"
puts $out "     - field bit"
puts $out "     - value"
puts $out "     - driven by"
puts $out "     - pair centre (um)"
foreach row $bits {
  lassign $row bit field_bit value driver x y
  puts $out "   * - $bit"
  puts $out "     - $field_bit"
  puts $out "     - $value"
  puts $out "     - ``$driver``"
  puts $out "     - ($x, $y)"
}
close $out
puts "spare_table: [llength $rows] regions and [llength $bits] IDCODE bits into $table"
