# Timing repair on the built tree

# Read the constraints again, so that port budgets count from the tree's arrivals
set ::clock_tree_built 1
source $::env(IRL_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Save the built tree, so that repair can restart from it
write_db $::env(RESULTS_DIR)/4_1_tree.odb
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1

# Free the delay buffers for hold repair
#
# The platform bars every cell named xp, and the HB delay buffers with them,
# which would leave hold repair to strings of ordinary buffers.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# Repair setup and hold, then legalize
set limits {}
if { [info exists ::env(REPAIR_TREE_LIMITS)] } {
  set limits $::env(REPAIR_TREE_LIMITS)
}
repair_timing_helper {*}$limits
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
