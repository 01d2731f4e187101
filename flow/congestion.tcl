source flow/settings.tcl
source flow/rbc_lib.tcl
set_thread_count $threads

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_1_grt"}]
set database $build_dir/$stage.odb
if {![file exists $database]} { error "congestion: FAIL: no database $database" }
read_db $database
set report_dir $build_dir/reports
file mkdir $report_dir

set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend layers $layer }
}

proc total_capacity {grid} {
  set total 0.0
  if {$grid eq "NULL"} { return $total }
  set x_count [llength [$grid getGridX]]
  set y_count [llength [$grid getGridY]]
  foreach layer $::layers {
    for {set x 0} {$x < $x_count} {incr x 5} {
      for {set y 0} {$y < $y_count} {incr y 5} {
        set total [expr {$total + [$grid getCapacity $layer $x $y]}]
      }
    }
  }
  return $total
}

# A database that was written without a congestion map is routed again, with the layers and adjustments of
# global route in the flow. The map is wanted most when routing fails, so congestion is allowed.
set grid [[block] getGCellGrid]
set rerouted 0
if {[total_capacity $grid] == 0.0} {
  puts "congestion: $database holds no congestion map, global route runs again"
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment M2 0.4
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-M7 0.15
  global_route -allow_congestion -verbose
  set grid [[block] getGCellGrid]
  if {[total_capacity $grid] == 0.0} { error "congestion: FAIL: global route left no congestion map" }
  set rerouted 1
}

# gcell edges
set die [[block] getDieArea]
set x_lines [concat [$grid getGridX] [$die xMax]]
set y_lines [concat [$grid getGridY] [$die yMax]]
set x_count [expr {[llength $x_lines] - 1}]
set y_count [expr {[llength $y_lines] - 1}]

set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
proc under_macro {x y} {
  foreach box $::macros {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
  }
  return 0
}

# Usage and capacity are in tracks. The usage that global route stores holds the tracks that the layer
# adjustments and the macro blockages take away, so a gcell over a macro reads full on the blocked layers and is
# left out of the shares. An overflow is still usage over capacity, as in global route's own report.
foreach layer $layers {
  set name [$layer getName]
  set direction($name) [expr {[$layer getDirection] eq "HORIZONTAL" ? "horizontal" : "vertical"}]
  set capacity($name) 0.0
  set usage($name) 0.0
  set overflow($name) 0.0
  set full($name) 0
}
set out [open $report_dir/${stage}_congestion_map.txt w]
puts $out "picture congestion $stage"
puts $out [format "die %.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core [[block] getCoreArea]
puts $out [format "core %.3f %.3f %.3f %.3f" [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out [format "macro %.3f %.3f %.3f %.3f %s" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]] [lindex [split [$inst getName] .] 0]]
}
set counted 0
foreach key {horizontal90 horizontal100 vertical90 vertical100 worse90 worse100} { set share($key) 0 }
for {set x 0} {$x < $x_count} {incr x} {
  set x0 [lindex $x_lines $x]
  set x1 [lindex $x_lines [expr {$x + 1}]]
  for {set y 0} {$y < $y_count} {incr y} {
    set y0 [lindex $y_lines $y]
    set y1 [lindex $y_lines [expr {$y + 1}]]
    set sum(horizontal,capacity) 0.0
    set sum(horizontal,usage) 0.0
    set sum(vertical,capacity) 0.0
    set sum(vertical,usage) 0.0
    foreach layer $layers {
      set name [$layer getName]
      set cap [$grid getCapacity $layer $x $y]
      if {$cap == 0} continue
      set use [$grid getUsage $layer $x $y]
      set capacity($name) [expr {$capacity($name) + $cap}]
      set usage($name) [expr {$usage($name) + $use}]
      if {$use > $cap} {
        set overflow($name) [expr {$overflow($name) + $use - $cap}]
        incr full($name)
      }
      set sum($direction($name),capacity) [expr {$sum($direction($name),capacity) + $cap}]
      set sum($direction($name),usage) [expr {$sum($direction($name),usage) + $use}]
    }
    set ratio {}
    foreach side {horizontal vertical} {
      set cap $sum($side,capacity)
      lappend ratio [expr {$cap > 0 ? $sum($side,usage) / $cap : -1.0}]
    }
    lassign $ratio horizontal vertical
    puts $out [format "gcell %.3f %.3f %.3f %.3f %.3f %.3f" [microns $x0] [microns $y0] [microns $x1] [microns $y1] \
      $horizontal $vertical]
    if {[under_macro [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]} continue
    incr counted
    foreach key {horizontal vertical worse} value [list $horizontal $vertical [expr {max($horizontal, $vertical)}]] {
      if {$value > 0.9} { incr share(${key}90) }
      if {$value > 1.0} { incr share(${key}100) }
    }
  }
}

# figures
set total(capacity) 0.0
set total(usage) 0.0
set total(overflow) 0.0
set total(full) 0
foreach layer $layers {
  set name [$layer getName]
  if {$capacity($name) == 0} continue
  set line [format "layer %s %s capacity %.0f usage %.0f (%.1f%%) overflow %.0f gcells_over_capacity %d" $name \
    $direction($name) $capacity($name) $usage($name) [expr {100.0 * $usage($name) / $capacity($name)}] \
    $overflow($name) $full($name)]
  puts $out $line
  puts "congestion: $line"
  foreach key {capacity usage overflow full} { set total($key) [expr {$total($key) + [set ${key}($name)]}] }
}
set line [format "total capacity %.0f usage %.0f (%.1f%%) overflow %.0f gcells_over_capacity %d" $total(capacity) \
  $total(usage) [expr {100.0 * $total(usage) / $total(capacity)}] $total(overflow) $total(full)]
puts $out $line
puts "congestion: $line"
set line "share gcells $counted"
foreach key {horizontal90 horizontal100 vertical90 vertical100 worse90 worse100} {
  append line [format " %s %.2f%%" $key [expr {100.0 * $share($key) / max(1, $counted)}]]
}
puts $out $line
puts "congestion: $line"
puts $out "source [expr {$rerouted ? "rerouted" : "stored"}] gcells $x_count x $y_count"
close $out
puts "congestion: $report_dir/${stage}_congestion_map.txt, [expr {$rerouted ? "routed again" : "map stored in the database"}], $x_count x $y_count gcells"
