# Floorplan geometry

namespace eval ::floorplan {
  # Macro rows from south to north
  # Each row gives its orientation and its three columns. MX faces the pins
  # north, R0 south, and an empty column is left to standard cells (L3).
  variable macro_rows {
    R1 MX {grid_0 grid_1 grid_2}
    R2 R0 {grid_3 grid_4 grid_5}
    R3 MX {grid_6 grid_7 {}}
    R4 MX {cal_even event_a_low event_b_low}
    R5 R0 {cal_odd event_a_high event_b_high}
  }

  # Space above each row
  # CH1 above R1, the keep-out between the back-to-back rows R2 and R3, CH2
  # above R3 and CH3 above R4. The channels are sized for 56% utilization of
  # the placed cell area, with CH2 also taking what L3 leaves over.
  variable row_space {R1 170.0 R2 20.0 R3 170.0 R4 125.0 R5 0.0}

  variable macro_margin 15.0
  variable column_gap 60.0
  variable halo_pin 20.0
  variable halo_side 10.0

  # Find one macro by its wrapper and master
  proc find_macro {wrapper} {
    set master_name RM_IHPSG13_1P_64x64_c2_bm_bist
    if {[string match grid_* $wrapper]} {
      set master_name RM_IHPSG13_1P_1024x64_c2_bm_bist
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} continue
      if {[regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "floorplan: expected one $master_name in $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
  }

  # Plan every macro's place
  # Returns {wrapper {x y orientation row column}} in microns, lower-left
  # corners, with the columns centred on the die and the rows stacked from
  # the south margin.
  proc plan_macros {} {
    variable macro_rows
    variable row_space
    variable macro_margin
    variable column_gap
    set block [ord::get_db_block]
    set unit [[$block getTech] getDbUnitsPerMicron]
    set die_width [expr {double([[$block getDieArea] dx]) / $unit}]

    set plan {}
    set y $macro_margin
    foreach {row orientation wrappers} $macro_rows {
      set height 0.0
      set column 0
      foreach wrapper $wrappers {
        incr column
        if {$wrapper eq ""} continue
        set master [[find_macro $wrapper] getMaster]
        set width [expr {double([$master getWidth]) / $unit}]
        set height [expr {double([$master getHeight]) / $unit}]
        set west [expr {($die_width - 3 * $width - 2 * $column_gap) / 2.0}]
        set x [expr {$west + ($column - 1) * ($width + $column_gap)}]
        dict set plan $wrapper [list $x $y $orientation $row $column]
      }
      set y [expr {$y + $height + [dict get $row_space $row]}]
    }
    return $plan
  }

  # Halo widths around a macro
  # Returns {west south east north}, with the wider halo on the pin edge.
  proc macro_halo {orientation} {
    variable halo_pin
    variable halo_side
    if {$orientation eq "MX"} {
      return [list $halo_side $halo_side $halo_side $halo_pin]
    }
    return [list $halo_side $halo_pin $halo_side $halo_side]
  }

  # Plan the standard-cell regions
  # Returns {name {x1 y1 x2 y2}} in microns. L3 is column 3 of row R3 with
  # the keep-out below it and the east end of CH2, and starts mid-way across
  # the column gap west of it.
  proc plan_regions {} {
    variable column_gap
    set block [ord::get_db_block]
    set unit [[$block getTech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set west [expr {double([$core xMin]) / $unit}]
    set east [expr {double([$core xMax]) / $unit}]

    set plan [plan_macros]
    foreach wrapper {grid_0 grid_3 grid_5 grid_6 cal_even cal_odd} {
      set y [lindex [dict get $plan $wrapper] 1]
      set height [expr {double([[[find_macro $wrapper] getMaster] getHeight]) / $unit}]
      set bottom($wrapper) $y
      set top($wrapper) [expr {$y + $height}]
    }
    set l3_west [expr {[lindex [dict get $plan grid_5] 0] - $column_gap / 2.0}]

    return [list \
      CH1 [list $west $top(grid_0) $east $bottom(grid_3)] \
      CH2 [list $west $top(grid_6) $l3_west $bottom(cal_even)] \
      L3 [list $l3_west $top(grid_5) $east $bottom(cal_even)] \
      CH3 [list $west $top(cal_even) $east $bottom(cal_odd)]]
  }

  # Plan the strips beside the macro rows
  # Returns {x1 y1 x2 y2} boxes in microns: the column gaps and the edge
  # strips beside R1 to R3, R4 and R5, outside the side halos. The east
  # strip beside L3 is left out, since L3 holds no macro.
  proc plan_strips {} {
    variable halo_side
    set block [ord::get_db_block]
    set unit [[$block getTech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_west [expr {double([$core xMin]) / $unit}]
    set core_east [expr {double([$core xMax]) / $unit}]
    set die_north [expr {double([[$block getDieArea] yMax]) / $unit}]
    set plan [plan_macros]
    set regions [plan_regions]
    set width [expr {double([[[find_macro grid_0] getMaster] getWidth]) / $unit}]
    lassign [lmap wrapper {grid_0 grid_1 grid_2} {lindex [dict get $plan $wrapper] 0}] column_1 column_2 column_3
    set strips [list \
      west $core_west [expr {$column_1 - $halo_side}] \
      gap_west [expr {$column_1 + $width + $halo_side}] [expr {$column_2 - $halo_side}] \
      gap_east [expr {$column_2 + $width + $halo_side}] [expr {$column_3 - $halo_side}] \
      east [expr {$column_3 + $width + $halo_side}] $core_east]
    set r2_north [lindex [dict get $regions L3] 1]
    set tall_north [lindex [dict get $regions CH2] 1]
    set r4_south [lindex [dict get $regions CH2] 3]
    set r4_north [lindex [dict get $regions CH3] 1]
    set r5_south [lindex [dict get $regions CH3] 3]
    set boxes {}
    foreach {name west east} $strips {
      set bands [list 0.0 [expr {$name eq "east" ? $r2_north : $tall_north}] \
        $r4_south $r4_north $r5_south $die_north]
      foreach {south north} $bands {
        lappend boxes [list $west $south $east $north]
      }
    }
    return $boxes
  }
}
