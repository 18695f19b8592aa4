# Timing and layout views of the routed tile

# Load the routed tile and its parasitics
#
# VIEW_SOURCE gives early views, so that the top's tree can start before the
# tile is routed: 5_1_grt on global-route parasitics, 4_cts on placement
# parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source [expr { [info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final" }]
read_db $::env(RESULTS_DIR)/$source.odb
if { $source eq "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif { $source eq "5_1_grt" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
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
set lib_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $lib_file

# Give each clock pin the tile's own latency
#
# The model folds the tree into every arc and states no insertion delay, so
# the top's tree builder would clock the tile as late as a register. The
# latency of the register that the tile's port budgets count from is added
# as the pin's clock tree path, which the top's tree and alignment read. The
# ring pin gets its own registers' latency, since the top clocks both pins
# from the scan clock in test.
set handle [open $lib_file]
set text [read $handle]
close $handle
foreach clock {core_clk ring_clk} {
  set reference [lindex [at_mean_arrival $clock] 3]
  set arrival [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1]
  set latency [format %.1f [expr { [dict get $arrival $clock $corner] * 1e12 }]]
  set tree_paths ""
  foreach type {max_clock_tree_path min_clock_tree_path} {
    append tree_paths "      timing() \{\n        timing_type : $type;\n        timing_sense : positive_unate;\n"
    append tree_paths "        cell_rise(scalar) \{ values(\"$latency\"); \}\n"
    append tree_paths "        cell_fall(scalar) \{ values(\"$latency\"); \}\n      \}\n"
  }
  set pattern [format {(pin\("%s"\) \{\n      direction : input;\n      clock : true;\n      capacitance : [0-9.]+;\n)} $clock]
  if { ![regsub $pattern $text "\\1[string map {\\ \\\\ & \\&} $tree_paths]" text] } {
    error "no $clock pin group in $lib_file"
  }
  puts "$clock latency at $corner: $latency ps from [sta::get_full_name $reference]"
}
set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
