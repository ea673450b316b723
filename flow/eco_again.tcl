# A later round of the repair after routing
# flow/eco.tcl starts this process while the routed result of the round
# before misses. It loads that round's routed database as the fill stage
# loads the routed one, removes the fillers that its route placed, so that
# the repaired cells can be legalised, and repairs again on its own
# extraction; its routing process places the fillers again.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design $::env(ECO_INPUT) 5_1_grt.sdc
remove_fillers
source flow/eco.tcl
