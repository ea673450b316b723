# Waveform bin compare in one place

# Gather the compare's registers and its cone
# The bin compare runs from the base and hit-time registers through six
# 18-bit subtractions and span compares to bin_hit and bin_index. Global
# placement pulled the base registers towards the lanes that feed them and
# split the compare over two clusters 250 um apart: in the wire-length
# run, u_waveform.base_odd[1] stood at (1338, 1266) and base_odd[12] at
# (1739, 1501), and the path to bin_hit[3] ran north to a nor4_2 and back
# through two repeaters. It routed at -1.197 ns against +0.202 ns at global
# route. The registers and every gate of the cone are therefore moved
# into one box at their median.
set block [ord::get_db_block]
set unit [[$block getTech] getDbUnitsPerMicron]

proc compare_is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

set members {}
set ends {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_waveform.* $name] || ![compare_is_register $inst]} continue
  if {[regexp {^u_waveform\.(base_even|base_odd|input_hits_even|input_hits_odd|bin_hit|bin_index)\\?\[} $name]} {
    dict set members $inst 1
    if {[regexp {^u_waveform\.(bin_hit|bin_index)} $name]} {
      lappend ends $inst
    }
  }
}

# Walk the fan-in of bin_hit and bin_index back to registers
set queue $ends
while {[llength $queue]} {
  set queue [lassign $queue inst]
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] eq "CLK"} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set cell [$driver getInst]
    if {[dict exists $members $cell] || [$cell isFixed] || [[$cell getMaster] isBlock] || [compare_is_register $cell]} continue
    dict set members $cell 1
    lappend queue $cell
  }
}
set members [dict keys $members]
if {[llength $ends] != 48 || [llength $members] > 3000} {
  error "waveform compare: [llength $ends] bin_hit and bin_index registers, [llength $members] cells in all"
}

# Size the box for half density at the members' median
set area 0.0
set xs {}
set ys {}
foreach inst $members {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  lassign [$inst getLocation] x y
  lappend xs [expr {double($x) / $unit}]
  lappend ys [expr {double($y) / $unit}]
}
set middle [expr {[llength $members] / 2}]
set centre_x [lindex [lsort -real $xs] $middle]
set centre_y [lindex [lsort -real $ys] $middle]
set half [expr {sqrt($area / 0.5) / 2.0}]
lassign [dict get [floorplan::plan_regions] SPINE] spine_west spine_south spine_east spine_north
set centre_x [expr {min(max($centre_x, $spine_west + $half), $spine_east - $half)}]
set centre_y [expr {min(max($centre_y, $spine_south + $half), $spine_north - $half)}]
set x1 [expr {$centre_x - $half}]
set y1 [expr {$centre_y - $half}]
set x2 [expr {$centre_x + $half}]
set y2 [expr {$centre_y + $half}]

# Move the members outside the box into it
# The depth into the box steps through 2 to 14 um, so that the moved cells
# do not pile up along its edge.
set moved 0
set farthest 0.0
foreach inst $members x $xs y $ys {
  if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} continue
  set depth [expr {2.0 + ($moved * 5) % 13}]
  set nx [expr {min(max($x, $x1 + $depth), $x2 - $depth)}]
  set ny [expr {min(max($y, $y1 + $depth), $y2 - $depth)}]
  set farthest [expr {max($farthest, abs($nx - $x) + abs($ny - $y))}]
  $inst setLocation [expr {round($nx * $unit)}] [expr {round($ny * $unit)}]
  incr moved
}
puts [format "waveform compare: %d cells (%.0f um2) in a box of %.0f um at (%.0f, %.0f), %d moved, the farthest by %.0f um" \
  [llength $members] $area [expr {2.0 * $half}] $centre_x $centre_y $moved $farthest]
