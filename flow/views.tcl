source flow/settings.tcl
source flow/rbc_lib.tcl
set view_dir $build_dir/views
file mkdir $view_dir

# Hand-off views of the final layout for chip integration, each written in a session of its own:
# VIEW=lef writes the abstract and the west edge pin order; VIEW=sdc with MODE=func, shift or capture writes
# that mode's constraints as the tool reads them, in one file; VIEW=liberty with CORNER=SS, TT or FF writes
# the block's timing view at that corner in mission mode, since with several corners loaded a view can take
# another corner's delays.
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

if {$view eq "sdc"} {
  set mode $::env(MODE)
  foreach vt $vt_flavors {
    foreach lib [stdcell_libs $vt SS] { read_liberty $lib }
  }
  foreach lib $macro_libs { read_liberty $lib }
  set ::clock_tree_built 1
  read_sdc constraints/rbc_$mode.sdc
  write_sdc -no_timestamp $view_dir/${top}_$mode.sdc
  puts "views: $view_dir/${top}_$mode.sdc"
  exit
}

set corner $::env(CORNER)
foreach vt $vt_flavors {
  foreach lib [stdcell_libs $vt $corner] { read_liberty $lib }
}
# The macros have a typical view only, which serves at every corner.
foreach lib $macro_libs { read_liberty $lib }

# The ports' driving cells are left out: the timing model would count them into every arc from an input,
# and the integrator's own drivers come on top.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/rbc_func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef
write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
puts "views: $view_dir/${top}_$corner.lib"
