# Clock-tree and global-routing trial

include flow/config.mk

# Build the clock tree without repair
# Liberty's fanout limit of 8 binds the tree too, so the leaves are
# clustered by 8 and the root is buffered every 100 um. Timing repair is
# left out of this trial, so the tree's slack is read before any repair.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1

# Route globally without repair
# No repair at global route, and an overflowing route still writes its
# database so that the congestion can be read from it.
export SKIP_INCREMENTAL_REPAIR = 1
export GENERATE_ARTIFACTS_ON_FAILURE = 1
export SKIP_REPORT_METRICS = 1
TRIAL_ITERATIONS ?= 5
export GLOBAL_ROUTE_ARGS = -congestion_iterations $(TRIAL_ITERATIONS) -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = flow/trial_route.tcl
