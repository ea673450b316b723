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
