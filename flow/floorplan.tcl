source flow/open.tcl
read_verilog $build_dir/1_synth.v
link_design $top
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }

# size from the netlist
# Scan flops replace every register except the controllers' own, so their extra area is counted now.
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [master_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $inst]}]
  }
}
set registers [domain_registers]
set swapped [expr {[llength [dict get $registers link]] + [llength [dict get $registers core]] + [llength [dict get $registers ring]]}]
set plain_master [[ord::get_db] findMaster $plain_flop]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_area [expr {$swapped * ([microns [$scan_master getWidth]] - [microns [$plain_master getWidth]]) * [microns [$scan_master getHeight]]}]

# Taps stand every 25 um in every row, about 0.5% of the core.
set tap_fraction 0.005
set core_area [expr {($cell_area + $scan_area + $macro_area) / ($target_utilization - $tap_fraction)}]
set row_height 0.27
set site_width 0.054
set margin 0.54
set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set small_master [[ord::get_db] findMaster fakeregfile_64x64]
set column_height [expr {4 * [microns [$bank_master getHeight]]}]

# The bank column and the coverage macro under it set the least height. A design too small for that at the
# target utilization gets the least outline, and the utilization check reports it.
set least_height [expr {$column_height + [microns [$small_master getHeight]] + 2 * $macro_halo + 2.0}]
set sized_width [snap [expr {max(sqrt($core_area / $aspect_ratio), $least_height / $aspect_ratio)}] [expr {8 * $site_width}]]
set core_width $frozen_core_width
set die_width [expr {$core_width + 2 * $margin}]
set die_height [snap [expr {$die_width * $aspect_ratio}] 0.048]
set core_height [snap [expr {$die_height - 2 * $margin}] $row_height]
set core_top [expr {$margin + $core_height}]
set core_right [expr {$margin + $core_width}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

puts [format "size: cells %.1f um2, scan %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.2f um wide at the target utilization)" \
  $cell_area $scan_area $macro_area $core_width $core_height $die_width $die_height [expr {$sized_width + 2 * $margin}]]

# column and channel widths
# The channel holds the bank write and read capture registers, the flops that talk to a bank macro directly.
set channel_area 0.0
foreach inst [[block] getInsts] {
  if {![is_register $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
    set bank 0
    foreach other [$net getITerms] {
      if {[string match u_bank_* [[$other getInst] getName]]} { set bank 1 }
    }
    if {$bank} {
      set channel_area [expr {$channel_area + [master_area $inst]}]
      break
    }
  }
}
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set column_bottom [expr {$core_top - $column_height}]

# The channel registers grow by 1.6 with scan and buffers, and are given room at 60%. Global placement
# holds back the other logic that it would add beside them.
set channel_width [snap [expr {max(6.0, $channel_area * 1.6 / 0.6 / $column_height)}] $site_width]
set link_area 0.0
foreach inst [dict get $registers link] {
  set link_area [expr {$link_area + [master_area $inst]}]
}
# The west strip takes the link logic that is not in the channel, at the design's cells per register.
set register_area [expr {$swapped * [microns [$plain_master getWidth]] * [microns [$plain_master getHeight]]}]
set logic_ratio [expr {$cell_area / $register_area}]
set west_width [snap [expr {max(12.0, ($link_area * $logic_ratio - $channel_area) / 0.6 / $column_height)}] $site_width]
puts [format "regions: west strip %.2f um, channel %.2f um (registers %.1f um2), column height %.2f um, south band %.2f um" \
  $west_width $channel_width $channel_area $column_height [expr {$column_bottom - $margin}]]

# bank columns
set even_x [expr {$margin + $west_width + $macro_halo}]
set odd_x [expr {$even_x + $bank_width + 2 * $macro_halo + $channel_width}]
for {set row 0} {$row < 4} {incr row} {
  set y [snap [expr {$core_top - ($row + 1) * $bank_height}] 0.048]
  place_macro -macro_name u_bank_even$row.u_macro -location [list [snap $even_x $site_width] $y] -orientation MY
  place_macro -macro_name u_bank_odd$row.u_macro -location [list [snap $odd_x $site_width] $y] -orientation R0
}

# coverage macro at the foot of the west strip, context macro on the east edge beside the request pins
set small_height [microns [$small_master getHeight]]
set small_width [microns [$small_master getWidth]]
set cov_y [snap [expr {$column_bottom - $macro_halo - $small_height}] 0.048]
place_macro -macro_name u_cov.u_macro -location [list $margin $cov_y] -orientation MY
set ctx_x [snap [expr {$core_right - $small_width}] $site_width]
set ctx_y [snap [expr {$column_bottom + $column_height / 2}] 0.048]
place_macro -macro_name u_ctx.u_macro -location [list $ctx_x $ctx_y] -orientation R0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# pins
proc bus {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}
proc span {low high} { return [format "%.3f-%.3f" $low $high] }

# west: fixed order, each group in its region and bits rising from north to south
# The link layer abuts this edge, so the order is part of the interface and is not left to place_pins.
set west_pitch 0.48
proc west_pin {name y} {
  set track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list 0.042 $track] -pin_size {0.084 0.024}
}
proc west_group {names top pitch} {
  set y $top
  foreach name $names {
    west_pin $name $y
    set y [expr {$y - $pitch}]
  }
}
for {set row 0} {$row < 4} {incr row} {
  set centre [expr {$core_top - ($row + 0.5) * $bank_height}]
  set top [expr {$centre + 31.5 * $west_pitch}]
  west_group [bus cpl_data [expr {64 * $row}] [expr {64 * $row + 63}]] $top $west_pitch
}
west_pin clk_link [expr {$core_top - 2 * $bank_height}]
set header_pins [concat cpl_valid [bus cpl_header 0 39] cpl_credit rst_link_n]
west_group $header_pins [expr {$column_bottom - 1.0}] $west_pitch

# east: request port under the context macro, return port above it
set request_pins [concat clk_core rst_core_n req_valid req_ready [bus req_data 0 63]]
set return_pins [concat ret_valid ret_error [bus ret_tag 0 5]]
set_io_pin_constraint -pin_names $request_pins -region right:[span [expr {$ctx_y - 40.0}] [expr {$ctx_y - $macro_halo}]]
set_io_pin_constraint -pin_names $return_pins \
  -region right:[span [expr {$ctx_y + $small_height + $macro_halo}] [expr {$ctx_y + $small_height + 10.0}]]

# south: scan pins under the stripe of their chain, ring and test pins under the east part of the band
set split [chain_split [llength [dict get $registers link]] [llength [dict get $registers core]] \
  [llength [dict get $registers ring]] $chain_count]
puts "registers: [join [lmap domain {link core ring controller} {format "%s %d" $domain [llength [dict get $registers $domain]]}] {, }]"
puts "chains: $split"
set link_left $margin
set link_right [expr {$odd_x}]
set core_left [expr {$even_x + $bank_width}]
set chain 0
foreach {domain left right} [list link $link_left $link_right core $core_left $core_right] {
  set count [dict get $split $domain]
  set step [expr {($right - $left) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set low [expr {$left + $index * $step + 0.5}]
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
      -region bottom:[span $low [expr {$low + 1.5}]]
    incr chain
  }
}
set ring_pins [concat clk_ring rst_ring_n ring_in_valid ring_out_valid [bus ring_in_data 0 47] [bus ring_out_data 0 47]]
for {} {$chain < $chain_count} {incr chain} {
  lappend ring_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set ring_left [expr {$odd_x + $bank_width + 4.0}]
set_io_pin_constraint -pin_names $ring_pins -region bottom:[span $ring_left [expr {$core_right - 2.0}]]

# The scan clock enters under the midpoint of the two controllers, which stand at the centres of their domains.
# Global placement moves it to the midpoint that it finds.
set link_centre [expr {($link_left + $link_right) / 2}]
set core_centre [expr {($core_left + $core_right) / 2}]
set scan_clock_x [expr {($link_centre + $core_centre) / 2}]
set_io_pin_constraint -pin_names {scan_clk test_mode scan_en test_trigger} \
  -region bottom:[span [expr {$scan_clock_x - 1.0}] [expr {$scan_clock_x + 1.0}]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# taps and rows
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/power_grid.tcl

write_db $build_dir/2_floorplan.odb.tmp
