# Spare cells

set block [ord::get_db_block]
set unit [expr {double([[$block getTech] getDbUnitsPerMicron])}]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set clock_net [[$block findBTerm clk] getNet]

# Units that set each cluster's place
set spare_regions {
  lane_0 u_lane_0 lane_1 u_lane_1 lane_2 u_lane_2 lane_3 u_lane_3
  lane_4 u_lane_4 lane_5 u_lane_5 lane_6 u_lane_6 lane_7 u_lane_7
  compare {u_score_compare u_pass_control}
  waveform u_waveform
  calibration {u_calibration u_centroid}
  hit {u_hit_port u_config}
  result {u_result_port u_divider}
  test {u_tap u_mbist u_reset_core}
  store_south {u_collar_event_a_low u_collar_event_b_low}
  store_north {u_collar_event_a_high u_collar_event_b_high}
}

# Cells of one cluster
# The end-stack channels hold a small cluster for the event-store collars.
set spare_mixes {
  full {
    inv sg13g2_inv_1 6
    nand2 sg13g2_nand2_1 6
    nor2 sg13g2_nor2_1 6
    a21oi sg13g2_a21oi_1 4
    a22oi sg13g2_a22oi_1 2
    xor2 sg13g2_xor2_1 8
    mux2 sg13g2_mux2_1 4
    buf2 sg13g2_buf_2 3
    buf8 sg13g2_buf_8 2
    reg sg13g2_sdfrbpq_1 4
  }
  small {
    inv sg13g2_inv_1 2
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    a21oi sg13g2_a21oi_1 1
    xor2 sg13g2_xor2_1 1
    mux2 sg13g2_mux2_1 1
    buf2 sg13g2_buf_2 1
    reg sg13g2_sdfrbpq_1 1
  }
}
set tie_fanout 8

# Interleave the kinds
# Each kind takes evenly spaced turns in the list, so that every kind is
# spread over the whole region and not only the kinds in the middle.
proc spare_order {mix} {
  set order {}
  foreach {kind master_name count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend order [list [expr {($index + 0.5) / $count}] $kind $master_name $index]
    }
  }
  return [lsort -real -index 0 $order]
}

# Cut tied pins into groups of at most 8 by place
# Each cut halves the pins across the longer side of their box, at a
# multiple of 8 pins, so that every tie cell serves a compact group of
# neighbouring spares and the cluster needs no more tie cells than its pin
# count demands. Each entry is {x y pin}.
proc tie_groups {pins fanout} {
  if {[llength $pins] <= $fanout} {
    return [list $pins]
  }
  set xs [lmap entry $pins {lindex $entry 0}]
  set ys [lmap entry $pins {lindex $entry 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set pins [lsort -integer -index $axis $pins]
  set groups [expr {([llength $pins] + $fanout - 1) / $fanout}]
  set cut [expr {($groups / 2) * $fanout}]
  return [concat [tie_groups [lrange $pins 0 [expr {$cut - 1}]] $fanout] \
    [tie_groups [lrange $pins $cut end] $fanout]]
}

# Add one tie cell at the member of its group nearest the group's centre
proc add_spare_tie {name master_name pins} {
  set block [ord::get_db_block]
  set port [expr {$master_name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $pins]}]
  set centre_y [expr {$sum_y / [llength $pins]}]
  set best {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$pin getInst]
      set best_distance $distance
    }
    $pin connect $net
  }
  $inst setLocation {*}[$best getLocation]
  $inst setOrient [$best getOrient]
  $inst setPlacementStatus PLACED
  [$inst findITerm $port] connect $net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $inst
}

set total_cells 0
set total_area 0.0
foreach {region units} $spare_regions {

  # Find the region's cells by name, sorted along the rows
  set places {}
  foreach name $units {
    foreach cell [get_cells -quiet $name.*] {
      set inst [sta::sta_to_db_inst $cell]
      lassign [$inst getLocation] x y
      lappend places [list $x $y $inst]
    }
  }
  if {![llength $places]} {
    error "spares: no cell of $units found for region $region"
  }
  set places [lsort -integer -index 1 [lsort -integer -index 0 $places]]

  # Put each spare on a cell taken at even steps through the rows
  set spare_order [spare_order [dict get $spare_mixes [expr {[string match store_* $region] ? "small" : "full"}]]]
  set spares {}
  set step [expr {double([llength $places]) / [llength $spare_order]}]
  set position 0
  foreach entry $spare_order {
    lassign $entry - kind master_name index
    lassign [lindex $places [expr {int(($position + 0.5) * $step)}]] x y beside
    incr position
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] spare_${region}_${kind}_$index]
    $inst setLocation $x $y
    $inst setOrient [$beside getOrient]
    $inst setPlacementStatus PLACED
    [$inst findITerm VDD] connect $vdd
    [$inst findITerm VSS] connect $vss
    lappend spares $inst
  }

  # Collect the tied pins
  # The registers are clocked from the start, their resets held high and
  # their data and scan inputs low. Every output stays open.
  set low_pins {}
  set high_pins {}
  foreach inst $spares {
    lassign [$inst getLocation] x y
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      switch [[$pin getMTerm] getName] {
        CLK { $pin connect $clock_net }
        RESET_B { lappend high_pins [list $x $y $pin] }
        default { lappend low_pins [list $x $y $pin] }
      }
    }
  }

  # Tie them in groups of at most 8
  # Each register's reset gets a tie cell of its own, because one tie cell
  # for the four registers spread over a cluster made a net of up to
  # 1,350 um and 0.27 pF on the placement estimate, against the 0.3 pF
  # limit of the tie cell.
  set ties {}
  foreach {pins master_name kind fanout} [list $low_pins sg13g2_tielo tielo $tie_fanout $high_pins sg13g2_tiehi tiehi 1] {
    set count 0
    foreach group [tie_groups $pins $fanout] {
      lappend ties [add_spare_tie spare_${region}_${kind}_$count $master_name [lmap entry $group {lindex $entry 2}]]
      incr count
    }
  }

  # Mark the cluster
  # An instance marked dont_touch cannot be resized, removed or
  # reconnected, so the mark is set once every pin is connected.
  set area 0.0
  foreach inst [concat $spares $ties] {
    $inst setDoNotTouch 1
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / ($unit * $unit)}]
  }
  set cells [expr {[llength $spares] + [llength $ties]}]
  puts [format "spares: %s %d cells (%d spares, %d tie cells), %.2f um2, on %d cells of %s" \
    $region $cells [llength $spares] [llength $ties] $area [llength $places] [join $units ", "]]
  incr total_cells $cells
  set total_area [expr {$total_area + $area}]
}
puts [format "spares: %d cells in %d regions, %.2f um2" $total_cells [expr {[llength $spare_regions] / 2}] $total_area]
