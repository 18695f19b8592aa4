# Clock slew stage of a sizing ECO on the routed top, timed on the routed
# base's extraction (ECO_BASE)
#
# Sign-off's clock check bars 60 ps of slew at a register's or a memory's
# clock pin at the typical corner; the constraint audit of variant eco3 read
# 106.4 ps on 12 pins. On eco4's extraction at the slow corner (probe
# build/probe/clk5) they are:
# - the leaves clkbuf_leaf_2 of link 6's and clkbuf_leaf_15 of link 1's
#   retry read clock: a BUFx24 with 14 and 16 sinks, most beside it and four
#   or five 15 to 35 um away (100 to 109 ps, and 98 ps);
# - wire28500, a BUFx24 that drives a long wire to another leaf and two TAP
#   data registers beside it (82 ps);
# - the retry memories' read clock pins behind a BUFx10 29 um away (71 to
#   81 ps).
# A driver with more than two sinks gets a twin on the same input net,
# placed at the middle of its sinks over ECO_CLOCK_SLEW ps, and those sinks
# move to it, as the tree builder splits a leaf; the twin's input is on the
# same net as the driver's, so the moved sinks keep about the same latency.
# A driver of one or two sinks goes one drive strength up.
#
# Reads 6_eco_size.odb, writes 6_eco_clock.odb, the new or resized cells to
# 6_eco_clock_changed.txt and the nets whose sinks moved to
# 6_eco_clock_nets.txt, which the route stage legalizes and routes again.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

read_db $::env(RESULTS_DIR)/6_eco_size.odb
read_spef -corner slow $::env(ECO_BASE)/6_final.spef
read_spef -corner fast $::env(ECO_BASE)/6_final.spef
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(ECO_BASE)/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set bar $::env(ECO_CLOCK_SLEW)

# Clock pins over the bar, by driver; names collected before any change
set drivers [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew <= $bar } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    puts "ECO: clock pin [get_full_name $pin] ([format %.1f $slew] ps) has no cell driver, left"
    continue
  }
  set driver_cell [get_full_name [get_cells -of_objects $driver]]
  dict lappend drivers $driver_cell [list [get_full_name $pin] $slew]
}
puts "ECO: [dict size $drivers] clock drivers with pins over $bar ps at the slow corner"

# Widths by master, for the next drive strength
set widths [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    dict set widths [$master getName] [$master getWidth]
  }
}
proc eco_next_buffer { name } {
  global widths
  if { ![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $name -> vt] } {
    return ""
  }
  set sizes {}
  dict for {candidate width} $widths {
    if { [regexp "^BUFx\[0-9\]+f?_ASAP7_75t_${vt}\$" $candidate] } {
      lappend sizes [list $candidate $width]
    }
  }
  set sizes [lsort -integer -index 1 [lsort -index 0 $sizes]]
  set index [lsearch -index 0 $sizes $name]
  return [lindex $sizes [expr { $index + 1 }] 0]
}

# The database's names keep their backslashes, the timer's don't
proc eco_db_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    set inst [sta::sta_to_db_inst [get_cells [string map {\[ \\[ \] \\]} $name]]]
  }
  return $inst
}
proc eco_db_iterm { pin_name } {
  set pin [get_pins [string map {\[ \\[ \] \\]} $pin_name]]
  return [sta::sta_to_db_pin $pin]
}

set changed {}
set nets {}
set index 0
dict for {driver_name sinks} $drivers {
  set inst [eco_db_inst $driver_name]
  set master [[$inst getMaster] getName]
  set output ""
  set input ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    } elseif { [$iterm isInputSignal] } {
      set input $iterm
    }
  }
  set out_net [$output getNet]
  set loads 0
  foreach iterm [$out_net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  set worst 0
  foreach sink $sinks {
    set worst [expr { max($worst, [lindex $sink 1]) }]
  }
  if { $loads > 2 && [llength $sinks] < $loads } {
    # A twin at the middle of the sinks over the bar
    incr index
    set sum_x 0
    set sum_y 0
    set moved {}
    foreach sink $sinks {
      set iterm [eco_db_iterm [lindex $sink 0]]
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      lappend moved $iterm
    }
    set x [expr { int($sum_x / [llength $moved]) }]
    set y [expr { int($sum_y / [llength $moved]) }]
    set twin [odb::dbInst_create $block [$inst getMaster] eco_clock_split_$index]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block eco_clock_split_${index}_net]
    $twin_net setSigType CLOCK
    foreach iterm [$twin getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm connect $twin_net
      } elseif { [$iterm isInputSignal] } {
        $iterm connect [$input getNet]
      }
    }
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $twin_net
    }
    lappend changed "[$twin getName] - $master"
    lappend nets [$out_net getName] [[$input getNet] getName] [$twin_net getName]
    puts "ECO: $driver_name ($master, $loads sinks, worst [format %.1f $worst] ps): twin [$twin getName]\
          at [format %.2f [expr { $x / 1000.0 }]] [format %.2f [expr { $y / 1000.0 }]] um takes [llength $moved] sinks"
  } else {
    set bigger [eco_next_buffer $master]
    if { $bigger eq "" } {
      puts "ECO: $driver_name ($master, $loads sinks, worst [format %.1f $worst] ps) left: no larger buffer"
      continue
    }
    $inst swapMaster [$db findMaster $bigger]
    lappend changed "[$inst getName] $master $bigger"
    puts "ECO: $driver_name ($master, $loads sinks, worst [format %.1f $worst] ps) to $bigger"
  }
}

set handle [open $::env(RESULTS_DIR)/6_eco_clock_changed.txt w]
foreach line $changed {
  puts $handle $line
}
close $handle
set handle [open $::env(RESULTS_DIR)/6_eco_clock_nets.txt w]
foreach name [lsort -unique $nets] {
  puts $handle $name
}
close $handle
puts "ECO: [llength $changed] clock cells new or resized, [llength [lsort -unique $nets]] nets to route again"
write_db $::env(RESULTS_DIR)/6_eco_clock.odb
