# Floorplan geometry

namespace eval ::floorplan {
  # Grid columns, macros from south to north
  # MX faces the pins north and R0 south, so each pair faces a channel.
  variable columns {
    west {grid_0 MX grid_1 R0 grid_2 MX grid_3 R0}
    east {grid_4 MX grid_5 R0 grid_6 MX grid_7 R0}
  }

  # End stacks of the spine, macros from the die edge inward
  # The first two face a channel, and the third stands back to back with
  # the second and faces the open spine.
  variable stacks {
    south {event_a_low MX event_b_low R0 cal_even MX}
    north {event_b_high R0 event_a_high MX cal_odd R0}
  }

  variable macro_margin 10.0
  variable keep_out 20.0
  variable stack_channel 100.0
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

  # Size of a wrapper's macro in microns
  proc macro_size {wrapper} {
    set block [ord::get_db_block]
    set unit [[$block getTech] getDbUnitsPerMicron]
    set master [[find_macro $wrapper] getMaster]
    return [list [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}]]
  }

  # Die size in microns
  proc die_size {} {
    set block [ord::get_db_block]
    set unit [[$block getTech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    return [list [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}]]
  }

  # Snap a coordinate to the 0.01 um grid of the placement
  proc snap {value} {
    return [expr {round($value * 100.0) / 100.0}]
  }

  # Channel height between the macros of a grid column
  # The column fills the die height, so the two channels share what the
  # margins, the four macros and the keep-out leave.
  proc channel_height {} {
    variable macro_margin
    variable keep_out
    lassign [die_size] width height
    lassign [macro_size grid_0] grid_width grid_height
    return [expr {($height - 2.0 * $macro_margin - 4.0 * $grid_height - $keep_out) / 2.0}]
  }

  # Plan every macro's place
  # Returns {wrapper {x y orientation group}} in microns, lower-left corners.
  proc plan_macros {} {
    variable columns
    variable stacks
    variable macro_margin
    variable keep_out
    variable stack_channel
    lassign [die_size] die_width die_height
    set channel [channel_height]
    set plan {}

    # Grid columns at the west and east edges
    foreach {side wrappers} $columns {
      set y $macro_margin
      set index 0
      foreach {wrapper orientation} $wrappers {
        lassign [macro_size $wrapper] width height
        set x [expr {$side eq "west" ? $macro_margin : $die_width - $macro_margin - $width}]
        dict set plan $wrapper [list [snap $x] [snap $y] $orientation $side]
        set y [expr {$y + $height + ($index % 2 ? $keep_out : $channel)}]
        incr index
      }
    }

    # End stacks centred in the spine
    foreach {side wrappers} $stacks {
      set offset $macro_margin
      set index 0
      foreach {wrapper orientation} $wrappers {
        lassign [macro_size $wrapper] width height
        set x [expr {($die_width - $width) / 2.0}]
        set y [expr {$side eq "south" ? $offset : $die_height - $offset - $height}]
        dict set plan $wrapper [list [snap $x] [snap $y] $orientation $side]
        set offset [expr {$offset + $height + ($index == 0 ? $stack_channel : $keep_out)}]
        incr index
      }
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

  # Box of a planned macro, with or without its halo
  proc macro_box {plan wrapper {with_halo 0}} {
    lassign [dict get $plan $wrapper] x y orientation
    lassign [macro_size $wrapper] width height
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {$with_halo} {
      lassign [macro_halo $orientation] west south east north
      lassign $box x1 y1 x2 y2
      set box [list [expr {$x1 - $west}] [expr {$y1 - $south}] [expr {$x2 + $east}] [expr {$y2 + $north}]]
    }
    return $box
  }

  # Plan the standard-cell regions
  # Returns {name {x1 y1 x2 y2}} in microns: the four grid channels between
  # macro edges, the two end-stack channels, the open spine between the
  # stacks' halos, and the four strips beside the stacks.
  proc plan_regions {} {
    lassign [die_size] die_width die_height
    set plan [plan_macros]
    foreach wrapper [dict keys $plan] {
      set box($wrapper) [macro_box $plan $wrapper]
      set halo($wrapper) [macro_box $plan $wrapper 1]
    }
    set spine_west [lindex $halo(grid_0) 2]
    set spine_east [lindex $halo(grid_4) 0]
    set stack_west [lindex $halo(cal_even) 0]
    set stack_east [lindex $halo(cal_even) 2]
    set spine_south [lindex $halo(cal_even) 3]
    set spine_north [lindex $halo(cal_odd) 1]

    set regions {}
    foreach {name lower upper} {CH1W grid_0 grid_1 CH2W grid_2 grid_3 CH1E grid_4 grid_5
        CH2E grid_6 grid_7 STS event_a_low event_b_low STN event_a_high event_b_high} {
      lassign $box($lower) x1 - x2 y1
      set y2 [lindex $box($upper) 1]
      dict set regions $name [list $x1 $y1 $x2 $y2]
    }
    dict set regions SPINE [list $spine_west $spine_south $spine_east $spine_north]
    dict set regions SW [list $spine_west 0.0 $stack_west $spine_south]
    dict set regions SE [list $stack_east 0.0 $spine_east $spine_south]
    dict set regions NW [list $spine_west $spine_north $stack_west $die_height]
    dict set regions NE [list $stack_east $spine_north $spine_east $die_height]
    return $regions
  }
}
