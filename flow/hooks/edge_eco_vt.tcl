# Top ECO: threshold voltages of the clock network
#
# The seam window at the slow corner is taken by the 5% OCV on two long
# clock paths, the mean register's and the tile pin's (runs/edge_seam_window.rst).
# A cell keeps its footprint and pins in every flavour of the kit, so this ECO
# shortens both paths without touching a wire: every clock cell goes to the
# fastest flavour, and each tile's pin is then brought back into its window
# by the flavours of the cells that feed that pin alone. The routed
# database's extraction stays valid, and no net is routed again.
#
# Stages (ECO_STAGE), each on the one before:
#   core   functional mode: clock cells to SLVT, the column delay buffers'
#          flavour chosen, each tile's core pin and each memory's clock
#          brought into their windows
#   paths  functional mode: data paths that miss setup or hold and drivers
#          of pins over the slew limit to another flavour
#   ring   shift mode: each tile's ring pin brought to its core pin, scan
#          inputs that miss hold

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

set stage $::env(ECO_STAGE)
set input [dict get [dict create core $::env(ECO_BASE)/6_final.odb paths $::env(RESULTS_DIR)/6_eco_vt_core.odb \
  ring $::env(RESULTS_DIR)/6_eco_vt_paths.odb] $stage]
read_db $input
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_CONSTRAINTS)/[expr { $stage eq "ring" ? "shift" : "func" }].sdc
set block [ord::get_db_block]
set db [ord::get_db]
set flavours {R L SL}

# Master of another flavour, or "" where the kit has none
proc vt_master { name flavour } {
  if { ![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base old] } {
    return ""
  }
  set master [$::db findMaster ${base}_ASAP7_75t_$flavour]
  if { $master eq "NULL" } {
    return ""
  }
  return $master
}
proc vt_flavour { inst } {
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour
  return $flavour
}
proc vt_swap { inst flavour } {
  set master [vt_master [[$inst getMaster] getName] $flavour]
  if { $master eq "" } {
    error "no $flavour flavour of [[$inst getMaster] getName]"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
}

# Driver of a net, "" for none or a port
proc vt_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Cells that feed one pin alone, pin side first
#
# The walk goes up from the pin while each net feeds only the pin's own
# instance or the cell below; the cell that drives a shared net ends it,
# since it feeds other pins too. A memory's two clock pins share one net.
proc vt_chain { target pin_name } {
  set chain {}
  set net [[$target findITerm $pin_name] getNet]
  while { 1 } {
    set others 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [$iterm getInst] ne $target } {
        incr others
      }
    }
    set driver [vt_driver $net]
    if { $others > ([llength $chain] ? 1 : 0) || $driver eq "" || [[$driver getMaster] isBlock]
         || [$driver findITerm A] eq "NULL" } {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Rising arrival of a clock at a tile pin in ps, by corner
proc vt_arrival { tile pin_name clock } {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins [$tile getName]/$pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if { ![dict exists $found $clock] } {
    error "no $clock arrival at [$tile getName]/$pin_name"
  }
  set arrival [dict create]
  dict for {corner time} [dict get $found $clock] {
    dict set arrival $corner [expr { $time * 1e12 }]
  }
  return $arrival
}

# Tiles by index
set tiles [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "irl_tile" && [regexp {g_link\\?\[([0-9]+)\\?\]} [$inst getName] -> index] } {
    dict set tiles $index $inst
  }
}
if { [dict size $tiles] != 8 } {
  error "found [dict size $tiles] tiles"
}

# Worst seam slacks of a tile: inputs setup and hold, outputs setup and hold
proc vt_seam { index corner } {
  set inputs [get_pins "g_link\[$index\].u_tile/seam_rx_track\[*\]"]
  set outputs {}
  for { set bit [expr { $index * 288 }] } { $bit < ($index + 1) * 288 } { incr bit } {
    lappend outputs [get_ports "seam_tx_track\[$bit\]"]
  }
  set slacks {}
  foreach {ends kind} [list $inputs max $inputs min $outputs max $outputs min] {
    set path [lindex [find_timing_paths -path_delay $kind -to $ends -corner $corner -group_path_count 1] 0]
    lappend slacks [get_property $path slack]
  }
  return $slacks
}
proc vt_seam_report { label } {
  puts "ECO: $label"
  foreach corner {slow fast} {
    lassign [::clock_arrival::measure core_clk] name pins means
    puts [format "ECO: core_clk mean register, %s corner: %.1f ps" $corner [expr { [dict get $means $corner] * 1e12 }]]
    dict for {index tile} $::tiles {
      lassign [vt_seam $index $corner] in_setup in_hold out_setup out_hold
      puts [format "ECO: tile %d %s: inputs setup %+.1f hold %+.1f sum %+.1f, outputs setup %+.1f hold %+.1f ps" \
        $index $corner $in_setup $in_hold [expr { $in_setup + $in_hold }] $out_setup $out_hold]
    }
  }
  report_worst_slack -max
  report_worst_slack -min
}

# Every choice of flavours for a chain, scored by a predicted objective
#
# steps holds, for each cell of the chain, a dict of flavour to the shift
# that it gives the pin at each corner from the present state. The score
# procedure takes that shift by corner and returns a figure to maximise.
proc vt_choose { chain steps score } {
  set positions [llength $chain]
  set combos [expr { int(pow(3, $positions)) }]
  set best ""
  for { set code 0 } { $code < $combos } { incr code } {
    set rest $code
    set choice {}
    set shift [dict create slow 0.0 fast 0.0]
    set changes 0
    set possible 1
    foreach inst $chain step $steps {
      set flavour [lindex $::flavours [expr { $rest % 3 }]]
      set rest [expr { $rest / 3 }]
      if { ![dict exists $step $flavour] } {
        set possible 0
        break
      }
      lappend choice $flavour
      if { $flavour ne [vt_flavour $inst] } {
        incr changes
      }
      foreach corner {slow fast} {
        dict set shift $corner [expr { [dict get $shift $corner] + [dict get $step $flavour $corner] }]
      }
    }
    if { !$possible } {
      continue
    }
    set value [{*}$score $shift]
    if { $best eq "" || $value > [lindex $best 0] + 0.05
         || (abs($value - [lindex $best 0]) <= 0.05 && $changes < [lindex $best 1]) } {
      set best [list $value $changes $choice $shift]
    }
  }
  return $best
}

# Pin shift of each flavour of each chain cell, measured one cell at a time
proc vt_steps { tile pin_name clock chain } {
  set steps {}
  set base [vt_arrival $tile $pin_name $clock]
  foreach inst $chain {
    set own [vt_flavour $inst]
    set step [dict create]
    foreach flavour $::flavours {
      if { $flavour eq $own } {
        dict set step $flavour [dict create slow 0.0 fast 0.0]
        continue
      }
      if { [vt_master [[$inst getMaster] getName] $flavour] eq "" } {
        continue
      }
      vt_swap $inst $flavour
      set moved [vt_arrival $tile $pin_name $clock]
      vt_swap $inst $own
      dict set step $flavour [dict create slow [expr { [dict get $moved slow] - [dict get $base slow] }] \
        fast [expr { [dict get $moved fast] - [dict get $base fast] }]]
    }
    lappend steps $step
  }
  return $steps
}

# Score of a core pin shift: the worst seam slack that it leaves
#
# A later tile clock gives its inputs setup and takes hold, and takes its
# outputs' setup and gives their hold, at each corner alone.
proc vt_core_score { slacks shift } {
  set worst 1e9
  foreach corner {slow fast} {
    lassign [dict get $slacks $corner] in_setup in_hold out_setup out_hold
    set moved [dict get $shift $corner]
    set worst [expr { min($worst, $in_setup + $moved, $in_hold - $moved, $out_setup - $moved, $out_hold + $moved) }]
  }
  return $worst
}

# Score of a ring pin shift: the larger gap to the core pin in test
proc vt_ring_score { gaps shift } {
  set worst 0.0
  foreach corner {slow fast} {
    set worst [expr { max($worst, abs([dict get $gaps $corner] + [dict get $shift $corner])) }]
  }
  return [expr { -$worst }]
}

proc vt_apply { chain choice } {
  set changed 0
  foreach inst $chain flavour $choice {
    if { $flavour ne [vt_flavour $inst] } {
      vt_swap $inst $flavour
      incr changed
    }
  }
  return $changed
}


# Worst slacks at a memory: its inputs' setup and hold, and the setup and
# hold of the paths from its read data, in the tile's order
proc vt_memory_slacks { memory corner } {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells [$memory getName]]] {
    if { [regexp {/(wclk|rclk)$} [get_full_name $pin]] } {
      continue
    }
    if { [get_property $pin direction] eq "input" } {
      lappend inputs $pin
    } elseif { [get_property $pin direction] eq "output" } {
      lappend outputs $pin
    }
  }
  set slacks {}
  foreach {kind option ends} [list max -to $inputs min -to $inputs max -through $outputs min -through $outputs] {
    set path [lindex [find_timing_paths -path_delay $kind $option $ends -corner $corner -group_path_count 1] 0]
    lappend slacks [expr { $path eq "" ? 1e6 : [get_property $path slack] }]
  }
  return $slacks
}

# Cells on a path that the ECO may give another flavour: not the clock
# network, the tiles, the memories or a cell held by the flow
proc vt_path_cells { path {scan_only 0} } {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [dict exists $::clock_cells [$inst getName]]
         || ![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]] } {
      continue
    }
    if { $scan_only } {
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      if { [llength [lsearch -all -inline -not -regexp [lmap load $loads { get_full_name $load }] {/SI$}]] } {
        continue
      }
    }
    lappend cells $inst
  }
  return $cells
}

# Data paths: cells on failing paths to another flavour
#
# For setup (side max) a cell goes faster and the change stays only where
# the endpoint gains and the hold slack at the cell's output keeps the
# margin, or what it had if less; for hold (side min) the other way round.
# Tile seam inputs have no cell of the top on their paths and are left out.
# With scan_only, only cells that feed scan inputs alone may change, for a
# mode that does not time the functional paths.
proc vt_data_paths { side margin {scan_only 0} } {
  set other [expr { $side eq "max" ? "min" : "max" }]
  set corner [expr { $side eq "max" ? "slow" : "fast" }]
  set changed 0
  for { set round 1 } { $round <= 4 } { incr round } {
    # Read every failing path before the first change, which frees them
    set failing {}
    foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      if { ![string match */seam_rx_track* [get_full_name $end]] } {
        lappend failing [list $end [vt_path_cells $path $scan_only]]
      }
    }
    set in_round 0
    set ends [llength $failing]
    foreach item $failing {
      lassign $item end cells
      foreach inst $cells {
        set own [vt_flavour $inst]
        set at [lsearch $::flavours $own]
        set tries [expr { $side eq "max" ? [lrange $::flavours [expr { $at + 1 }] end]
                                         : [lreverse [lrange $::flavours 0 [expr { $at - 1 }]]] }]
        set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        if { [llength $output] != 1 } {
          continue
        }
        set before [get_property $end slack_$side]
        set kept [get_property $output slack_$other]
        foreach flavour $tries {
          if { [vt_master [[$inst getMaster] getName] $flavour] eq "" } {
            continue
          }
          vt_swap $inst $flavour
          if { [get_property $end slack_$side] > $before + 0.2 && [get_property $output slack_$other] >= min($kept, $margin) } {
            incr in_round
            break
          }
          vt_swap $inst $own
        }
        if { [get_property $end slack_$side] >= 0 } {
          break
        }
      }
    }
    puts "ECO: $side paths, round $round: $ends endpoints besides the seam inputs, $in_round cells changed"
    incr changed $in_round
    if { $in_round == 0 } {
      break
    }
  }
  return $changed
}

# Bring each tile's core pin into its seam window, a few rounds
proc vt_tune_core_pins {} {
  for { set round 1 } { $round <= 3 } { incr round } {
    set changed 0
    dict for {index tile} $::tiles {
      set chain [vt_chain $tile core_clk]
      if { ![llength $chain] } {
        puts "ECO: tile $index core_clk has no cell of its own"
        continue
      }
      set slacks [dict create slow [vt_seam $index slow] fast [vt_seam $index fast]]
      set steps [vt_steps $tile core_clk core_clk $chain]
      lassign [vt_choose $chain $steps [list vt_core_score $slacks]] value changes choice shift
      incr changed [vt_apply $chain $choice]
      puts [format "ECO: tile %d core_clk, round %d: %d cells (%s) to %s, worst seam slack %+.1f ps predicted, shift %+.1f ps slow %+.1f ps fast" \
        $index $round [llength $chain] [join [lmap inst $chain { $inst getName }] " "] [join $choice " "] \
        $value [dict get $shift slow] [dict get $shift fast]]
    }
    if { $changed == 0 } {
      break
    }
  }
}


# Port registers' clocks to within the port skew bar of the mean
#
# Sign-off wants every register on a port path within 5% of the period of
# the mean register at every corner. A leaf whose port registers sit early
# goes to a slower flavour where that brings them inside the bar less a
# margin, and the hold slack at its registers' data pins keeps the margin,
# or what it had if less.
proc vt_port_skew { clock period margin hold_margin } {
  set bar [expr { (0.05 * $period - $margin) * 1e-12 }]
  set registers [dict create]
  foreach pin [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only] {
    if { ![$pin is_top_level_port] } {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if { ![$pin is_top_level_port] } {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  puts "ECO: [dict size $registers] cells on port paths"
  lassign [::clock_arrival::measure $clock] name pins means
  set leaves [dict create]
  dict for {pin corners} $pins {
    set cell [get_full_name [$pin instance]]
    if { ![dict exists $registers $cell] } {
      continue
    }
    foreach corner {slow fast} {
      if { [dict get $corners $corner] - [dict get $means $corner] < -$bar } {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  puts "ECO: [dict size $leaves] clock leaves with port registers early of the mean by more than [format %.2f [expr { $bar * 1e12 }]] ps"
  set moved 0
  foreach leaf [dict keys $leaves] {
    set inst [sta::sta_to_db_inst [get_cells $leaf]]
    set own [vt_flavour $inst]
    set output [get_pins -of_objects [get_cells $leaf] -filter "direction == output"]
    set sinks [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set data {}
    foreach sink $sinks {
      foreach d [get_pins -quiet -of_objects [$sink instance] -filter "direction == input"] {
        if { ![regexp {/CLK$} [get_full_name $d]] } {
          lappend data $d
        }
      }
    }
    set before_hold 1e9
    foreach d $data {
      set before_hold [expr { min($before_hold, [get_property $d slack_min]) }]
    }
    set tries [lreverse [lrange $::flavours 0 [expr { [lsearch $::flavours $own] - 1 }]]]
    foreach flavour $tries {
      vt_swap $inst $flavour
      lassign [::clock_arrival::measure $clock] name pins means
      set worst 0
      foreach sink $sinks {
        if { ![dict exists $pins $sink] || ![dict exists $registers [get_full_name [$sink instance]]] } {
          continue
        }
        foreach corner {slow fast} {
          set worst [expr { max($worst, abs([dict get $pins $sink $corner] - [dict get $means $corner])) }]
        }
      }
      set hold 1e9
      foreach d $data {
        set hold [expr { min($hold, [get_property $d slack_min]) }]
      }
      if { $worst <= $bar && $hold >= min($before_hold, $hold_margin) } {
        puts [format "ECO: port skew, leaf %s to %s: its port registers within %.1f ps of the mean, hold %.1f ps" \
          $leaf $flavour [expr { $worst * 1e12 }] $hold]
        incr moved
        break
      }
      vt_swap $inst $own
    }
  }
  return $moved
}

# Cells that drive a clock net
set clock_cells [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [vt_driver $net]
  if { $driver ne "" && ![[$driver getMaster] isBlock] } {
    dict set clock_cells [$driver getName] $driver
  }
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

if { $stage eq "core" } {
  vt_seam_report "routed top as it stands"

  # Move every cell that drives a clock net to SLVT
  set moved 0
  dict for {name inst} $clock_cells {
    if { [vt_flavour $inst] ne "SL" && [vt_master [[$inst getMaster] getName] SL] ne "" } {
      vt_swap $inst SL
      incr moved
    }
  }
  puts "ECO: $moved of [dict size $clock_cells] clock cells moved to SLVT"
  vt_seam_report "clock cells on SLVT"

  # Choose the column delay buffers' flavour
  #
  # Those buffers feed the top's registers and not the tile pins, so their
  # flavour moves the mean register against every tile pin at once. Tile 0,
  # on its tap, has no cell of its own and moves by this alone; the other
  # tiles follow with their own cells. Each flavour is scored by the worst
  # seam slack that the best choice for every tile's own cells predicts.
  set column_delays [lmap name [dict keys $clock_cells] {
    expr { [string match column_delay* $name] ? [dict get $clock_cells $name] : [continue] } }]
  puts "ECO: [llength $column_delays] column delay buffers"
  set best_flavour ""
  foreach flavour $flavours {
    foreach inst $column_delays {
      vt_swap $inst $flavour
    }
    lassign [::clock_arrival::measure core_clk] name pins means
    set worst 1e9
    set line [format "ECO: column delays on %s: mean register %.1f ps slow, %.1f ps fast; tiles" $flavour \
      [expr { [dict get $means slow] * 1e12 }] [expr { [dict get $means fast] * 1e12 }]]
    dict for {index tile} $tiles {
      set slacks [dict create slow [vt_seam $index slow] fast [vt_seam $index fast]]
      set chain [vt_chain $tile core_clk]
      if { [llength $chain] } {
        set value [lindex [vt_choose $chain [vt_steps $tile core_clk core_clk $chain] [list vt_core_score $slacks]] 0]
      } else {
        set value [vt_core_score $slacks [dict create slow 0.0 fast 0.0]]
      }
      append line [format " %+.1f" $value]
      set worst [expr { min($worst, $value) }]
    }
    puts "$line; worst $worst ps"
    if { $best_flavour eq "" || $worst > $best_worst } {
      set best_flavour $flavour
      set best_worst $worst
    }
  }
  foreach inst $column_delays {
    vt_swap $inst $best_flavour
  }
  puts "ECO: column delays kept on $best_flavour"

  # Bring each tile's core pin into its window
  vt_tune_core_pins
  vt_seam_report "core pins tuned"

  # Bring each memory's clock to its write and read registers
  #
  # Its write registers launch on the falling edge, so the memory's clock
  # sets both halves of the cycle. Its clock delay buffers feed it alone.
  # The last of them drives both clock pins, about 50 fF, and keeps SLVT,
  # since a slower flavour would take their slew past the clock slew limit.
  set memories [lmap inst [$block getInsts] {
    expr { [[$inst getMaster] getName] eq "fakeregfile_64x64" ? $inst : [continue] } }]
  foreach memory $memories {
    set chain [vt_chain $memory wclk]
    if { ![llength $chain] } {
      puts "ECO: memory [$memory getName] has no clock cell of its own"
      continue
    }
    for { set round 1 } { $round <= 2 } { incr round } {
      set slacks [dict create slow [vt_memory_slacks $memory slow] fast [vt_memory_slacks $memory fast]]
      set steps [vt_steps $memory wclk core_clk $chain]
      set own [vt_flavour [lindex $chain 0]]
      lset steps 0 [dict create $own [dict get [lindex $steps 0] $own]]
      lassign [vt_choose $chain $steps [list vt_core_score $slacks]] value changes choice shift
      set before [vt_core_score $slacks [dict create slow 0.0 fast 0.0]]
      if { $value <= $before + 0.5 } {
        break
      }
      vt_apply $chain $choice
      puts [format "ECO: memory %s, round %d: clock cells to %s, worst slack %+.1f to %+.1f ps predicted" \
        [$memory getName] $round [join $choice " "] $before $value]
    }
  }
  puts "ECO: memories tuned"
  report_worst_slack -max
  report_worst_slack -min

} elseif { $stage eq "paths" } {
  # Tune the core pins again against the register now at the mean
  #
  # The constraints pick the register nearest the mean as the port
  # budgets' reference when they are read. The core stage read them on the
  # layout before its changes, whose register sits about 7 ps off the new
  # mean at the slow corner; this stage reads them on the core stage's
  # layout, as sign-off does.
  vt_seam_report "reference register chosen on the core stage's layout"
  vt_tune_core_pins
  vt_seam_report "core pins tuned again"

  # Port registers early of the mean
  puts "ECO: [vt_port_skew core_clk 909 3.0 5.0] clock leaves moved to a slower flavour for port skew"

  # Data paths that miss setup, then hold
  puts "ECO: [vt_data_paths max 5.0] cells moved to a faster flavour for setup"
  puts "ECO: [vt_data_paths min 5.0] cells moved to a slower flavour for hold"

  # Drivers of pins over the slow corner's slew limit to a faster flavour
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set faster 0
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $pin_name]]
    if { [llength $pin] != 1 } {
      error "slew: pin $pin_name not found"
    }
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if { [vt_flavour $inst] ne "SL" && [vt_master [[$inst getMaster] getName] SL] ne "" } {
      set before [get_property $pin slew_max]
      vt_swap $inst SL
      puts [format "ECO: slew at %s, driver %s to SLVT: %.1f to %.1f ps" $pin_name [$inst getName] $before [get_property $pin slew_max]]
      incr faster
    }
  }
  puts "ECO: $faster slew drivers moved to SLVT"
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  puts "ECO: slew violations left at the slow corner: [regexp -all {VIOLATED} $text]"
  vt_seam_report "data paths and slew drivers"
} else {
  # Bring each tile's ring pin to its core pin in test
  proc vt_gaps { tile } {
    set ring [vt_arrival $tile ring_clk scan_clk]
    set core [vt_arrival $tile core_clk scan_clk]
    return [dict create slow [expr { [dict get $ring slow] - [dict get $core slow] }] \
      fast [expr { [dict get $ring fast] - [dict get $core fast] }]]
  }
  dict for {index tile} $tiles {
    set gaps [vt_gaps $tile]
    puts [format "ECO: tile %d ring_clk before core_clk in test: %+.1f ps slow, %+.1f ps fast" \
      $index [dict get $gaps slow] [dict get $gaps fast]]
  }
  for { set round 1 } { $round <= 3 } { incr round } {
    set changed 0
    dict for {index tile} $tiles {
      set chain [vt_chain $tile ring_clk]
      if { ![llength $chain] } {
        puts "ECO: tile $index ring_clk has no cell of its own"
        continue
      }
      set gaps [vt_gaps $tile]
      set steps [vt_steps $tile ring_clk scan_clk $chain]
      lassign [vt_choose $chain $steps [list vt_ring_score $gaps]] value changes choice shift
      incr changed [vt_apply $chain $choice]
      puts [format "ECO: tile %d ring_clk, round %d: %d cells to %s, gap %.1f ps predicted" \
        $index $round [llength $chain] [join $choice " "] [expr { -$value }]]
    }
    if { $changed == 0 } {
      break
    }
  }
  dict for {index tile} $tiles {
    set gaps [vt_gaps $tile]
    puts [format "ECO: tile %d ring_clk from core_clk in test: %+.1f ps slow, %+.1f ps fast" \
      $index [dict get $gaps slow] [dict get $gaps fast]]
  }
  puts "ECO: [vt_data_paths min 5.0 1] cells before scan inputs moved to a slower flavour for hold in shift mode"
  report_worst_slack -max
  report_worst_slack -min
}

# List the changes of this stage
set handle [open $::env(RESULTS_DIR)/6_eco_vt_${stage}_changed.txt w]
set changes 0
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  set new [[$inst getMaster] getName]
  if { $old ne $new } {
    puts $handle "[$inst getName] $old $new"
    incr changes
  }
}
close $handle
puts "ECO: $changes cells changed flavour in the $stage stage"

# Write the database: each stage's for the next, the ring stage's as this
# variant's fill stage
if { $stage ne "ring" } {
  write_db $::env(RESULTS_DIR)/6_eco_vt_$stage.odb
} else {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
}
