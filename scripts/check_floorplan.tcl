# Floorplan and scan check

set design $::env(CHECK_DESIGN)
puts "check_floorplan: $design"
read_db $design
source flow/geometry.tcl

set block [ord::get_db_block]
set tech [$block getTech]
set unit [expr {double([$tech getDbUnitsPerMicron])}]
set failures 0
set target_utilization 56.0
set tolerance 4.0

proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check_floorplan: ok   $message"
}

proc microns {value} {
  global unit
  return [expr {$value / $unit}]
}

# Flow settings
# Signals stay on Metal1 to Metal5, since TopMetal1 carries the grid and
# TopMetal2 belongs to the chip.
set config [open flow/config.mk]
set settings [read $config]
close $config
if {[regexp -line {^export MAX_ROUTING_LAYER = Metal5$} $settings]} {
  pass "MAX_ROUTING_LAYER is Metal5"
} else {
  fail "flow/config.mk does not set MAX_ROUTING_LAYER to Metal5"
}

# No signal above Metal5
# The wire decoder's opcodes 0 to 3 (path, junction, short, virtual wire)
# carry a layer, and 7 is a technology via, 12 the end of the wire.
proc top_metal_shapes {decoder wire} {
  set found 0
  $decoder begin $wire
  for {set opcode [$decoder next]} {$opcode != 12} {set opcode [$decoder next]} {
    if {$opcode <= 3} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == 7} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } else {
      continue
    }
    if {[string match TopMetal* $layer]} {
      incr found
    }
  }
  return $found
}
set decoder [odb::dbWireDecoder]
set top_signals 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach pin [$net getBTerms] {
    foreach bpin [$pin getBPins] {
      foreach box [$bpin getBoxes] {
        if {[string match TopMetal* [[$box getTechLayer] getName]]} {
          incr top_signals
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    incr top_signals [top_metal_shapes $decoder $wire]
  }
}
set top_metal2 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
if {$top_signals == 0 && $top_metal2 == 0} {
  pass "no signal on TopMetal1 or TopMetal2, and no grid on TopMetal2"
} else {
  fail "$top_signals signal shapes on TopMetal1 or TopMetal2, $top_metal2 grid shapes on TopMetal2"
}

# Macro columns, stacks and orientation
# Each macro's lower-left corner and orientation must be the plan's, and its
# pins must face the channel or the spine beside it.
set plan [floorplan::plan_macros]
dict for {wrapper place} $plan {
  lassign $place x y orientation group
  set inst [floorplan::find_macro $wrapper]
  set box [$inst getBBox]
  set where "[$inst getName] in the $group [expr {[string match grid_* $wrapper] ? "column" : "stack"}]"
  if {![$inst isFixed]} {
    fail "$where is not fixed"
  }
  if {abs([microns [$box xMin]] - $x) > 0.005 || abs([microns [$box yMin]] - $y) > 0.005} {
    fail "$where is at ([microns [$box xMin]], [microns [$box yMin]]), planned ($x, $y)"
  } elseif {[$inst getOrient] ne $orientation} {
    fail "$where is [$inst getOrient], planned $orientation"
  } else {
    set pin_y {}
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
      lappend pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set facing [expr {[tcl::mathfunc::min {*}$pin_y] > $middle ? "north" : "south"}]
    set planned [expr {$orientation eq "MX" ? "north" : "south"}]
    if {$facing ne $planned} {
      fail "$where has its pins $facing, planned $planned"
    } else {
      pass "$where at ($x, $y) $orientation, pins $facing"
    }
  }
}

# Halos and keep-out
# A hard placement blockage must cover each macro and its halo, and no
# standard cell may stand inside one. The partial blockages beside the
# macro rows only thin the cells there, so their area still counts as free.
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} continue
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc covered {x1 y1 x2 y2} {
  global blockages
  foreach box $blockages {
    lassign $box b1 b2 b3 b4
    if {$b1 <= $x1 && $b2 <= $y1 && $b3 >= $x2 && $b4 >= $y2} {
      return 1
    }
  }
  return 0
}

set halo_boxes {}
dict for {wrapper place} $plan {
  lassign $place x y orientation
  set box [[floorplan::find_macro $wrapper] getBBox]
  lassign [floorplan::macro_halo $orientation] west south east north
  set halo [list [expr {[$box xMin] - round($west * $unit)}] [expr {[$box yMin] - round($south * $unit)}] \
    [expr {[$box xMax] + round($east * $unit)}] [expr {[$box yMax] + round($north * $unit)}]]
  lappend halo_boxes $halo
  if {![covered {*}$halo]} {
    fail "$wrapper has no blockage over its halo of $west, $south, $east and $north um"
  }
}
foreach {south north} {grid_1 grid_2 grid_5 grid_6 event_b_low cal_even cal_odd event_a_high} {
  set lower [[floorplan::find_macro $south] getBBox]
  set upper [[floorplan::find_macro $north] getBBox]
  if {![covered [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]} {
    fail "no blockage over the keep-out between $south and $north"
  }
}

set intruders 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  foreach halo $halo_boxes {
    lassign $halo h1 h2 h3 h4
    if {[$box xMax] > $h1 && [$box xMin] < $h3 && [$box yMax] > $h2 && [$box yMin] < $h4} {
      if {$intruders < 5} {
        fail "[$inst getName] stands inside a macro or its halo"
      }
      incr intruders
      break
    }
  }
}
if {$intruders == 0} {
  pass "halos and keep-out blocked, no cell inside them"
} elseif {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells inside halos"
}

# Utilization of the area free of macros and halos
# Free area is row area outside every placement blockage. Utilization under
# the target is reported, not failed, because the die cannot shrink below
# the macro columns and the clock tree and repair still add cells.
proc free_length {low high cuts} {
  set length 0
  set at $low
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_low cut_high
    if {$cut_high <= $at} continue
    if {$cut_low >= $high} break
    incr length [expr {max(0, $cut_low - $at)}]
    set at [expr {max($at, $cut_high)}]
  }
  return [expr {$length + max(0, $high - $at)}]
}
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach blockage $blockages {
    lassign $blockage b1 b2 b3 b4
    if {$b4 <= [$box yMin] || $b2 >= [$box yMax]} continue
    lappend cuts [list $b1 $b3]
  }
  set free [expr {$free + [microns [free_length [$box xMin] [$box xMax] $cuts]] * [microns [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $free}]
set summary [format "utilization %.1f%% (%.0f um2 of cells in %.0f um2 free), target %.0f%%" \
  $utilization $cell_area $free $target_utilization]
if {$utilization > $target_utilization + $tolerance} {
  fail $summary
} elseif {$utilization < $target_utilization - $tolerance} {
  pass "$summary, below target"
} else {
  pass $summary
}

# Die and channels
# The outline is 1.6:1 within the goal, and each grid channel takes what
# the outline leaves beside the four macros of its column.
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set die_area [expr {$die_width * $die_height}]
set summary [format "die %.2f x %.2f um, %.0f um2, aspect %.3f" $die_width $die_height $die_area \
  [expr {$die_width / $die_height}]]
if {$die_area > 4310000.0 || abs($die_width / $die_height - 1.6) > 0.01} {
  fail "$summary, goal at most 4,310,000 um2 at 1.6:1"
} else {
  pass $summary
}
set regions [floorplan::plan_regions]
foreach name {CH1W CH2W CH1E CH2E} {
  lassign [dict get $regions $name] x1 y1 x2 y2
  set height [expr {$y2 - $y1}]
  set between [expr {$height - 2.0 * $floorplan::halo_pin}]
  if {$between < 80.0} {
    fail [format "%s is %.2f um tall, %.2f um between halos" $name $height $between]
  } else {
    pass [format "%s %.2f um tall, %.2f um between halos" $name $height $between]
  }
}

# Pin sides
# Each interface has its edge, and within it its stretch of the floorplan.
set middle [expr {$die_height / 2.0}]
lassign [dict get $regions SW] sw_west - sw_east
lassign [dict get $regions SE] se_west - se_east
set interfaces [list \
  hit {^hit_} west [expr {$middle - 70.0}] [expr {$middle + 70.0}] Metal5 \
  result {^res_} east [expr {$middle - 40.0}] [expr {$middle + 40.0}] Metal5 \
  clock {^(clk|rst_n)$} south $sw_west $sw_east Metal2 \
  scan {^(scan_en|test_mode|scan_in|scan_out)} south $sw_west $sw_east Metal2 \
  tap {^(tck|tms|tdi|trst_n|tdo)$} south $se_west $se_east Metal2]
set placed_pins 0
foreach {name pattern edge low high layer} $interfaces {
  set wrong 0
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]]} continue
    if {1} {
      incr count
      set bpin [lindex [$bterm getBPins] 0]
      if {$bpin eq ""} {
        fail "[$bterm getName] is not placed"
        incr wrong
        continue
      }
      set box [lindex [$bpin getBoxes] 0]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      switch $edge {
        west { set ok [expr {[$box xMin] == [$die xMin] && $y >= $low && $y <= $high}] }
        east { set ok [expr {[$box xMax] == [$die xMax] && $y >= $low && $y <= $high}] }
        south { set ok [expr {[$box yMin] == [$die yMin] && $x >= $low && $x <= $high}] }
      }
      if {!$ok || [[$box getTechLayer] getName] ne $layer} {
        if {$wrong < 3} {
          fail "[$bterm getName] at ($x, $y) on [[$box getTechLayer] getName], expected the $edge edge between $low and $high um on $layer"
        }
        incr wrong
      }
    }
  }
  incr placed_pins $count
  if {$count == 0} {
    fail "no $name pins"
  } elseif {$wrong == 0} {
    pass "$count $name pins on the $edge edge"
  } elseif {$wrong > 3} {
    fail "[expr {$wrong - 3}] more $name pins misplaced"
  }
}
if {$placed_pins != [llength [$block getBTerms]] - [llength [[$block findNet VDD] getBTerms]] - [llength [[$block findNet VSS] getBTerms]]} {
  fail "[llength [$block getBTerms]] ports, of which only $placed_pins belong to an interface"
}

# Port buffers off the columns
# The hit and result wires cross a grid column on Metal5, where no row lies
# under them. Every cell on such a port's buffer chain must stand in the
# spine, since a repeater legalised into a channel would take the wire about
# 300 um off its band.
set column_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^grid_[0-9]} [$inst getName]]} continue
  set box [$inst getBBox]
  lappend column_spans [list [microns [$box xMin]] [microns [$box xMax]]]
}
set port_cells 0
set off_band 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(hit|res)_} [$bterm getName]]} continue
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      incr port_cells
      set x [microns [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
      foreach span $column_spans {
        lassign $span low high
        if {$x >= $low && $x <= $high} {
          if {$off_band < 3} {
            fail "[$inst getName] on the chain of [$bterm getName] stands at x = $x um, over a grid column"
          }
          incr off_band
          break
        }
      }
      foreach other [$inst getITerms] {
        if {$other ne $pin && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
}
if {![llength $column_spans] || !$port_cells} {
  fail "no grid column or no port buffer found ([llength $column_spans] macros, $port_cells buffers)"
} elseif {$off_band} {
  fail "$off_band port buffers stand over a grid column"
} else {
  pass "$port_cells buffers on the hit and result chains, none over a grid column"
}

# Spare cells
# Every region holds one cluster of its planned mix, named
# spare_<region>_<cell>_<n>, with its tie cells spare_<region>_tielo_<n> and
# spare_<region>_tiehi_<n>. The tie counts follow from the mix: the low
# inputs at 8 a tie cell (95 in a full cluster, 22 in a small one) and one
# tie cell for each register's reset.
set spare_units {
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
set spare_mixes {
  full {
    inv sg13g2_inv_1 6 nand2 sg13g2_nand2_1 6 nor2 sg13g2_nor2_1 6
    a21oi sg13g2_a21oi_1 4 a22oi sg13g2_a22oi_1 2 xor2 sg13g2_xor2_1 8
    mux2 sg13g2_mux2_1 4 buf2 sg13g2_buf_2 3 buf8 sg13g2_buf_8 2
    reg sg13g2_sdfrbpq_1 4 tielo sg13g2_tielo 12 tiehi sg13g2_tiehi 4
  }
  small {
    inv sg13g2_inv_1 2 nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2
    a21oi sg13g2_a21oi_1 1 a22oi sg13g2_a22oi_1 0 xor2 sg13g2_xor2_1 1
    mux2 sg13g2_mux2_1 1 buf2 sg13g2_buf_2 1 buf8 sg13g2_buf_8 0
    reg sg13g2_sdfrbpq_1 1 tielo sg13g2_tielo 3 tiehi sg13g2_tiehi 1
  }
}
set spare_mix [dict get $spare_mixes full]
set kinds [join [lmap {kind master count} $spare_mix {set kind}] |]

# Tell whether the clock tree is built
# The tree stage moves every register below its taps, so once it has run
# the clk port's net drives the root buffer alone. In the placed database
# every register is still on that net.
set clock_net [[$block findBTerm clk] getNet]
set direct_sinks 0
foreach pin [$clock_net getITerms] {
  set master [[$pin getInst] getMaster]
  if {![$master isBlock] && [$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "CLOCK"} {
    incr direct_sinks
  }
}
set tree_built [expr {$direct_sinks == 0}]
puts "check_floorplan: clk drives $direct_sinks register clock pins directly, so the clock tree is [expr {$tree_built ? "built" : "not built"}]"

# Find the spares by name
set spare_cells {}
set spare_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp "^spare_(.+)_($kinds)_(\[0-9\]+)\$" $name -> region kind]} {
    fail "$name does not follow spare_<region>_<cell>_<n>"
    continue
  }
  if {![dict exists $spare_units $region]} {
    fail "$name belongs to no planned region"
    continue
  }
  dict lappend spare_cells $region [list $inst $kind]
  if {$kind eq "reg"} {
    dict set spare_registers $inst 1
  }
}

# Clock pin of a spare register
# Before the tree CLK is on clk itself, after it on a net that reaches clk
# through clock buffers alone.
proc spare_clock_reaches_clk {pin} {
  set net [$pin getNet]
  for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Named cells of each region
set region_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^([A-Za-z0-9_]+)[./]} [$inst getName] -> prefix]} {
    dict lappend region_cells $prefix $inst
  }
}

# Hold each cluster to the plan
# A spare starts on one of its unit's named cells, and legalisation moves
# it by up to about 40 um where the rows are full (the waveform's bins), so
# 50 um is allowed. A spare outside its unit's area stands farther than
# that from every one of them. Heaped in one spot, a cluster's 61 cells
# fill about 1,400 um2 of rows at the design's density, 3 or 4 squares of
# 20 um, so a cluster spread over its unit must cover at least 20 such
# squares, and a small cluster of 15 cells (1 or 2 squares heaped) at
# least 6.
set spare_reach 50.0
set spare_squares 20
set small_squares 6
set square [expr {round(20.0 * $unit)}]
set ring [expr {int(ceil($spare_reach * $unit / $square)) + 1}]
foreach {region units} $spare_units {
  set problems 0
  set members [expr {[dict exists $spare_cells $region] ? [dict get $spare_cells $region] : {}}]

  # Count each kind
  set counts {}
  foreach member $members {
    lassign $member inst kind
    dict incr counts $kind
  }
  set mix [dict get $spare_mixes [expr {[string match store_* $region] ? "small" : "full"}]]
  foreach {kind master count} $mix {
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$found != $count} {
      fail "spares $region: $found $kind cells, planned $count"
      incr problems
    }
  }
  if {![llength $members]} continue

  # Check masters, marks, ties and outputs
  set owners {}
  foreach member $members {
    lassign $member inst kind
    set name [$inst getName]
    set planned [lindex $spare_mix [expr {[lsearch -exact $spare_mix $kind] + 1}]]
    if {[[$inst getMaster] getName] ne $planned} {
      fail "$name is [[$inst getMaster] getName], planned $planned"
      incr problems
    }
    if {![$inst isDoNotTouch] && ($kind ne "reg" || $tree_built)} {
      fail "$name is not dont_touch"
      incr problems
    }
    foreach pin [$inst getITerms] {
      set pin_name [[$pin getMTerm] getName]
      set net [$pin getNet]
      if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
        if {$net eq "NULL" || [$net getName] ne [expr {[[$pin getMTerm] getSigType] eq "POWER" ? "VDD" : "VSS"}]} {
          fail "$name/$pin_name is not on its supply"
          incr problems
        }
      } elseif {[$pin isOutputSignal] && $kind ni {tielo tiehi}} {
        if {$net ne "NULL"} {
          fail "$name/$pin_name drives [$net getName], planned open"
          incr problems
        }
      } elseif {$pin_name eq "CLK"} {
        if {![spare_clock_reaches_clk $pin]} {
          fail "$name/CLK does not reach clk through clock buffers"
          incr problems
        }
      } elseif {[$pin isInputSignal]} {
        set tie [expr {$pin_name eq "RESET_B" ? "tiehi" : "tielo"}]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || $driver eq "" || ![string match spare_${region}_${tie}_* [[$driver getInst] getName]]} {
          fail "$name/$pin_name is not tied by a $tie cell of its cluster"
          incr problems
        }
      } elseif {$kind in {tielo tiehi}} {
        # Antenna diodes that routing adds are no loads
        set loads 0
        if {$net ne "NULL"} {
          foreach load [$net getITerms] {
            if {$load ne $pin && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
              incr loads
            }
          }
        }
        set most [expr {$kind eq "tiehi" ? 1 : 8}]
        if {$loads < 1 || $loads > $most || [llength [$net getBTerms]]} {
          fail "$name drives $loads pins, planned 1 to $most spare pins"
          incr problems
        }
      }
    }
  }

  # Measure the spread
  set cells {}
  foreach unit_name $units {
    if {[dict exists $region_cells $unit_name]} {
      lappend cells {*}[dict get $region_cells $unit_name]
    }
  }
  if {![llength $cells]} {
    fail "spares $region: no named cell of $units"
    continue
  }
  set unit_squares {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    dict lappend unit_squares [expr {$x / $square}],[expr {$y / $square}] [list $x $y]
  }
  set squares {}
  set farthest 0.0
  foreach member $members {
    set inst [lindex $member 0]
    lassign [$inst getLocation] x y
    set column [expr {$x / $square}]
    set row [expr {$y / $square}]
    dict set squares $column,$row 1
    set nearest 1e9
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        set key [expr {$column + $dx}],[expr {$row + $dy}]
        if {![dict exists $unit_squares $key]} continue
        foreach place [dict get $unit_squares $key] {
          lassign $place cell_x cell_y
          set nearest [expr {min($nearest, hypot($cell_x - $x, $cell_y - $y) / $unit)}]
        }
      }
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest > $spare_reach} {
      fail [format "%s stands %s from every cell of %s" [$inst getName] \
        [expr {$nearest >= 1e9 ? "farther than [expr {$ring * 20}] um" : [format "%.1f um" $nearest]}] $units]
      incr problems
    }
  }
  set least [expr {[string match store_* $region] ? $small_squares : $spare_squares}]
  if {[dict size $squares] < $least} {
    fail "spares $region: heaped in [dict size $squares] squares of 20 um, at least $least planned"
    incr problems
  }
  if {!$problems} {
    pass [format "spares %s: %d cells as planned, in %d squares of 20 um, all within %.1f um of %s" \
      $region [llength $members] [dict size $squares] $farthest [join $units ", "]]
  }
}
set spare_total [llength [concat {*}[dict values $spare_cells]]]
puts "check_floorplan: $spare_total spare cells, [dict size $spare_registers] spare registers, registers [expr {$tree_built ? "held" : "not held"}] to dont_touch"

# Scan chains
# Each chain is traced from scan_in through the scan data pins to scan_out,
# across any buffers and delay cells that repair has put on the way.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc buffer_out {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return "NULL"
}

# Scan data pins and scan outputs that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        lappend nets [buffer_out $inst]
      }
    }
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [$port getName]
      }
    }
  }
  return $found
}

# Leave the spare registers out
# Their inputs are tied, so they stay off the chains until a fix uses them.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $spare_registers $inst]} {
    incr scan_flops
  }
}
puts "check_floorplan: [dict size $spare_registers] spare registers left off the chains, since their inputs are tied until a fix uses them"
set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set loads [scan_loads [[$block findBTerm scan_in\[$chain\]] getNet]]
  set length 0
  set last ""
  set end ""
  while {[llength $loads] == 1 && $length <= $scan_flops} {
    set next [lindex $loads 0]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    if {[string match scan_* $next]} break
    incr length
    set last $next
    set loads [scan_loads [[$next findITerm Q] getNet]]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\] ($length flops traced)"
  } elseif {[string match *stage_1* [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  fail "chains are not balanced: $lengths"
} elseif {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
} else {
  pass "8 scan chains of $shortest to $longest flops hold all $scan_flops scan flops"
}

if {$failures} {
  puts "check_floorplan: FAILED, $failures problems"
  exit 1
}
puts "check_floorplan: passed"
