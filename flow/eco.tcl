# Repair after routing
# The stage repairs in rounds. The first runs in the flow's own session on
# the routed database. Its new routes among the kept wires can read worse
# than the estimate that it repaired on (release 1.2: +0.033 ns on the
# estimate, -0.619 ns routed, since the rerouted nets around the 813 cells
# that legalisation moved grew by up to half their capacitance), so while
# the routed result misses, a further round repairs it again on its own
# extraction, in a process of its own (flow/eco_again.tcl), at most three
# rounds in all.

set block [ord::get_db_block]
if {[info exists ::env(ECO_ROUND)]} {
  set round $::env(ECO_ROUND)
  set input $::env(RESULTS_DIR)/$::env(ECO_INPUT)
  set tag eco$round
} else {
  set round 1
  set input $::env(RESULTS_DIR)/5_2_route.odb
  set tag eco
}
set rounds 3
puts "eco: round $round of at most $rounds, on $input"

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

# List the signal nets that have detailed wires
proc routed_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { lappend names [$net getName] }
  }
  return $names
}

# Report what the repair is held to
proc report_repair_state {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Whether the timing meets every limit that the repair is held to
# Setup and hold at every corner, and no slew, capacitance or fanout
# violation. It prints one line that the first round reads.
# The timer counts an antenna diode as a load, and sign-off does not, so
# fanout is counted here without the diodes, against the kit's default
# limit of 8. Counted by the timer, one clock net with eight loads and a
# diode (clk_quadrant_NW) made every round of the first run with the
# compare box miss, and two rounds ran for it alone.
proc fanout_violations {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads > 8} {
      incr count
    }
  }
  return $count
}

proc repair_verdict {round} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set fanouts [fanout_violations]
  set met [expr {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0 && $fanouts == 0}]
  puts [format "eco_verdict: round %d %s setup %.3f hold %.3f slew %d capacitance %d fanout %d" \
    $round [expr {$met ? "met" : "missed"}] [expr {$setup * 1e9}] [expr {$hold * 1e9}] $slews $caps $fanouts]
  return $met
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
# A later round estimates its changed nets from the placement instead: on
# the routed database of a round before, the global router's route of a
# routed net comes from its guides, and the resizer stopped on one whose
# route missed a pin when it tried to buffer it (RSZ-0074 on release 1.2's
# repaired database, nets net6401 and _24989_: a route to 2 pins, expected
# 3; routing the net again, with or without its wires, gave the same
# route). A later round only resizes and swaps pins for setup, so the
# estimate serves the few nets that design and hold repair buffer, and the
# incremental route is opened before the repair so that it routes every
# net that the round changes.
source flow/fastroute.tcl
global_route -congestion_iterations 30 -congestion_report_iter_step 10 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_${tag}_estimate.rpt
if {$round == 1} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
extract_routed $input
report_repair_state "before repair"
set before [cell_masters]
set wired_start [llength [routed_nets]]
set net_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set signature {}
  foreach term [$net getITerms] {
    lappend signature [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  dict set net_pins [$net getName] [lsort $signature]
}

# Repair on the routed layout
# Long nets driven by size-1 gates still within the slew limit (2.0 to 2.5 ns)
# cost about 2 ns a stage, and six of them in a row made the worst setup miss
# of the wide grid (the compare tree of event_a_low's collar, -2.49 ns), so
# design repair keeps slews 40% inside the limit.
# The hold margin is wider than the tree stage's 0.03 ns, which left no
# margin at sign-off on a block of this kit.
# The capacitance margin keeps each pin 10% inside its limit: release 1.2's
# first round left event_a_low.dout_q[19]'s output at 301.9 fF (limit
# 300) once its net was extracted.
# The first round's rows hold only logic, since fillers are placed after
# this stage; a later round starts from a filled database, and
# flow/eco_again.tcl removes the fillers first.
# In the first round the resizer updates the global route of each net that
# it changes itself, so the incremental route is opened only around
# legalisation, as in the global-route stage; a later round opens it before
# the repair (above).
# Setup margin
# The estimate of a net that the repair changes reads lower than its new
# detailed route: on release 1.3's routed database the first round
# resized u_waveform's _64362_ (nor3_1 to nor3_2) on the path to
# bin_hit[5], and estimated the three nets at that gate at 0.014, 0.013
# and 0.014 pF, which routed at 0.022, 0.022 and 0.017 pF; the path read
# +0.043 ns on the estimate (a session that repeated the round's repair)
# and -0.197 ns routed. Wider margins did not cover it: at 0.3 ns in the
# first round and 0.2 ns after, each round changed more nets, legalisation
# moved more of their neighbours, and the routed result was worse at each
# round tried (-0.245 against -0.197 ns after the first round, -0.216
# against -0.168 ns for a second round on release 1.3's first), run record
# "Setup margins in the repair stage". So every round repairs setup to
# 0.02 ns, as release 1.3's did.
set hold_margin 0.05
set setup_margin 0.02
if {$round == 1} {
  set setup_moves {}
} else {
  set setup_moves {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
  global_route -start_incremental
}
puts "eco: setup margin $setup_margin ns, hold margin $hold_margin ns"

# Repair, passing over nets without a whole global route
# The global router's route of a routed net comes from its guides, and one
# that misses a pin stops the resizer when it tries to buffer that net
# (RSZ-0074; release 1.2's later rounds, and the first round of the
# wire-length run on net _18024_: a route to 1 pin, expected 2). Such a
# net is held as it is (set_dont_touch) and the command runs again, so the
# repair goes on over every other net. The nets are freed again after the
# repair and listed in the log.
set ::eco_held_nets {}

# Hold the port nets that cross a column
# Their wire runs over a grid column, where no row lies under it, and the
# first round of the compare-box run put hold buffers on six hit nets that
# legalisation then placed in CH1W and CH2W, up to 420 um off the band. A
# hold buffer on such a path goes after the port's edge buffer instead.
set port_nets {}
foreach port [$block getBTerms] {
  if {[string match hit_* [$port getName]] || [string match res_* [$port getName]]} {
    lappend port_nets [[$port getNet] getName]
  }
}
set_dont_touch [get_nets $port_nets]
proc repair_around_broken_routes {args} {
  for {set attempt 1} {$attempt <= 20} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {{*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$message ne "RSZ-0074" ||
        ![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} $log -> net_name]} {
      error $message
    }
    set net [get_nets -quiet $net_name]
    if {$net eq "" || [lsearch -exact $::eco_held_nets $net_name] >= 0} {
      error $message
    }
    puts "eco: $net_name has no whole global route, held as it is, [lindex $args 0] again"
    set_dont_touch $net
    lappend ::eco_held_nets $net_name
  }
  error "eco: more than 20 nets without a whole global route"
}
repair_around_broken_routes repair_design -slew_margin 40 -cap_margin 10 -verbose
repair_around_broken_routes repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_moves -verbose
repair_around_broken_routes repair_timing -hold -hold_margin $hold_margin -verbose
if {[llength $::eco_held_nets]} {
  unset_dont_touch [get_nets $::eco_held_nets]
}
unset_dont_touch [get_nets $port_nets]
puts "eco: [llength $::eco_held_nets] nets held for want of a whole global route: $::eco_held_nets"
report_repair_state "after repair, on the estimate of the changed nets"
if {$round == 1} {
  global_route -start_incremental
}

# Bring late macro clocks ahead of their output registers
# The tree stage sets each macro's leaf ahead of its output registers on
# the placement's estimate, and routing moved some of them by up to
# 0.13 ns: in the first routed run of the gate clones event_a_high's A_CLK
# came 0.064 ns after its registers at the slow corner. A macro that leads
# its registers by less than 0.03 ns on the routed extraction has its lead
# trimmed below its head, as the tree stage trims it. Trim buffers between
# the head and the leaf are taken out from the leaf's end, and the leaf is
# sized among buf_2, buf_4 and buf_8. The head is kept, because a leaf hung
# on the head's input would leave the head without a load and put the long
# wire back on a tree net.
# Each choice is timed on the routed extraction of the unchanged nets and
# an estimate of the leaf's two nets. The smallest lead of at least 0.03 ns
# with a clock slew of at most 0.12 ns at the macro is kept, since the
# macros are the earliest clock pins and a larger lead widens the skew. A
# macro that no choice brings to 0.03 ns takes its earliest choice and is
# listed, since only the tree stage can hang its head higher.
# This makes only a macro clock earlier, which adds hold slack at the
# macro's inputs and setup slack on its read path, so it may follow the
# hold repair; the routed verdict below judges the setup of the macro's
# inputs.
set lead_floor 0.03
set slew_limit 0.12
proc macro_lead {macro} {
  set first 1e9
  foreach pin [$macro getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {[[$load getMTerm] getName] ne "D" || $clock eq "NULL" || $clock eq ""} continue
      set arrival [get_property [get_pins [[$load getInst] getName]/CLK] arrival_max_rise]
      set first [expr {min($first, $arrival)}]
    }
  }
  if {$first >= 1e9} {
    return {}
  }
  return [expr {$first - [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]}]
}

# Estimate nets that a trim changed
# The timer takes a new estimate only into delays that a netlist change has
# already marked for update, so the estimate must follow the change before
# the next timing query.
proc estimate_changed_nets {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# Head of a macro's leaf and the trim buffers between them
# Returns {head trims reason}, with the trims from the head down and an
# empty reason when the leaf hangs below its head in one chain.
proc head_trims {macro} {
  set block [ord::get_db_block]
  set head [$block findInst [string map {. _ / _} [$macro getName]]_clk_head_buffer]
  if {$head eq "NULL"} {
    return [list {} {} "it has no head buffer"]
  }
  set driver [[[$macro findITerm A_CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || $driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
    return [list $head {} "its A_CLK is driven by no buffer"]
  }
  set trims {}
  set feed [[[$driver getInst] findITerm A] getNet]
  while {1} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return [list $head {} "its leaf is not below [$head getName]"]
    }
    set inst [$driver getInst]
    set loads [llength [lmap term [$feed getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
    if {$loads != 1} {
      return [list $head {} "[$feed getName] below its head has $loads loads"]
    }
    if {$inst eq $head} {
      return [list $head $trims ""]
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [list $head {} "[$inst getName] stands between its head and its leaf"]
    }
    set trims [linsert $trims 0 $inst]
    set feed [[$inst findITerm A] getNet]
  }
}

set trimmed 0
set short 0
if {$round == 1} {
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set name [$macro getName]
    set lead [macro_lead $macro]
    if {$lead eq "" || $lead >= $lead_floor} continue
    lassign [head_trims $macro] head trims reason
    if {$reason ne ""} {
      puts [format "eco: %s leads its output registers by %.3f ns, and %s, so it is left as it is" $name $lead $reason]
      incr short
      continue
    }
    set leaf [[[[$macro findITerm A_CLK] getNet] getFirstOutput] getInst]
    set leaf_net [[$leaf findITerm X] getNet]
    set feeds [list [[$head findITerm X] getNet]]
    foreach trim $trims {
      lappend feeds [[$trim findITerm X] getNet]
    }
    set count [llength $trims]
    set original [[$leaf getMaster] getName]
    puts [format "eco: %s leads its output registers by %.3f ns, below its head %s (%s) on %s, with %d trim %s and its leaf %s (%s)" \
      $name $lead [$head getName] [[$head getMaster] getName] [[[$head findITerm A] getNet] getName] \
      $count [expr {$count == 1 ? "buffer" : "buffers"}] [$leaf getName] $original]

    # Time every choice below the head
    set options {}
    for {set keep $count} {$keep >= 0} {incr keep -1} {
      foreach master_name {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
        if {$keep == $count && $master_name eq $original} continue
        if {$keep < $count} {
          [[lindex $trims $keep] findITerm A] disconnect
          [$leaf findITerm A] connect [lindex $feeds $keep]
        }
        replace_cell [$leaf getName] $master_name
        estimate_changed_nets [list [lindex $feeds $keep] $leaf_net]
        set option_lead [macro_lead $macro]
        set slew [get_property [get_pins $name/A_CLK] slew_max]
        lappend options [list $option_lead $keep $master_name $slew]
        puts [format "eco: %s with %d of %d trim buffers and a %s leaf: lead %.3f ns, clock slew %.3f ns" \
          $name $keep $count $master_name $option_lead $slew]
        if {$keep < $count} {
          [$leaf findITerm A] connect [lindex $feeds end]
          [[lindex $trims $keep] findITerm A] connect [lindex $feeds $keep]
        }
      }
    }
    replace_cell [$leaf getName] $original

    # Keep the smallest lead that reaches the floor
    set fitting {}
    set earliest {}
    foreach option $options {
      lassign $option option_lead keep master_name slew
      if {$slew > $slew_limit} continue
      if {$option_lead >= $lead_floor} {
        lappend fitting $option
      }
      lappend earliest $option
    }
    if {[llength $fitting]} {
      set choice [lindex [lsort -real -index 0 $fitting] 0]
    } elseif {[llength $earliest] && [lindex [lsort -real -decreasing -index 0 $earliest] 0 0] > $lead} {
      set choice [lindex [lsort -real -decreasing -index 0 $earliest] 0]
    } else {
      puts [format "eco: %s has no choice below its head that makes it earlier, so it is left as it is" $name]
      estimate_changed_nets [list [lindex $feeds end] $leaf_net]
      incr short
      continue
    }
    lassign $choice option_lead keep master_name slew

    # Apply the choice
    set removed {}
    if {$keep < $count} {
      [$leaf findITerm A] connect [lindex $feeds $keep]
      foreach trim [lrange $trims $keep end] {
        lappend removed [$trim getName]
        odb::dbInst_destroy $trim
      }
      foreach feed [lrange $feeds [expr {$keep + 1}] end] {
        odb::dbNet_destroy $feed
      }
    }
    replace_cell [$leaf getName] $master_name
    estimate_changed_nets [list [lindex $feeds $keep] $leaf_net]
    set new_lead [macro_lead $macro]
    puts [format "eco: %s takes out %s and sizes its leaf from %s to %s, lead %.3f ns and clock slew %.3f ns on the estimate of the leaf's nets" \
      $name [expr {[llength $removed] ? [join $removed ", "] : "no trim buffer"}] \
      $original $master_name $new_lead [get_property [get_pins $name/A_CLK] slew_max]]

    # Check that the head still drives the leaf
    lassign [head_trims $macro] kept_head trims reason
    if {$reason ne "" || $kept_head ne $head} {
      error "eco: $name lost its head in the trim: $reason"
    }
    set remaining [llength $trims]
    puts [format "eco: %s keeps its head %s on %s, which drives its leaf through %d trim %s" $name [$head getName] \
      [[[$head findITerm A] getNet] getName] $remaining [expr {$remaining == 1 ? "buffer" : "buffers"}]]
    incr trimmed
    if {$new_lead < $lead_floor} {
      puts [format "eco: %s still leads by less than %.2f ns, so its head must move up the tree at the tree stage" $name $lead_floor]
      incr short
    }
  }
}
puts "eco: $trimmed [expr {$trimmed == 1 ? "macro lead" : "macro leads"}] trimmed below the heads, $short [expr {$short == 1 ? "macro" : "macros"}] left under $lead_floor ns"

# Buffer macro inputs that stay over their slew limit
# A macro input driven from far away can stay over the macro's limit of
# 0.5952 ns after repair_design: in the run of cfb799c event_a_high's
# A_ADDR[5], driven by a buf_8 about 700 um off, kept 0.60 ns through all
# three rounds, and sign-off read 0.607 ns. Each such pin gets a buffer of
# its own just outside the halo of the macro edge that holds the pin, so
# only a short wire is left at the pin and the long one ends at a cell input,
# whose limit is 2.5 ns.
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set slew_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set unit [[$block getTech] getDbUnitsPerMicron]
set pin_clearance [expr {round(22.0 * $unit)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set slew_buffers 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
  set macro [$block findInst $inst_name]
  if {$macro eq "NULL" || ![[$macro getMaster] isBlock]} continue
  set term [$macro findITerm $pin_name]
  if {$term eq "NULL" || ![$term isInputSignal] || [$term getNet] eq "NULL"} continue
  set net [$term getNet]
  set box [$macro getBBox]
  set pin_box [$term getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
    set y [expr {[$box yMin] - $pin_clearance - $row_height}]
  } else {
    set y [expr {[$box yMax] + $pin_clearance}]
  }
  set name eco_slew_buffer_$slew_buffers
  set buffer [odb::dbInst_create $block $slew_buffer $name]
  set pin_net [odb::dbNet_create $block eco_slew_net_$slew_buffers]
  $pin_net setSigType SIGNAL
  $term disconnect
  $term connect $pin_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $pin_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "eco: %s/%s buffered by %s at (%.1f, %.1f) um, fed from %s" $inst_name $pin_name $name \
    [expr {double($x) / $unit}] [expr {double($y) / $unit}] [$net getName]]
  incr slew_buffers
}
puts "eco: $slew_buffers macro [expr {$slew_buffers == 1 ? "input" : "inputs"}] buffered for slew"
report_check_types -max_slew -violators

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

# Legalise the changed cells, and only the cells around them
# Release 1.1's stage let every cell move (2,349 moved for 251 changes on
# the first columns layout) and then routed every net again; the new routes
# of unchanged nets differed from the ones that the repair was timed on, by
# up to 0.3 pF a net, and the stage's -0.480 ns after its reroute against
# its +0.033 ns estimate came from them. So every cell farther than the
# window from a changed cell is locked while the changed ones are
# legalised, and only the cells within the window may make room. Locking
# every unchanged cell left one overlap on the first columns layout
# (DPL-0033), so the window widens until the placement is legal.
proc lock_outside {names window} {
  set block [ord::get_db_block]
  set bin 20000
  set reach [expr {int(ceil(double($window) / $bin))}]
  set near {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin - $reach}]} {$x <= [$box xMax] / $bin + $reach} {incr x} {
      for {set y [expr {[$box yMin] / $bin - $reach}]} {$y <= [$box yMax] / $bin + $reach} {incr y} {
        dict set near $x,$y 1
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set free 0
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        if {[dict exists $near $x,$y]} { set free 1 }
      }
    }
    if {!$free} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set legal 0
foreach window {20000 60000 200000} {
  set locked [lock_outside $touched $window]
  puts "eco: legalising with cells farther than [expr {$window / 1000}] um from a change locked ([llength $locked] locked)"
  set failed [catch {detailed_placement} message]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {!$failed} {
    set failed [catch {check_placement} message]
  }
  if {!$failed} {
    set legal 1
    break
  }
  puts "eco: not legal at this window: $message"
}
if {!$legal} {
  error "eco: the changed cells could not be legalised"
}
set moved 0
set changed {}
foreach name $touched { dict set changed $name 1 }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    if {![dict exists $changed $name]} {
      dict set changed $name 1
      lappend touched $name
      incr moved
    }
  }
}
puts "eco: $moved more cells moved by legalisation"

# Route again only the nets that changed
# A net is routed again when a pin joined or left it, or when a cell of it
# was added, resized or moved; every other wire stays as the routing stage
# made it and the extraction timed it. The global router's incremental
# update routes the nets that the repair and the legalisation touched and
# removes their detailed wires itself (a trial on the flow's example design
# gcd, routed for the purpose: three moved cells, nine of its 430 wires
# removed at -end_incremental; the same trial showed a plain global_route on
# a routed database routing no net), so the loop below finds most of them already bare. It
# removes what is left of any net that changed by this stage's own record,
# and counts both.
set wired_before [llength [routed_nets]]
global_route -end_incremental
set wired_after [llength [routed_nets]]
set rerouted 0
set dirty_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set signature {}
  foreach term [$net getITerms] {
    lappend signature [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  set name [$net getName]
  set dirty [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $signature]}]
  if {!$dirty} {
    foreach term [$net getITerms] {
      if {[dict exists $changed [[$term getInst] getName]]} {
        set dirty 1
        break
      }
    }
  }
  if {!$dirty} continue
  incr dirty_nets
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
set wired_left [llength [routed_nets]]
puts "eco: [llength $touched] cells changed or moved, $dirty_nets nets changed"
puts "eco: routed nets: $wired_start before repair, $wired_before after it and the legalisation, $wired_after after the incremental global route, $wired_left kept; $rerouted more removed here"
if {$wired_start == 0} {
  error "eco: the routed database has no detailed wires"
}
if {[llength $touched] > 0 && $wired_start - $wired_left == 0} {
  error "eco: cells changed but no wire was removed"
}

# Route in a process of its own
# In this session the antenna repair after routing stopped the tool on an
# assertion in the global router (removeWireUsage, from repair_antennas'
# update of the routes), once the guides had been made again here; the
# routing stage, which reads its guides from a file, repairs antennas
# without it. So the database with its guides is written, and
# flow/eco_route.tcl routes it, repairs the antennas and places the
# fillers in a process of its own, as the routing and fill stages do.
# The detailed router may stop on a pin without an access point (DRT-1231)
# on a net that was not touched, and may drop a segment of a wire that it
# reads back (DRT-1010). Each net that such a line names loses its wire here
# too, and the route is run again, at most three times; a line that names
# no net of the block stops the stage.
proc named_nets {lines} {
  set block [ord::get_db_block]
  set nets {}
  foreach line $lines {
    set found 0
    foreach token [regexp -all -inline {[^\s(),']+} $line] {
      set net [$block findNet $token]
      if {$net eq "NULL"} {
        set slash [string last / $token]
        if {$slash > 0} {
          set term [$block findITerm $token]
          if {$term ne "NULL"} { set net [$term getNet] }
        }
      }
      if {$net ne "NULL" && $net ne ""} {
        dict set nets [$net getName] 1
        set found 1
      }
    }
    if {!$found} {
      error "eco: no net of the block in router line: $line"
    }
  }
  return [dict keys $nets]
}
set guides $::env(RESULTS_DIR)/5_3_${tag}_guides.odb
set routed $::env(RESULTS_DIR)/5_3_${tag}_routed.odb
set route_log $::env(LOG_DIR)/5_3_${tag}_route.log
for {set attempt 1} {1} {incr attempt} {
  write_db $guides
  puts "eco: routing $guides in its own process (attempt $attempt), log $route_log"
  set failed [catch {exec env ECO_TAG=$tag ECO_GUIDES_DB=$guides ECO_ROUTED_DB=$routed \
    $::env(OPENROAD_EXE) -exit -no_splash -no_init -threads $::env(NUM_CORES) flow/eco_route.tcl \
    > $route_log 2>@1} message]
  file copy -force $route_log [file rootname $route_log]_$attempt.log
  set lines {}
  catch {set lines [split [exec grep -E {DRT-(1231|1010)} $route_log] "\n"]}
  if {[llength $lines] == 0} {
    if {$failed} {
      error "eco: the routing process failed: $message"
    }
    break
  }
  set nets [named_nets $lines]
  puts "eco: the router reported [llength $lines] lines of DRT-1231 or DRT-1010 on [llength $nets] nets: [lrange $nets 0 19]"
  if {$attempt >= 3} {
    error "eco: DRT-1231 or DRT-1010 after $attempt routing attempts"
  }
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
  }
}
if {[catch {exec grep {^eco_route:} $route_log} lines]} {
  error "eco: the routing process wrote no result line"
}
puts $lines

# Judge the result on the new wires
# This session's netlist lacks the antenna diodes and the fillers that the
# routing process added, so the parasitics of the diodes' pins are not read;
# sign-off times the routed database itself.
extract_routed $routed
report_repair_state "after repair, round $round"

# List the macros that lead by too little on the new wires
set late 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set lead [macro_lead $macro]
  if {$lead eq "" || $lead >= $lead_floor} continue
  puts [format "eco: %s leads its output registers by %.3f ns on the routed result" [$macro getName] $lead]
  incr late
}
puts "eco: $late [expr {$late == 1 ? "macro leads its" : "macros lead their"}] output registers by less than $lead_floor ns on the routed result"
set met [repair_verdict $round]
if {$round > 1} {
  exit
}

# Repair again while the routed result misses
# Each later round reads the routed database of the round before, with its
# fillers and antenna diodes, in a process of its own (this session's
# database lacks the new wires). Its verdict line decides the next round.
set last $routed
for {set next 2} {!$met && $next <= $rounds} {incr next} {
  set log $::env(LOG_DIR)/5_3_eco${next}.log
  puts "eco: round $next in its own process, log $log"
  if {[catch {exec env ECO_ROUND=$next ECO_INPUT=[file tail $last] \
    $::env(OPENROAD_EXE) -exit -no_splash -no_init -threads $::env(NUM_CORES) flow/eco_again.tcl \
    > $log 2>@1} message]} {
    error "eco: round $next failed: $message"
  }
  if {[catch {exec grep "^eco_verdict: round $next " $log} line]} {
    error "eco: round $next wrote no verdict line"
  }
  puts $line
  set met [string match "* met *" $line]
  set last $::env(RESULTS_DIR)/5_3_eco${next}_routed.odb
}
if {!$met} {
  puts "eco: the routed result still misses after $rounds rounds"
}

# The last routed database is the stage's result
# This session's own database lacks the wires of the changed nets, so it
# must not be written: the routed one takes its place, and the session ends here instead of placing
# the fillers again.
file copy -force $last $::env(RESULTS_DIR)/5_3_fillcell.odb
puts "eco: $last written as 5_3_fillcell.odb"
exit
