source flow/settings.tcl
source flow/rbc_lib.tcl
set view_dir $build_dir/views
file mkdir $view_dir

# Hand-off views of the final layout for chip integration, each written in a session of its own:
# VIEW=lef writes the abstract and the west edge pin order; VIEW=spares the spare cells; VIEW=sdc with MODE=func, shift or capture
# and CORNER=SS, TT or FF writes that mode's constraints as the tool reads them at that corner, in one file;
# VIEW=liberty with CORNER writes the block's timing view at that corner in mission mode, since with several
# corners loaded a view can take another corner's delays.
set view $::env(VIEW)
set_thread_count $threads
suppress_message STA 1212
suppress_message STA 1140
suppress_message ORD 2011
read_db $build_dir/6_final.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  puts "views: $view_dir/$top.lef"

  # west edge pins, north to south, offsets of the pin centres from the south-west corner
  set die [[block] getDieArea]
  set pins {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box xMin] != [$die xMin]} continue
        set offset [microns [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]]
        lappend pins [list [$bterm getName] [[$box getTechLayer] getName] $offset]
      }
    }
  }
  set out [open $view_dir/${top}_west_pins.txt w]
  puts $out "# written by flow/views.tcl from $build_dir/6_final.odb"
  puts $out "# index pin layer offset_um"
  set index 0
  foreach pin [lsort -real -decreasing -index 2 $pins] {
    lassign $pin name layer offset
    puts $out [format "%d %s %s %.3f" [incr index] $name $layer $offset]
  }
  close $out
  puts "views: $view_dir/${top}_west_pins.txt, $index pins"
  exit
}

if {$view eq "spares"} {
  # Each spare is listed with its domain and floorplan region. Every register must still have a cluster
  # of its own domain within the reach of flow/spares.tcl plus 3 um, which legalization and repair may add.
  set reach 23.0
  set regions [floorplan_regions]
  set clusters [dict create]
  set out [open $view_dir/${top}_spares.txt w]
  puts $out "# written by flow/views.tcl from $build_dir/6_final.odb"
  puts $out "# instance cell domain region x_um y_um"
  set count 0
  set spares {}
  foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend spares [list [$inst getName] $inst] }
  }
  foreach pair [lsort -dictionary -index 0 $spares] {
    lassign $pair name inst
    if {![regexp {^spare_(link|core|ring)_(\d+)_} $name -> domain number]} { error "views: FAIL, spare $name has no domain in its name" }
    lassign [centre $inst] x y
    set region none
    dict for {region_name box} $regions {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set region $region_name }
    }
    puts $out [format "%s %s %s %s %.3f %.3f" $name [[$inst getMaster] getName] $domain $region $x $y]
    dict lappend clusters ${domain}_$number [list $x $y]
    incr count
  }
  close $out
  if {$count == 0} { error "views: FAIL, no spare cells in $build_dir/6_final.odb" }

  set worst 0.0
  set registers [domain_registers]
  foreach domain {link core ring} {
    set centres {}
    dict for {cluster points} $clusters {
      if {![string match ${domain}_* $cluster]} continue
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      lappend centres [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    if {![llength $centres]} { error "views: FAIL, no spare cluster of the $domain domain" }
    foreach inst [dict get $registers $domain] {
      lassign [centre $inst] x y
      set nearest 1e9
      foreach centre $centres {
        set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
      }
      set worst [expr {max($worst, $nearest)}]
    }
  }
  puts [format "views: $view_dir/${top}_spares.txt, %d spare cells in %d clusters, every register within %.1f um of a cluster of its domain" \
    $count [dict size $clusters] $worst]
  if {$worst > $reach} { error [format "views: FAIL, a register lies %.1f um from the nearest spare cluster of its domain, over %.1f um" $worst $reach] }
  exit
}

set corner $::env(CORNER)
foreach vt $vt_flavors {
  foreach lib [stdcell_libs $vt $corner] { read_liberty $lib }
}
# The macros have a typical view only, which serves at every corner.
foreach lib $macro_libs { read_liberty $lib }

# The port budgets count from the register nearest the mean clock arrival, picked when the constraints are
# read, so the parasitics come first, as sign-off reads them at each corner.
read_spef $build_dir/6_final.spef

if {$view eq "sdc"} {
  set mode $::env(MODE)
  set ::clock_tree_built 1
  read_sdc constraints/rbc_$mode.sdc
  write_sdc -no_timestamp $view_dir/${top}_${mode}_$corner.sdc
  puts "views: $view_dir/${top}_${mode}_$corner.sdc"
  exit
}

# The ports' driving cells are left out: the timing model would count them into every arc from an input,
# and the integrator's own drivers come on top.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/rbc_func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
puts "views: $view_dir/${top}_$corner.lib"
