# Flat timing of the link edge

set started [clock seconds]
set links 8
set crossing_count 10
# Extraction annotates every loaded net, so a part below this share was read from the wrong SPEF or none.
set min_annotated_pct 95.0
set library_tag [dict get {slow SS fast FF} $flat(corner)]
set estimate {}
if {!$flat(parasitics)} { lappend estimate "no parasitics" }
if {$flat(clocks) ne "propagated"} { lappend estimate "ideal clocks" }

proc progress {message} {
    puts "\[[expr {[clock seconds] - $::started}] s\] $message"
    flush stdout
}

proc stop {message} {
    puts "FLAT ERROR $::flat(mode) $::flat(corner): $message"
    flush stdout
    exit 1
}

# Run a command and return what it prints
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        puts -nonewline $text
        stop "$command: $message"
    }
    return $text
}

# Read the top's parasitics, then the tile's once for every copy
# Each tile's SPEF joins its part of a boundary net onto the top's, so the top's SPEF must come first.
proc read_parasitics {} {
    read_spef $::flat(top_spef)
    foreach tile $::tile_names {
        read_spef -path $tile $::flat(tile_spef)
    }
}

# Name the part of the design that owns a pin: a tile, the top or a port
proc owner {pin} {
    if {[$pin is_top_level_port]} { return port }
    set part [part_of [get_full_name $pin]]
    return [expr {$part eq "top" ? "top" : "tile $part"}]
}

proc write_file {name text} {
    set channel [open [file join $::flat(out) $name] w]
    puts -nonewline $channel $text
    close $channel
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

proc count {counts key} { expr {[dict exists $counts $key] ? [dict get $counts $key] : 0} }

# Return the link number of a tile's pin or cell, or top
proc part_of {name} {
    set part top
    regexp {^g_link\[(\d+)\]\.u_tile/} [string map {\\ {}} $name] -> part
    return $part
}

# Check the inputs
file mkdir $flat(out)
set inputs {top_netlist tile_netlist sdc}
if {$flat(parasitics)} { lappend inputs top_spef tile_spef }
foreach key $inputs {
    if {![file isfile $flat($key)] || ![file readable $flat($key)]} { stop "$key $flat($key) is missing" }
}
progress "flat timing of $flat(mode) at the $flat(corner) corner ($library_tag)"

# Read the corner's libraries and the memory
set nldm [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach flavour {RVT LVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty [file join $nldm asap7sc7p5t_[format $family $flavour $library_tag]]
    }
}
read_liberty [file join $nldm fakeregfile_64x64.lib]
progress "libraries read"

# Link the top with the tile's own netlist
# The tile is read last because a later module replaces an earlier one of the same name, and a top netlist
# can declare irl_tile as an empty module.
read_verilog $flat(top_netlist)
read_verilog $flat(tile_netlist)
link_design irl_edge
if {![sta::network_is_linked]} { stop "irl_edge does not link" }
progress "linked irl_edge"

# Find the eight tiles, each linked as a netlist
set tiles {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
    set child [$children next]
    if {[get_name [$child cell]] eq "irl_tile"} { lappend tiles $child }
}
$children finish
set tile_names [lsort -dictionary [lmap tile $tiles { get_full_name $tile }]]
set expected_names {}
for {set link 0} {$link < $links} {incr link} { lappend expected_names "g_link\[$link\].u_tile" }
if {$tile_names ne $expected_names} { stop "the top holds tiles {$tile_names}, not {$expected_names}" }
foreach tile $tiles {
    if {[$tile is_leaf]} { stop "[get_full_name $tile] is linked as a leaf cell, not from the tile's netlist" }
}

# Count leaf cells by owner and refuse black boxes
set leaf_counts {}
set black_boxes {}
set memories 0
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set leaf [$leaves next]
    dict incr leaf_counts [part_of [get_full_name $leaf]]
    if {[$leaf liberty_cell] eq "NULL"} {
        lappend black_boxes "[get_full_name $leaf] ([get_name [$leaf cell]])"
    } elseif {[get_name [$leaf liberty_cell]] eq "fakeregfile_64x64"} {
        incr memories
    }
}
$leaves finish
if {[llength $black_boxes]} {
    stop "[llength $black_boxes] cells have no Liberty view, e.g. [lrange $black_boxes 0 4]"
}
set parts top
for {set link 0} {$link < $links} {incr link} { lappend parts $link }
set tile_cells [count $leaf_counts 0]
if {$tile_cells == 0} { stop "the tiles hold no cells, so irl_tile was linked from an empty module" }
progress "[count $leaf_counts top] top cells with $memories memories, $tile_cells cells in each tile"

# Read the parasitics
if {$flat(parasitics)} {
    set before [captured {report_parasitic_annotation -report_unannotated}]
    read_parasitics
    progress "parasitics read for the top and $links tiles"
}

# Read the mode's constraints
# The port budgets count from the mean clock arrival only once the clocks are propagated, so the tree is
# declared built before the SDC is read.
set ::clock_tree_built [expr {$flat(clocks) eq "propagated"}]
set sdc_text [captured [list source $flat(sdc)]]
puts -nonewline $sdc_text
set sdc_messages [regexp -all -inline -line {^(?:Warning|Error).*$} $sdc_text]
if {[llength $sdc_messages]} {
    stop "the SDC does not read cleanly on the flat netlist: [join $sdc_messages {; }]"
}
if {$flat(clocks) eq "propagated"} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
}
progress "read $flat(sdc) with [llength [all_clocks]] clocks, $flat(clocks)"

# List the registers that the port budgets count from
set references ""
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        regexp {^([^,]+),(.*)$} $key -> clock pin
        append references [format "%-10s %s\n" $clock $pin]
    }
}

# Read the parasitics again
# A load that the SDC sets on a port after the SPEF was read is timed wrongly until the SPEF is read again.
if {$flat(parasitics)} {
    read_parasitics
    progress "parasitics read again after the port loads"
}

# Judge the annotation of every part
if {$flat(parasitics)} {
    set after [captured {report_parasitic_annotation -report_unannotated}]
    set annotation "Part       Drivers  Unannotated  Annotated\n"
    foreach {label text} [list before $before after $after] {
        set counts($label) {}
        set section none
        foreach line [split $text \n] {
            if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
                set section whole
            } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
                set section partial
            } elseif {$section ne "none" && [regexp {^ (\S+)$} $line -> name]} {
                dict incr counts($label) [part_of $name]
            } elseif {$line ne "" && !($section eq "partial" && [regexp {^  \S+$} $line])} {
                stop "unexpected line in the annotation report: $line"
            }
        }
    }
    set short {}
    foreach part $parts {
        set drivers [count $counts(before) $part]
        set missing [count $counts(after) $part]
        if {$drivers == 0} { stop "no drivers counted in part $part" }
        set percent [expr {100.0 * ($drivers - $missing) / $drivers}]
        set label [expr {$part eq "top" ? "top" : "tile $part"}]
        append annotation [format "%-9s %8d %12d %9.2f%%\n" $label $drivers $missing $percent]
        if {$percent < $min_annotated_pct} { lappend short "$label [format %.2f $percent]%" }
    }
    write_file annotation.rpt $annotation
    puts -nonewline $annotation
    if {[llength $short]} {
        stop "parasitics annotate less than $min_annotated_pct% of the drivers in: [join $short {, }]"
    }
}

# Check the timing graph
set setup_text [captured {check_setup -verbose -no_clock -loops -generated_clocks -multiple_clock}]
puts -nonewline $setup_text
if {[regexp -line {^Warning.*$} $setup_text problem]} { stop "check_setup: $problem" }
set unconstrained [captured {check_setup -verbose -unconstrained_endpoints}]
progress "timing graph checked"

# Find the slack of the whole design
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
if {$setup_wns > 1e20 || $hold_wns > 1e20} { stop "no constrained paths for setup or hold" }
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
set failing [expr {$setup_failing + $hold_failing}]
set slack_table [format "%-6s %10s %12s %9s\n" Check "WNS (ns)" "TNS (ns)" Failing]
append slack_table [format "%-6s %10s %12s %9d\n" setup [ns $setup_wns] [ns $setup_tns] $setup_failing]
append slack_table [format "%-6s %10s %12s %9d\n" hold [ns $hold_wns] [ns $hold_tns] $hold_failing]
write_file worst.rpt [captured {report_checks -path_delay min_max -fields {slew cap fanout}}]
progress "slack found"

# Report the worst paths across a tile boundary
# Paths through the seam pins all start or end at a top port, so those pins are left out of the search and
# port paths through the other pins are dropped.
set boundary {}
foreach tile $tiles {
    set pins [$tile pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![string match seam_* [get_name [$pin port]]]} { lappend boundary $pin }
    }
    $pins finish
}
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 500 \
                  -endpoint_path_count 1 -sort_by_slack]
    set kept {}
    foreach end $ends {
        set from [owner [get_property $end startpoint]]
        set to [owner [get_property $end endpoint]]
        if {$from eq "port" || $to eq "port"} continue
        lappend kept [list $end $from $to]
        if {[llength $kept] == $crossing_count} break
    }
    set table [format "%-9s %-8s %-8s %s\n" "Slack" From To "Startpoint / endpoint"]
    foreach item $kept {
        lassign $item end from to
        append table [format "%-9s %-8s %-8s %s\n" [ns [$end slack]] $from $to \
                          [get_full_name [get_property $end startpoint]]]
        append table [format "%-27s %s\n" "" [get_full_name [get_property $end endpoint]]]
    }
    puts "Worst $check paths across a tile boundary"
    puts -nonewline $table
    set paths {}
    if {[llength $kept]} { set paths [captured [list sta::report_path_ends [lmap item $kept { lindex $item 0 }]]] }
    write_file crossing_$check.rpt "$table\n$paths"
    set worst_crossing($check) none
    if {[llength $kept]} { set worst_crossing($check) [ns [[lindex $kept 0 0] slack]] }
}
progress "crossing paths reported"

# Write the reports and the summary
set report "Flat timing of irl_edge, mode $flat(mode), corner $flat(corner)\n\n"
append report "Top netlist   $flat(top_netlist)\nTile netlist  $flat(tile_netlist)\n"
if {$flat(parasitics)} {
    append report "Top SPEF      $flat(top_spef)\nTile SPEF     $flat(tile_spef)\n"
}
append report "SDC           $flat(sdc)\nClocks        $flat(clocks)\n"
if {[llength $estimate]} { append report "Estimate      [join $estimate {, }]\n" }
append report "\n$slack_table\nWorst crossing slack: setup $worst_crossing(setup) ns, hold $worst_crossing(hold) ns\n"
if {$references ne ""} { append report "\nPort budgets count from these registers' clock arrival:\n$references" }
append report "\n$unconstrained"
write_file timing.rpt $report
puts -nonewline $slack_table

set summary "FLAT $flat(mode) $flat(corner) [ns $setup_wns] [ns $hold_wns] $failing"
if {[llength $estimate]} { append summary " (estimate: [join $estimate {, }])" }
write_file summary.txt "$summary\n"
puts $summary
progress done
exit [expr {$setup_wns < 0 || $hold_wns < 0 ? 2 : 0}]
