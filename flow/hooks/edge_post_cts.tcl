# Top timing repair on the built tree

# Hang each memory on the leaf net of its nearest register
foreach entry $::irl_memory_clocks {
  lassign $entry inst pin_name flop
  set leaf [[$flop findITerm CLK] getNet]
  [$inst findITerm $pin_name] connect $leaf
}
puts "Memory clock pins joined to register leaves: [llength $::irl_memory_clocks]"

# Read the constraints on the built tree
set ::clock_tree_built 1
source $::env(IRL_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the tile's own latency, the clock tree path of its slow view
set tile_lib [lsearch -inline $::env(SLOW_LIB_FILES) *irl_tile_slow.lib]
set handle [open $tile_lib]
set text [read $handle]
close $handle
if { ![regexp {timing_type : max_clock_tree_path;\s+timing_sense : positive_unate;\s+cell_rise\(scalar\) \{ values\("([0-9.]+)"\)} $text -> tile_latency_ps] } {
  error "$tile_lib gives the core clock pin no clock tree path"
}

# Align each tile's registers with the top's
#
# Port budgets count from the register nearest the mean clock arrival, at the
# top as in the tile, so each tile's clock pin must lead that register by the
# tile's own latency. The tree builder leaves delay buffers in front of the
# pin to balance it against the registers. They come off, and buffers go back
# on until the pin is within one step of its target.
proc pin_latency { pin } {
  # A block's clock pin keeps no arrivals, so read its driver's and search first
  if { [get_property $pin direction] eq "input" } {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $arrival core_clk slow]
}
set reference [lindex [at_mean_arrival core_clk] 3]
set target [expr { [pin_latency $reference] - $tile_latency_ps * 1e-12 }]
puts [format "Tile clock target %.1f ps: reference %s at %.1f ps, tile latency %.1f ps" \
  [expr { $target * 1e12 }] [get_full_name $reference] [expr { [pin_latency $reference] * 1e12 }] $tile_latency_ps]
set step 12e-12
foreach tile [get_cells -hierarchical -filter "ref_name == irl_tile" *] {
  set pin [get_pins -of_objects $tile -filter "lib_pin_name == core_clk"]
  set before [pin_latency $pin]

  # Take off the delay buffers that feed this pin alone
  set removed 0
  while { 1 } {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set buffer [get_cells -of_objects $driver]
    if { ![string match delaybuf_* [get_full_name $buffer]] || [llength [get_pins -of_objects $net]] != 2 } {
      break
    }
    remove_buffers [get_full_name $buffer]
    estimate_parasitics -placement
    incr removed
  }

  # Put buffers back on until the pin is within a step of its target
  set added 0
  while { [pin_latency $pin] < $target - $step && $added < 40 } {
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name $net] -load_pins [get_full_name $pin] \
      -buffer_name tile_clock_buffer -net_name tile_clock_net
    estimate_parasitics -placement
    incr added
  }
  puts [format "Tile %s: clock pin %.1f ps before, %.1f ps after, %d delay buffers off, %d buffers on" \
    [get_full_name $tile] [expr { $before * 1e12 }] [expr { [pin_latency $pin] * 1e12 }] $removed $added]
}

source [file join [file dirname [info script]] repair_after_tree.tcl]
