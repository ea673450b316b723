# Power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitch from the die width
# About 50 um for each net, repeated a whole number of times across the
# die on the 0.01 um grid, with each VDD and VSS pair centred in its pitch.
set block [ord::get_db_block]
set unit [[$block getTech] getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $unit}]
set core_west [expr {double([[$block getCoreArea] xMin]) / $unit}]
set strap_width 16.0
set strap_spacing 9.0
set strap_pitch [expr {round($die_width / round($die_width / 50.0) * 100.0) / 100.0}]
set pair_width [expr {2.0 * $strap_width + $strap_spacing}]
set strap_offset [expr {round((($strap_pitch - $pair_width) / 2.0 - $core_west) * 100.0) / 100.0}]
puts [format "pdn: TopMetal1 straps every %.3f um from %.3f um" $strap_pitch $strap_offset]

# Standard-cell grid
# TopMetal1 straps run north to south over the whole die, 16 um wide and
# about 50 um apart for each net. With 10 um straps the first grid lost
# about a quarter of its worst drop along TopMetal1, the largest share of
# any layer, and the layer carries no signal. The Metal5 straps of the channels are
# added after pdngen (flow/pdn_finish.tcl), because pdngen insists on
# joining the Metal1 rails to the next strap layer, and Metal5 runs parallel
# to them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset $strap_offset -extend_to_boundary

# Keep the rail stacks small
# A rail meets a strap every 25 um, and a full-width via stack there would
# close Metal2 to Metal4 under the straps. Four cuts a stack halve the
# stacks' share of the drop (about 0.8 mV of the first grid's 5.7 mV at
# two cuts) and still leave those layers open under most of each strap.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# Macro grids
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, and
# Metal5 straps 5 um wide and 40 um apart for each net cross them. Denser
# straps left too few Metal5 tracks for the wires that cross the macros.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
add_pdn_stripe -grid macros -layer Metal5 -width 5.0 -pitch 40.0 -spacing 5.0 -offset 2.5
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}
