# Scan chain stitching

source [file join [file dirname [info script]] scan_util.tcl]

# Order flops up and down columns, from the start's side of the strip towards
# the other. An even count of columns brings the chain back to the edge it
# began at, an odd count to the opposite edge, whichever is nearer its end.
proc scan::snake { flops info start end } {
  if { [llength $flops] == 0 } {
    return {}
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lappend xs [dict get $info $flop x]
    lappend ys [dict get $info $flop y]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set width [expr { max($x_max - $x_min, 1) }]
  set height [expr { max($y_max - $y_min, 1) }]

  # Make columns about as wide as the mean spacing of the flops
  set spacing [expr { sqrt(double($width) * $height / [llength $flops]) }]
  set columns [expr { max(1, int(round($width / $spacing))) }]
  set begin_top [expr { abs([lindex $start 1] - $y_max) < abs([lindex $start 1] - $y_min) }]
  set end_top [expr { abs([lindex $end 1] - $y_max) < abs([lindex $end 1] - $y_min) }]
  if { ($begin_top == $end_top) != ($columns % 2 == 0) } {
    incr columns
  }
  set from_east [expr { abs([lindex $start 0] - $x_max) < abs([lindex $start 0] - $x_min) }]

  set keyed {}
  foreach flop $flops {
    set x [dict get $info $flop x]
    set y [dict get $info $flop y]
    set column [expr { min($columns - 1, int(double($x - $x_min) / $width * $columns)) }]
    if { $from_east } {
      set column [expr { $columns - 1 - $column }]
    }
    set downward [expr { ($column % 2 == 0) == $begin_top }]
    lappend keyed [list $column [expr { $downward ? -$y : $y }] $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Split flops into equal strips from west to east
proc scan::strips { flops info count } {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [dict get $info $flop x] [dict get $info $flop y] $flop]
  }
  set keyed [lsort -real -index 0 [lsort -real -index 1 $keyed]]
  set total [llength $keyed]
  set strips {}
  for { set index 0 } { $index < $count } { incr index } {
    set first [expr { $index * $total / $count }]
    set last [expr { ($index + 1) * $total / $count - 1 }]
    set strip {}
    foreach entry [lrange $keyed $first $last] {
      lappend strip [lindex $entry 2]
    }
    lappend strips $strip
  }
  return $strips
}

# Give every strip a rising flop to follow its tile, whose last lockup holds through the high phase
proc scan::lend_rising { strips info } {
  for { set index 0 } { $index < [llength $strips] } { incr index } {
    set strip [lindex $strips $index]
    set falling {}
    foreach flop $strip {
      if { [dict get $info $flop edge] ne "rise" } {
        lappend falling $flop
      }
    }
    if { [llength $falling] < [llength $strip] } {
      continue
    }

    # Trade the nearest rising flop of a strip that can spare one
    set best ""
    for { set other 0 } { $other < [llength $strips] } { incr other } {
      set rising {}
      foreach flop [lindex $strips $other] {
        if { [dict get $info $flop edge] eq "rise" } {
          lappend rising $flop
        }
      }
      if { $other == $index || [llength $rising] < 2 } {
        continue
      }
      foreach flop $rising {
        foreach mine $falling {
          set distance [expr { abs([dict get $info $flop x] - [dict get $info $mine x]) + abs([dict get $info $flop y] - [dict get $info $mine y]) }]
          if { $best eq "" || $distance < [lindex $best 0] } {
            set best [list $distance $other $flop $mine]
          }
        }
      }
    }
    if { $best eq "" } {
      error "SCAN: no rising flop to start the top segment of strip $index"
    }
    lassign $best distance other flop mine
    set other_strip [lindex $strips $other]
    lset other_strip [lsearch -exact $other_strip $flop] $mine
    lset strips $other $other_strip
    lset strip [lsearch -exact $strip $mine] $flop
    lset strips $index $strip
  }
  return $strips
}

# Order a chain's flops domain by domain, each clock's falling-edge flops
# ahead of its rising-edge ones, each group along a snake. A rising-edge flop
# then takes the bit that the falling-edge flop ahead of it took half a cycle
# before. Behind a rising-edge flop of its own clock, a falling-edge flop
# would take that flop's new bit in the same cycle and hold no bit of its own.
proc scan::order { flops info domain_rank start end } {
  set groups {}
  foreach flop $flops {
    set rank [dict get $domain_rank [dict get $info $flop domain]]
    set edge [expr { [dict get $info $flop edge] eq "fall" ? 0 : 1 }]
    dict lappend groups [list $rank $edge] $flop
  }
  set keys [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $groups]]]

  # Lead with the rising flop nearest the start, of the first group's clock
  # where it has one. A tile's last lockup and the tester's input delay leave
  # a falling edge too little time, so this one flop goes first and shares its
  # bit with the falling-edge flop behind it.
  set ordered {}
  if { [lindex $keys 0 1] == 0 } {
    set best ""
    foreach key $keys {
      if { [lindex $key 1] != 1 } {
        continue
      }
      set preferred [expr { [lindex $key 0] == [lindex $keys 0 0] ? 0 : 1 }]
      foreach flop [dict get $groups $key] {
        set distance [expr { abs([dict get $info $flop x] - [lindex $start 0]) + abs([dict get $info $flop y] - [lindex $start 1]) }]
        if { $best eq "" || $preferred < [lindex $best 0] || ($preferred == [lindex $best 0] && $distance < [lindex $best 1]) } {
          set best [list $preferred $distance $key $flop]
        }
      }
    }
    if { $best ne "" } {
      lassign $best preferred distance key lead
      set rest [lsearch -all -inline -not -exact [dict get $groups $key] $lead]
      if { [llength $rest] > 0 } {
        dict set groups $key $rest
      } else {
        dict unset groups $key
        set keys [lsearch -all -inline -not -exact $keys $key]
      }
      lappend ordered $lead
      set start [list [dict get $info $lead x] [dict get $info $lead y]]
    }
  }

  # Start each group where the one before it ended
  foreach key $keys {
    lappend ordered {*}[scan::snake [dict get $groups $key] $info $start $end]
    set last [lindex $ordered end]
    set start [list [dict get $info $last x] [dict get $info $last y]]
  }
  return $ordered
}

proc scan::add_lockup { block base name launch data_net } {
  set master [scan::master_like $base [$launch getMaster]]
  set clock_net [[scan::pin $launch CLK] getNet]
  set location [scan::center $launch]
  set inst [odb::dbInst_create $block $master $name]
  [scan::pin $inst CLK] connect $clock_net
  [scan::pin $inst D] connect $data_net
  set out_net [odb::dbNet_create $block ${name}_q]
  [scan::pin $inst Q] connect $out_net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return [list $inst $out_net]
}

set block [scan::block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the chain ports and any hardened tiles
set scan_in_ports [scan::ports $block scan_in]
set scan_out_ports [scan::ports $block scan_out]
set chain_count [llength $scan_in_ports]
if { $chain_count == 0 || $chain_count != [llength $scan_out_ports] } {
  error "SCAN: found $chain_count scan_in and [llength $scan_out_ports] scan_out ports"
}
set tiles {}
foreach inst [$block getInsts] {
  if { [scan::kind [$inst getMaster]] eq "block" && [$inst findITerm "scan_in\[0\]"] != "NULL" } {
    lappend tiles $inst
  }
}

# Read each scan flop's place, clock and edge
set flops {}
set info {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [scan::kind $master] ne "flop" } {
    continue
  }
  lassign [scan::clock_domain [scan::pin $inst CLK]] domain inverted
  set edge [scan::edge $master]
  if { $inverted } {
    set edge [expr { $edge eq "rise" ? "fall" : "rise" }]
  }
  lassign [scan::center $inst] x y
  dict set info $inst [dict create x $x y $y domain $domain edge $edge]
  lappend flops $inst
}
if { [llength $flops] < $chain_count } {
  error "SCAN: [llength $flops] scan flops for $chain_count chains"
}

# Rank domains by size so that the largest leads each chain
set domain_size {}
foreach flop $flops {
  dict incr domain_size [dict get $info $flop domain]
}
set domain_rank {}
set rank 0
foreach {domain size} [lsort -integer -decreasing -stride 2 -index 1 $domain_size] {
  dict set domain_rank $domain $rank
  incr rank
}

# Find where each chain starts and ends
set heads {}
set tails {}
set starts {}
set ends {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set scan_in [lindex $scan_in_ports $index]
  set scan_out [lindex $scan_out_ports $index]
  lassign [scan::port_load_backward $scan_out] out_load out_net
  set driver ""
  if { $out_net != "NULL" } {
    set driver [scan::net_driver $out_net]
  }

  if { [llength $tiles] > 0 } {
    # The RTL runs this chain through a tile: start from the tile's scan output
    if { $driver eq "" || [scan::is_bterm $driver] || [scan::kind [[$driver getInst] getMaster]] ne "block" } {
      error "SCAN: [$scan_out getName] is not driven by a tile"
    }
    set head $out_net
    set start [scan::iterm_location $driver]
  } else {
    # Start from the scan input port
    if { [$scan_in getNet] == "NULL" } {
      $scan_in connect [odb::dbNet_create $block [$scan_in getName]]
    }
    set head [scan::port_net_forward $scan_in]
    set start [scan::bterm_location $scan_in]
  }
  set end [scan::bterm_location $scan_out]
  if { $start eq "" } {
    set start [scan::center_of_core $block]
  }
  if { $end eq "" } {
    set end $start
  }

  # Free the output port from the tile or from the RTL's tie
  $out_load disconnect
  if { $driver ne "" && ![scan::is_bterm $driver] } {
    set tie [$driver getInst]
    if { [scan::kind [$tie getMaster]] eq "tie" && [$out_net getITermCount] == 1 && [$out_net getBTermCount] == 0 } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $out_net
    }
  }

  lappend heads $head
  lappend tails $out_load
  lappend starts $start
  lappend ends $end
}

# Give each chain a strip of flops, matched to its start from west to east
set order {}
for { set index 0 } { $index < $chain_count } { incr index } {
  lappend order [list [lindex $starts $index 0] $index]
}
set strips [scan::strips $flops $info $chain_count]
if { [llength $tiles] > 0 } {
  set strips [scan::lend_rising $strips $info]
}
set chains [lrepeat $chain_count {}]
foreach entry [lsort -real -index 0 $order] strip $strips {
  set index [lindex $entry 1]
  lset chains $index [scan::order $strip $info $domain_rank [lindex $starts $index] [lindex $ends $index]]
}

# Find the net that opens the gates on the top's scan outputs
if { [llength $tiles] > 0 } {
  set scan_mode [$block findBTerm scan_mode]
  if { $scan_mode == "NULL" || [$scan_mode getNet] == "NULL" } {
    error "SCAN: no scan_mode port to gate the scan outputs with"
  }
  set mode_net [scan::port_net_forward $scan_mode]
}

# Stitch each chain, with a lockup latch at every change of clock tree
set lockups 0
set gates 0
set report {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set net [lindex $heads $index]
  set previous ""
  set segments {}
  set position 0
  set here [lindex $starts $index]
  set wire 0
  foreach flop [lindex $chains $index] {
    lassign [list [dict get $info $flop x] [dict get $info $flop y]] x y
    set wire [expr { $wire + abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]) }]
    set here [list $x $y]
    set domain [dict get $info $flop domain]
    set edge [dict get $info $flop edge]
    if { $previous eq "" && [llength $tiles] > 0 && $edge ne "rise" } {
      error "SCAN: chain $index would enter [$flop getName] on a falling edge behind a tile"
    }
    if { $previous ne "" && [dict get $info $previous domain] ne $domain } {
      set latch [expr { $edge eq "rise" ? $scan::lockup_rise : $scan::lockup_fall }]
      lassign [scan::add_lockup $block $latch scan_lockup_${index}_$lockups $previous $net] latch_inst net
      incr lockups
      lappend segments [list lockup 1]
    }
    if { [llength $segments] == 0 || [lindex $segments end 0] ne "$domain/$edge" } {
      lappend segments [list "$domain/$edge" 0]
    }
    lset segments end 1 [expr { [lindex $segments end 1] + 1 }]
    scan::connect [scan::pin $flop SI] $net
    set net [scan::pin_net $block [scan::pin $flop QN] scan_chain_${index}_$position]
    incr position
    set previous $flop
  }

  # Close a tile's chain with a lockup so that the top may capture on any tree
  if { [llength $tiles] == 0 } {
    lassign [scan::add_lockup $block $scan::lockup_rise scan_lockup_${index}_$lockups $previous $net] latch_inst net
    incr lockups
    lappend segments [list lockup 1]
  }
  set tail [lindex $tails $index]
  set end [lindex $ends $index]

  # Gate each output of the top with scan_mode, ahead of its port buffer. The
  # chain's last flop has no reset, and its unknown state must not reach a
  # chip pin in functional mode. A tile's scan_out feeds a chain of the top,
  # never a chip pin, so the tile keeps a plain buffer.
  if { [llength $tiles] > 0 } {
    set like [$previous getMaster]
    set place $end
    if { ![scan::is_bterm $tail] } {
      set like [[$tail getInst] getMaster]
      set place [[$tail getInst] getLocation]
    }
    set gate [odb::dbInst_create $block [scan::master_like AND2x2 $like] scan_out_gate_$index]
    [scan::pin $gate A] connect $net
    [scan::pin $gate B] connect $mode_net
    set net [odb::dbNet_create $block scan_out_gate_${index}_y]
    [scan::pin $gate Y] connect $net
    $gate setLocation {*}$place
    $gate setPlacementStatus PLACED
    incr gates
  }

  # Drive an output port from a buffer beside it, as every switching port must be
  if { [scan::is_bterm $tail] } {
    set buffer [odb::dbInst_create $block [scan::master_like BUFx2 [$previous getMaster]] scan_out_buffer_$index]
    [scan::pin $buffer A] connect $net
    set net [odb::dbNet_create $block scan_out_buffer_${index}_y]
    [scan::pin $buffer Y] connect $net
    set place $end
    if { $place eq "" } {
      set place [scan::center $previous]
    }
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
  }
  $tail connect $net
  set wire [expr { $wire + abs([lindex $end 0] - [lindex $here 0]) + abs([lindex $end 1] - [lindex $here 1]) }]
  lappend report [list $index [llength [lindex $chains $index]] [expr { double($wire) / $dbu }] $segments]
}

# Drop the temporary tie of the scan inputs
set tie [$block findInst scan_si_tie]
if { $tie != "NULL" } {
  set tie_net [[scan::pin $tie L] getNet]
  if { $tie_net != "NULL" && [$tie_net getITermCount] > 1 } {
    error "SCAN: [expr { [$tie_net getITermCount] - 1 }] scan inputs left on the tie"
  }
  odb::dbInst_destroy $tie
  if { $tie_net != "NULL" } {
    odb::dbNet_destroy $tie_net
  }
}

# Power the new latches
global_connect

# Report chain lengths and segments
set report_file [open $::env(REPORTS_DIR)/scan_stitch.rpt w]
set lengths {}
foreach entry $report {
  lassign $entry index length wire segments
  lappend lengths $length
  set labels {}
  foreach segment $segments {
    lappend labels [join $segment " "]
  }
  set line [format "chain %2d %6d flops %8.0f um: %s" $index $length $wire [join $labels ", "]]
  puts $report_file $line
}
set summary [format "stitched %d chains of %d to %d flops, %d lockup latches, %d output gates" \
  $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockups $gates]
puts "SCAN: $summary"
puts $report_file $summary
close $report_file
