# Top sizing ECO on the routed top, timed on its own extraction
#
# ECO_STAGE = size: read the routed top (ECO_BASE) with its extraction and
# speed up the cells of the paths that miss setup, cell by cell, keeping
# each change only if the worst setup slack through the cell gets better and
# its hold slack keeps its margin:
# - a cell goes to a faster threshold voltage first (R to L to SL), which
#   keeps its footprint and pins, so that its wires stay as they are;
# - a hold delay cell (HB*) goes one size down, since the hold repair of the
#   first ECO left delay cells of about 100 ps on the shared part of the BIST
#   write enable and the core reset (hold32971 and hold41494 on the
#   extraction of variant eco3: -155.6 and -123.4 ps of setup through them,
#   +85.9 and +87.9 ps of hold);
# - a cell that is still on a path missing setup by more than ECO_SIZE_BAR ps
#   goes one drive strength up;
# - a pin over the slow corner's 320 ps slew limit gets its driver one drive
#   strength up.
# Writes 6_eco_size.odb and the names of the cells whose footprint changed.
# ECO_STAGE = hold_list, once for each sign-off mode (ECO_MODE): list the
# endpoints that miss hold at the fast corner in that mode on the sized top.
# ECO_STAGE = hold_fix: put delay cells in front of the register pins that
# miss hold in any mode (6_eco_hold.odb).
# ECO_STAGE = route: legalize the new cells and those with a new footprint,
# with every other cell held, route
# their nets again (globally, then in detail), fill, and write the result as
# the fill stage of this variant (6_1_fill.odb).
#
# Why by hand: repair_timing on extracted parasitics alone stopped the timer
# with a segmentation fault (probe eco6), and on a fresh global route it
# times every net worse than extracted. Path objects are not read again once
# a cell has changed (reading them after a swap crashed the first ECO), so
# each round collects cell names first.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
set stage $::env(ECO_STAGE)
set changed_file $::env(RESULTS_DIR)/6_eco_size_changed.txt
set added_file $::env(RESULTS_DIR)/6_eco_hold_added.txt
# With ECO_CLOCK_SLEW set, the clock slew stage (edge_eco_clock.tcl) runs
# between the size and the hold stages: the hold stages then read its
# database, and the route stage takes its new cells and nets too.
set clock_stage [info exists ::env(ECO_CLOCK_SLEW)]
set hold_input $::env(RESULTS_DIR)/[expr { $clock_stage ? "6_eco_clock.odb" : "6_eco_size.odb" }]

proc eco_report { label } {
  puts "ECO: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

if { $stage eq "size" } {
  read_db $::env(ECO_BASE)/6_final.odb
  read_spef -corner slow $::env(ECO_BASE)/6_final.spef
  read_spef -corner fast $::env(ECO_BASE)/6_final.spef
  set block [ord::get_db_block]
  # Time against the mean register of this layout, as sign-off does. The
  # flow's SDC keeps the reference pin chosen on the main flow's layout:
  # on eco5 that register (g_link[4].u_retry.echo_seq[5]) arrives 47 ps
  # before sign-off's, so the fabric inputs' setup read 47 ps too good.
  if { [info exists ::env(ECO_TIMING_SDC)] } {
    set ::clock_tree_built 1
    read_sdc $::env(ECO_TIMING_SDC)
  } else {
    read_sdc $::env(ECO_BASE)/6_final.sdc
    set_propagated_clock [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  eco_report "routed, extracted"
  set db [ord::get_db]
  set hold_margin $::env(ECO_HOLD_MARGIN)
  set size_bar [expr { -1.0 * $::env(ECO_SIZE_BAR) }]

  # Masters by name, and the masters that the platform bars
  set widths [dict create]
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      dict set widths [$master getName] [$master getWidth]
    }
  }
  proc eco_barred { name } {
    return [expr { [string match *x1p*_ASAP7* $name] || [string match ICG* $name]
                   || [string match DFFHQx4_* $name] || [string match DFFLQx4_* $name]
                   || ([string match *xp*_ASAP7* $name] && ![string match HB*xp67_* $name]) }]
  }

  # Faster threshold voltages of a master, the footprint kept
  proc eco_faster_vts { name } {
    global widths
    if { ![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base vt] } {
      return {}
    }
    set ladder {R L SL}
    set result {}
    foreach next [lrange $ladder [expr { [lsearch $ladder $vt] + 1 }] end] {
      set candidate ${base}_ASAP7_75t_$next
      if { [dict exists $widths $candidate] && [dict get $widths $candidate] == [dict get $widths $name] } {
        lappend result $candidate
      }
    }
    return $result
  }

  # The next drive strength of a master's family at its threshold voltage
  proc eco_next_size { name direction } {
    global widths
    if { ![regexp {^([A-Z][A-Za-z0-9]*?)(x[0-9]+(?:p[0-9]+)?f?|xp[0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> family size vt] } {
      return ""
    }
    set sizes {}
    dict for {candidate width} $widths {
      if { [regexp "^${family}(x\[0-9\]+(?:p\[0-9\]+)?f?|xp\[0-9\]+)_ASAP7_75t_${vt}\$" $candidate]
           && ($candidate eq $name || ![eco_barred $candidate]) } {
        lappend sizes [list $candidate $width]
      }
    }
    set sizes [lsort -integer -index 1 [lsort -index 0 $sizes]]
    set index [lsearch -index 0 $sizes $name]
    set next [lindex $sizes [expr { $index + $direction }] 0]
    if { $index < 0 || $next eq "" || [expr { $index + $direction }] < 0 } {
      return ""
    }
    return $next
  }

  # Cells not to touch: the clock network, the tile pin lines and the macros
  proc eco_fixed { inst } {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    return [expr { [$inst isDoNotTouch] || [[$inst getMaster] isBlock]
                   || [regexp {^(tile_(core|ring)_line|column_delay|clkbuf|core_trunk|ring_trunk|tap_|port_skew|clock_)} $name]
                   || [string match TAPCELL* $master] || [string match FILLER* $master] }]
  }

  # Note every cell's master, so that changes can be listed
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Try masters for a cell in order, keep the first that helps
  proc eco_try { cell inst candidates } {
    global hold_margin
    set old [$inst getMaster]
    set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if { [llength $output] != 1 } {
      return ""
    }
    set setup [get_property $output slack_max]
    set hold [get_property $output slack_min]
    set hold_floor [expr { min($hold, $hold_margin) }]
    foreach candidate $candidates {
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      set new_setup [get_property $output slack_max]
      set new_hold [get_property $output slack_min]
      if { $new_setup > $setup + 0.5 && $new_hold >= $hold_floor } {
        return $candidate
      }
      $inst swapMaster $old
    }
    return ""
  }

  set counts [dict create vt 0 delay 0 size 0 slew 0]
  for { set round 1 } { $round <= $::env(ECO_ROUNDS) } { incr round } {
    # Cell names on the data paths that miss setup, worst path first
    set order {}
    set cells [dict create]
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count $::env(ECO_PATHS) \
                    -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
      set slack [get_property $path slack]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [$pin is_top_level_port] || [get_property $pin direction] ne "output" } {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if { ![dict exists $slacks $name] } {
          dict set slacks $name $slack
          dict set cells $name $cell
          lappend order $name
        }
      }
    }
    set changed 0
    foreach name $order {
      set cell [dict get $cells $name]
      set inst [sta::sta_to_db_inst $cell]
      if { [eco_fixed $inst] } {
        continue
      }
      set master [[$inst getMaster] getName]
      if { [regexp {^HB([1-4])xp67_ASAP7_75t_(R|L|SL)$} $master -> size vt] } {
        set candidates [eco_faster_vts $master]
        if { $size > 1 } {
          lappend candidates HB[expr { $size - 1 }]xp67_ASAP7_75t_$vt
        }
        set kind delay
      } else {
        set candidates [eco_faster_vts $master]
        set kind vt
      }
      set chosen [eco_try $cell $inst $candidates]
      if { $chosen eq "" && $kind eq "vt" && [dict get $slacks $name] < $size_bar } {
        set bigger [eco_next_size $master 1]
        if { $bigger ne "" } {
          set chosen [eco_try $cell $inst [list $bigger]]
          set kind size
        }
      }
      if { $chosen ne "" } {
        dict incr counts $kind
        incr changed
      }
    }
    puts "ECO: round $round, [llength $order] cells on failing paths, $changed changed"
    eco_report "round $round"
    if { $changed == 0 } {
      break
    }
  }

  # Slew: drivers of pins over the limit one size up
  #
  # The pins come from the timer's own slew check at the slow corner, whose
  # limit is the library's 320 ps, as sign-off's.
  for { set round 1 } { $round <= 3 } { incr round } {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner slow
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $text "\n"] {
      if { [regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name] } {
        set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $pin_name]]
        if { [llength $pin] != 1 } {
          error "slew: pin $pin_name not found"
        }
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if { [llength $driver] == 1 } {
          set cell [get_cells -of_objects $driver]
          dict set drivers [get_full_name $cell] $cell
        }
      }
    }
    set sized 0
    dict for {name cell} $drivers {
      set inst [sta::sta_to_db_inst $cell]
      if { [eco_fixed $inst] } {
        continue
      }
      set master [[$inst getMaster] getName]
      set candidates [eco_faster_vts $master]
      set bigger [eco_next_size $master 1]
      if { $bigger ne "" } {
        lappend candidates $bigger
      }
      set old [$inst getMaster]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      set hold [get_property $output slack_min]
      set worst_before 0
      foreach load $loads {
        set worst_before [expr { max($worst_before, [get_property $load slew_max]) }]
      }
      foreach candidate $candidates {
        $inst swapMaster [$db findMaster $candidate]
        set worst 0
        foreach load $loads {
          set worst [expr { max($worst, [get_property $load slew_max]) }]
        }
        if { $worst < $worst_before - 1 && [get_property $output slack_min] >= min($hold, $hold_margin) } {
          incr sized
          break
        }
        $inst swapMaster $old
      }
    }
    puts "ECO: slew, round $round: [dict size $drivers] drivers of pins over the limit, $sized changed"
    dict incr counts slew $sized
    if { $sized == 0 } {
      break
    }
  }
  eco_report "slew"

  # Split long wires that still leave a pin over the limit
  #
  # Sizing cannot mend a pin at the end of a long wire (u_row_steer.marker_request[0]
  # on eco5: 211 um from its repeater, 474 ps). With ECO_SLEW_SPLIT set, a
  # buffer goes midway between the driver and each such pin, and takes the
  # pin from the net. Its nets are routed again in the route stage.
  set repeaters {}
  if { [info exists ::env(ECO_SLEW_SPLIT)] } {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner slow
    set text [sta::redirect_string_end]
    set units [$block getDbUnitsPerMicron]
    set index 0
    foreach line [split $text "\n"] {
      if { ![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name] } {
        continue
      }
      set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $pin_name]]
      if { [llength $pin] != 1 } {
        error "slew: pin $pin_name not found"
      }
      set load [sta::sta_to_db_pin $pin]
      if { $load eq "NULL" || ![$load isInputSignal] } {
        continue
      }
      set net [$load getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver eq "" } {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      lassign [$load getAvgXY] found lx ly
      set distance [expr { (abs($dx - $lx) + abs($dy - $ly)) / double($units) }]
      if { $distance < $::env(ECO_SLEW_SPLIT) } {
        puts "ECO: slew at $pin_name, [format %.1f $distance] um from its driver, left to sizing"
        continue
      }
      set name eco_slew_repeater_$index
      incr index
      set repeater [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] $name]
      $repeater setLocation [expr { ($dx + $lx) / 2 }] [expr { ($dy + $ly) / 2 }]
      $repeater setPlacementStatus PLACED
      set split [odb::dbNet_create $block ${name}_net]
      $load disconnect
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $split
      $load connect $split
      lappend repeaters $name
      puts "ECO: $name midway on [format %.1f $distance] um of [$net getName] to $pin_name"
    }
  }

  # List the changes
  set handle [open $changed_file w]
  set footprint 0
  set same 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [[$inst getMaster] getName]
    if { [dict exists $masters $name] && [dict get $masters $name] ne $now } {
      set was [dict get $masters $name]
      if { [dict get $widths $was] != [dict get $widths $now] } {
        puts $handle "$name $was $now"
        incr footprint
      } else {
        incr same
      }
    }
  }
  foreach name $repeaters {
    puts $handle "$name - BUFx4_ASAP7_75t_R"
  }
  close $handle
  puts "ECO: [dict get $counts vt] threshold swaps, [dict get $counts delay] delay cells faster,\
        [dict get $counts size] cells sized up, [dict get $counts slew] slew drivers changed"
  puts "ECO: $same cells changed in place, $footprint with a new footprint (listed in $changed_file)"
  write_db $::env(RESULTS_DIR)/6_eco_size.odb
} elseif { $stage eq "hold_list" } {
  # Hold misses of one sign-off mode at the fast corner, on the sized top
  read_db $hold_input
  read_spef -corner slow $::env(ECO_BASE)/6_final.spef
  read_spef -corner fast $::env(ECO_BASE)/6_final.spef
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  set mode $::env(ECO_MODE)
  read_sdc $::env(ECO_CONSTRAINTS)/$mode.sdc
  # Read every path first: a setup query in between leaves the path ends
  # stale, and reading one then crashed the timer
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    lappend ends [list [get_property $path endpoint] [get_property $path startpoint] [get_property $path slack]]
  }
  set handle [open $::env(RESULTS_DIR)/6_eco_hold_$mode.txt w]
  set count 0
  foreach entry $ends {
    lassign $entry end start slack
    set start_kind [expr { [$start is_top_level_port] ? "port" : "pin" }]
    set end_kind [expr { [$end is_top_level_port] ? "port" : "pin" }]
    if { $end_kind eq "pin" && [[[sta::sta_to_db_inst [get_cells -of_objects $end]] getMaster] isBlock] } {
      set end_kind macro
    }
    set setup [get_property $end slack_max]
    puts $handle [list [get_full_name $end] $slack $setup $start_kind $end_kind]
    incr count
  }
  close $handle
  puts "ECO: $mode: $count endpoints miss hold at the fast corner"
} elseif { $stage eq "hold_fix" } {
  # Delay cells in front of register pins that miss hold in any mode
  #
  # Only misses between registers inside the top: a miss from an input port
  # or into a macro pin is a window of the port budgets or the tile's clock,
  # which a delay cell would only move. With ECO_HOLD_PORTS = 1, a register
  # pin that an input port feeds is taken too, where its setup slack covers
  # the delay cell's slow-corner delay (the fabric ports' registers on
  # eco4's hold lists: hold -18.6 ps with +122.5 ps of setup); a tile's pin
  # still is not. A pin gets HB delay cells (one, or
  # two in a chain) whose fast-corner delay covers its worst miss over the
  # modes plus ECO_HOLD_MARGIN, if its slow-corner delay leaves setup slack.
  # Delays at 20 ps input slew and 1.44 fF, from the RVT libraries (FF, SS).
  read_db $hold_input
  set block [ord::get_db_block]
  set fast {HB1xp67_ASAP7_75t_R 20 HB2xp67_ASAP7_75t_R 28 HB3xp67_ASAP7_75t_R 36 HB4xp67_ASAP7_75t_R 45}
  set slow {HB1xp67_ASAP7_75t_R 40 HB2xp67_ASAP7_75t_R 61 HB3xp67_ASAP7_75t_R 85 HB4xp67_ASAP7_75t_R 112}
  set worst [dict create]
  set hold_ports [expr { [info exists ::env(ECO_HOLD_PORTS)] && $::env(ECO_HOLD_PORTS) }]
  foreach mode $::env(ECO_HOLD_MODES) {
    set handle [open $::env(RESULTS_DIR)/6_eco_hold_$mode.txt]
    foreach line [split [string trim [read $handle]] "\n"] {
      if { $line eq "" } {
        continue
      }
      lassign $line pin hold setup start_kind end_kind
      if { $end_kind ne "pin" || ($start_kind ne "pin" && !$hold_ports) } {
        continue
      }
      if { ![dict exists $worst $pin] } {
        dict set worst $pin [list $hold $setup]
      } else {
        lassign [dict get $worst $pin] old_hold old_setup
        dict set worst $pin [list [expr { min($hold, $old_hold) }] [expr { min($setup, $old_setup) }]]
      }
    }
    close $handle
  }
  # A pin may miss hold only in test, where the scan period leaves it slack,
  # so its setup slack at the functional period counts too, read with the
  # flow's constraints (the functional mode's own took the timer over 15
  # minutes here, in its exception on the core clock's scan inputs). A scan
  # input is left to the test modes' figure: the functional mode cuts the
  # core clock's paths into it, scan_en being held at 0 there.
  read_spef -corner slow $::env(ECO_BASE)/6_final.spef
  read_spef -corner fast $::env(ECO_BASE)/6_final.spef
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_sdc $::env(ECO_BASE)/6_final.sdc
  set_propagated_clock [all_clocks]
  set pins [dict create]
  dict for {pin_name figures} $worst {
    set pin [get_pins [string map {\[ \\[ \] \\]} $pin_name]]
    if { [llength $pin] != 1 } {
      error "hold: pin $pin_name not found"
    }
    dict set pins $pin_name $pin
    lassign $figures hold setup
    if { [string match */SI $pin_name] } {
      continue
    }
    set func_setup [get_property $pin slack_max]
    if { $func_setup ne "" && $func_setup ne "INF" } {
      dict set worst $pin_name [list $hold [expr { min($setup, $func_setup) }]]
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set inserted 0
  set skipped 0
  set index 0
  dict for {pin_name figures} $worst {
    lassign $figures hold setup
    set need [expr { -$hold + $::env(ECO_HOLD_MARGIN) }]
    # The smallest cell, or chain of two, that covers the need
    set chain ""
    foreach {first first_delay} $fast {
      if { $first_delay >= $need } {
        set chain [list $first]
        break
      }
    }
    if { $chain eq "" } {
      foreach {second second_delay} $fast {
        if { 45 + $second_delay >= $need } {
          set chain [list HB4xp67_ASAP7_75t_R $second]
          break
        }
      }
    }
    set cost 0
    foreach cell $chain {
      set cost [expr { $cost + [dict get $slow $cell] }]
    }
    if { $chain eq "" || $setup < $cost + 10 } {
      puts "ECO: hold at $pin_name ([format %.1f $hold] ps) left: setup slack [format %.1f $setup] ps"
      incr skipped
      continue
    }
    set pin [dict get $pins $pin_name]
    foreach cell $chain {
      incr index
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name eco_hold_$index -net_name eco_hold_${index}_net
      incr inserted
    }
  }
  # insert_buffer may add a number to the names given, so the new cells are
  # found by difference
  set added {}
  foreach inst [$block getInsts] {
    if { ![dict exists $before [$inst getName]] } {
      lappend added $inst
    }
  }
  if { [llength $added] != $inserted } {
    error "hold: $inserted delay cells inserted, [llength $added] new cells found"
  }
  puts "ECO: [dict size $worst] register pins miss hold, $inserted delay cells added, $skipped pins left"
  set handle [open $added_file w]
  foreach inst $added {
    puts $handle "[$inst getName] - [[$inst getMaster] getName]"
  }
  close $handle
  write_db $::env(RESULTS_DIR)/6_eco_hold.odb
} elseif { $stage eq "route" } {
  read_db $::env(RESULTS_DIR)/6_eco_hold.odb
  set block [ord::get_db_block]
  set changed {}
  set files [list $changed_file $added_file]
  if { $clock_stage } {
    lappend files $::env(RESULTS_DIR)/6_eco_clock_changed.txt
  }
  foreach file $files {
    set handle [open $file]
    set changed [concat $changed [split [string trim [read $handle]] "\n"]]
    close $handle
  }

  # Legalize the cells with a new footprint, every other cell held
  remove_fillers
  set moved {}
  foreach line $changed {
    if { $line eq "" } {
      continue
    }
    # Database names keep their backslashes: split, not read as a list
    set name [lindex [split $line " "] 0]
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "no cell $name"
    }
    lappend moved $inst
  }
  # Legalize the new cells and those with a new footprint, every other held
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $moved } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route their nets again: their wires removed, a global route (which
  # routes only the nets without wires: 779 here, in 11 s), then detailed
  # routing. Incremental global routing took none of the nets of the delay
  # cells added in the hold stage (68 of them had no guide), and the first
  # route of this stage ended with them unrouted after 33 minutes.
  set touched {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend touched $net
      }
    }
  }
  # Nets whose sinks the clock stage moved to a new driver
  if { $clock_stage } {
    set handle [open $::env(RESULTS_DIR)/6_eco_clock_nets.txt]
    foreach name [split [string trim [read $handle]] "\n"] {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        error "no net $name"
      }
      lappend touched $net
    }
    close $handle
  }
  set touched [lsort -unique $touched]
  puts "ECO: [llength $moved] cells legalized, [llength $touched] nets routed again"
  foreach net $touched {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/6_eco_size_congestion.rpt -verbose
  set unguided {}
  foreach net $touched {
    if { [$net getTermCount] > 1 && [llength [$net getGuides]] == 0 } {
      lappend unguided [$net getName]
    }
  }
  if { [llength $unguided] } {
    error "[llength $unguided] nets without a global route, first [lrange $unguided 0 4]"
  }
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  # A route of the changed nets stopped after 21 minutes on a pin of an
  # untouched net without an access point (DRT-1231, the SE pin of
  # g_link[3].u_retry.last_frame[57]), as in the tile's ECO. As there, every
  # signal wire is then removed and the whole top routed on its guides with
  # fresh pin access (about an hour on 14 threads).
  #
  # ECO_ROUTE_ALL = 1 goes to that route at once (the stop repeats: the same
  # inputs give the same route).
  set route_all [expr { [info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL) }]
  if { $route_all || [catch { detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_size_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
                  -verbose 1 {*}$route_args } message] } {
    if { $route_all } {
      set message "ECO_ROUTE_ALL"
    }
    puts "ECO: the route of the changed nets stopped or was skipped ($message); routing every net again"
    set cleared 0
    foreach net [$block getNets] {
      if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    set unguided 0
    foreach net [$block getNets] {
      if { [$net getSigType] ni {POWER GROUND} && [$net getTermCount] > 1 && [llength [$net getGuides]] == 0 } {
        incr unguided
      }
    }
    if { $unguided > 0 } {
      error "$unguided nets have no guide for the route of every net"
    }
    puts "ECO: wires of $cleared nets removed"
    pin_access
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_size_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
      -verbose 1 {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_size_antennas.log
  if { ![design_is_routed] } {
    set open {}
    foreach net [$block getNets] {
      if { [$net getSigType] ni {POWER GROUND} && [$net getTermCount] > 1 && [$net getWire] eq "NULL" } {
        lappend open [$net getName]
      }
    }
    write_db $::env(RESULTS_DIR)/6_eco_unrouted.odb
    error "the ECO left [llength $open] nets unrouted, first [lrange $open 0 4] (6_eco_unrouted.odb)"
  }

  # Fill and connect the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Write the patched top as the fill stage of this variant
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
} else {
  error "ECO_STAGE is size, hold_list, hold_fix or route, not $stage"
}
