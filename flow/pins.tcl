# Pin placement

source flow/geometry.tcl

set plan [floorplan::plan_macros]
set regions [floorplan::plan_regions]

# Edge ranges, in microns
proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

# Hit bus on the west edge beside CH3
# 132 pins two Metal3 tracks apart need 111 um, about the height of CH3, so
# the range reaches 40 um into the rows R4 and R5 around it.
lassign [dict get $regions CH3] west south east north
set hit_pins [get_ports {hit_data[*] hit_valid hit_last hit_config hit_ready}]
set_io_pin_constraint -region left:[span [expr {$south - 40.0}] [expr {$north + 40.0}]] -pin_names $hit_pins

# Result bus on the east edge beside L3
lassign [dict get $regions L3] west south east north
set result_pins [get_ports {res_data[*] res_valid res_ready}]
set_io_pin_constraint -region right:[span [expr {$south + 20.0}] [expr {$north - 20.0}]] -pin_names $result_pins

# Column gaps on the south edge
# Only the gaps between the macro columns reach the south edge with rows,
# since R1 sits 15 um from it.
set gap_west [expr {[lindex [dict get $plan grid_1] 0] - $floorplan::column_gap}]
set gap_east [expr {[lindex [dict get $plan grid_2] 0] - $floorplan::column_gap}]

# Clock and reset in the middle of the east gap
# The clock trunk runs north in this gap, beside L3.
set middle [expr {$gap_east + $floorplan::column_gap / 2.0}]
set_io_pin_constraint -region bottom:[span [expr {$middle - 6.0}] [expr {$middle + 6.0}]] -pin_names [get_ports {clk rst_n}]

# TAP on the rest of the east gap
set_io_pin_constraint -region bottom:[span [expr {$gap_east + 4.0}] [expr {$gap_east + $floorplan::column_gap - 4.0}]] \
  -pin_names [get_ports {tck tms tdi trst_n tdo}]

# Scan ports in the west gap
set_io_pin_constraint -region bottom:[span [expr {$gap_west + 4.0}] [expr {$gap_west + $floorplan::column_gap - 4.0}]] \
  -pin_names [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]
