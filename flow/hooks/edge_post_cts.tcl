# Top timing repair on the built tree

# Clock each memory from a buffer beside its registers' leaf
#
# A memory's two clock pins load a leaf as much as fifty registers, which
# slowed the leaf to 490 ps of slew and cut its registers' pulse width. Each
# memory gets a copy of the leaf buffer of its own falling-edge registers,
# driven from the same net, so it is clocked with them but loads its own net.
set block [ord::get_db_block]
set memory_nets [dict create]
foreach entry $::irl_memory_clocks {
  lassign $entry inst pin_name flop
  if { ![dict exists $memory_nets [$inst getName]] } {
    set leaf [[$flop findITerm CLK] getNet]
    foreach iterm [$leaf getITerms] {
      if { [$iterm isOutputSignal] } {
        set leaf_buffer [$iterm getInst]
      }
    }
    set index [dict size $memory_nets]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] memory_clock_buffer_$index]
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    set net [odb::dbNet_create $block memory_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    $buffer setLocation [expr { int($x) }] [expr { int($y) }]
    $buffer setPlacementStatus PLACED
    dict set memory_nets [$inst getName] $net
  }
  [$inst findITerm $pin_name] connect [dict get $memory_nets [$inst getName]]
}
puts "Memory clock buffers beside their leaves: [dict size $memory_nets] for [llength $::irl_memory_clocks] pins"
detailed_placement

# Read the constraints on the built tree
set ::clock_tree_built 1
source $::env(IRL_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the tile's own latency, the clock tree path of its slow and fast views
proc tile_latency { lib_files corner } {
  set tile_lib [lsearch -inline $lib_files *irl_tile_$corner.lib]
  set handle [open $tile_lib]
  set text [read $handle]
  close $handle
  if { ![regexp {timing_type : max_clock_tree_path;\s+timing_sense : positive_unate;\s+cell_rise\(scalar\) \{ values\("([0-9.]+)"\)} $text -> latency] } {
    error "$tile_lib gives the core clock pin no clock tree path"
  }
  return [expr { $latency * 1e-12 }]
}
set tile_latency [dict create slow [tile_latency $::env(SLOW_LIB_FILES) slow] fast [tile_latency $::env(FAST_LIB_FILES) fast]]

# Align each tile's registers with the top's
#
# Port budgets count from the register nearest the mean clock arrival, at the
# top as in the tile, so each tile's clock pin must lead that register by the
# tile's own latency. The tree builder leaves delay buffers in front of the
# pin to balance it against the registers. They come off, and buffers go back
# on while each brings the pin nearer its targets at both corners.
proc pin_latency { pin clock corner } {
  # A block's clock pin keeps no arrivals, so read its driver's and search first
  if { [get_property $pin direction] eq "input" } {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $arrival $clock $corner]
}
# The buffer that drives a pin's net, by name; remove_buffers with no name
# would strip every buffer in the design
proc pin_driver { pin } {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set name [get_full_name [get_cells -of_objects $driver]]
  if { $name eq "" } {
    error "no driver of [get_full_name $pin]"
  }
  return $name
}
proc alignment_error { pin target } {
  set worst 0
  dict for {corner time} $target {
    set worst [expr { max($worst, abs([pin_latency $pin core_clk $corner] - $time)) }]
  }
  return $worst
}
set reference [lindex [at_mean_arrival core_clk] 3]
set target [dict create]
foreach corner {slow fast} {
  dict set target $corner [expr { [pin_latency $reference core_clk $corner] - [dict get $tile_latency $corner] }]
  puts [format "Tile clock target at %s %.1f ps: reference %s at %.1f ps, tile latency %.1f ps" $corner \
    [expr { [dict get $target $corner] * 1e12 }] [get_full_name $reference] \
    [expr { [pin_latency $reference core_clk $corner] * 1e12 }] [expr { [dict get $tile_latency $corner] * 1e12 }]]
}
foreach tile [get_cells -hierarchical -filter "ref_name == irl_tile" *] {
  set pin [get_pins -of_objects $tile -filter "lib_pin_name == core_clk"]
  set before [alignment_error $pin $target]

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

  # Put buffers back on while each brings both corners nearer their targets
  set added 0
  set error [alignment_error $pin $target]
  while { $added < 40 } {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_full_name $pin] \
      -buffer_name tile_clock_buffer -net_name tile_clock_net
    estimate_parasitics -placement
    set trial [alignment_error $pin $target]
    if { $trial >= $error } {
      remove_buffers [pin_driver $pin]
      estimate_parasitics -placement
      break
    }
    set error $trial
    incr added
  }
  puts [format "Tile %s: clock pin %.1f ps off its targets before, %.1f ps after, %d delay buffers off, %d buffers on" \
    [get_full_name $tile] [expr { $before * 1e12 }] [expr { $error * 1e12 }] $removed $added]
}

# Balance the domains' trees in test mode
#
# In shift and capture the scan clock reaches every domain through its own
# clock mux. The TAP's tree is about 650 ps shorter than the core's and the
# ring's about 200 ps, so capture paths between them would need hundreds of
# hold buffers, which then lengthen the functional crossings. A string of
# buffers on each short domain's test clock input delays it alone, until its
# registers' mean arrival at the fast corner meets the core's.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
proc domain_mean { latencies domain corner } {
  sta::worst_slack_cmd max
  set times {}
  dict for {pin corners} [dict get $latencies scan_clk] {
    if { [dict exists $latencies $domain $pin] } {
      set vertex [lindex [$pin vertices] 0]
      set arrival [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
      lappend times [dict get $arrival scan_clk $corner]
    }
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}
set core_mean [domain_mean $latencies core_clk fast]
set scan_loads [get_pins -of_objects [get_nets -of_objects [get_ports scan_clk]] -filter "direction == input"]
foreach {domain mux} {tck u_tap_clock_mux ring_clk u_ring_clock_mux} {
  set pin [lsearch -inline -glob [lmap load $scan_loads { get_full_name $load }] $mux*]
  if { $pin eq "" } {
    error "the scan clock reaches no pin of $mux"
  }
  set before [domain_mean $latencies $domain fast]
  set added 0
  set error [expr { abs($core_mean - $before) }]
  while { $added < 80 } {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name test_clock_delay -net_name test_clock_delay_net
    estimate_parasitics -placement
    set trial [expr { abs($core_mean - [domain_mean $latencies $domain fast]) }]
    if { $trial >= $error } {
      remove_buffers [pin_driver [get_pins $pin]]
      estimate_parasitics -placement
      break
    }
    set error $trial
    incr added
  }
  puts [format "Test clock of %s: registers at %.1f ps before, %.1f ps after, core at %.1f ps (fast), %d buffers" \
    $domain [expr { $before * 1e12 }] [expr { [domain_mean $latencies $domain fast] * 1e12 }] \
    [expr { $core_mean * 1e12 }] $added]
}

source [file join [file dirname [info script]] repair_after_tree.tcl]
