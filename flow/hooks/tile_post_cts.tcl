# Tile clock balancing after the tree

source [file join [file dirname [info script]] seam_flops.tcl]

# Time the built tree with placement's constraints
#
# The constraints are read again only once, by the repair below: OpenSTA
# crashes after an input delay with a reference pin is replaced, and after the
# tree every port budget has one.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc update_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Mean latency of a set of register clock pins at a corner
proc mean_latency { pins clock corner } {
  set times {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    lappend times [dict get $arrival $clock $corner]
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

proc clock_pins { clock } {
  return [dict keys [dict get [::clock_arrival::latencies] $clock]]
}

proc driver_of { net_name } {
  return [get_cells -of_objects [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]]
}

proc ps { seconds } {
  return [format %.1f [expr { $seconds * 1e12 }]]
}

# Bring the seam flops to the mean arrival
#
# The clock pin is on the fabric edge and the seam flops sit in the rows at
# the far edge, so their leaves are the latest of the tree, about 30 ps after
# the mean in the second routed tile. The port budgets count from the mean,
# so hold repair then put delay in front of every seam input, which cost the
# same paths their setup. The tree builder also put a string of delay
# buffers in front of the ungated registers' tree, which holds every seam
# flop, to balance it against the clock gates' trees, and that string ended
# too long. Its buffers come off one at a time while that brings the seam
# flops nearer the mean at the worse of the two corners.
set ::seam_clock_pins {}
foreach flop [seam_flops] {
  lappend ::seam_clock_pins [get_pins [[lindex $flop 0] getName]/CLK]
}
set ::core_pins [clock_pins core_clk]
set seam_clock_pins $::seam_clock_pins
set core_pins $::core_pins
set regs_root [get_cells clkbuf_regs_0_core_clk]
proc seam_lag {} {
  set worst 0.0
  foreach corner {slow fast} {
    set lag [expr { [mean_latency $::seam_clock_pins core_clk $corner] - [mean_latency $::core_pins core_clk $corner] }]
    set worst [expr { max($worst, abs($lag)) }]
  }
  return $worst
}
set removed 0
set lag [seam_lag]
while { 1 } {
  set root_input [get_pins [get_full_name $regs_root]/A]
  set driver [get_cells -quiet -of_objects [get_pins -of_objects [get_nets -of_objects $root_input] -filter "direction == output"]]
  if { $driver eq "" || ![string match delaybuf_* [get_full_name $driver]] } {
    break
  }
  set name [get_full_name $driver]
  set master [get_property $driver ref_name]
  remove_buffers $name
  update_timing
  set new_lag [seam_lag]
  if { $new_lag >= $lag } {
    # Put the buffer back and stop
    insert_buffer -buffer_cell $master -load_pins [get_pins [get_full_name $regs_root]/A] -buffer_name $name -net_name ${name}_net
    update_timing
    break
  }
  puts "Seam clock: $name off, seam flops [ps $new_lag] ps from the mean at the worse corner, [ps $lag] before"
  set lag $new_lag
  incr removed
}
foreach corner {slow fast} {
  puts "Seam flops at $corner: [ps [mean_latency $seam_clock_pins core_clk $corner]] ps, core registers at [ps [mean_latency $core_pins core_clk $corner]] ps, $removed delay buffers off"
}

# Give the ring tree the core tree's insertion delay
#
# In shift and capture both clock pins carry the scan clock, and the top
# clocks them together, so the ring's registers must arrive with the core's.
# Buffers go in one at a time at the ring tree's root until its mean arrival
# at the slow corner is nearest the core's.
set ring_pins [clock_pins ring_clk]
proc ring_port_net {} {
  return [get_nets [[[[ord::get_db_block] findBTerm ring_clk] getNet] getName]]
}
set added 0
set gap [expr { [mean_latency $core_pins core_clk slow] - [mean_latency $ring_pins ring_clk slow] }]
puts "Ring tree: [ps $gap] ps short of the core tree at the slow corner"
while { $gap > 0 } {
  set loads [get_pins -of_objects [ring_port_net] -filter "direction == input"]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $loads -buffer_name ring_clock_delay -net_name ring_clock_delay_net
  incr added
  update_timing
  set left [expr { [mean_latency $core_pins core_clk slow] - [mean_latency $ring_pins ring_clk slow] }]
  if { $left < 0 && -$left > $gap } {
    remove_buffers [get_full_name [get_cells -of_objects [get_pins -of_objects [ring_port_net] -filter "direction == input"]]]
    incr added -1
    update_timing
    break
  }
  set gap $left
}
foreach corner {slow fast} {
  puts "Ring registers at $corner: [ps [mean_latency $ring_pins ring_clk $corner]] ps, core registers [ps [mean_latency $core_pins core_clk $corner]] ps, $added buffers"
}
# Delay each scan input by one delay cell
#
# The chain heads can sit on the latest leaves, and hold repair on the built
# tree did not buffer the scan input ports: it stopped at -5.1 ps on one and
# spent the rest of its buffer allowance there. Shift allows 3 ns on these
# inputs, so a fixed delay costs nothing.
set index 0
foreach port [get_ports scan_in*] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $loads \
    -buffer_name scan_in_delay_$index -net_name scan_in_delay_net_$index
  incr index
}
puts "Scan inputs: $index delay cells"
detailed_placement

source [file join [file dirname [info script]] repair_after_tree.tcl]
