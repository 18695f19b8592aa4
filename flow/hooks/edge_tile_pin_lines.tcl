# Tile clock pin lines
#
# A seam input is wired straight from its port to a tile pin, so the top can
# only move the tile's clock. In the fourth pass, with each tile's flops at
# the top's mean arrival, the seam inputs missed setup by about 27 ps at the
# slow corner and hold by about 12 ps at the fast corner: the window is short
# by the derate on the long reference and pin paths, at both corners at once.
# A tile pin fed from the trunk's wire-heavy stages moves little between
# corners, while delay cells move about twice as much. Each tile pin is
# therefore fed from high on its trunk through a line of delay cells, so that
# its flops sit after the top's mean at the slow corner and before it at the
# fast corner. The ring pin gets the same line from the ring trunk and is then
# tuned to arrive with the core pin in test.
#
# Lines are built once, before routing of their nets, and tuned afterwards by
# swapping delay cells only, so that their routes stay valid.

source /opt/signoff/sdc.tcl

set ::pin_line_block [ord::get_db_block]
set ::pin_line_units [$::pin_line_block getDbUnitsPerMicron]
set ::pin_line_delays {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Relative delays of the four cells at a like load, from the slow Liberty
set ::pin_line_weights {0.35 0.55 0.75 1.0}

proc pin_line_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Buffers from the clock mux down to a tap driver, root first
proc pin_line_trunk { tap } {
  set chain [list $tap]
  set inst $tap
  while { 1 } {
    set input [[$inst findITerm A] getNet]
    set driver [pin_line_driver $input]
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set chain [linsert $chain 0 $driver]
    set inst $driver
  }
  return $chain
}

proc pin_line_cell { master name x y } {
  set inst [odb::dbInst_create $::pin_line_block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr { round($x * $::pin_line_units) }] [expr { round($y * $::pin_line_units) }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_line_net { name } {
  set net [odb::dbNet_create $::pin_line_block $name]
  $net setSigType CLOCK
  return $net
}

# Arrival of a clock at an instance's output, by corner
proc pin_line_arrival { inst pin clock } {
  set vertex [lindex [[get_pins [$inst getName]/$pin] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if { ![dict exists $found $clock] } {
    error "no $clock arrival at [$inst getName]/$pin"
  }
  return [dict get $found $clock]
}

# Arrival at a tile's clock pin, or at its driver where the pin keeps none
proc pin_line_pin_arrival { tile pin_name clock } {
  set vertex [lindex [[get_pins [$tile getName]/$pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if { [dict exists $found $clock] } {
    return [dict get $found $clock]
  }
  return [pin_line_arrival [pin_line_driver [[$tile findITerm $pin_name] getNet]] Y $clock]
}

# Build one line: a buffer beside the source node, repeaters every
# 100 um, the delay cells and a buffer beside the pin
proc pin_line_build { name source pin_iterm count } {
  set units $::pin_line_units
  lassign [$source getLocation] sx sy
  set sx [expr { double($sx) / $units }]
  set sy [expr { double($sy) / $units }]
  lassign [$pin_iterm getAvgXY] found px py
  set px [expr { $px / $units }]
  set py [expr { $py / $units }]

  set first [pin_line_cell BUFx24_ASAP7_75t_L ${name}_source $sx [expr { $sy - 1.08 }]]
  [$first findITerm A] connect [[$source findITerm Y] getNet]
  set net [pin_line_net ${name}_net_0]
  [$first findITerm Y] connect $net
  set cells [list $first]

  set distance [expr { abs($px - $sx) + abs($py - $sy) }]
  set repeaters [expr { int($distance / 100.0) }]
  for { set index 1 } { $index <= $repeaters } { incr index } {
    set fraction [expr { double($index) / ($repeaters + 1) }]
    set x [expr { $sx + ($px - $sx) * $fraction }]
    set repeater [pin_line_cell BUFx24_ASAP7_75t_L ${name}_repeater_$index $x [expr { $sy - 1.08 }]]
    [$repeater findITerm A] connect $net
    set net [pin_line_net ${name}_net_r$index]
    [$repeater findITerm Y] connect $net
    lappend cells $repeater
  }

  set delays {}
  for { set index 0 } { $index < $count } { incr index } {
    set delay [pin_line_cell [lindex $::pin_line_delays 2] ${name}_delay_$index $px [expr { $py + 3.0 + 0.54 * $index }]]
    [$delay findITerm A] connect $net
    set net [pin_line_net ${name}_net_d$index]
    [$delay findITerm Y] connect $net
    lappend delays $delay
  }

  set last [pin_line_cell BUFx24_ASAP7_75t_L ${name}_pin $px [expr { $py + 1.5 }]]
  [$last findITerm A] connect $net
  set net [pin_line_net ${name}_net_pin]
  [$last findITerm Y] connect $net
  $pin_iterm disconnect
  $pin_iterm connect $net
  foreach inst [concat $cells $delays [list $last]] {
    $inst setDoNotTouch 1
  }
  return [dict create name $name delays $delays last $last]
}

# Tile latency at a corner, from the tile's view
proc pin_line_tile_latency { lib_files corner pin_name } {
  set tile_lib [lsearch -inline $lib_files *irl_tile_$corner.lib]
  set handle [open $tile_lib]
  set text [read $handle]
  close $handle
  set pattern [format {pin\("%s"\) \{[^\}]*?timing_type : max_clock_tree_path;\s+timing_sense : positive_unate;\s+cell_rise\(scalar\) \{ values\("([0-9.]+)"\)} $pin_name]
  if { ![regexp $pattern $text -> latency] } {
    error "the tile's $corner view gives $pin_name no clock tree path"
  }
  return [expr { $latency * 1e-12 }]
}

# Build the lines of every tile
#
# Each line starts at the shallowest trunk buffer within reach of its tile's
# pin. The end tiles, which the trunk reaches only deep down, stay on their
# taps: on placement parasitics their lines from high on the trunk arrived
# over 100 ps late with the fastest delay cells, and lines from deeper moved
# too little between corners.
proc pin_lines_build { reach max_depth } {
  lassign [::clock_arrival::measure core_clk] name pins means
  set latency [pin_line_tile_latency $::env(SLOW_LIB_FILES) slow core_clk]
  lassign $::env(EDGE_PIN_WINDOW_SLOW) low high
  set target [expr { [dict get $means slow] - $latency + ($low + $high) / 2.0 * 1e-12 }]
  set lines {}
  foreach tile [lsort [lmap inst [$::pin_line_block getInsts] {
      expr { [[$inst getMaster] getName] eq "irl_tile" ? [$inst getName] : [continue] } }]] {
    set inst [$::pin_line_block findInst $tile]
    regexp {\[([0-9]+)} $tile -> column
    lassign [[$inst findITerm core_clk] getAvgXY] found px py
    set depth ""
    set trunk [pin_line_trunk [pin_line_driver [[$inst findITerm core_clk] getNet]]]
    for { set index 1 } { $index < [llength $trunk] } { incr index } {
      lassign [[lindex $trunk $index] getLocation] x y
      if { abs($x - $px) + abs($y - $py) <= $reach * $::pin_line_units } {
        set depth $index
        break
      }
    }
    if { $depth eq "" || $depth > $max_depth } {
      puts "Tile pin line $tile: none, the trunk reaches within $reach um of its pin only below depth $max_depth"
      continue
    }
    # Size the line from the source's arrival, at about 80 ps a delay cell and
    # 70 ps for its two buffers at the slow corner
    set arrival [dict get [pin_line_arrival [lindex $trunk $depth] Y core_clk] slow]
    set count [expr { max(1, min(5, round(($target - $arrival - 70e-12) / 80e-12))) }]
    foreach {pin_name domain} {core_clk core ring_clk ring} {
      set pin_iterm [$inst findITerm $pin_name]
      set trunk [pin_line_trunk [pin_line_driver [$pin_iterm getNet]]]
      if { [llength $trunk] <= $depth } {
        error "the $domain trunk above $tile has only [llength $trunk] buffers"
      }
      set source [lindex $trunk $depth]
      set line [pin_line_build tile_${domain}_line_$column $source $pin_iterm $count]
      dict set line tile $tile
      dict set line pin $pin_name
      dict set line domain $domain
      dict set line column $column
      dict set line source [$source getName]
      lappend lines $line
      puts "Tile pin line $tile/$pin_name: from [$source getName], trunk depth $depth, $count delay cells"
    }
  }
  set ::pin_lines $lines
  return [llength $lines]
}

# Targets and windows
#
# A core pin is judged by its offset: the tile's flops (pin plus the tile's
# latency) less the top registers' mean arrival. The windows come from the
# fourth pass's sign-off with every offset taken out (seam inputs: setup
# needs +27 ps or more at the slow corner, hold -12 ps or less at the fast
# corner; seam outputs: setup +52 ps or less, hold -86 ps or more), each
# narrowed by 8 ps.
proc pin_line_offsets { line means latency } {
  set arrival [pin_line_pin_arrival [$::pin_line_block findInst [dict get $line tile]] core_clk core_clk]
  set offsets {}
  foreach corner {slow fast} {
    dict set offsets $corner [expr { [dict get $arrival $corner] + [dict get $latency $corner] - [dict get $means $corner] }]
  }
  return $offsets
}

proc pin_line_violation { offsets windows } {
  set worst 0.0
  set distance 0.0
  foreach corner {slow fast} {
    lassign [dict get $windows $corner] low high
    set value [dict get $offsets $corner]
    set worst [expr { max($worst, $low - $value, $value - $high) }]
    set distance [expr { $distance + abs($value - ($low + $high) / 2.0) }]
  }
  return [list $worst $distance]
}

# Choose each line's delay cells from their measured delays
# A core line takes its tile's own window from tile_windows (by the tile's
# index) where one is given, else the common one
proc pin_lines_tune { domain windows {tile_windows {}} } {
  lassign [::clock_arrival::measure core_clk] name pins means
  set latency [dict create]
  foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    dict set latency $corner [pin_line_tile_latency $files $corner core_clk]
  }
  set swapped 0
  foreach line $::pin_lines {
    if { [dict get $line domain] ne $domain } {
      continue
    }
    set clock [expr { $domain eq "core" ? "core_clk" : "scan_clk" }]
    # Unit delay of each position, by corner
    set units {}
    set types {}
    foreach delay [dict get $line delays] {
      set type [lsearch $::pin_line_delays [[$delay getMaster] getName]]
      set in [pin_line_arrival [pin_line_driver [[$delay findITerm A] getNet]] Y $clock]
      set out [pin_line_arrival $delay Y $clock]
      set unit {}
      foreach corner {slow fast} {
        dict set unit $corner [expr { ([dict get $out $corner] - [dict get $in $corner]) / [lindex $::pin_line_weights $type] }]
      }
      lappend units $unit
      lappend types $type
    }

    # Present error, as offsets for a core pin and as the gap to the core pin in test for a ring pin
    if { [dict get $line domain] eq "core" } {
      set now [pin_line_offsets $line $means $latency]
      set line_windows $windows
      if { [regexp {_([0-9]+)$} [dict get $line name] -> index] && [dict exists $tile_windows $index] } {
        set line_windows [dict get $tile_windows $index]
      }
    } else {
      foreach other $::pin_lines {
        if { [dict get $other tile] eq [dict get $line tile] && [dict get $other domain] eq "core" } {
          set core_line $other
        }
      }
      set tile [$::pin_line_block findInst [dict get $line tile]]
      set ring [pin_line_pin_arrival $tile ring_clk scan_clk]
      set core [pin_line_pin_arrival $tile core_clk scan_clk]
      set now [dict create slow [expr { [dict get $ring slow] - [dict get $core slow] }] \
        fast [expr { [dict get $ring fast] - [dict get $core fast] }]]
      set line_windows [dict create slow {-2e-12 2e-12} fast {-2e-12 2e-12}]
    }

    # Every choice of cells, predicted from the unit delays
    set positions [llength $types]
    set best ""
    set combos [expr { int(pow(4, $positions)) }]
    for { set code 0 } { $code < $combos } { incr code } {
      set choice {}
      set rest $code
      for { set index 0 } { $index < $positions } { incr index } {
        lappend choice [expr { $rest % 4 }]
        set rest [expr { $rest / 4 }]
      }
      set predicted {}
      foreach corner {slow fast} {
        set value [dict get $now $corner]
        foreach unit $units old $types new $choice {
          set value [expr { $value + [dict get $unit $corner] * ([lindex $::pin_line_weights $new] - [lindex $::pin_line_weights $old]) }]
        }
        dict set predicted $corner $value
      }
      set score [pin_line_violation $predicted $line_windows]
      if { $best eq "" || [lindex $score 0] < [lindex $best 0] - 1e-13
           || (abs([lindex $score 0] - [lindex $best 0]) <= 1e-13 && [lindex $score 1] < [lindex $best 1]) } {
        set best [list {*}$score $choice $predicted]
      }
    }
    lassign $best violation distance choice predicted
    foreach delay [dict get $line delays] old $types new $choice {
      if { $old != $new } {
        $delay setDoNotTouch 0
        $delay swapMaster [[ord::get_db] findMaster [lindex $::pin_line_delays $new]]
        $delay setDoNotTouch 1
        incr swapped
      }
    }
    puts [format "Tile pin line %s: now %+.1f ps slow, %+.1f ps fast; cells %s predicted %+.1f and %+.1f ps" \
      [dict get $line name] [expr { [dict get $now slow] * 1e12 }] [expr { [dict get $now fast] * 1e12 }] \
      [join [lmap type $choice { string range [lindex $::pin_line_delays $type] 0 6 }] " "] \
      [expr { [dict get $predicted slow] * 1e12 }] [expr { [dict get $predicted fast] * 1e12 }]]
  }
  return $swapped
}

# Report every tile's pins as they stand
proc pin_lines_report {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set latency [dict create]
  foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    dict set latency $corner [pin_line_tile_latency $files $corner core_clk]
  }
  puts [format "Top registers' mean arrival: %.1f ps slow, %.1f ps fast" \
    [expr { [dict get $means slow] * 1e12 }] [expr { [dict get $means fast] * 1e12 }]]
  foreach tile [lsort [lmap inst [$::pin_line_block getInsts] {
      expr { [[$inst getMaster] getName] eq "irl_tile" ? [$inst getName] : [continue] } }]] {
    set inst [$::pin_line_block findInst $tile]
    set core_driver [pin_line_driver [[$inst findITerm core_clk] getNet]]
    set ring_driver [pin_line_driver [[$inst findITerm ring_clk] getNet]]
    set arrival [pin_line_pin_arrival $inst core_clk core_clk]
    set core [pin_line_pin_arrival $inst core_clk scan_clk]
    set ring [pin_line_pin_arrival $inst ring_clk scan_clk]
    set offsets {}
    foreach corner {slow fast} {
      lappend offsets [expr { ([dict get $arrival $corner] + [dict get $latency $corner] - [dict get $means $corner]) * 1e12 }]
    }
    puts [format "Tile %s (%s): flops %+.1f ps after the mean at slow, %+.1f ps at fast; ring pin %+.1f and %+.1f ps from the core pin in test" \
      $tile [$core_driver getName] {*}$offsets \
      [expr { ([dict get $ring slow] - [dict get $core slow]) * 1e12 }] [expr { ([dict get $ring fast] - [dict get $core fast]) * 1e12 }]]
  }
}

# Find the lines of an earlier stage by their names
proc pin_lines_find {} {
  set lines {}
  foreach tile [lsort [lmap inst [$::pin_line_block getInsts] {
      expr { [[$inst getMaster] getName] eq "irl_tile" ? [$inst getName] : [continue] } }]] {
    regexp {\[([0-9]+)} $tile -> column
    foreach domain {core ring} {
      set name tile_${domain}_line_$column
      set last [$::pin_line_block findInst ${name}_pin]
      if { $last eq "NULL" } {
        continue
      }
      set delays {}
      for { set index 0 } { [set delay [$::pin_line_block findInst ${name}_delay_$index]] ne "NULL" } { incr index } {
        lappend delays $delay
      }
      lappend lines [dict create name $name delays $delays last $last tile $tile domain $domain column $column]
    }
  }
  set ::pin_lines $lines
  return [llength $lines]
}

# Tune core lines, then ring lines against them, a number of rounds
proc pin_lines_settle { rounds parasitics } {
  set windows [dict create]
  foreach corner {slow fast} {
    dict set windows $corner [lmap value $::env(EDGE_PIN_WINDOW_[string toupper $corner]) { expr { $value * 1e-12 } }]
  }
  for { set round 0 } { $round < $rounds } { incr round } {
    foreach domain {core ring} {
      set swapped [pin_lines_tune $domain $windows]
      estimate_parasitics -$parasitics
      puts "Tile pin lines, round [expr { $round + 1 }], $domain: $swapped delay cells swapped"
    }
  }
  pin_lines_report
}

# Give a line one more delay cell, the smallest, ahead of its pin buffer
proc pin_line_add_delay { line } {
  set name [dict get $line name]
  set delays [dict get $line delays]
  set index [llength $delays]
  set last [dict get $line last]
  set input [[$last findITerm A] getNet]
  lassign [[lindex $delays end] getLocation] x y
  set delay [odb::dbInst_create $::pin_line_block [[ord::get_db] findMaster [lindex $::pin_line_delays 0]] ${name}_delay_$index]
  $delay setLocation $x [expr { $y + round(0.54 * $::pin_line_units) }]
  $delay setPlacementStatus PLACED
  set net [pin_line_net ${name}_net_d$index]
  $last setDoNotTouch 0
  [$last findITerm A] disconnect
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $net
  [$last findITerm A] connect $net
  $last setDoNotTouch 1
  $delay setDoNotTouch 1
  return $delay
}

# Lengthen the lines of each tile whose core line has every delay cell at
# the largest size and still arrives before its window at the slow corner;
# its ring line gets a cell too, so that the ring pin can follow. Returns
# the number of tiles whose lines were lengthened.
proc pin_lines_extend { windows } {
  lassign [::clock_arrival::measure core_clk] name pins means
  set latency [dict create]
  foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    dict set latency $corner [pin_line_tile_latency $files $corner core_clk]
  }
  set largest [lindex $::pin_line_delays end]
  set count 0
  foreach line $::pin_lines {
    if { [dict get $line domain] ne "core" } {
      continue
    }
    set full 1
    foreach delay [dict get $line delays] {
      if { [[$delay getMaster] getName] ne $largest } {
        set full 0
      }
    }
    set offsets [pin_line_offsets $line $means $latency]
    if { !$full || [dict get $offsets slow] >= [lindex [dict get $windows slow] 0] } {
      continue
    }
    foreach other $::pin_lines {
      if { [dict get $other tile] eq [dict get $line tile] } {
        set delay [pin_line_add_delay $other]
        puts [format "Tile pin line %s: at %+.1f ps slow, every cell at %s; %s added" [dict get $other name] \
          [expr { [dict get $offsets slow] * 1e12 }] $largest [$delay getName]]
      }
    }
    incr count
  }
  return $count
}

# Build lines for tiles that stand on their taps, from their trunk at a
# given depth, with a given number of delay cells
#
# The end tiles were left on their taps after the tree, where the window
# they need (seam setup at the slow corner, hold at the fast one) was not
# known on routed parasitics; on the routed fifth pass they missed seam
# setup by 42 ps with hold met by 10 ps or less. A line from the trunk
# buffer that feeds their neighbour's line moves them the same way as that
# neighbour.
proc pin_lines_build_tiles { tiles depth count } {
  set built 0
  foreach tile $tiles {
    set inst [$::pin_line_block findInst $tile]
    if { $inst eq "NULL" } {
      error "no tile $tile"
    }
    regexp {\[([0-9]+)} $tile -> column
    foreach {pin_name domain} {core_clk core ring_clk ring} {
      if { [$::pin_line_block findInst tile_${domain}_line_${column}_pin] ne "NULL" } {
        error "$tile/$pin_name has a line already"
      }
      set pin_iterm [$inst findITerm $pin_name]
      set trunk [pin_line_trunk [pin_line_driver [$pin_iterm getNet]]]
      if { [llength $trunk] <= $depth } {
        error "the $domain trunk above $tile has only [llength $trunk] buffers"
      }
      set source [lindex $trunk $depth]
      set tap_net [$pin_iterm getNet]
      pin_line_build tile_${domain}_line_$column $source $pin_iterm $count
      puts "Tile pin line $tile/$pin_name: from [$source getName], trunk depth $depth, $count delay cells"
      incr built

      # Remove the tap buffer if the tile pin was its only load
      if { [$tap_net getITermCount] == 1 && [$tap_net getBTermCount] == 0 } {
        set tap [pin_line_driver $tap_net]
        puts "Tile pin line $tile/$pin_name: [$tap getName] drove only the pin and is removed"
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $tap_net
      }
    }
  }
  return $built
}
