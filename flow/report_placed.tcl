# Placed timing and congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/3_placed_timing.rpt
set report [open $report_file w]
puts "Writing $report_file"

# Name a path end by its port or its instance
proc end_name { pin } {
  if { [get_property $pin is_port] } {
    return [get_full_name $pin]
  }
  set name [regsub {/[^/]*$} [get_full_name $pin] {}]
  if { [regexp {^_[0-9]+_$} $name] } {
    # Synthesis names a register after the port it drives, so find that port
    set port [driven_port [get_cells $name]]
    if { $port != "" } {
      return "$name (flop of $port)"
    }
  }
  return $name
}

# Port reached from a cell's output through at most two buffers or inverters
proc driven_port { inst } {
  for { set hop 0 } { $hop < 3 } { incr hop } {
    set next ""
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      if { $net == "" } {
        continue
      }
      set ports [get_ports -quiet -of_objects $net]
      if { $ports != "" } {
        return [get_full_name [lindex $ports 0]]
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if { [regexp {^(BUF|INV)} [get_property $cell ref_name]] } {
          set next $cell
        }
      }
    }
    if { $next == "" } {
      return ""
    }
    set inst $next
  }
  return ""
}

# Count the cells a path passes, launch flop aside
proc logic_depth { path_end } {
  set depth 0
  set points [get_property $path_end points]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if { ![get_property $pin is_port] && [get_property $pin direction] == "output" } {
      incr depth
    }
  }
  return [expr { max($depth - 1, 0) }]
}

# Sort a path end into internal, input port or output port
proc path_kind { path_end } {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if { [get_property $start is_port] } {
    return "in [regsub {\[.*} [get_full_name $start] {}]"
  }
  if { [get_property $end is_port] } {
    return "out [regsub {\[.*} [get_full_name $end] {}]"
  }
  return "internal"
}

# Slack summary at the slow corner
puts $report "Setup at the slow corner, placement parasitics"
puts $report "wns [format %.1f [worst_slack -max]] ps"
puts $report "tns [format %.1f [total_negative_slack -max]] ps"

# Worst path of each kind and violations per kind
set ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
  -sort_by_slack]
set worst [dict create]
set count [dict create]
set total [dict create]
foreach path_end $ends {
  set kind [path_kind $path_end]
  set slack [get_property $path_end slack]
  if { ![dict exists $worst $kind] } {
    dict set worst $kind $path_end
    dict set count $kind 0
    dict set total $kind 0.0
  }
  if { $slack < 0 } {
    dict incr count $kind
    dict set total $kind [expr { [dict get $total $kind] + $slack }]
  }
}
puts $report "\nWorst slack and violating endpoints by kind"
puts $report [format "%-28s %8s %10s %12s" kind violating "worst ps" "total ps"]
foreach kind [dict keys $count] {
  puts $report [format "%-28s %8d %10.1f %12.1f" $kind [dict get $count $kind] \
    [get_property [dict get $worst $kind] slack] [dict get $total $kind]]
}

# Worst endpoints with their depth
puts $report "\nWorst endpoints"
puts $report [format "%8s %5s  %s" "slack" depth "startpoint -> endpoint"]
foreach path_end [lrange $ends 0 39] {
  puts $report [format "%8.1f %5d  %s -> %s" [get_property $path_end slack] [logic_depth $path_end] \
    [end_name [get_property $path_end startpoint]] [end_name [get_property $path_end endpoint]]]
}

# Worst path in full of each kind within 50 ps
close $report
foreach kind [dict keys $worst] {
  if { [get_property [dict get $worst $kind] slack] > 50 } {
    continue
  }
  set report [open $report_file a]
  puts $report "\nWorst path, $kind"
  close $report
  sta::redirect_file_append_begin $report_file
  sta::report_path_ends [list [dict get $worst $kind]]
  sta::redirect_file_end
}

# Congestion from a trial global route, not saved
source $::env(FASTROUTE_TCL)
pin_access
set congestion_file $::env(REPORTS_DIR)/3_placed_congestion.rpt
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $congestion_file -verbose
puts "Placed timing report: $report_file"
