source flow/settings.tcl
source flow/rbc_lib.tcl
source flow/eco_route.tcl
set report_dir $build_dir/reports
file mkdir $report_dir
set extraction_rules $platform/rcx_patterns.rules

# Extraction runs in a session of its own, since it drops the router's patches from the wires that it
# reads: a database routed further or written after it would break the spacing and area rules.
if {[info exists ::env(ECO_EXTRACT)]} {
  lassign $::env(ECO_EXTRACT) odb spef
  read_db $odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  exit
}

proc extract {odb spef} {
  set ::env(ECO_EXTRACT) [list $odb $spef]
  exec openroad -no_init -exit flow/eco_shift.tcl >@ stdout 2>@ stderr
  unset ::env(ECO_EXTRACT)
  read_spef $spef
}

# The slow corner is timed in a session of its own, since the repair session holds the fast corner alone
# (below), and sign-off times each corner alone. It writes the timer's list of pins over a slew or
# capacitance limit, which binds at the slow corner, and prints their numbers and the setup and hold slack.
if {[info exists ::env(ECO_CHECK)]} {
  lassign $::env(ECO_CHECK) odb spef report label
  load_corners $odb slow
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc constraints/rbc_shift.sdc
  set_propagated_clock [all_clocks]
  report_check_types -max_slew -max_capacitance -violators > $report
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco %s, slow corner alone: %d slew and %d capacitance misses, setup WNS %.1f ps, hold WNS %.1f ps" \
    $label $slew $cap [sta::time_sta_ui [sta::worst_slack_cmd max]] $hold]
  set out [open $report.count w]
  puts $out "$slew $cap [expr {$hold < 0.0}]"
  close $out
  exit
}

# the number of pins over a slew or capacitance limit, and 1 for a hold miss, at the slow corner; the
# repair below sees the fast corner only, and its buffers add more delay at the slow one
proc check_limits {odb spef report label} {
  set ::env(ECO_CHECK) [list $odb $spef $report $label]
  exec openroad -no_init -exit flow/eco_shift.tcl >@ stdout 2>@ stderr
  unset ::env(ECO_CHECK)
  set in [open $report.count]
  lassign [read $in] slew cap hold
  close $in
  foreach value [list $slew $cap $hold] {
    if {![string is integer -strict $value]} { error "eco: unparsed $report.count" }
  }
  return [expr {$slew + $cap + $hold}]
}

# hold ECO under the shift mode's constraints
# The shift mode's port budgets follow the mean scan_clk arrival of all three domains, which the flow's
# constraints don't time, so the first ECO step leaves hold misses at the ports in shift. This second
# step extracts the layout again and repairs hold under the shift mode's constraints, and sizes up the
# driver of each net whose extracted slew is still over the limit, since repair_design judges such nets
# by its own estimate. Only new and resized cells may move, and only the nets whose pins changed or moved
# are routed again. Without a miss the database passes through unchanged.
# The repair holds the fast corner alone, and reads the parasitics before the constraints, as sign-off
# does: the port budgets then count from sign-off's reference register (open_corner in the flow's
# library). Release 1.1's run, with both corners loaded and the constraints read first, repaired these
# ports to +1.0 ps where sign-off read -1.2 ps. Setup in shift keeps over 200 ps at the slow corner.
set from 5_2_eco
set to 5_3_eco
open_corner $from fast
extract $build_dir/$from.odb $build_dir/${to}_before.spef
set ::clock_tree_built 1
read_sdc constraints/rbc_shift.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "eco: $clock port budgets count from $pin"
}

# setup and hold misses at the fast corner
proc count_misses {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  puts [format "eco %s, fast corner alone: setup WNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $setup $hold $tns]
  return [expr {($setup < 0.0) + ($hold < 0.0)}]
}

# Pins over the slew limit, from the timer's report: each of its rows ends in (VIOLATED).
proc slew_violators {file} {
  set pins {}
  set in [open $file]
  set table 0
  foreach line [split [read $in] \n] {
    if {[regexp {^max (\S+)} $line -> kind]} {
      set table [expr {$kind eq "slew"}]
      continue
    }
    if {!$table || ![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "eco: unparsed line in $file: $line"
    }
    lappend pins $pin
  }
  close $in
  return $pins
}

# The driver of a net over the slew limit is sized up, by half its drive or more, within its family.
proc size_up_driver {pin} {
  set split [string last / $pin]
  set inst [[block] findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$split - 1}]]]]
  if {$inst eq "NULL"} { error "eco: no instance for $pin" }
  set driver [driver_of [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> family drive fast flavor]} { return "" }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp "^${family}x(\\d+)(f?)_ASAP7_75t_${flavor}\$" [$candidate getName] -> size]} continue
      if {$size < 1.5 * $drive} continue
      if {$best eq "" || $size < $best_drive} { set best $candidate; set best_drive $size }
    }
  }
  if {$best eq ""} { return "" }
  $inst swapMaster $best
  return $inst
}

set misses [expr {[check_limits $build_dir/$from.odb $build_dir/${to}_before.spef $report_dir/${to}_before.txt before] \
  + [count_misses before]}]

if {$misses > 0} {
  # what each cell was before the repair
  set before [dict create]
  foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set held {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  global_route -start_incremental
  set sized {}
  foreach pin [slew_violators $report_dir/${to}_before.txt] {
    set inst [size_up_driver $pin]
    if {$inst ne ""} { lappend sized [$inst getName] }
  }
  puts "eco: [llength [lsort -unique $sized]] drivers sized up"
  repair_timing -hold -hold_margin 3 -verbose

  # New and resized cells are free to move, every other cell stays where it is.
  set changed {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      lappend changed $inst
    }
  }

  # A site of room on each side of a new or resized cell, so that it leaves its neighbours' pins reachable.
  set names [lmap inst $changed { $inst getName }]
  if {[llength $names] > 0} { set_placement_padding -instances [get_cells $names] -left 1 -right 1 }
  detailed_placement
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  # nets whose pins changed or moved
  set nets {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts [format "eco: %d cells added or resized, %d nets routed again" [llength $changed] [dict size $nets]]
  global_route -end_incremental -congestion_report_file $report_dir/${to}_congestion.rpt

  # detailed routing in a session of its own, which also checks the placement, connects the supplies,
  # checks antennas and writes the database
  eco_detailed_route $to $build_dir/$from.odb $build_dir/$to.odb.tmp
} else {
  puts "antennas: [check_antennas -report_file $report_dir/${to}_antennas.txt] nets"
  write_db $build_dir/$to.odb.tmp
}

# the repaired layout, extracted again
if {$misses > 0} {
  extract $build_dir/$to.odb.tmp $build_dir/${to}_after.spef
  count_misses after
  check_limits $build_dir/$to.odb.tmp $build_dir/${to}_after.spef $report_dir/${to}_after.txt after
}
