# Top timing repair on the built tree

# Clock each memory on its write registers' leaf
#
# Each memory joins the leaf net of the falling-edge register of its own
# wrapper that was nearest its clock pins, so that the memory and its write
# registers share one leaf and the derates up to it cancel. The leaf buffer
# stays at its registers: moved beside the memory, it put its registers 70
# ps after the memory. A copy of the leaf buffer at the memory (the second
# pass) stretched the leaf's input net and put 280 ps between write
# registers of one memory.
set block [ord::get_db_block]
set leaves [dict create]
foreach entry $::irl_memory_clocks {
  lassign $entry inst pin_name flop
  set leaf [[$flop findITerm CLK] getNet]
  [$inst findITerm $pin_name] connect $leaf
  dict set leaves [$leaf getName] 1
}
puts "Memory clock pins on their write registers' leaves: [llength $::irl_memory_clocks] pins on [dict size $leaves] leaves"

# Time the built tree with placement's constraints and the scan clock
#
# The constraints are read again only once, by the repair below: OpenSTA
# crashes after an input delay with a reference pin is replaced, and after the
# tree every port budget has one. The scan clock, dropped for the build, comes
# back so that test-mode arrivals can be read.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_groups -logically_exclusive -group scan_clk -group {core_clk ring_clk tck}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Drive each memory's shared inputs from buffers of its own
#
# Synthesis merges the four memories' equal write registers, so one write
# enable register drove the enable and all 64 mask pins of four memories,
# 260 pins, and missed the half-cycle write by 142 ps. Each memory's pins on
# a net that also reaches another memory, or that takes 16 or more of its
# pins, get their own buffers beside the memory's pin edge, one for every 33
# pins.
set drivers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_64x64" } {
    continue
  }
  set by_net [dict create]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [regexp {clk$} [[$iterm getMTerm] getName]] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    dict lappend by_net [$net getName] $iterm
  }
  set edge_x [expr { [[$inst getBBox] xMin] / double([$block getDbUnitsPerMicron]) - 2.0 }]
  dict for {net_name iterms} $by_net {
    set others 0
    foreach load [[$block findNet $net_name] getITerms] {
      if { [$load isInputSignal] && [[$load getInst] getName] ne [$inst getName]
           && [[[$load getInst] getMaster] getName] eq "fakeregfile_64x64" } {
        set others 1
      }
    }
    if { !$others && [llength $iterms] < 16 } {
      continue
    }
    set ordered [lsort -real -index 1 [lmap iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      list $iterm [expr { $y / double([$block getDbUnitsPerMicron]) }]
    }]]
    set groups [expr { int(ceil([llength $ordered] / 33.0)) }]
    set size [expr { int(ceil([llength $ordered] / double($groups))) }]
    for { set group 0 } { $group < $groups } { incr group } {
      set members [lrange $ordered [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
      set pins [lmap member $members { get_pins "[[[lindex $member 0] getInst] getName]/[[[lindex $member 0] getMTerm] getName]" }]
      set middle [lindex $members [expr { [llength $members] / 2 }] 1]
      insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $pins -location [list $edge_x $middle] \
        -buffer_name memory_input_driver -net_name memory_input_net
      incr drivers
    }
  }
}
puts "Memory input drivers: $drivers"

# Clock latency at a pin; a block's clock pin keeps no arrivals, so read its driver's
proc pin_latency { pin clock corner } {
  set vertex_pin $pin
  if { [get_property [get_cells -of_objects $pin] ref_name] eq "irl_tile" } {
    set vertex_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  set vertex [lindex [$vertex_pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if { $edge eq "" } {
    set edge rise
  }
  return [dict get [::clock_arrival::at_vertex $vertex $edge] $clock $corner]
}

proc update_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc mean_latency { pins clock corner } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [pin_latency $pin $clock $corner] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Register clock pins below a net, through clock buffers, inverters and gates
proc registers_below { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|CKINV)} $master] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend nets $output
        }
      } elseif { [regexp {^ICG} $master] } {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif { [regexp {^(DFF|SDF|DLL|DHL)} $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        lappend found [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $found
}

proc db_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    error "no net $name"
  }
  return $net
}

proc ps { seconds } {
  return [format %.1f [expr { $seconds * 1e12 }]]
}

# Tile latency of each clock pin, from the tile's slow and fast views
proc tile_view_latency { lib_files corner pin_name } {
  set tile_lib [lsearch -inline $lib_files *irl_tile_$corner.lib]
  set handle [open $tile_lib]
  set text [read $handle]
  close $handle
  set pattern [format {pin\("%s"\) \{[^\}]*?timing_type : max_clock_tree_path;\s+timing_sense : positive_unate;\s+cell_rise\(scalar\) \{ values\("([0-9.]+)"\)} $pin_name]
  if { ![regexp $pattern $text -> latency] } {
    return ""
  }
  return [expr { $latency * 1e-12 }]
}
set tile_latency [dict create]
foreach pin_name {core_clk ring_clk} {
  foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    set latency [tile_view_latency $files $corner $pin_name]
    if { $latency eq "" } {
      if { $pin_name eq "core_clk" } {
        error "the tile's $corner view gives core_clk no clock tree path"
      }
      # A view without the ring pin's latency: the tile's ring tree is balanced to its core tree
      set latency [dict get $tile_latency core_clk $corner]
      puts "Tile view at $corner gives ring_clk no clock tree path; the core pin's latency stands in"
    }
    dict set tile_latency $pin_name $corner $latency
  }
}
set ::tile_latency $tile_latency

# Tiles by column
set tiles_by_x {}
foreach tile [get_cells -hierarchical -filter "ref_name == irl_tile" *] {
  lappend tiles_by_x [list $tile [lindex [[sta::sta_to_db_inst $tile] getLocation] 0]]
}
set column_tiles [lmap entry [lsort -integer -index 1 $tiles_by_x] { lindex $entry 0 }]

# Delay line in front of each column's registers
#
# Below each tap the tree builder drives the tile's clock pin and the
# column's registers from separate roots. The tile's registers arrive the
# tile's own latency after its pin, and the column's registers must arrive
# with them, so each register root, with the column's clock gates, gets a
# line of the tree's buffers in front of it. All
# columns get the same line, sized from the mean shortfall over the core
# columns, so that they stay matched. The ring's columns and the TAP get
# lines sized to their own shortfall, since their trees are shallower.
proc register_root { tap_name } {
  foreach iterm [[db_net $tap_name] getITerms] {
    if { [$iterm isInputSignal] && [string match clkbuf_regs_* [[$iterm getInst] getName]] } {
      return [$iterm getInst]
    }
  }
  return ""
}

set lines [dict create]
foreach {domain taps pin_name} [list core $::irl_core_taps core_clk ring $::irl_ring_taps ring_clk] {
  dict for {column tap_name} $taps {
    set root [register_root $tap_name]
    if { $root eq "" } {
      # A ring column with no register of its own drives only the tile's pin
      if { $domain eq "core" } {
        error "the tree below $tap_name has no register root"
      }
      continue
    }
    dict set lines $domain $column [dict create root $root tile [lindex $column_tiles $column] pin $pin_name tap $tap_name]
  }
}

# Hang each tile's clock pins on their taps
#
# The tree builder drives a tile's pin through two buffers of its own, and a
# ring tap with no register drives it through none, so the two pins of a
# tile arrived up to 70 ps apart in test. Each pin now hangs on its tap
# directly, core and ring alike, and the buffers left without a load go.
proc prune_tree { inst } {
  set output [$inst findITerm Y]
  set net [expr { $output eq "NULL" ? "NULL" : [$output getNet] }]
  set live 0
  if { $net ne "NULL" } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    foreach load $loads {
      if { ![regexp {^(BUF|INV|CKINV)} [[$load getMaster] getName]] || ![prune_tree $load] } {
        set live 1
      }
    }
  }
  if { $live } {
    return 0
  }
  odb::dbInst_destroy $inst
  if { $net ne "NULL" } {
    odb::dbNet_destroy $net
  }
  return 1
}
set pruned 0
foreach {taps pin_name} [list $::irl_core_taps core_clk $::irl_ring_taps ring_clk] {
  dict for {column tap_name} $taps {
    set tile [sta::sta_to_db_inst [lindex $column_tiles $column]]
    set pin [$tile findITerm $pin_name]
    set old_net [$pin getNet]
    $pin disconnect
    $pin connect [db_net $tap_name]
    foreach iterm [[db_net $tap_name] getITerms] {
      set load [$iterm getInst]
      if { [$iterm isInputSignal] && [string match clkbuf_0_* [$load getName]] } {
        incr pruned [prune_tree $load]
      }
    }
  }
}
puts "Tile clock pins on their taps; $pruned tree roots left without load removed"

# Buffer the far ends of long leaves, ahead of the lines that count them
source [file join [file dirname [info script]] edge_long_leaves.tcl]
puts "Long clock leaves buffered: [irl_long_leaves 40 0]"

# Start each line with one buffer in front of its register root, and hang
# the column's clock gates behind it
proc column_of_x { x } {
  set column 0
  foreach tile [lrange $::column_tiles 1 end] {
    if { $x >= [[[sta::sta_to_db_inst $tile] getBBox] xMin] } {
      incr column
    }
  }
  return $column
}
set ::column_tiles $column_tiles
foreach domain {core ring} {
  dict for {column line} [dict get $lines $domain] {
    set root [dict get $line root]
    # Start the line at the tap, so that the tap's own load stays short
    set tap_driver ""
    foreach iterm [[db_net [dict get $line tap]] getITerms] {
      if { [$iterm isOutputSignal] } {
        set tap_driver [$iterm getInst]
      }
    }
    lassign [$tap_driver getLocation] x y
    set units [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [list [get_pins [$root getName]/A]] \
      -location [list [expr { double($x) / $units }] [expr { double($y) / $units - 0.54 }]] \
      -buffer_name column_delay -net_name column_delay_net
  }
}
set gates_moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { ![string match *core_trunk* [$clock_net getName]] } {
    continue
  }
  set root [dict get $lines core [column_of_x [lindex [$inst getLocation] 0]] root]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [[$root findITerm A] getNet]
  incr gates_moved
}
puts "Clock gates moved behind their column's first line buffer: $gates_moved"
foreach taps [list $::irl_core_taps $::irl_ring_taps] {
  dict for {column tap_name} $taps {
    foreach iterm [[db_net $tap_name] getITerms] {
      set load [$iterm getInst]
      if { [$iterm isInputSignal] && [string match clkbuf_0_* [$load getName]] } {
        prune_tree $load
      }
    }
  }
}
update_timing

# Shortfall of a column: how much more its registers must lag its tile pin
proc column_registers { line } {
  return [registers_below [[[dict get $line root] findITerm A] getNet]]
}
proc shortfall { line corner } {
  set clock [expr { [dict get $line pin] eq "core_clk" ? "core_clk" : "ring_clk" }]
  set registers [dict get $line registers]
  set tile_pin [get_pins -of_objects [dict get $line tile] -filter "lib_pin_name == [dict get $line pin]"]
  set lag [expr { [mean_latency $registers $clock $corner] - [pin_latency $tile_pin $clock $corner] }]
  return [expr { [dict get $::tile_latency [dict get $line pin] $corner] - $lag }]
}
foreach domain {core ring} {
  dict for {column line} [dict get $lines $domain] {
    dict set lines $domain $column registers [column_registers $line]
  }
}
proc add_line_buffer { line count } {
  set root [dict get $line root]
  for { set index 0 } { $index < $count } { incr index } {
    set loads {}
    foreach iterm [[[$root findITerm A] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $loads -buffer_name column_delay -net_name column_delay_net
  }
}

# A second buffer everywhere, to measure a buffer's delay in place
set before [dict create]
dict for {column line} [dict get $lines core] {
  dict set before $column [shortfall $line slow]
}
foreach domain {core ring} {
  dict for {column line} [dict get $lines $domain] {
    add_line_buffer $line 1
  }
}
update_timing
set steps {}
set shortfalls {}
dict for {column line} [dict get $lines core] {
  set now [shortfall $line slow]
  lappend steps [expr { [dict get $before $column] - $now }]
  lappend shortfalls $now
}
set step [expr { [tcl::mathop::+ {*}$steps] / [llength $steps] }]
set mean_shortfall [expr { [tcl::mathop::+ {*}$shortfalls] / [llength $shortfalls] }]
set more [expr { max(0, round($mean_shortfall / $step)) }]
puts "Column delay lines: one buffer adds [ps $step] ps at the slow corner, [ps $mean_shortfall] ps still short, $more more buffers a column"
dict for {column line} [dict get $lines core] {
  add_line_buffer $line $more
}
update_timing

# One more everywhere if the core columns are still short by over half a step
set shortfalls {}
dict for {column line} [dict get $lines core] {
  lappend shortfalls [shortfall $line slow]
}
set mean_shortfall [expr { [tcl::mathop::+ {*}$shortfalls] / [llength $shortfalls] }]
if { $mean_shortfall > 0.5 * $step } {
  dict for {column line} [dict get $lines core] {
    add_line_buffer $line 1
  }
  incr more
  update_timing
}

# Ring lines: the ring's columns hold few registers, so their trees are
# shallower than the core's, and each line is sized to its own shortfall
dict for {column line} [dict get $lines ring] {
  set count [expr { max(0, round([shortfall $line slow] / $step)) }]
  add_line_buffer $line $count
  dict set lines ring $column count [expr { $count + 2 }]
}
update_timing
foreach domain {core ring} {
  dict for {column line} [dict get $lines $domain] {
    set count [expr { $domain eq "core" ? $more + 2 : [dict get $line count] }]
    puts [format "Column %d %s: registers lag the tile pin by the tile's latency less %s ps (slow) and %s ps (fast), %d line buffers" \
      $column $domain [ps [shortfall $line slow]] [ps [shortfall $line fast]] $count]
  }
}

# TAP line to meet the core's registers in test
set tap_registers [registers_below [db_net [lindex [dict values $::irl_tap_tap] 0]]]
set core_registers {}
dict for {column line} [dict get $lines core] {
  lappend core_registers {*}[dict get $line registers]
}
proc test_gap {} {
  return [expr { [mean_latency $::core_registers scan_clk slow] - [mean_latency $::tap_registers scan_clk slow] }]
}
set ::core_registers $core_registers
set ::tap_registers $tap_registers
set tap_net [db_net [lindex [dict values $::irl_tap_tap] 0]]
set tap_root ""
foreach iterm [$tap_net getITerms] {
  if { [$iterm isInputSignal] } {
    set tap_root [$iterm getInst]
  }
}
set tap_line [dict create root $tap_root]
set gap [test_gap]
add_line_buffer $tap_line 1
update_timing
set tap_step [expr { $gap - [test_gap] }]
set tap_more [expr { max(0, round([test_gap] / $tap_step)) }]
add_line_buffer $tap_line $tap_more
update_timing
puts "TAP line: [expr { $tap_more + 1 }] buffers, TAP registers [ps [test_gap]] ps before the core's in test (slow), [ps $gap] before"
detailed_placement
update_timing

# Tile pins against the top's reference
set reference [lindex [at_mean_arrival core_clk] 3]
set reference_arrival [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1]
foreach corner {slow fast} {
  set target [expr { [dict get $reference_arrival core_clk $corner] - [dict get $tile_latency core_clk $corner] }]
  foreach tile $column_tiles {
    puts [format "Tile %s at %s: core pin %s ps, target %s ps" [get_full_name $tile] $corner \
      [ps [pin_latency [get_pins -of_objects $tile -filter "lib_pin_name == core_clk"] core_clk $corner]] [ps $target]]
  }
}

# Feed each tile's clock pins through lines of delay cells
source [file join [file dirname [info script]] edge_tile_pin_lines.tcl]
puts "Tile pin lines: [pin_lines_build $::env(EDGE_PIN_LINE_REACH) $::env(EDGE_PIN_LINE_DEPTH)]"
detailed_placement
update_timing
pin_lines_settle 2 placement

# Report the tree as built
source [file join [file dirname [info script]] edge_clock_report.tcl]

source [file join [file dirname [info script]] repair_after_tree.tcl]
