# Wire-length repair before the clock tree

set block [ord::get_db_block]
set unit [[$block getTech] getDbUnitsPerMicron]

# Find the port nets that cross a column
# The hit and result pins stand on the die's west and east edges over the
# grid columns, where no row lies under the wire. A repeater on such a net
# would be legalised into a channel about 300 um off the wire's band, so
# these nets are left out of the length limit and driven from the column's
# edge instead.
set port_nets {}
set output_buffers 0
foreach port [$block getBTerms] {
  if {![string match hit_* [$port getName]] && ![string match res_* [$port getName]]} continue
  set net [$port getNet]
  lappend port_nets [$net getName]

  # Size the output's edge buffer for the routed wire
  # The result nets routed at 75 to 313 fF in release 1.3, up to 3.1 times
  # their estimate, since Metal5 over a macro sees the macro's own metal.
  # A buf_1 is limited to 0.3 pF, and a buf_4 drives them within 0.7 ns.
  if {[$port getIoType] ne "OUTPUT"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    error "place repair: [$port getName] has no driver"
  }
  set inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    error "place repair: [$port getName] is driven by [[$inst getMaster] getName], not by its port buffer"
  }
  replace_cell [$inst getName] sg13g2_buf_4
  incr output_buffers
}
puts "place repair: [llength $port_nets] port nets across the columns, $output_buffers output buffers sized to sg13g2_buf_4"
if {[llength $port_nets] != 198} {
  error "place repair: expected 198 port nets across the columns, found [llength $port_nets]"
}

# Find the long nets with slack to spare
# Routing cost a size-1 driver on a long net up to 1.1 ns (release 1.0's
# collar compare net of 585 um), the tree moves a register's clock by up to
# 0.3 ns, and setup is repaired to 0.35 ns, so a net whose path keeps 2.5 ns
# at placement needs no repeater. Release 1.4 put repeaters on every net
# over 300 um (5,126 buffers on 2,202 nets), and about four in five of its
# long nets kept more than that.
set spare_slack 2.5
set spare_nets {}
set limited 0
estimate_parasitics -placement
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} continue
  set driver ""
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "" || [llength $xs] < 2} continue
  set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $unit}]
  if {$length <= 200.0} continue
  set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
  if {![string is double -strict $slack]} {
    error "place repair: [$net getName] has no setup slack at its driver"
  }
  if {$slack >= $spare_slack} {
    lappend spare_nets $net
  } else {
    incr limited
  }
}
puts "place repair: [llength $spare_nets] nets over 200 um keep $spare_slack ns or more and get no repeater, $limited do"

# Limit wire length on the rest
# Nets over 300 um routed 1.16 to 1.31 times their placement estimate at
# the median in release 1.3, and size-1 gates on them gave 17.4 of the
# 18.5 ns that routing added to the 37 worst clocked paths. A repeater
# every 300 um keeps them short. The flow's own repair after this one
# mends slew and load on the nets held here.
set_dont_touch [get_nets $port_nets]
foreach net $spare_nets {
  $net setDoNotTouch 1
}
repair_design -max_wire_length 300 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
foreach net $spare_nets {
  $net setDoNotTouch 0
}
unset_dont_touch [get_nets $port_nets]
