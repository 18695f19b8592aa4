# Top ECO on the routed layout

# Load the routed top with its extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_BASE)/6_final.odb
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set block [ord::get_db_block]
read_sdc $::env(ECO_BASE)/6_final.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Tune the tile pin lines on extracted parasitics
#
# Global-route parasitics put the top registers about 100 ps later than the
# placement estimate, and later again than extraction, so the lines tuned in
# the flow land later than their windows once routed. Only delay cells are
# swapped here.
source [file join [file dirname [info script]] edge_tile_pin_lines.tcl]
puts "ECO: tile pin lines found: [pin_lines_find]"
pin_lines_report
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set windows [dict create]
foreach corner {slow fast} {
  dict set windows $corner [lmap value $::env(EDGE_PIN_WINDOW_[string toupper $corner]) { expr { $value * 1e-12 } }]
}
for { set round 0 } { $round < 2 } { incr round } {
  foreach domain {core ring} {
    puts "ECO: $domain lines, round [expr { $round + 1 }]: [pin_lines_tune $domain $windows] delay cells swapped"
  }
}
pin_lines_report
report_worst_slack -max
report_worst_slack -min

# Note the nets of every swapped cell
set touched {}
foreach inst [$block getInsts] {
  if { [dict get $masters [$inst getName]] eq [[$inst getMaster] getName] } {
    continue
  }
  foreach pin [$inst getITerms] {
    if { [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND} } {
      lappend touched [$pin getNet]
    }
  }
}
set touched [lsort -unique $touched]
puts "ECO: [llength $touched] nets changed"

# Legalize the swapped cells only
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets again on their guides
foreach net $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 {*}$route_args

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the patched top as the fill stage of this variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
