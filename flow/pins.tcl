# Pin placement

source flow/geometry.tcl

set regions [floorplan::plan_regions]
lassign [floorplan::die_size] die_width die_height
set middle [expr {$die_height / 2.0}]

# Edge ranges, in microns
proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

# Hit bus on the west edge at mid-height
# The pins are on Metal5, whose wires cross the west column over the
# macros. 132 pins two tracks apart need 111 um.
set hit_pins [get_ports {hit_data[*] hit_valid hit_last hit_config hit_ready}]
set_io_pin_constraint -region left:[span [expr {$middle - 70.0}] [expr {$middle + 70.0}]] -pin_names $hit_pins

# Result bus on the east edge at mid-height
set result_pins [get_ports {res_data[*] res_valid res_ready}]
set_io_pin_constraint -region right:[span [expr {$middle - 40.0}] [expr {$middle + 40.0}]] -pin_names $result_pins

# Clock, reset and scan in the strip west of the south stack
# These strips are the only stretches of the south edge with rows, since
# the grid columns and the south stack stand 10 um from it. The clock root
# stands beside its pin, in the middle of the strip.
lassign [dict get $regions SW] west - east
set centre [expr {($west + $east) / 2.0}]
set_io_pin_constraint -region bottom:[span [expr {$centre - 6.0}] [expr {$centre + 6.0}]] -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region bottom:[span [expr {$west + 6.0}] [expr {$centre - 12.0}]] \
  -pin_names [get_ports {scan_en test_mode scan_in[*]}]
set_io_pin_constraint -region bottom:[span [expr {$centre + 12.0}] [expr {$east - 6.0}]] \
  -pin_names [get_ports {scan_out[*]}]

# TAP in the strip east of the south stack
lassign [dict get $regions SE] west - east
set_io_pin_constraint -region bottom:[span [expr {$west + 6.0}] [expr {$east - 6.0}]] \
  -pin_names [get_ports {tck tms tdi trst_n tdo}]
