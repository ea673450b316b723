# Clock cells with their locations

foreach name {CELLS_DB CELLS_CSV} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "clock_cells: FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(CELLS_DB)]} {
  puts "clock_cells: FAIL missing input $::env(CELLS_DB)"
  exit 1
}
if {[catch {read_db $::env(CELLS_DB)} message]} {
  puts "clock_cells: FAIL cannot read $::env(CELLS_DB): $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts "clock_cells: FAIL $::env(CELLS_DB) holds no block"
  exit 1
}
set unit [expr {double([[$block getTech] getDbUnitsPerMicron])}]
puts "clock_cells: read $::env(CELLS_DB)"

# Walk the trees from the clock ports
# Buffers and inverters pass the clock from A to their output, and a clock
# gate from CLK to GCLK. Every other load is a sink.
set cells {}
set seen {}
foreach port {clk tck} {
  set root [$block findNet $port]
  if {$root eq "NULL" || $root eq ""} {
    puts "clock_cells: FAIL no net $port"
    exit 1
  }
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] $port
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set input [[$pin getMTerm] getName]
      if {[string match sg13g2_buf_* $master] && $input eq "A"} {
        set output X
      } elseif {[string match sg13g2_inv_* $master] && $input eq "A"} {
        set output Y
      } elseif {$master eq "sg13g2_slgcp_1" && $input eq "CLK"} {
        set output GCLK
      } else {
        continue
      }

      # Keep the tree builder's dummy loads, whose outputs are open
      set driven [[$inst findITerm $output] getNet]
      if {$driven eq "NULL" || $driven eq ""} {
        dict set cells [$inst getName] [list $inst [$net getName] "" $port]
        continue
      }
      dict set cells [$inst getName] [list $inst [$net getName] [$driven getName] $port]
      lappend nets $driven
    }
  }
}
puts "clock_cells: [dict size $seen] clock nets, [dict size $cells] clock cells"

# Compare with the nets marked as clocks
set marked 0
set outside 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr marked
  if {![dict exists $seen [$net getName]]} {
    incr outside
    puts "clock_cells: clock net [$net getName] is not reached from clk or tck"
  }
}
puts "clock_cells: $marked nets marked as clocks, $outside of them outside the trees"

# Write one line a cell
set stream [open $::env(CELLS_CSV) w]
puts $stream "instance,master,x,y,input_net,output_net,port"
dict for {name entry} $cells {
  lassign $entry inst input output port
  if {![$inst isPlaced]} {
    puts "clock_cells: FAIL $name is not placed"
    exit 1
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  puts $stream [format "%s,%s,%.3f,%.3f,%s,%s,%s" $name [[$inst getMaster] getName] $x $y $input $output $port]
}
close $stream
puts "clock_cells: wrote $::env(CELLS_CSV)"
