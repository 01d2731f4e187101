source flow/settings.tcl
source flow/rbc_lib.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set database $build_dir/$stage.odb
if {![file exists $database]} { error "picture: FAIL: no database $database" }
read_db $database
set report_dir $build_dir/reports
file mkdir $report_dir

# group of each unit
set unit_groups {
  u_cpl_in link u_aligner link u_merge link u_credit link
  u_link_reset_sync link u_link_core_reset_sync link u_link_ring_reset_sync link
  u_req_in core u_checker core u_lane_count core u_stats core
  u_core_reset_sync core u_core_link_reset_sync core u_core_ring_reset_sync core
  u_fail_log fail_log
  u_ring ring u_ring_reset_sync ring
  u_issue_queue queue u_done_queue queue
  u_occ_link test u_occ_core test u_ring_clock_mux test
}
set domain_groups {link link core core ring ring controller test}

# seeds: units by name, clock tree buffers, ties, registers named after top-level wires by their clock
set group [dict create]
set open {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"} continue
  set name [$inst getName]
  set id [$inst getId]
  set unit [lindex [split $name .] 0]
  if {[string match spare_* $name]} {
    dict set group $id spare
  } elseif {[string match clkbuf_* $name]} {
    dict set group $id clock
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    dict set group $id tie
  } elseif {$unit ne $name && [dict exists $unit_groups $unit]} {
    dict set group $id [dict get $unit_groups $unit]
  } elseif {[is_register $inst] && [dict exists $domain_groups [set domain [clock_domain $inst]]]} {
    dict set group $id [dict get $domain_groups $domain]
  } else {
    lappend open $id
  }
}

# votes of the loads and drivers of every cell
# A load's scan pin votes for test and its clock pin for the clock tree, whatever the load's own group.
set loads [dict create]
set drivers [dict create]
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set sources {}
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set id [$inst getId]
    if {[$iterm isOutputSignal]} {
      lappend sources $id
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {SE SI}} {
      lappend sinks =test
    } elseif {$pin eq "CLK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks =clock
    } else {
      lappend sinks $id
    }
  }
  foreach source $sources {
    dict lappend loads $source {*}$sinks
    foreach sink $sinks {
      if {[string is integer $sink]} { dict lappend drivers $sink $source }
    }
  }
}

proc majority {votes} {
  set count [dict create]
  foreach vote $votes {
    if {[string index $vote 0] eq "="} {
      dict incr count [string range $vote 1 end]
    } elseif {[dict exists $::group $vote]} {
      dict incr count [dict get $::group $vote]
    }
  }
  set best ""
  set most 0
  dict for {name number} $count {
    if {$number > $most} {
      set best $name
      set most $number
    }
  }
  return $best
}

# Logic takes the group of the cells that it feeds, and only where that fails the group of the cells that
# feed it, so that logic between two units goes with the registers that it ends in.
foreach side {loads drivers} {
  set changed 1
  while {$changed} {
    set changed 0
    set left {}
    foreach id $open {
      set votes [expr {[dict exists [set $side] $id] ? [dict get [set $side] $id] : {}}]
      set best [majority $votes]
      if {$best eq ""} {
        lappend left $id
      } else {
        dict set group $id $best
        set changed 1
      }
    }
    set open $left
  }
}
foreach id $open { dict set group $id other }

# listing
set out [open $report_dir/${stage}_picture.txt w]
puts $out "picture layout $stage"
proc box_line {kind box args} {
  return [format "%s %.3f %.3f %.3f %.3f%s" $kind [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]] [expr {[llength $args] ? " [join $args]" : ""}]]
}
puts $out [box_line die [[block] getDieArea]]
puts $out [box_line core [[block] getCoreArea]]
set count [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  if {[$master isBlock]} {
    puts $out [box_line macro [$inst getBBox] [lindex [split [$inst getName] .] 0]]
  } elseif {$type eq "CORE_WELLTAP"} {
    puts $out [box_line tap [$inst getBBox]]
  } else {
    set name [dict get $group [$inst getId]]
    dict incr count $name
    puts $out [box_line cell [$inst getBBox] $name]
  }
}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    puts $out [box_line pin [$pin getBBox] [$bterm getName]]
  }
}
close $out
puts "picture: $report_dir/${stage}_picture.txt, cells [join [lmap {name number} $count {format "%s %d" $name $number}] {, }]"
