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

# Strings of clock buffers
#
# Each string is sized from the delay of its first buffer and then tried one
# longer or shorter. Every string is worked at once, because each timing
# update after an edit takes about half a minute here.
proc pin_latency { pin clock corner } {
  # A block's clock pin keeps no arrivals, so read its driver's
  if { [get_property $pin direction] eq "input" } {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $arrival $clock $corner]
}

# The cell that drives a pin's net, by name; remove_buffers with no name
# would strip every buffer in the design
proc pin_driver { pin } {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set name [get_full_name [get_cells -of_objects $driver]]
  if { $name eq "" } {
    error "no driver of [get_full_name $pin]"
  }
  return $name
}

proc update_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Lengthen or shorten the string of buffers in front of a pin
proc add_buffers { pin cell name count } {
  for { set index 0 } { $index < $count } { incr index } {
    insert_buffer -buffer_cell $cell -load_pins [get_full_name $pin] -buffer_name $name -net_name ${name}_net
  }
}
proc drop_buffers { pin name count } {
  for { set index 0 } { $index < $count } { incr index } {
    set driver [pin_driver $pin]
    if { ![string match ${name}* $driver] } {
      error "[get_full_name $pin] is driven by $driver, not by a buffer of its string"
    }
    remove_buffers $driver
  }
}

# Fit a string of buffers in front of each pin
#
# deficit_proc gives the delay still missing at a pin, error_proc how far the
# pin is from its targets; both read the timing as it stands.
proc fit_strings { pins cell name deficit_proc error_proc } {
  set count [dict create]
  set step [dict create]
  set deficit [dict create]
  dict for {key pin} $pins {
    dict set count $key 0
    dict set deficit $key [$deficit_proc $key $pin]
  }
  dict for {key pin} $pins {
    if { [dict get $deficit $key] > 0 } {
      add_buffers $pin $cell $name 1
      dict set count $key 1
    }
  }
  update_timing

  # Size each string from its first buffer
  dict for {key pin} $pins {
    if { [dict get $count $key] == 0 } {
      continue
    }
    set delay [expr { [dict get $deficit $key] - [$deficit_proc $key $pin] }]
    if { $delay <= 0 } {
      error "a $cell in front of [get_full_name $pin] added no delay"
    }
    dict set step $key $delay
  }
  dict for {key delay} $step {
    set wanted [expr { max(1, round([dict get $deficit $key] / $delay)) }]
    add_buffers [dict get $pins $key] $cell $name [expr { $wanted - 1 }]
    dict set count $key $wanted
  }
  update_timing

  # Try one buffer more or less where that may be nearer
  set tried [dict create]
  dict for {key delay} $step {
    set pin [dict get $pins $key]
    set left [$deficit_proc $key $pin]
    set error [$error_proc $key $pin]
    if { $left > 0.3 * $delay } {
      dict set tried $key [list 1 $error]
    } elseif { $left < -0.3 * $delay && [dict get $count $key] > 1 } {
      dict set tried $key [list -1 $error]
    }
  }
  dict for {key change} $tried {
    if { [lindex $change 0] > 0 } {
      add_buffers [dict get $pins $key] $cell $name 1
    } else {
      drop_buffers [dict get $pins $key] $name 1
    }
  }
  if { [dict size $tried] } {
    update_timing
    set worse [dict create]
    dict for {key change} $tried {
      lassign $change delta error
      if { [$error_proc $key [dict get $pins $key]] >= $error } {
        dict set worse $key $delta
      } else {
        dict incr count $key $delta
      }
    }
    set undone [dict size $worse]
    dict for {key delta} $worse {
      if { $delta > 0 } {
        drop_buffers [dict get $pins $key] $name 1
      } else {
        add_buffers [dict get $pins $key] $cell $name 1
      }
    }
    if { $undone } {
      update_timing
    }
  }
  return $count
}

# Align each tile's registers with the top's
#
# Port budgets count from the register nearest the mean clock arrival, at the
# top as in the tile, so each tile's clock pin must lead that register by the
# tile's own latency. The tree builder leaves delay buffers in front of the
# pin to balance it against the registers. They come off, and a string of
# buffers goes on instead.
update_timing
set reference [lindex [at_mean_arrival core_clk] 3]
set ::tile_target [dict create]
foreach corner {slow fast} {
  dict set ::tile_target $corner [expr { [pin_latency $reference core_clk $corner] - [dict get $tile_latency $corner] }]
  puts [format "Tile clock target at %s %.1f ps: reference %s at %.1f ps, tile latency %.1f ps" $corner \
    [expr { [dict get $::tile_target $corner] * 1e12 }] [get_full_name $reference] \
    [expr { [pin_latency $reference core_clk $corner] * 1e12 }] [expr { [dict get $tile_latency $corner] * 1e12 }]]
}
proc tile_deficit { tile pin } {
  return [expr { [dict get $::tile_target slow] - [pin_latency $pin core_clk slow] }]
}
proc tile_error { tile pin } {
  set worst 0
  dict for {corner time} $::tile_target {
    set worst [expr { max($worst, abs([pin_latency $pin core_clk $corner] - $time)) }]
  }
  return $worst
}

# Take off the delay buffers that feed each tile's pin alone
set tile_pins [dict create]
set before [dict create]
set removed [dict create]
foreach tile [get_cells -hierarchical -filter "ref_name == irl_tile" *] {
  set pin [get_pins -of_objects $tile -filter "lib_pin_name == core_clk"]
  dict set tile_pins [get_full_name $tile] $pin
  dict set before [get_full_name $tile] [tile_error $tile $pin]
  dict set removed [get_full_name $tile] 0
}
dict for {tile pin} $tile_pins {
  while { 1 } {
    set net [get_nets -of_objects $pin]
    set driver [pin_driver $pin]
    if { ![string match delaybuf_* $driver] || [llength [get_pins -of_objects $net]] != 2 } {
      break
    }
    remove_buffers $driver
    dict incr removed $tile
  }
}
update_timing

# Put the strings on
set added [fit_strings $tile_pins BUFx4_ASAP7_75t_L tile_clock_buffer tile_deficit tile_error]
dict for {tile pin} $tile_pins {
  puts [format "Tile %s: clock pin %.1f ps off its targets before, %.1f ps after, %d delay buffers off, %d buffers on" \
    $tile [expr { [dict get $before $tile] * 1e12 }] [expr { [tile_error $tile $pin] * 1e12 }] \
    [dict get $removed $tile] [dict get $added $tile]]
}

# Balance the domains' trees in test mode
#
# In shift and capture the scan clock reaches every domain through its own
# clock mux. The TAP's tree is about 650 ps shorter than the core's and the
# ring's about 200 ps, so capture paths between them would need hundreds of
# hold buffers, which then lengthen the functional crossings. A string of
# buffers on each short domain's test clock input delays it alone, until its
# registers' mean arrival at the fast corner meets the core's.
set ::test_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
proc domain_mean { domain corner } {
  set times {}
  dict for {pin corners} [dict get $::test_latencies scan_clk] {
    if { [dict exists $::test_latencies $domain $pin] } {
      set vertex [lindex [$pin vertices] 0]
      set arrival [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
      lappend times [dict get $arrival scan_clk $corner]
    }
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}
set ::core_test_mean [domain_mean core_clk fast]
proc domain_deficit { domain pin } {
  return [expr { $::core_test_mean - [domain_mean $domain fast] }]
}
proc domain_error { domain pin } {
  return [expr { abs([domain_deficit $domain $pin]) }]
}
set scan_net [[[ord::get_db_block] findBTerm scan_clk] getNet]
set scan_loads [get_pins -of_objects [get_nets [$scan_net getName]] -filter "direction == input"]
set mux_pins [dict create]
set before [dict create]
foreach {domain mux} {tck u_tap_clock_mux ring_clk u_ring_clock_mux} {
  set pin [lsearch -inline -glob [lmap load $scan_loads { get_full_name $load }] $mux*]
  if { $pin eq "" } {
    error "the scan clock reaches no pin of $mux"
  }
  dict set mux_pins $domain [get_pins $pin]
  dict set before $domain [domain_mean $domain fast]
}
set added [fit_strings $mux_pins BUFx2_ASAP7_75t_R test_clock_delay domain_deficit domain_error]
dict for {domain pin} $mux_pins {
  puts [format "Test clock of %s: registers at %.1f ps before, %.1f ps after, core at %.1f ps (fast), %d buffers" \
    $domain [expr { [dict get $before $domain] * 1e12 }] [expr { [domain_mean $domain fast] * 1e12 }] \
    [expr { $::core_test_mean * 1e12 }] [dict get $added $domain]]
}

source [file join [file dirname [info script]] repair_after_tree.tcl]
