# Global-route repair settings

# Leave hold to the tree stage and the routed repair
# The global-route repair's hold pass stopped the release 1.6 trial with
# DRT-9419 ("Inst hold18446 not found in insts_set_") on a hold buffer that
# it had just placed, when the incremental legalisation and pin access of
# the router met. Hold is repaired at the tree stage and again on the routed
# extraction (flow/eco.tcl), which release 1.5 needed anyway (-0.005 ns
# there), so this stage repairs slew, load and setup only. A margin far below
# any slack leaves no hold endpoint to repair.
set ::env(HOLD_SLACK_MARGIN) -10
puts "route hold: hold repair left to the routed repair"
