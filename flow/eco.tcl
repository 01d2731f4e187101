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
  exec openroad -no_init -exit flow/eco.tcl >@ stdout 2>@ stderr
  unset ::env(ECO_EXTRACT)
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}

# ECO on the routed layout
# Global routing's estimate differs from extraction of the routed layout, and a few long nets can end over
# the slew limit, or a short path under its hold time, after detailed routing. The routed layout is
# extracted, and repair_design and repair_timing mend slew, capacitance, setup and hold against the
# extracted parasitics. Only the cells that it adds or resizes may move, and only
# the nets whose pins changed or moved lose their wires. The detailed router keeps every other net's
# wiring in its first passes and routes those nets from new guides. Without a miss the database passes
# through unchanged.
open_corners 5_route
set ::clock_tree_built 1
read_sdc constraints/rbc_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }

# pins over a slew or capacitance limit, and setup or hold misses, at either corner
proc count_misses {label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco %s: %d slew and %d capacitance misses, setup WNS %.1f ps, hold WNS %.1f ps" \
    $label $slew $cap $setup $hold]
  return [expr {$slew + $cap + ($setup < 0.0) + ($hold < 0.0)}]
}

extract $build_dir/5_route.odb $build_dir/5_2_eco_before.spef
report_slacks "5_2_eco before"
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_2_eco_before.txt
set misses [count_misses before]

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
  repair_design -slew_margin 15 -cap_margin 10 -verbose
  repair_timing -setup -setup_margin 5 -verbose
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
  global_route -end_incremental -congestion_report_file $report_dir/5_2_eco_congestion.rpt

  # detailed routing in a session of its own, which also checks the placement, connects the supplies,
  # checks antennas and writes the database
  eco_detailed_route 5_2_eco $build_dir/5_route.odb $build_dir/5_2_eco.odb.tmp
} else {
  puts "antennas: [check_antennas -report_file $report_dir/5_2_eco_antennas.txt] nets"
  write_db $build_dir/5_2_eco.odb.tmp
}

# the repaired layout, extracted again
if {$misses > 0} {
  extract $build_dir/5_2_eco.odb.tmp $build_dir/5_2_eco_after.spef
  report_slacks "5_2_eco after"
  report_check_types -max_slew -max_capacitance -violators > $report_dir/5_2_eco_after.txt
  count_misses after
}
