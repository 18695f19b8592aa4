# Probe: the fast corner's hold into the retry's deliver_seq registers, with
# the corners that CORNERS names loaded in one session
#
# Run once with CORNERS="slow fast", as the flow loads them, and once with
# CORNERS=fast, as sign-off does, and compare the paths (PROBE_ODB in the
# results folder, PROBE_SDC a mode's constraints).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PROBE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built [expr { ![string match 3_* $::env(PROBE_ODB)] }]
read_sdc $::env(PROBE_SDC)
estimate_parasitics -placement
set ends [get_pins -of_objects [get_cells *u_retry.deliver_seq*] -filter "name == D"]
puts "probe: [llength $ends] deliver_seq D pins, corners $::env(CORNERS)"
foreach corner $::env(CORNERS) {
  puts "probe: corner $corner"
  report_checks -path_delay min -corner $corner -to [lindex $ends 0] -format full_clock_expanded -digits 1
}
