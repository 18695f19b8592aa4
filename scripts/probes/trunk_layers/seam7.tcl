# Probe: seam window of every tile, with a chosen SPEF (run.sh)
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count 4
set base $::env(PROBE_BASE)
read_db $base/6_final.odb
read_spef -corner slow $::env(PROBE_SPEF)
read_spef -corner fast $::env(PROBE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROBE_ROOT)/constraints/irl_edge/$::env(PROBE_MODE).sdc
puts "REFERENCE [at_mean_arrival core_clk]"
# Worst slack of each tile's seam inputs (setup, hold) and outputs (setup,
# hold), by corner
foreach corner {slow fast} {
  foreach t {0 1 2 3 4 5 6 7} {
    set in [get_pins "g_link\[$t\].u_tile/seam_rx_track\[*\]"]
    set lo [expr {$t*288}]
    set outs {}
    for {set i 0} {$i < 288} {incr i} { lappend outs [get_ports "seam_tx_track\[[expr {$lo+$i}]\]"] }
    set line "SEAM $corner tile $t"
    foreach {set kind} [list $in max $in min $outs max $outs min] {
      set path [lindex [find_timing_paths -path_delay $kind -to $set -corner $corner -group_path_count 1] 0]
      append line [format " %.1f" [expr {[get_property $path slack] * 1.0}]]
    }
    puts $line
  }
}
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 5
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
foreach t {0 3 7} {
  report_checks -path_delay max -to [get_pins "g_link\[$t\].u_tile/seam_rx_track\[0\]"] -format full_clock_expanded -digits 1 -corner slow
}
