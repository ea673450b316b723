# Wire parasitics of each corner
#
# Sign-off times the slow corner with maximum RC and the fast corner with
# minimum RC: its extraction of the wide-grid layout's routed database wrote
# the same capacitances as the flow's own extraction, but under a unit of
# 1.12 pF at the slow corner and 0.88 pF at the fast one, with the
# resistance unscaled. The platform's layer values are nominal, so the
# flow's estimates timed the slow corner 12% light on every wire, and the
# repairs of the placement, tree and global-route stages stopped short of
# what sign-off reads (wide grid: -0.51 ns at global route, -3.69 ns at
# sign-off's slow corner on the routed wires before the repair stage).
#
# This file stands in for the platform's setRC.tcl (LAYER_PARASITICS_FILE):
# it reads the platform's values and sets each corner's own, with the
# capacitance scaled by RC_SCALE_<CORNER> (flow/config.mk). A corner without
# a scale keeps the nominal values.

namespace eval layer_rc {
  variable scales {}
  foreach corner [split $::env(CORNERS)] {
    set name RC_SCALE_[string toupper $corner]
    if {![info exists ::env($name)]} {
      error "layer_rc: no capacitance scale $name for corner $corner"
    }
    dict set scales $corner $::env($name)
  }
}

# Set one platform value at every corner
# The platform's file gives -capacitance with -layer or with -signal and
# -clock, and vias only a resistance; each call is repeated with -corner and
# the capacitance scaled.
proc layer_rc::corner_calls {command args} {
  variable scales
  if {[lsearch -exact $args -corner] >= 0} {
    error "layer_rc: the platform's $command already names a corner"
  }
  dict for {corner scale} $scales {
    set scaled $args
    set at [lsearch -exact $scaled -capacitance]
    if {$at >= 0} {
      lset scaled $at+1 [expr {[lindex $scaled $at+1] * $scale}]
    }
    layer_rc::$command {*}$scaled -corner $corner
  }
}

# Read the platform's values through the wrappers
rename ::set_layer_rc ::layer_rc::set_layer_rc
rename ::set_wire_rc ::layer_rc::set_wire_rc
proc ::set_layer_rc {args} { layer_rc::corner_calls set_layer_rc {*}$args }
proc ::set_wire_rc {args} { layer_rc::corner_calls set_wire_rc {*}$args }
set layer_rc::status [catch {source $::env(PLATFORM_DIR)/setRC.tcl} layer_rc::message]
rename ::set_layer_rc {}
rename ::set_wire_rc {}
rename ::layer_rc::set_layer_rc ::set_layer_rc
rename ::layer_rc::set_wire_rc ::set_wire_rc
if {$layer_rc::status} {
  error "layer_rc: $layer_rc::message"
}
puts "layer_rc: wire capacitance scaled by [dict values $layer_rc::scales] at corners [dict keys $layer_rc::scales]"

# Time clock wires on the layers that they route on
# The platform's clock value (2.49 ohm/um) is Metal2's. Release 1.4's
# trunk, H and tap wires routed 15% on Metal2, 31% on Metal3, 30% on Metal4
# and 24% on Metal5, which gives 1.21 ohm/um and 0.153 fF/um from the same
# layer values. With the platform's value the tree stage timed the far
# taps up to 0.37 ns late against sign-off's extraction, and the spine
# taps about 0.10 ns late, so the balancing ran on the wrong offsets.
if {![info exists ::env(CLOCK_WIRE_RC)] || [llength $::env(CLOCK_WIRE_RC)] != 2} {
  error "layer_rc: CLOCK_WIRE_RC must give a resistance and a capacitance per um"
}
lassign $::env(CLOCK_WIRE_RC) layer_rc::clock_resistance layer_rc::clock_capacitance
dict for {corner scale} $layer_rc::scales {
  set_wire_rc -clock -resistance $layer_rc::clock_resistance \
    -capacitance [expr {$layer_rc::clock_capacitance * $scale}] -corner $corner
}
puts "layer_rc: clock wires at $layer_rc::clock_resistance kohm/um and $layer_rc::clock_capacitance pF/um before scaling"

