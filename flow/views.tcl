# Timing and layout views of the routed tile

# Load the routed tile and its parasitics
#
# VIEW_SOURCE = 4_cts gives early views of the built tree, with placement
# parasitics, so that the top's tree can start before the tile is routed.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source [expr { [info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final" }]
read_db $::env(RESULTS_DIR)/$source.odb
if { $source eq "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Read the constraints on the built tree
set ::clock_tree_built 1
set ::irl_views 1
source $::env(IRL_FLOW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write this session's corner, and the abstract once
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "write one corner a session, not $corner"
}
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
