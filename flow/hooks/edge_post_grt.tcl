# Top repair on global-route parasitics

# Repair slew and load, and timing where asked
#
# The second pass repaired only slew and load here, since timing repair
# stalled on thousands of hold endpoints whose cause was the tree's skew.
# With the designed trunks the third pass's repair after the tree met the
# row-steering selects on placement parasitics, but global routing put them
# 190 ps behind (setup -243.7 ps into the tiles' frame body pins). Timing
# repair here is optional (EDGE_GRT_REPAIR, below), since the incremental
# global route stopped under it in the fourth pass.
estimate_parasitics -global_routing
global_route -start_incremental

# Clock each memory two buffers after its write registers' leaf
#
# The write registers launch on the falling edge, which crosses the tree
# about 60 ps more slowly than the rising edge that the memories capture on,
# and the shared write enable reaches the farthest memory of a link across
# 40 um, so its mask pins missed setup by 65 ps after the tree (variant
# p3trial). Reads have a whole period after the memory's 218 ps access, and
# hold at the memory inputs has half a period, so the memories can take the
# delay.
set block [ord::get_db_block]
set delayed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_64x64" } {
    continue
  }
  set clock_pins [list [get_pins "[$inst getName]/wclk"] [get_pins "[$inst getName]/rclk"]]
  lassign [[$inst findITerm wclk] getAvgXY] found x y
  set units [$block getDbUnitsPerMicron]
  set location [list [expr { double([[$inst getBBox] xMin]) / $units - 1.5 }] [expr { double($y) / $units }]]
  for { set stage 0 } { $stage < 2 } { incr stage } {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $clock_pins -location $location \
      -buffer_name memory_clock_delay -net_name memory_clock_delay_net
  }
  incr delayed
}
puts "Memory clocks: $delayed memories two buffers after their write registers' leaf"
# Drive the clock muxes' selects from a buffer beside them
#
# The three clock muxes stand together at the north edge's centre, and their
# select pins are kept, so the repair cannot buffer the long select net in
# front of them (RSZ-3006). A buffer of their own beside them takes the
# select pins off that net, and the repair buffers the rest.
set block [ord::get_db_block]
set select_nets [dict create]
foreach domain {core ring tap} {
  set select_net [[[$block findInst u_${domain}_clock_mux.u_select_inv] findITerm A] getNet]
  dict set select_nets [$select_net getName] $select_net
}
set index 0
dict for {name select_net} $select_nets {
  set select_pins {}
  foreach iterm [$select_net getITerms] {
    if { [$iterm isInputSignal] && [string match u_*_clock_mux.* [[$iterm getInst] getName]] } {
      lappend select_pins $iterm
    }
  }
  if { [llength [$select_net getITerms]] <= [llength $select_pins] + 1 } {
    continue
  }
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master clock_mux_select_buffer_$index]
  set net [odb::dbNet_create $block clock_mux_select_$index]
  [$buffer findITerm A] connect $select_net
  [$buffer findITerm Y] connect $net
  foreach iterm $select_pins {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch 1
  }
  set anchor [[lindex $select_pins 0] getInst]
  lassign [$anchor getLocation] x y
  $buffer setLocation $x [expr { $y - 2 * [[$anchor getMaster] getHeight] }]
  $buffer setPlacementStatus PLACED
  puts "Clock mux selects: [llength $select_pins] pins of $name on their own buffer"
  incr index
}
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

# Report the tile pin lines on global-route parasitics
#
# They are not tuned here: global routing put the top registers about
# 100 ps later than the placement estimate and the lines' own wires far
# less, and a repair after swapped cells stopped with EST-0104. The report
# took over 20 minutes in the eighth pass, so EDGE_GRT_PIN_REPORT = 0
# leaves it out; the tree stage's log reports the lines as built.
source [file join [file dirname [info script]] edge_tile_pin_lines.tcl]
puts "Tile pin lines found: [pin_lines_find]"
if { ![info exists ::env(EDGE_GRT_PIN_REPORT)] || $::env(EDGE_GRT_PIN_REPORT) } {
  pin_lines_report
}
report_worst_slack -max
report_worst_slack -min

# Timing repair on global-route parasitics (EDGE_GRT_REPAIR = timing)
#
# Two runs of the fourth pass stopped with GRT-0229 (an edge usage of 65535,
# an underflow, at the same place near the north-east corner) while the
# incremental global route followed timing repair: once after 960 setup moves
# and once, with the tree's non-default rules cleared, within 50. Before the
# stop, setup repair had taken the row-steering selects from -202.7 ps to
# -107 ps. The default run therefore repairs slew and load only, as the
# second and third passes did; with EDGE_GRT_REPAIR = timing the repair runs
# outside incremental routing and the design is routed globally again.
#
# EDGE_GRT_HOLD_ITERATIONS is passed to hold repair as -max_iterations. It
# was set to 150 after a run of the sixth pass sat at 350 moves after 75
# minutes; it did not bound the next run, whose repair went once through all
# 3,751 hold endpoints (2,595 s, 1,317 buffers, 12 threads) and stopped with
# RSZ-0064 at -45.0 ps on tile 0's seam input. With EDGE_GRT_ROUNDS = 1 the
# repair and global route of the second round are left out, so that the
# route fits a session.
set hold_limit {}
if { [info exists ::env(EDGE_GRT_HOLD_ITERATIONS)] } {
  set hold_limit [list -max_iterations $::env(EDGE_GRT_HOLD_ITERATIONS)]
}
# EDGE_GRT_SETUP_ITERATIONS bounds setup repair likewise: in the eighth
# pass it ran about 73 iterations a minute and took setup from -372.4 ps
# to -254.3 ps in 2,650 iterations, unfinished after 50 minutes.
set setup_limit {}
if { [info exists ::env(EDGE_GRT_SETUP_ITERATIONS)] } {
  set setup_limit [list -max_iterations $::env(EDGE_GRT_SETUP_ITERATIONS)]
}
set grt_rounds 2
if { [info exists ::env(EDGE_GRT_ROUNDS)] } {
  set grt_rounds $::env(EDGE_GRT_ROUNDS)
}
if { [info exists ::env(EDGE_GRT_REPAIR)] && $::env(EDGE_GRT_REPAIR) eq "timing" } {
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  repair_timing_helper -setup -repair_tns 20 -skip_last_gasp {*}$setup_limit
  repair_timing_helper -hold {*}$hold_limit
  detailed_placement
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt \
    -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  write_db $::env(RESULTS_DIR)/5_1_grt_second.odb
}
if { [info exists ::env(EDGE_GRT_REPAIR)] && $::env(EDGE_GRT_REPAIR) eq "timing" && $grt_rounds > 1 } {

  # Repair again on the second route's parasitics
  #
  # In the fourth pass the second global route put setup back from -47 to
  # -168 ps on the nets that the repair had changed, and left 220 pins over
  # the slew limit, since slew was repaired only before it. Slew and timing
  # are repaired once more and the design routed a third time. The slew
  # repair's buffers are routed before timing repair reads their nets, as in
  # the stock flow.
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design_second.rpt
  estimate_parasitics -global_routing
  repair_timing_helper -setup -repair_tns 50 -skip_last_gasp
  repair_timing_helper -hold {*}$hold_limit
  detailed_placement
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_third.rpt \
    -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
  estimate_parasitics -global_routing
  pin_lines_report
  report_worst_slack -max
  report_worst_slack -min
}

# Slew and load once more after the last global route (EDGE_GRT_FINAL_SLEW = 1)
#
# With one round, slew was repaired only before timing repair, and the
# second global route's wires left 223 pins over the limit in the sixth
# pass's sign-off. The repair is made inside incremental routing, in the
# order of the first repair above, which has not stopped in any pass.
if { $grt_rounds == 1 && [info exists ::env(EDGE_GRT_FINAL_SLEW)] && $::env(EDGE_GRT_FINAL_SLEW) } {
  global_route -start_incremental
  repair_design_helper
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design_final.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}
