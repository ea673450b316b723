# Event reconstructor sign-off configuration
include = "signoff/reconstructor.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/reconstructor/columns/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/reconstructor/columns/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/reconstructor/columns/6_final.gds"

# The bench's own memory models can hold a stuck-at cell for the BIST runs.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = "tb/memory_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = "tb/memory_models.sv"

# The realignment, table-write, BIST-request and reset-port runs
# design.json may list at most twelve runs, so these run as a second bench of
# the same top, which counts for coverage and mutants.
[[extra_bench]]
top = "reconstructor_tb"
files = ["tb/reconstructor_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=realign_edges", "+test=realign_traffic", "+test=realign_reset", "+test=gridwrite_passes", "+test=calwrite_passes", "+test=bist_full_rate", "+test=bist_first_beat", "+test=bist_grid_first_beat", "+test=bist_held_writes", "+test=reset_ports"]

# Scan chains are stitched by placement; the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Modes, each with its case analysis
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Crossings between core_clk and tck
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_request", "u_tap.status_seen"]
to = ["u_tap.u_start_request_sync.stage_1", "u_tap.u_status_ack_sync.stage_1"]
reason = "BIST start request and status acknowledge, each a level of a handshake from tck into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_ack", "u_tap.status_toggle"]
to = ["u_tap.u_start_ack_sync.stage_1", "u_tap.u_status_toggle_sync.stage_1"]
reason = "BIST start acknowledge and status toggle, each a level of a handshake from core_clk into tck"

[[crossing]]
scheme = "qualified"
from = ["u_tap.status_held"]
to = ["u_tap.status_word"]
reason = "the status word is held in core_clk until its acknowledge returns, and tck loads it only after status_toggle has passed u_status_toggle_sync"

# Core reset
[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n"]
to = ["u_reset_core.stage_1"]
reason = "rst_n is asynchronous; u_reset_core samples it in two stages, so the core reset is asserted and released at core_clk edges"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["u_reset_core.core_q"]
to = ["u_tap.u_core_reset_sync.stage_1", "u_tap.u_core_reset_sync.stage_2"]
reason = "the synchronized core reset clears u_tap.u_core_reset_sync at once, which releases it into tck"

# The reset bypass in scan capture
# test_mode routes rst_n past u_reset_core, and the tester times it to
# core_clk, so only the TAP's core-reset synchronizer sees it as foreign.
[[crossing]]
scheme = "reset"
modes = ["capture"]
from = ["rst_n"]
to = ["u_tap.u_core_reset_sync.stage_1", "u_tap.u_core_reset_sync.stage_2"]
reason = "in capture rst_n reaches u_tap.u_core_reset_sync directly, which releases it into tck"

# TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous reset of every tck register, with no synchronizer. It is released while tck is low, half a period (50 ns) before the next rising edge, and its set_max_delay of 9.433 ns brings the release to every register before that edge"

# Power and drop
# The workload run is the power virus. Its window skips the table load and
# the pipeline fill, and the chip feeds each rail only at its five taps.
[power]
workload = "test=workload"
from_ns = "workload_steady_start_ns"
to_ns = "workload_steady_end_ns"
sources.VDD = [
  ["TopMetal1", 635.37, 410.13],
  ["TopMetal1", 1947.59, 410.13],
  ["TopMetal1", 1291.48, 820.26],
  ["TopMetal1", 635.37, 1230.39],
  ["TopMetal1", 1947.59, 1230.39],
]
sources.VSS = [
  ["TopMetal1", 660.84, 410.13],
  ["TopMetal1", 1973.06, 410.13],
  ["TopMetal1", 1316.95, 820.26],
  ["TopMetal1", 660.84, 1230.39],
  ["TopMetal1", 1973.06, 1230.39],
]
