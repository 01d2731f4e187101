source flow/settings.tcl
source flow/rbc_lib.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_1_global.odb"}]
read_db $database
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# utilization
set utilization [expr {100.0 * [placed_utilization]}]
puts [format "utilization: %.1f%%" $utilization]
if {abs($utilization - 100.0 * $target_utilization) > 2.0} {
  fail [format "utilization %.1f%% is not within 2 points of %.0f%%" $utilization [expr {100.0 * $target_utilization}]]
}
set die [[block] getDieArea]
set ratio [expr {double([$die dy]) / [$die dx]}]
if {abs($ratio - $aspect_ratio) > 0.01} { fail [format "outline is %.3f tall to 1 wide" $ratio] }

# macro orientation and stacking
set core [[block] getCoreArea]
# Macro origins sit on the M4 track grid, so a column may stand up to one row under the core's edge.
set row_height [dbu 0.27]
set above NULL
foreach row {0 1 2 3} {
  set even [[block] findInst u_bank_even$row.u_macro]
  set odd [[block] findInst u_bank_odd$row.u_macro]
  if {$even eq "NULL" || $odd eq "NULL"} { fail "bank row $row is missing"; continue }
  set even_box [$even getBBox]
  set odd_box [$odd getBBox]
  if {[$even getOrient] ne "MY"} { fail "u_bank_even$row is [$even getOrient], not MY" }
  if {[$odd getOrient] ne "R0"} { fail "u_bank_odd$row is [$odd getOrient], not R0" }
  if {[$even_box yMin] != [$odd_box yMin]} { fail "u_bank_odd$row is not beside its even partner" }
  if {[$even_box xMax] >= [$odd_box xMin]} { fail "u_bank_odd$row is not east of the even column" }
  if {$above eq "NULL"} {
    if {[$core yMax] - [$even_box yMax] >= $row_height} { fail "the bank columns are not flush with the north edge" }
  } elseif {[$even_box yMax] != [[$above getBBox] yMin]} {
    fail "u_bank_even$row is not stacked under the row above"
  }
  set above $even
}
foreach {name orient} {u_cov.u_macro MY u_ctx.u_macro R0} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} { fail "$name is missing"; continue }
  if {[$inst getOrient] ne $orient} { fail "$name is [$inst getOrient], not $orient" }
}

# keep-outs: no row, so no cell, within a macro's halo
set halo [dbu $macro_halo]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [[block] getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}

# pin sides
set sides {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} { fail "pin $name is not placed"; continue }
  set box [$pin getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  switch -glob $name {
    clk_link - rst_link_n - cpl_* { set expected west }
    clk_core - rst_core_n - req_* - ret_* { set expected east }
    default { set expected south }
  }
  if {$side ne $expected} { fail "pin $name is on the $side edge, not the $expected" }
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} { fail "pin $name is on $layer" }
  if {[regexp {^cpl_data\[(\d+)\]$} $name -> bit]} {
    set bank [[[block] findInst u_bank_even[expr {$bit / 64}].u_macro] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < [$bank yMin] || $y > [$bank yMax]} { fail "pin $name is not beside bank row [expr {$bit / 64}]" }
  }
}

# west edge order, north to south
proc bus {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}
set expected_order [concat [bus cpl_data 0 127] clk_link [bus cpl_data 128 255] \
  cpl_valid [bus cpl_header 0 39] cpl_credit rst_link_n]
set west {}
foreach bterm [[block] getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} continue
  set box [lindex [$pin getBoxes] 0]
  if {[$box xMin] > [$die xMin]} continue
  lappend west [list [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getName]]
}
set west_order [lmap entry [lsort -integer -decreasing -index 0 $west] { lindex $entry 1 }]
if {$west_order ne $expected_order} {
  set index 0
  foreach have $west_order want $expected_order {
    if {$have ne $want} break
    incr index
  }
  fail "west edge order differs at position $index: $have where $want belongs"
} else {
  puts "west edge: [llength $west_order] pins in order"
}
set column_foot [[[[block] findInst u_bank_even3.u_macro] getBBox] yMin]
set middle [[[[block] findInst u_bank_even1.u_macro] getBBox] yMin]
set cov [[[block] findInst u_cov.u_macro] getBBox]
foreach entry $west {
  lassign $entry y name
  if {$name eq "clk_link" && abs($y - $middle) > [dbu 1.0]} { fail "clk_link is not at the middle of the bank columns" }
  if {[regexp {^(cpl_valid|cpl_header|cpl_credit|rst_link_n)} $name] && ($y > $column_foot || $y < [$cov yMin])} {
    fail "pin $name is not beside u_cov, south of the bank columns"
  }
}

# routing layers and supply pins
if {[lindex [split $signal_layers -] end] ne "M7"} { fail "signals are routed up to [lindex [split $signal_layers -] end], not M7" }
foreach net {VDD VSS} {
  set layers {}
  foreach bterm [[[block] findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  if {[lsort -unique $layers] ne "M9"} { fail "$net pins are on [lsort -unique $layers], not M9 alone" }
}

# chains, traced from the scan inputs
set registers [domain_registers]
set domain_of [dict create]
dict for {domain insts} $registers {
  foreach inst $insts { dict set domain_of [$inst getName] $domain }
}
set chained [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  set domains {}
  set length 0
  set last ""
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
    }
    if {[llength $next] != 1} break
    set inst [lindex $next 0]
    if {[dict exists $chained [$inst getName]]} { fail "chain $chain loops at [$inst getName]"; break }
    dict set chained [$inst getName] $chain
    lappend domains [dict get $domain_of [$inst getName]]
    set last [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set output [[block] findBTerm "scan_out\[$chain\]"]
  if {[$output getNet] ne $net} { fail "chain $chain does not reach scan_out\[$chain\]" }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} { fail "chain $chain crosses domains $domains"; continue }
  if {[string match *sync_stage1* $last]} { fail "chain $chain ends on the synchronizer stage $last" }
  if {"controller" in $domains} { fail "chain $chain holds the controllers' own flops" }
  puts "chain $chain: $domains, $length registers"
  dict lappend lengths [lindex $domains 0] $length
}
foreach domain {link core ring} {
  foreach inst [dict get $registers $domain] {
    if {![dict exists $chained [$inst getName]]} { fail "[$inst getName] is in no chain"; break }
  }
}
set fast [concat [dict get $lengths link] [dict get $lengths core]]
set spread [expr {double([tcl::mathfunc::max {*}$fast]) / [tcl::mathfunc::min {*}$fast] - 1.0}]
puts [format "chains: %d link, %d core, %d ring, fast chains within %.1f%%" [llength [dict get $lengths link]] \
  [llength [dict get $lengths core]] [llength [dict get $lengths ring]] [expr {100.0 * $spread}]]
if {$spread > 0.10} { fail [format "fast chains differ by %.1f%%" [expr {100.0 * $spread}]] }
if {[llength [dict get $lengths ring]] ni {1 2}} { fail "the ring domain has [llength [dict get $lengths ring]] chains" }

# region fill
# At the target utilization the free rows are about 52% full on average, so a region may sit well under 60%.
foreach {name box} [floorplan_regions] {
  lassign [region_fill $box] used free
  set fill [expr {100.0 * $used / max(1e-9, $free)}]
  puts [format "region %s: %.1f%%" $name $fill]
  if {$fill < 40.0 || $fill > 60.0} { fail [format "region %s is %.1f%% full" $name $fill] }
}

puts "check_floorplan: $failures failures"
if {$failures} { exit 1 }
