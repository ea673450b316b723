# Shared tie cells

# Group the tied pins by place
# The flow gives every tied pin a tie cell of its own, and every flop has a
# reset pin, so each flop without a reset took one. That was 6,290 tie
# cells and 45,650 um2 in the first trial of release 1.5, 3.1 points of
# utilization. A tie cell drives no current, so the pins in one 40 um
# square share one cell, up to Liberty's fanout limit of 8.
set block [ord::get_db_block]
set unit [expr {double([[$block getTech] getDbUnitsPerMicron])}]
set square [expr {40.0 * $unit}]
set fanout 8
set old_ties {}
set groups {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni {sg13g2_tiehi sg13g2_tielo}} continue

  # Skip held cells, such as the IDCODE tie pairs
  if {[$inst isDoNotTouch]} continue

  set output [$inst findITerm [expr {$master_name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
  set net [$output getNet]
  if {$net eq "NULL" || $net eq "" || [llength [$net getBTerms]]} continue
  foreach term [$net getITerms] {
    if {$term eq $output} continue
    lassign [[$term getInst] getLocation] x y
    set key [list $master_name [expr {int($x / $square)}] [expr {int($y / $square)}]]
    dict lappend groups $key [list $term $x $y]
  }
  lappend old_ties [list $inst $net]
}
if {![llength $old_ties]} {
  error "tie share: no tie cell found"
}

# Remove the tie cells of one pin each
set pins 0
foreach entry $old_ties {
  lassign $entry inst net
  foreach term [$net getITerms] {
    $term disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Add one tie cell for each 8 pins of a square
set count 0
dict for {key members} $groups {
  lassign $key master_name
  set master [[ord::get_db] findMaster $master_name]
  set port [expr {$master_name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
  set members [lsort -integer -index 2 [lsort -integer -index 1 $members]]
  for {set first 0} {$first < [llength $members]} {incr first $fanout} {
    set part [lrange $members $first [expr {$first + $fanout - 1}]]
    set name tie_shared_[incr count]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach member $part {
      lassign $member term x y
      $term connect $net
      incr sum_x $x
      incr sum_y $y
      incr pins
    }
    $inst setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm $port] connect $net
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
  }
}
puts "tie share: [llength $old_ties] tie cells replaced by $count for $pins pins"
