# Repair after routing

set block [ord::get_db_block]

# Record every instance and its master
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Extract the routed wires
# Extraction drops the router's patches from the database it runs on, and the
# router then finds every patched wire short of its minimum area again, so
# each database is extracted by its own process from a file. One extraction
# serves both library corners, with its capacitance unit scaled for each
# corner as in sign-off's extraction (maximum RC at the slow corner, minimum
# at the fast one; RC_SCALE_SLOW and RC_SCALE_FAST, as flow/layer_rc.tcl).
proc extract_routed {odb} {
  set spef [file rootname $odb].spef
  exec env EXTRACT_DB=$odb EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_splash -no_init \
    -threads $::env(NUM_CORES) flow/extract.tcl > [file rootname $odb]_extract.log 2>@1
  foreach corner {slow fast} {
    set scale $::env(RC_SCALE_[string toupper $corner])
    set scaled [file rootname $odb]_$corner.spef
    set in [open $spef r]
    set out [open $scaled w]
    set units 0
    while {[gets $in line] >= 0} {
      if {$line eq "*C_UNIT 1 PF"} {
        set line "*C_UNIT $scale PF"
        incr units
      }
      puts $out $line
    }
    close $in
    close $out
    if {$units != 1} {
      error "eco: $spef holds $units lines '*C_UNIT 1 PF', not one"
    }
    puts "eco: $corner corner reads $scaled, capacitance unit $scale pF"
    read_spef -corner $corner $scaled
  }
}

# Report what the repair is held to
proc report_repair_state {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Keep the platform's unusable cells out of the repair
set_dont_use $::env(DONT_USE_CELLS)

# Read the tree's latencies
# The port budgets count from the mean clock arrival once the tree is
# built, and every clock is propagated.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Give the repair an estimate for the nets that it makes
# The extraction annotates only the routed nets. Without an estimate source
# release 1.0's repair warned EST-0027 (wire load models, none here), sized
# its new buffers against pin loads alone, and every rebuffering stopped on
# RSZ-0075 (makeBufferedNet failed), since the resizer builds a buffered net
# only from a placement or global-route estimate. With the placement
# estimate, on the same routed database, it rebuffered and reached +0.027 ns
# on its own figures, but the routed result read -2.240 ns: a long-wire
# buffer that it put 349 um from its driver across the south stack
# (wire18164, from _70412_) was reached by a route of about 1.3 mm (0.24 pF,
# 4.22 ns slew), since a Steiner tree does not go round the macros. So the
# block is routed globally first, as the global-route stage does, and its
# estimate made under the extraction: every routed net is timed on its
# extracted wires, and each net that the repair splits, adds or moves is
# estimated again from the global router's route of it, which goes round
# the macros, at the corner's own wire values (flow/layer_rc.tcl).
source flow/fastroute.tcl
global_route -congestion_iterations 30 -congestion_report_iter_step 10 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_estimate.rpt
estimate_parasitics -global_routing
extract_routed $::env(RESULTS_DIR)/5_2_route.odb
report_repair_state "before repair"
set before [cell_masters]

# Repair on the routed layout
# Long nets driven by size-1 gates still within the slew limit (2.0 to 2.5 ns)
# cost about 2 ns a stage, and six of them in a row made the worst setup miss
# of the wide grid (the compare tree of event_a_low's collar, -2.49 ns), so
# design repair keeps slews 40% inside the limit.
# The hold margin is wider than the tree stage's 0.03 ns, which left no
# margin at sign-off on a block of this kit.
# Fillers are placed after this stage, so the rows hold only logic here.
# The resizer updates the global route of each net that it changes itself,
# so the incremental route is opened only around legalisation, as in the
# global-route stage.
set hold_margin 0.05
repair_design -slew_margin 40 -verbose
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
report_repair_state "after repair, on the estimate of the changed nets"
global_route -start_incremental
set after [cell_masters]

# List the changes
set touched {}
set added 0
set resized 0
dict for {name master} $after {
  if {![dict exists $before $name]} {
    puts "eco: added $name ($master)"
    lappend touched $name
    incr added
  } elseif {[dict get $before $name] ne $master} {
    puts "eco: resized $name from [dict get $before $name] to $master"
    lappend touched $name
    incr resized
  }
}
set removed 0
dict for {name master} $before {
  if {![dict exists $after $name]} {
    puts "eco: removed $name ($master)"
    incr removed
  }
}
puts "eco: $added cells added, $resized resized, $removed removed"

# Legalise the changed cells
# Locking the rest left a new cell overlapping its neighbour, so every
# cell may move, and each cell that moved joins the changed ones.
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    if {$name ni $touched} {
      lappend touched $name
      incr moved
    }
  }
}
puts "eco: $moved more cells moved by legalisation"
check_placement

# Route every signal net again
# A reroute of the changed nets alone kept every other wire fixed and worked
# on a few tiles at a time: on the first columns grid its first iteration
# took 32 minutes on two of its eight threads, and eight iterations left
# 1,073 violations. The router also drops a segment of some wires that it
# reads back (DRT-1010 on 41 nets, each ending in an extended point), and a
# short that its own iterations left stays unless a net of it is routed
# again. So every signal wire is removed and the block is routed again.
# From the global router's incremental update of the guides, the wide grid's
# first iteration left 24,065 violations after 21.5 minutes and 72 minutes
# of CPU time, against the routing stage's 16,455 after 3.6 and 26, and it
# took three iterations to get to 9,396; the repair had moved 2,349 cells.
# So the guides are made again as the global route stage makes them, with
# pin access found again for the moved cells and every net routed with the
# stage's congestion iterations.
global_route -end_incremental
set removed_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
    incr removed_wires
  }
}
puts "eco: [llength $touched] cells changed or moved, $removed_wires nets to route again"
# The arguments are the global route stage's (GLOBAL_ROUTE_ARGS in
# flow/config.mk), which ORFS clears from this stage's environment.
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 10 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
# Route in a process of its own
# In this session the antenna repair after routing stopped the tool on an
# assertion in the global router (removeWireUsage, from repair_antennas'
# update of the routes), once the guides had been made again here; the
# routing stage, which reads its guides from a file, repairs antennas
# without it. So the database with its guides is written, and
# flow/eco_route.tcl routes it, repairs the antennas and places the
# fillers in a process of its own, as the routing and fill stages do.
set guides $::env(RESULTS_DIR)/5_3_eco_guides.odb
set routed $::env(RESULTS_DIR)/5_3_eco_routed.odb
write_db $guides
puts "eco: routing $guides in its own process, log $::env(LOG_DIR)/5_3_eco_route.log"
exec env ECO_GUIDES_DB=$guides ECO_ROUTED_DB=$routed \
  $::env(OPENROAD_EXE) -exit -no_splash -no_init -threads $::env(NUM_CORES) flow/eco_route.tcl \
  > $::env(LOG_DIR)/5_3_eco_route.log 2>@1
if {[catch {exec grep {^eco_route:} $::env(LOG_DIR)/5_3_eco_route.log} lines]} {
  error "eco: the routing process wrote no result line"
}
puts $lines

# Judge the result on the new wires
# This session's netlist lacks the antenna diodes and the fillers that the
# routing process added, so the parasitics of the diodes' pins are not read;
# sign-off times the routed database itself.
extract_routed $routed
report_repair_state "after repair"

# The routed database is the stage's result
# This session's own database has no wires, so it must not be written: the
# routed one takes its place, and the session ends here instead of placing
# the fillers again.
file copy -force $routed $::env(RESULTS_DIR)/5_3_fillcell.odb
puts "eco: $routed written as 5_3_fillcell.odb"
exit
