# Top slew repair on global-route parasitics

# Repair slew and load only
#
# Timing repair after global routing stalled at the top: setup on seam nets
# that it may not touch, and hold on thousands of endpoints whose cause is
# the tree's skew, not their paths. Slew and load are repaired here, and
# timing is left to the tree.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
