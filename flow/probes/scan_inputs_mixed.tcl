# Probe: which clocks reach the core clock's SI pins that scan_inputs.tcl
# counts as reached by more than the core clock
#
# Sourced by judge_modes.tcl (JUDGE_PROBE) after the mode's SDC is read. For
# each such pin it prints the walked driver and the launch clock and slack
# of the worst path into it, and counts the pins that a core_clk path reaches.
source $::env(JUDGE_CONSTRAINTS)/scan_inputs.tcl
lassign [core_clock_scan_inputs] own mixed
puts "scan inputs: [llength $own] own, [llength $mixed] mixed"
set reached_by_core 0
foreach pin $mixed {
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  set driver_name [expr { [llength $driver] ? [get_full_name $driver] : "(port or none)" }]
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 4 -endpoint_path_count 4 -unconstrained]
  set clocks {}
  foreach path_end $paths {
    set start_clock [get_property $path_end startpoint_clock]
    lappend clocks [expr { $start_clock eq "" ? "none" : [get_name $start_clock] }]
  }
  if { [lsearch -exact $clocks core_clk] >= 0 } {
    incr reached_by_core
  }
  puts "mixed [get_full_name $pin] driver $driver_name launch [lsort -unique $clocks]"
}
puts "mixed pins that a core_clk path reaches: $reached_by_core"
