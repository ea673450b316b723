# Scan chains

set block [ord::get_db_block]
set unit [[$block getTech] getDbUnitsPerMicron]
set chain_count 8
set band_height [expr {round(40.0 * $unit)}]

# Pin and net lookups
proc pin_of {inst name} {
  set pin [$inst findITerm $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "scan: [$inst getName] has no pin $name"
  }
  return $pin
}

proc master_name {pin} {
  return [[[$pin getInst] getMaster] getName]
}

proc net_of_pin {pin name} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $pin connect $net
  }
  return $net
}

# Net that a port's logic sees
# An input port buffer drives the logic, so its output is the net to use.
proc port_side_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [master_name [lindex $loads 0]]]} {
    foreach output [[[lindex $loads 0] getInst] getITerms] {
      if {[$output isOutputSignal]} {
        return [net_of_pin $output ${port_name}_buffered]
      }
    }
  }
  return $net
}

# Buffer a scan port where it meets the chain directly
# Every port that switches needs a buffer at its pin (sign-off's electrical
# rules). The placer's port buffering gives none to an input without a load
# or to an output that a tie cell drives, and before stitching scan_in[4]
# to scan_in[6] had no load and scan_out[0] to scan_out[5] only a tie cell
# (release 1.2 failed the rule on those nine ports). Such a port gets the
# buffer that port buffering would have given it, placed at its pin, and
# the placement stage's repair and legalisation size and place it with the
# rest.
proc add_port_buffer {port_name master from to} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set box [[$block findBTerm $port_name] getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  set name [string map {[ _ ] {}} $port_name]_buffer
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [pin_of $inst A] connect $from
  [pin_of $inst X] connect $to
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "scan: $name ($master) added at $port_name"
  return $inst
}

# Whether a flop may end a chain
# A flop whose reset pin is tied high keeps an unknown value after reset.
proc chain_end_ok {inst} {
  if {[string match *stage_1* [$inst getName]]} {
    return 0
  }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || $reset eq ""} {
    return 0
  }
  set net [$reset getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" || ![string match sg13g2_tiehi* [master_name $driver]]}]
}

# Collect the scan flops
# Only the core flops were swapped for scan flops, so the tck domain stays
# off the chains.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan: only $total scan flops"
}

# Order the flops along a snake
# Bands 40 um high run west to east and east to west in turn, so each chain
# is a run of neighbours.
set ordered {}
foreach flop $flops {
  lassign $flop inst x y
  set band [expr {$y / $band_height}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend ordered [list $inst $band $key]
}
set ordered [lsort -integer -index 2 $ordered]
set ordered [lsort -integer -index 1 $ordered]

# Cut the snake into balanced chains
set scan_enable [port_side_net scan_en]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members {}
  foreach entry [lrange $ordered $first [expr {$first + $length - 1}]] {
    lappend members [lindex $entry 0]
  }
  incr first $length

  # End each chain on a flop that reset clears
  # Its output reaches scan_out, which must be known after reset in
  # functional mode, and a synchronizer's first stage there would break
  # the crossing rules. The nearest such flop from the end moves last.
  set last [expr {[llength $members] - 1}]
  while {$last >= 0 && ![chain_end_ok [lindex $members $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan: chain $chain has no flop that reset clears"
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  # Stitch scan_in through every flop
  set previous [port_side_net scan_in\[$chain\]]
  if {[$previous getBTerms] ne {}} {
    if {[llength [$previous getITerms]] != 0} {
      error "scan: scan_in\[$chain\] has loads but no port buffer"
    }
    set buffered [odb::dbNet_create $block scan_in_${chain}_buffered]
    add_port_buffer scan_in\[$chain\] sg13g2_buf_1 $previous $buffered
    set previous $buffered
  }
  foreach inst $members {
    [pin_of $inst SCE] connect $scan_enable
    set data_in [pin_of $inst SCD]
    if {[$data_in getNet] ne "NULL"} {
      $data_in disconnect
    }
    $data_in connect $previous
    set previous [net_of_pin [pin_of $inst Q] scan_q_[$inst getName]]
  }

  # Hand the last flop to scan_out
  # The port keeps its output buffer, whose input moves from the tie cell
  # that drove the unstitched port to the chain.
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [master_name $driver]]} {
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        set old [$pin getNet]
        $pin disconnect
        $pin connect $previous
      }
    }
  } else {
    # The port keeps its net, whose tie cell gives way to a new buffer
    if {$driver ne "NULL"} {
      if {![string match sg13g2_tie* [master_name $driver]]} {
        error "scan: scan_out\[$chain\] is driven by [[$driver getInst] getName], neither a buffer nor a tie cell"
      }
      set tie [$driver getInst]
      $driver disconnect
      set loaded 0
      foreach pin [$tie getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$pin getNet] ne "NULL"} { set loaded 1 }
      }
      if {!$loaded} { odb::dbInst_destroy $tie }
    }
    if {[llength [$port_net getITerms]] != 0} {
      error "scan: scan_out\[$chain\] has other pins on its net"
    }
    add_port_buffer scan_out\[$chain\] sg13g2_buf_2 $previous $port_net
    set old ""
  }

  # Remove the tie cell left without a load
  if {$old ne "" && $old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  puts "scan: chain $chain, [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
