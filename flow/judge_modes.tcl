# Slack of a saved stage in each sign-off mode, one corner a session
#
# The flow repairs with both corners and one merged SDC loaded. Sign-off
# loads one corner and one mode at a time, and with several corners loaded a
# clock's latency can mix them, so a stage is judged here as sign-off reads
# it: run once with CORNERS=slow and once with CORNERS=fast.
#
# JUDGE_ODB          database in the results folder (for example 5_1_grt.odb)
# JUDGE_PARASITICS   placement or global_routing
# JUDGE_MODE         the mode, one a session
# JUDGE_CONSTRAINTS  folder of the mode SDCs
# JUDGE_REPORT       report file

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(JUDGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
# JUDGE_CLOCK_LAYER estimates clock nets as that layer's wire, as the flow's
# tree and repair do (tree_setup.tcl); without it the platform's average of
# 51 ohm/um stands
if { [info exists ::env(JUDGE_CLOCK_LAYER)] && $::env(JUDGE_CLOCK_LAYER) ne "" } {
  set_wire_rc -clock -layer $::env(JUDGE_CLOCK_LAYER)
  puts "Clock nets estimated as $::env(JUDGE_CLOCK_LAYER) wire"
}

set corner [lindex $::env(CORNERS) 0]
set check [expr { $corner eq "fast" ? "min" : "max" }]
set report [open $::env(JUDGE_REPORT) w]
puts $report "Judge of $::env(JUDGE_ODB) at the $corner corner, $::env(JUDGE_PARASITICS) parasitics"

# The mode SDCs propagate the clocks once the tree is built
set ::clock_tree_built [expr { ![string match 3_* $::env(JUDGE_ODB)] }]

foreach mode $::env(JUDGE_MODE) {
  read_sdc [file join $::env(JUDGE_CONSTRAINTS) $mode.sdc]
  estimate_parasitics -$::env(JUDGE_PARASITICS)
  set worst [worst_slack -$check]
  set total [total_negative_slack -$check]
  set ends [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
  puts $report "\n== $mode: worst [format %.1f $worst] ps, total [format %.1f $total] ps, [llength $ends] endpoints below zero"
  # Group the failing endpoints by start and end kind
  set groups [dict create]
  foreach path_end $ends {
    set from [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path_end startpoint]] {[*]}]
    set to [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path_end endpoint]] {[*]}]
    set from [regsub {/[^/]*$} $from {}]
    set key "$from -> $to"
    if { ![dict exists $groups $key] } {
      dict set groups $key [list 0 [get_property $path_end slack]]
    }
    lassign [dict get $groups $key] count slack
    dict set groups $key [list [incr count] $slack]
  }
  set shown 0
  foreach key [dict keys $groups] {
    lassign [dict get $groups $key] count slack
    puts $report [format "%8.1f %6d  %s" $slack $count $key]
    if { [incr shown] == 25 } {
      break
    }
  }
  if { [llength $ends] } {
    close $report
    sta::redirect_file_append_begin $::env(JUDGE_REPORT)
    sta::report_path_ends [list [lindex $ends 0]]
    sta::redirect_file_end
    set report [open $::env(JUDGE_REPORT) a]
  }
}
close $report
puts "Judge report: $::env(JUDGE_REPORT)"

# Optional questions about the loaded stage
if { [info exists ::env(JUDGE_PROBE)] && $::env(JUDGE_PROBE) ne "" } {
  source $::env(JUDGE_PROBE)
}
