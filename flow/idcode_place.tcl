# IDCODE tie pairs

set block [ord::get_db_block]
set unit [[$block getTech] getDbUnitsPerMicron]

# Find the pairs
set high_cells [get_cells u_tap.u_idcode_fields.u_*_high]
if {[llength $high_cells] != 15} {
  error "idcode place: [llength $high_cells] tie-high cells found, 15 expected"
}
set pairs {}
foreach cell $high_cells {
  set high [$block findInst [get_full_name $cell]]
  set low [$block findInst [regsub {_high$} [$high getName] _low]]
  if {$low eq "NULL"} {
    error "idcode place: [$high getName] has no tie-low partner"
  }
  set high_net [[$high findITerm L_HI] getNet]
  set low_net [[$low findITerm L_LO] getNet]
  set high_drives [expr {$high_net ne "NULL" && $high_net ne ""}]
  set low_drives [expr {$low_net ne "NULL" && $low_net ne ""}]
  if {$high_drives == $low_drives} {
    error "idcode place: [$high getName] and its partner must have exactly one connected output"
  }
  if {$high_drives} {
    lappend pairs [list $high $low]
  } else {
    lappend pairs [list $low $high]
  }
}

# Collect fixed cells and blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Fix each pair on free sites beside its driving cell
# A waiting cell has no net, so global placement leaves it anywhere, and
# legalization alone can part a pair by many sites in the crowded TAP
# area. Each pair is therefore set side by side on the free sites nearest
# the driving cell and held FIRM, so that a metal change can move the bit
# to the partner with a short wire. Other cells are legalized around it.
set window [expr {40 * $unit}]
foreach pair $pairs {
  lassign $pair driver waiting
  set width [expr {[[$driver getMaster] getWidth] + [[$waiting getMaster] getWidth]}]
  set height [[$driver getMaster] getHeight]
  lassign [$driver getLocation] x y

  # Keep the obstacles near the driver
  set near {}
  foreach box $obstacles {
    lassign $box x1 y1 x2 y2
    if {$x2 > $x - $window && $x1 < $x + $window && $y2 > $y - $window && $y1 < $y + $window} {
      lappend near $box
    }
  }

  # Rank the row sites around the driver
  set candidates {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {abs($row_y - $y) > $window} continue
    set spacing [$row getSpacing]
    set row_end [[$row getBBox] xMax]
    set first [expr {max(0, ($x - $window - $row_x) / $spacing)}]
    set last [expr {min([$row getSiteCount] - 1, ($x + $window - $row_x) / $spacing)}]
    for {set site $first} {$site <= $last} {incr site} {
      set site_x [expr {$row_x + $site * $spacing}]
      if {$site_x + $width > $row_end} break
      lappend candidates [list [expr {abs($site_x - $x) + abs($row_y - $y)}] $site_x $row_y [$row getOrient]]
    }
  }

  # Take the nearest span that overlaps nothing fixed
  set spot {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate - site_x row_y orient
    set free 1
    foreach box $near {
      lassign $box x1 y1 x2 y2
      if {$x1 < $site_x + $width && $x2 > $site_x && $y1 < $row_y + $height && $y2 > $row_y} {
        set free 0
        break
      }
    }
    if {$free} {
      set spot [list $site_x $row_y $orient]
      break
    }
  }
  if {$spot eq ""} {
    error "idcode place: no free sites within 40 um of [$driver getName]"
  }

  # Place the pair and hold it
  lassign $spot site_x row_y orient
  set driver_width [[$driver getMaster] getWidth]
  foreach inst [list $driver $waiting] offset [list 0 $driver_width] {
    $inst setOrient $orient
    $inst setLocation [expr {$site_x + $offset}] $row_y
    $inst setPlacementStatus FIRM
  }
  lappend obstacles [list $site_x $row_y [expr {$site_x + $width}] [expr {$row_y + $height}]]
}
puts "idcode place: [llength $pairs] tie pairs held side by side"

# Join the supplies
# The cells were marked dont_touch before the grid's global connection,
# which the database refuses for a marked cell, so their supply pins are
# joined here with the mark lifted for the moment.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set joined 0
foreach inst [$block getInsts] {
  if {![string match u_tap.u_idcode_fields.* [$inst getName]]} continue
  $inst setDoNotTouch 0
  foreach pin [$inst getITerms] {
    switch [[$pin getMTerm] getSigType] {
      POWER { $pin connect $vdd }
      GROUND { $pin connect $vss }
    }
  }
  $inst setDoNotTouch 1
  incr joined
}
if {$joined != 30} {
  error "idcode place: $joined IDCODE cells joined to the supplies, 30 expected"
}
puts "idcode place: $joined cells joined to VDD and VSS"
