# TAP register timing in one mode

set corner $::env(TAP_CORNER)
set library_tag [dict get {slow SS fast FF} $corner]

proc progress { message } {
  puts "tap_timing: $message"
  flush stdout
}

# Read the corner's cells, the tile's view and the memory
set nldm [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach path [lsort [glob [file join $nldm asap7sc7p5t_${group}_${flavour}_${library_tag}_nldm_*.lib*]]] {
      read_liberty $path
    }
  }
}
read_liberty [file join $::env(TAP_TILE_VIEWS) irl_tile_$corner.lib]
read_liberty [file join $nldm fakeregfile_64x64.lib]
read_db $::env(TAP_DB)

# Propagate the clocks only once the tree is built
set ::clock_tree_built [expr { ![string match 3_* [file tail $::env(TAP_DB)]] }]
read_sdc $::env(TAP_SDC)
if { [info exists ::env(TAP_SPEF)] && $::env(TAP_SPEF) ne "" } {
  read_spef $::env(TAP_SPEF)
} else {
  source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
  estimate_parasitics -placement
}
progress "[file tail $::env(TAP_SDC)] at the $corner corner"

# Worst path that matches the arguments: its slack, the edge that launches and
# the edge that captures it (from the start and end points' descriptions, since
# a path delay names no capture edge), and the clock edge times
proc worst { args } {
  set ends [find_timing_paths {*}$args -sort_by_slack]
  if { [llength $ends] == 0 } {
    return untimed
  }
  sta::redirect_string_begin
  sta::report_path_ends [list [lindex $ends 0]]
  set text [sta::redirect_string_end]
  if { ![regexp -line {^\s*([-0-9.]+)\s+slack} $text -> slack] } {
    return untimed
  }
  set points {}
  foreach side {Startpoint Endpoint} {
    set point "$side=-"
    if { [regexp "$side: \\S+\\s+\\((rising|falling) edge-triggered \\S+ clocked by (\\S+)\\)" $text -> edge clock] } {
      set point "$side=$clock/[dict get {rising rise falling fall} $edge]"
    }
    lappend points $point
  }
  set times {}
  foreach {all time clock edge} [regexp -all -inline -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $text] {
    lappend times "$clock/$edge@$time"
  }
  return [list $slack {*}$points {*}$times]
}

# Pins of registers, by library pin name
proc register_pins { cells names } {
  set found {}
  foreach pin [get_pins -of_objects $cells] {
    if { [get_property $pin lib_pin_name] in $names } {
      lappend found $pin
    }
  }
  return $found
}

# Sort the TAP's registers by the edge they capture on
set falling {}
foreach cell [all_registers -cells -fall_clock [all_clocks]] {
  dict set falling [get_full_name $cell] 1
}
set rising {}
foreach cell [all_registers -cells -rise_clock [all_clocks]] {
  dict set rising [get_full_name $cell] 1
}
set tap_falling {}
set tap_rising {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if { ![string match u_tap.* $name] } {
    continue
  }
  set edges {}
  if { [dict exists $rising $name] } {
    lappend edges rise
    lappend tap_rising $cell
  }
  if { [dict exists $falling $name] } {
    lappend edges fall
    lappend tap_falling $cell
  }
  puts "register $name [expr { [llength $edges] ? [join $edges ,] : "none" }] [get_property [get_lib_cells -of_objects $cell] name]"
}

# Time each falling-edge register's data inputs and its output
foreach cell $tap_falling {
  set name [get_full_name $cell]
  foreach pin [register_pins $cell {D SI}] {
    set pin_name [get_property $pin lib_pin_name]
    puts "into $name/$pin_name setup [worst -to $pin -path_delay max]"
    puts "into $name/$pin_name hold [worst -to $pin -path_delay min]"
  }
  set clock_pins [register_pins $cell CLK]
  puts "from $name setup [worst -from $clock_pins -path_delay max]"
  puts "from $name hold [worst -from $clock_pins -path_delay min]"
}

# Time the half-cycle paths between the TAP's rising-edge and falling-edge registers
set rising_clock_pins [register_pins $tap_rising CLK]
set falling_clock_pins [register_pins $tap_falling CLK]
set falling_data_pins [register_pins $tap_falling {D SI}]
set rising_data_pins [register_pins $tap_rising {D SI}]
if { [llength $tap_rising] && [llength $tap_falling] } {
  puts "rise_to_fall setup [worst -from $rising_clock_pins -to $falling_data_pins -path_delay max]"
  puts "rise_to_fall hold [worst -from $rising_clock_pins -to $falling_data_pins -path_delay min]"
  puts "fall_to_rise setup [worst -from $falling_clock_pins -to $rising_data_pins -path_delay max]"
  puts "fall_to_rise hold [worst -from $falling_clock_pins -to $rising_data_pins -path_delay min]"
}
progress "done"
