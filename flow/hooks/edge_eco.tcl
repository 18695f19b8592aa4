# Top ECO on the routed layout, in two stages
#
# ECO_STAGE = repair: read the routed top with its extraction, tune the tile
# pin lines and size the clock drivers on extracted parasitics, then route
# the top globally afresh and repair slew, setup and hold on global-route
# parasitics inside incremental routing. Writes 6_eco_repair.odb.
# ECO_STAGE = route: route that database in detail on its guides, fill it,
# and write it as the fill stage of this variant (6_1_fill.odb).
#
# Why the repair runs on a fresh global route: the fifth pass's repair after
# global routing ran outside incremental routing (inside it, the fourth pass
# stopped twice with GRT-0229), so the nets that it changed were timed on
# placement estimates, and the next global route put setup back from -61 to
# -220 ps. Sizing on the extraction alone stopped the timer with a
# segmentation fault in a probe (build/probe/eco6, probeB). Inside
# incremental routing every changed net is routed again before it is timed.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
set stage $::env(ECO_STAGE)

# Estimate every net again and read the extraction over it
#
# Cells swapped or added in the database leave their nets' parasitics
# pending, and the repair refuses to start on that (EST-0104); a global-route
# estimate does not clear them, a placement estimate does. The global-route
# estimate then sets the source for the repair's own changes, and the
# extraction stands for every net it covers.
proc eco_parasitics {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  read_spef -corner slow $::env(ECO_SLOW_SPEF)
  read_spef -corner fast $::env(ECO_FAST_SPEF)
}

proc eco_report { label } {
  puts "ECO: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

if { $stage eq "repair" } {
  # ECO_RESUME = 1 starts from the database saved once the lines are tuned,
  # if there is one (for a rerun of the repair only)
  set checkpoint $::env(RESULTS_DIR)/6_eco_lines.odb
  if { [info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) && [file exists $checkpoint] } {
    read_db $checkpoint
    set block [ord::get_db_block]
    read_sdc $::env(ECO_BASE)/6_final.sdc
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
    set handle [open $::env(RESULTS_DIR)/6_eco_masters.txt]
    set masters [read $handle]
    close $handle
    source [file join [file dirname [info script]] edge_tile_pin_lines.tcl]
    puts "ECO: resumed from $checkpoint; tile pin lines found: [pin_lines_find]"
    # The database keeps its guides, but the router does not take them back
    # (EST-0005), so the layout is routed globally again with the same settings
    source $::env(FASTROUTE_TCL)
    global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt -verbose
    estimate_parasitics -global_routing
    read_spef -corner slow $::env(ECO_SLOW_SPEF)
    read_spef -corner fast $::env(ECO_FAST_SPEF)
    eco_report "resumed"
  } else {
    read_db $::env(ECO_BASE)/6_final.odb
    read_spef -corner slow $::env(ECO_SLOW_SPEF)
    read_spef -corner fast $::env(ECO_FAST_SPEF)
    set block [ord::get_db_block]
    read_sdc $::env(ECO_BASE)/6_final.sdc
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    eco_report "routed, extracted"

    # Note every cell's master, so that only new and changed cells are legalized
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # The platform bars every xp cell, the HB delay cells with them
    unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

    # Size up the drivers of clock pins with a slow edge
    #
    # Sign-off holds clock-pin slew to 60 ps at the typical corner. On the
    # routed fifth pass 37 clock pins had over 70 ps at the slow corner: the
    # 32 memories' clock pins behind their BUFx6f delay buffers, four retry
    # registers on one leaf and one TAP register. Each driver goes one size up
    # while any of its clock pins is over 65 ps at the slow corner.
    set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    set clock_pins [concat [all_registers -clock_pins] \
      [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *] -filter "name == wclk || name == rclk"]]
    for { set round 0 } { $round < 4 } { incr round } {
      set drivers [dict create]
      foreach pin $clock_pins {
        if { [get_property $pin slew_max] > 65.0 } {
          set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
          if { [llength $driver] == 1 } {
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] $cell
          }
        }
      }
      set sized 0
      dict for {name cell} $drivers {
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if { ![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(.+)$} $master -> size vt] } {
          puts "ECO: clock driver $name ($master) is no buffer; left"
          continue
        }
        set next [lsearch $ladder $size]
        if { $next < 0 || $next == [llength $ladder] - 1 } {
          continue
        }
        set new [lindex $ladder [expr { $next + 1 }]]_ASAP7_75t_$vt
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $new]
        $inst setDoNotTouch $touch
        incr sized
      }
      puts "ECO: clock drivers, round [expr { $round + 1 }]: $sized sized up"
      if { $sized == 0 } {
        break
      }
    }
    eco_report "clock drivers sized, extracted"

    # Lines for the tiles on their taps
    source [file join [file dirname [info script]] edge_tile_pin_lines.tcl]
    puts "ECO: tile pin lines found: [pin_lines_find]"
    pin_lines_report
    set tapped {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq "irl_tile" } {
        regexp {\[([0-9]+)} [$inst getName] -> column
        if { [$block findInst tile_core_line_${column}_pin] eq "NULL" } {
          lappend tapped [$inst getName]
        }
      }
    }
    puts "ECO: [pin_lines_build_tiles [lsort $tapped] $::env(ECO_END_LINE_DEPTH) $::env(ECO_END_LINE_CELLS)] lines built for [lsort $tapped]"
    puts "ECO: tile pin lines found: [pin_lines_find]"

    # Route globally afresh, and time on the extraction where nets are unchanged
    #
    # Global-route parasitics read setup about 40 ps better than extraction on
    # this layout (probe: -150.9 against -190.1 ps) and the top registers'
    # clock later against the tile pin lines, so the extraction is read again
    # over the global-route estimate: the repair then times each net that it
    # does not change on its extracted parasitics, and each that it changes on
    # its incremental global route.
    remove_fillers
    set cleared 0
    foreach net [$block getNets] {
      if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "ECO: wires of $cleared nets removed"
    source $::env(FASTROUTE_TCL)
    global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt -verbose
    estimate_parasitics -global_routing
    eco_report "routed globally, global-route parasitics"
    read_spef -corner slow $::env(ECO_SLOW_SPEF)
    read_spef -corner fast $::env(ECO_FAST_SPEF)
    eco_report "routed globally, extraction read again"

    # Tune the tile pin lines on the routed parasitics
    #
    # Global-route parasitics put the top registers about 100 ps later than
    # the placement estimate, and extraction about 30 ps earlier again, so the
    # lines tuned after the tree land early in their windows once routed
    # (fifth pass: seam setup -31.6 to -65.0 ps). Only delay cells are
    # swapped, and a line whose cells are all at the largest size and still
    # early gets one more. The parasitics are then read again, so that the
    # repair starts from a consistent state (a repair after swapped cells
    # stopped with EST-0104 in the fifth pass).
    set windows [dict create]
    foreach corner {slow fast} {
      dict set windows $corner [lmap value $::env(EDGE_PIN_WINDOW_[string toupper $corner]) { expr { $value * 1e-12 } }]
    }
    pin_lines_report
    for { set round 0 } { $round < 2 } { incr round } {
      foreach domain {core ring} {
        puts "ECO: $domain lines, round [expr { $round + 1 }]: [pin_lines_tune $domain $windows] delay cells swapped"
      }
    }
    global_route -start_incremental
    set extended [pin_lines_extend $windows]
    global_route -end_incremental
    puts "ECO: $extended tiles' lines get one more delay cell"
    if { $extended > 0 } {
      pin_lines_find
      estimate_parasitics -global_routing
      read_spef -corner slow $::env(ECO_SLOW_SPEF)
      read_spef -corner fast $::env(ECO_FAST_SPEF)
      for { set round 0 } { $round < 2 } { incr round } {
        foreach domain {core ring} {
          puts "ECO: $domain lines, round [expr { $round + 3 }]: [pin_lines_tune $domain $windows] delay cells swapped"
        }
      }
    }
    pin_lines_report

    # Delay the clock leaves of early fabric registers (edge_port_skew.tcl)
    source [file join [file dirname [info script]] edge_port_skew.tcl]
    #
    # Each round's delay cells load their parents less, so that the other
    # leaves there come earlier: up to four rounds, with a bar of 42 ps.
    for { set round 0 } { $round < 4 } { incr round } {
      set added [port_skew_fix 42 36]
      puts "ECO: port registers, round [expr { $round + 1 }]: $added delay cells in front of clock leaves"
      if { $added == 0 } {
        break
      }
    }

    eco_parasitics
    eco_report "lines tuned"

    write_db $checkpoint
    set handle [open $::env(RESULTS_DIR)/6_eco_masters.txt w]
    puts -nonewline $handle $masters
    close $handle
  }

  # Repair inside incremental routing
  # Step delay cells down on paths that miss setup while hold keeps its margin
  #
  # Scan inputs are timed at the functional period too, since the scan
  # flops' views check SI unconditionally, and the shift paths carry the hold
  # repair's delay cells (fifth pass: -68.3 ps into a retry BIST flag's SI
  # from a tile's scan output). Each cell on such a path goes one size down
  # while every path through it keeps the hold margin.
  set hold_margin $::env(HOLD_SLACK_MARGIN)
  set candidates {}
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 4000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" || [$pin is_top_level_port] } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if { [regexp {^HB([2-4])xp67_} [get_property $cell ref_name]] && ![dict exists $seen $name] } {
        dict set seen $name 1
        lappend candidates $cell
      }
    }
  }
  # The paths found above are not read again once a cell has changed
  set stepped 0
  foreach cell $candidates {
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    if { [$inst isDoNotTouch] } {
      continue
    }
    set master [get_property $cell ref_name]
    regexp {^HB([2-4])xp67_(.*)$} $master -> size suffix
    set output [get_pins -of_objects $cell -filter "direction == output"]
    $inst swapMaster [[ord::get_db] findMaster HB[expr { $size - 1 }]xp67_$suffix]
    set hold [get_property [lindex [find_timing_paths -through $output -path_delay min] 0] slack]
    if { $hold < $hold_margin } {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    incr stepped
  }
  puts "ECO: $stepped delay cells stepped down on paths that miss setup"

  # The swapped cells keep their places, and their nets the extraction.
  eco_parasitics
  eco_report "delay cells stepped down, extracted"
  global_route -start_incremental

  repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
  eco_report "slew repaired"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(ECO_TNS_PERCENT) -skip_last_gasp -verbose
  eco_report "setup repaired"
  repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_iterations $::env(ECO_HOLD_ITERATIONS) -verbose
  eco_report "hold repaired"
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
         && [dict get $masters $name] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "ECO: [expr { [llength [$block getInsts]] - [llength $held] }] cells new, changed or fixed; [llength $held] held"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion_repair.rpt
  pin_lines_report
  eco_report "after repair"
  write_db $::env(RESULTS_DIR)/6_eco_repair.odb
} elseif { $stage eq "route" } {
  read_db $::env(RESULTS_DIR)/6_eco_repair.odb
  set block [ord::get_db_block]
  set unguided 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getTermCount] > 1 && [llength [$net getGuides]] == 0 } {
      incr unguided
    }
  }
  if { $unguided > 0 } {
    error "6_eco_repair.odb has $unguided nets without a global route guide"
  }

  # Route with the main flow's settings
  pin_access
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1 {*}$route_args
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
  if { ![design_is_routed] } {
    error "the ECO left unrouted nets"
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
  error "ECO_STAGE is repair or route, not $stage"
}
