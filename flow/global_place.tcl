set design_stage 3_scan
source flow/open.tcl
read_sdc constraints/rbc_flow.sdc
source $platform/setRC.tcl

# Clock nets will run on M5 and above, whose resistance is well under the platform's clock estimate.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }

# Every bank pin faces the bank interface channel, so the placer fills it past the placement density (66.3%
# in run fp-1). A partial blockage holds it near 55% in global placement alone, since the detailed placer
# would take it for a hard one.
lassign [dict get [floorplan_regions] channel] x0 y0 x1 y1
set channel_blockage [odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
$channel_blockage setMaxDensity 85
global_placement -timing_driven -density $placement_density
odb::dbBlockage_destroy $channel_blockage

# clock roots at the centre of their registers
# The placer pulls each controller's multiplexer to the scan_clk pin, and its own flops to the test pins.
# The whole controller, its flops too, is moved to the centre of the registers that it clocks, so that the
# raw clock that feeds the flops stays short, and the scan_clk pin to the south edge under the midpoint of
# the two controllers.
set registers [domain_registers]
set centres {}
foreach {domain root} {link u_occ_link core u_occ_core ring u_ring_clock_mux} {
  set x 0.0
  set y 0.0
  foreach inst [dict get $registers $domain] {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength [dict get $registers $domain]]
  dict set centres $domain [list [expr {$x / $count}] [expr {$y / $count}]]
  foreach inst [[block] getInsts] {
    if {![string match $root.* [$inst getName]]} continue
    $inst setLocation [dbu [expr {$x / $count}]] [dbu [expr {$y / $count}]]
    $inst setPlacementStatus PLACED
  }
}
set scan_clock_x [expr {([lindex [dict get $centres link] 0] + [lindex [dict get $centres core] 0]) / 2}]
place_pin -pin_name scan_clk -layer $pin_layer_vertical -location [list $scan_clock_x 0] -pin_size {0.024 0.3} \
  -force_to_die_boundary
puts [format "controllers: link at %.1f %.1f um, core at %.1f %.1f um, scan_clk pin at x %.1f um" \
  {*}[dict get $centres link] {*}[dict get $centres core] $scan_clock_x]

# The chains reuse the register lists found above.
source flow/stitch.tcl

# buffers from the timing-driven passes
global_connect

report_design_area
puts [format "utilization: %.1f%%" [expr {100.0 * [placed_utilization]}]]
write_db $build_dir/4_1_global.odb.tmp
