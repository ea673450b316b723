# Event reconstructor flow settings

# Design
export DESIGN_NAME = reconstructor
export DESIGN_NICKNAME = reconstructor
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE = constraints/flow.sdc

# Runs repeat exactly only at a fixed thread count.
export NUM_CORES = 8

# Memories
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_HOME)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_HOME)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_HOME)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_HOME)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_HOME)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
# Synthesis maps against the slow corner, and every later stage repairs
# both corners.
export CORNERS = slow fast
# Wire capacitance of each corner, as sign-off's extraction: maximum RC at the
# slow corner and minimum at the fast one (flow/layer_rc.tcl, flow/eco.tcl)
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl
export RC_SCALE_SLOW = 1.12
export RC_SCALE_FAST = 0.88
# Clock wire resistance and capacitance per um, from the layers on which
# the trunk, H and taps routed (flow/layer_rc.tcl)
export CLOCK_WIRE_RC = 1.21e-3 1.53e-4
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The RTL instantiates sg13g2_slgcp_1 in clock_gate, and the platform lists
# that cell as dont-use. The override drops it from the list, because the
# platform appends to the variable after this file is read.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9433
export REMOVE_ABC_BUFFERS = 1
# The collar flops are kept apart (flow/synth_collars.tcl). The broadcast
# makes the registers of all 14 collars equal, and merged they sat at one
# collar and drove every macro's BIST pins across the die, the worst path
# of release 1.0 and of the first repair round of release 1.3.
# Each lane also keeps its own pass flags and the y and z bits of point.
# Release 1.4 merged each of them into one flop for lanes in both grid
# columns, and address_eread drove all eight lanes through 2,774 um of
# routed wire across the spine.
export SYNTH_CANONICALIZE_TCL = flow/synth_collars.tcl

# Floorplan
# Die 1.6:1 from 56% utilization of the cell area after the tree and hold
# repair, on the row grid, within the outline goal. flow/geometry.tcl
# places every macro from these edges. The core starts on the site and row
# grid.
export DIE_AREA = 0 0 2624.64 1640.52
export CORE_AREA = 2.88 3.78 2621.76 1636.74
# Pins on the west and east edges are on Metal5, since their wires cross
# the grid columns over the macros.
export IO_PLACER_H = Metal5
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
# The IDCODE's constant cells are marked dont_touch before the floorplan
# step removes dead logic and repairs tie fanout (flow/keep_cells.tcl).
export PRE_FLOORPLAN_TCL = flow/keep_cells.tcl
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export IO_CONSTRAINTS = flow/pins.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_finish.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/pin_registers.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/place_global_finish.tcl
# Long wires get repeaters before the first design repair (flow/place_repair.tcl)
export PRE_RESIZE_TCL = flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/place_finish.tcl

# Timing repair
export HOLD_SLACK_MARGIN = 0.03
# Design repair at placement and global route keeps slews 40% and loads 30%
# inside their limits. Release 1.0 timed its long nets 30 to 40% light
# before routing: the wire from _69853_ (sg13g2_o21ai_1) in event_a_high's
# collar compare tree, 585 um long, was 0.117 pF on the placement estimate
# and 0.166 pF extracted, which took its slew from 1.75 to 2.50 ns (limit
# 2.51) and its delay from 0.9 to 2.0 ns. Such nets made the collar paths
# -2.26 ns on the routed wires (global route -0.44 ns), and 476 nets broke
# 60% of the slew limit there.
#
# Release 1.3's routed nets over 50 fF came out a third heavier than their
# estimates at the median, and 32 of the 37 worst clocked paths had a
# size-1 gate driving one, so the load margin is 25% at least (0.75 x 1.33
# is 1.0) and is set at 30%. The slew margin of 40% covers the 1.42 times
# slew of nets that routed 1.25 to 1.45 times heavier.
export SLEW_MARGIN = 40
export CAP_MARGIN = 30
export TNS_END_PERCENT = 100
# Setup is repaired to 0.35 ns before routing. The 37 worst clocked
# endpoints of release 1.3 lost 0.35 ns from the tree stage to the routed
# extraction at the 90th percentile, and 0.36 ns at the 99th without the
# collar compares and the waveform's bin compare.
export SETUP_SLACK_MARGIN = 0.35

# Clock tree
# The trunk and taps are the project's own (flow/clock_tree.tcl), and the
# tree builder adds leaves of at most 8 sinks below them. Repair runs after
# the macros are hung on the tree and the SDC is read with the tree's
# latencies (flow/clock_finish.tcl).
export PRE_CTS_TCL = flow/clock_tree.tcl
export POST_CTS_TCL = flow/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = constraints/flow.sdc

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Global routing
# Timing is repaired once more on the global router's parasitics, because
# setup read -0.75 ns and hold -0.27 ns there against -0.42 and +0.03 ns
# at the tree stage, and again on the routed and extracted layout
# (flow/eco.tcl). Antennas are repaired here and again after detailed
# routing. A route that still overflows stops the flow, and its congestion
# report shows where.
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = flow/route_hold.tcl
export POST_GLOBAL_ROUTE_TCL = flow/route_report.tcl

# Detailed routing, repair and fill
# The router runs to its own end, and repairs antennas after it. The
# repair after routing is the fill stage's first step, so it starts from
# the saved routed database.
export PRE_DETAIL_ROUTE_TCL = flow/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_FILLCELL_TCL = flow/eco.tcl
# Overlapping TopVia1 arrays of the grid are removed from the routed
# database before the final report writes it (flow/pdn_vias.tcl)
export PRE_FINAL_REPORT_TCL = flow/pdn_vias.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1
