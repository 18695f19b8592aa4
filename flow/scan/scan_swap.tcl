# Scan flop swap

source [file join [file dirname [info script]] scan_util.tcl]

set block [scan::block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the shift enable
set scan_en [$block findBTerm scan_en]
if { $scan_en == "NULL" || [$scan_en getNet] == "NULL" } {
  error "SCAN: port scan_en is missing or unconnected"
}
set scan_en_net [$scan_en getNet]

# Find both stages of every synchroniser
set excluded {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] && [scan::is_sync_first [$inst getName]] } {
    set second [scan::next_flops $inst]
    if { [llength $second] != 1 } {
      error "SCAN: synchroniser stage [$inst getName] feeds [llength $second] flops"
    }
    dict set excluded $inst 1
    dict set excluded [lindex $second 0] 1
  }
}

# Swap plain flops for scan flops of the same drive and threshold
set swapped {}
set asynchronous {}
set area_added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [regexp {^DFF[HL]Qx} $master_name] } {
    error "SCAN: [$inst getName] is $master_name, which has no scan twin"
  }
  if { ![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_.*)$} $master_name -> edge drive suffix] } {
    # Keep asynchronous set and reset flops out, since no scan flop has either pin
    if { [regexp {^DFFASR} $master_name] } {
      dict set asynchronous $inst $master_name
    }
    continue
  }
  set name [$inst getName]
  if { [dict exists $excluded $inst] } {
    continue
  }

  # Tie every scan input low until the chains are stitched
  if { ![info exists tie_net] } {
    set tie [odb::dbInst_create $block [scan::master_like $scan::tie_low $master] scan_si_tie]
    set tie_net [odb::dbNet_create $block scan_si_tie_lo]
    [scan::pin $tie L] connect $tie_net
  }

  set scan_name SDF${edge}x${drive}_$suffix
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    error "SCAN: no master $scan_name for [$inst getName]"
  }

  # Rebuild the instance on the scan master under its own name
  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      [scan::pin $scan_inst [[$iterm getMTerm] getName]] connect $net
    }
  }
  [scan::pin $scan_inst SE] connect $scan_en_net
  [scan::pin $scan_inst SI] connect $tie_net
  lassign [$inst getLocation] x y
  $scan_inst setLocation $x $y
  $scan_inst setOrient [$inst getOrient]
  $scan_inst setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  dict incr swapped "$master_name $scan_name"
  set area_added [expr { $area_added + [$scan_master getArea] - [$master getArea] }]
}

# Report counts and area
set report_file [open $::env(REPORTS_DIR)/scan_swap.rpt w]
set total 0
foreach key [lsort [dict keys $swapped]] {
  lassign $key from to
  set count [dict get $swapped $key]
  incr total $count
  set line [format "%-26s %-26s %7d" $from $to $count]
  puts $line
  puts $report_file $line
}
set area_um2 [expr { double($area_added) / $dbu / $dbu }]
set summary [format "swapped %d flops, area added %.2f um2, %d synchroniser stages and %d asynchronous-reset flops kept out" \
  $total $area_um2 [dict size $excluded] [dict size $asynchronous]]
puts "SCAN: $summary"
puts $report_file $summary
set names {}
foreach inst [dict keys $excluded] {
  lappend names [$inst getName]
}
foreach name [lsort $names] {
  puts $report_file "kept out: $name"
}
set names {}
dict for {inst master_name} $asynchronous {
  lappend names "[$inst getName] $master_name"
}
foreach name [lsort $names] {
  puts $report_file "kept out, asynchronous reset: $name"
}
close $report_file

if { $total == 0 } {
  error "SCAN: no flop was swapped"
}
