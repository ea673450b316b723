# Collar registers

# Mark every collar process as kept
# The BIST broadcast makes the address, data, enable, expected and compare
# registers of all 14 collars equal, and opt_merge after flattening would
# leave one set at u_collar_grid_0 to drive every macro on the die. The
# flops that proc builds from a kept process are kept too, and kept flops
# are never merged, so every collar keeps its own registers and can stand
# beside its macro.
select -set collar_processes {*mbist_collar*/p:*}
select -assert-min 1 @collar_processes
setattr -set keep 1 @collar_processes
set kept [split [string trim [tee -q -s result.string select -list @collar_processes]] "\n"]
puts "synth_collars: [llength $kept] processes kept in the collar modules"

# Lane registers

# Check the eight lane modules
set lanes 8
select -assert-mod-count $lanes *vertex_lane*

# Build the lane flops ahead of synthesis
# The pass broadcast makes address_eread, realign_pass, input_realign and
# the y and z bits of point equal in lanes of both grid columns, and merged
# they drove lanes on both sides of the spine from one flop. A kept process
# would also keep dead and column-local registers, so keep is set on these
# flops alone. The x bits of point are equal only within one column and
# stay merged.
yosys proc *vertex_lane*

# Split point into single-bit flops
select -set lane_points *vertex_lane*/w:point {%ci1:+$adff[Q]} {*vertex_lane*/t:$adff} %i
select -assert-count $lanes @lane_points
simplemap @lane_points

# Keep the pass flags of every lane
select -set lane_flags *vertex_lane*/w:address_eread *vertex_lane*/w:realign_pass %u *vertex_lane*/w:input_realign %u {%ci1:+$adff[Q]} {*vertex_lane*/t:$adff} %i
select -assert-count [expr {3 * $lanes}] @lane_flags
setattr -set keep 1 @lane_flags
puts "synth_collars: [expr {3 * $lanes}] pass flag flops kept in the lane modules"

# Keep the y and z bits of point
select -set lane_point_bits *vertex_lane*/w:point {%ci1:+$_DFF_PN0_[Q]} {*vertex_lane*/t:$_DFF_PN0_} %i
select -assert-count [expr {5 * $lanes}] @lane_point_bits
set point_bits {}
foreach cell [split [string trim [tee -q -s result.string select -list @lane_point_bits]] "\n"] {
  if {![regexp {connect \\Q \\point \[(\d+)\]} [tee -q -s result.string dump $cell] -> bit]} {
    error "synth_collars: $cell drives no single bit of point"
  }
  if {$bit <= 2} {
    setattr -set keep 1 $cell
    lappend point_bits $cell
  }
}
if {[llength $point_bits] != 3 * $lanes} {
  error "synth_collars: [llength $point_bits] y and z bits of point found, [expr {3 * $lanes}] expected"
}
puts "synth_collars: [llength $point_bits] y and z bits of point kept in the lane modules"
