source flow/settings.tcl
source flow/rbc_lib.tcl
set report_dir $build_dir/reports
file mkdir $report_dir
set start $::env(ECO_START)
read_db $start
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill
# The flow's own ECO steps route before the fill is placed, so the fill is taken out here and put back in
# the same gaps after the route (eco/eco_final.tcl). No cell moves, so the gaps are those of the start.
set fill_count 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fill_count }
}
set record [open $build_dir/eco_fill_count.txt w]
puts $record $fill_count
close $record
remove_fillers
global_route -start_incremental

# netlist queries
proc find_inst {name} {
  set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "eco: FAIL, no instance $name in [file tail $::start]" }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { error "eco: FAIL, [$inst getName] ([[$inst getMaster] getName]) has no pin $name" }
  return $iterm
}

proc inverted_output {name} {
  set net [[pin [find_inst $name] QN] getNet]
  if {$net eq "NULL"} { error "eco: FAIL, the output of $name is open" }
  return $net
}

# registers behind a net, through combinational cells
proc sources {net {depth 6}} {
  set found {}
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return $found }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} { return [list [$inst getName]] }
  if {$depth == 0} { return [list ?] }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend found {*}[sources [$iterm getNet] [expr {$depth - 1}]]
  }
  return [lsort -unique $found]
}

# input pins of the combinational cone in front of a pin
proc cone_pins {iterm depth} {
  set pins {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} { return $pins }
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return $pins }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} { return $pins }
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    lappend pins $input {*}[cone_pins $input [expr {$depth - 1}]]
  }
  return $pins
}

proc only {items what} {
  if {[llength $items] != 1} { error "eco: FAIL, [llength $items] candidates for $what" }
  return [lindex $items 0]
}

# edits
set touched [dict create]
set edit_count 0
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc move_pin {iterm net reason} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  touch $old
  touch $net
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $keep
  incr ::edit_count
  puts [format "eco edit %d: %s/%s (%s) from %s to %s, %s" $::edit_count [$inst getName] \
    [[$iterm getMTerm] getName] [[$inst getMaster] getName] [expr {$old eq "NULL" ? "none" : [$old getName]}] \
    [$net getName] $reason]
}

proc new_net {name} {
  if {[[block] findNet $name] ne "NULL"} { error "eco: FAIL, the net $name exists already" }
  return [odb::dbNet_create [block] $name]
}

# ID revision 0x01 to 0x02
# The bits of ID that read 1 (0x5242_01_05) take the decode of address 0x000 from one net, which also
# carries the inverted write flag, and the gate that gathers each other bit's sources reads the inverted
# write flag alone in its place. Bit 8 is given the write flag, and bit 9 the decode.
proc response_pin {bit} { return [pin [find_inst u_ring.response_data\[$bit\]] D] }
set id_ones {0 2 8 17 22 25 28 30}
set id_zeros {1 3 9 16 24 31}
set address_flops [lmap bit {0 1 2 3 4 5 6 7 8} { string cat reg_address\\\[$bit\\\] }]
set id_sources [lsort [concat $address_flops reg_write]]

set shared [dict create]
foreach bit $id_ones {
  foreach iterm [cone_pins [response_pin $bit] 4] {
    set net [$iterm getNet]
    dict lappend shared [$net getName] $bit
  }
}
set excluded [dict create]
foreach bit $id_zeros {
  foreach iterm [cone_pins [response_pin $bit] 4] { dict set excluded [[$iterm getNet] getName] 1 }
}
set decodes {}
dict for {name bits} $shared {
  if {[llength [lsort -unique $bits]] != [llength $id_ones] || [dict exists $excluded $name]} continue
  set net [[block] findNet $name]
  if {[sources $net] eq $id_sources} { lappend decodes $net }
}
set id_decode [only $decodes "the address 0x000 decode shared by the ID bits that read 1"]
set id_pins {}
foreach iterm [cone_pins [response_pin 8] 4] {
  if {[$iterm getNet] eq $id_decode} { lappend id_pins $iterm }
}
set id_pin [only $id_pins "the decode's pin in the cone of response_data\[8\]"]

set unit_gates {}
foreach iterm [cone_pins [response_pin 9] 4] {
  set inst [$iterm getInst]
  set reads {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend reads {*}[sources [$input getNet] 0] }
  }
  if {[lsearch -exact $reads log_rdata\\\[9\\\]] >= 0 && [lsearch -exact $reads stats_rdata\\\[9\\\]] >= 0} {
    lappend unit_gates $inst
  }
}
set unit_gate [only [lsort -unique $unit_gates] "the gate that gathers bit 9 of the units' read data"]
set write_pins {}
foreach iterm [$unit_gate getITerms] {
  if {[$iterm isInputSignal] && [sources [$iterm getNet]] eq "reg_write"} { lappend write_pins $iterm }
}
set write_pin [only $write_pins "the write flag at [$unit_gate getName]"]
set write_flag [$write_pin getNet]

move_pin $id_pin $write_flag "ID bit 8 no longer reads 1"
move_pin $write_pin $id_decode "ID bit 9 reads 1"

# LOG_STATUS bit 4, the log full
# The bit reads count_read == LOG_DEPTH (5) when the status is read and no entry is, and bit 4 of the
# oldest entry otherwise:
#   count_ends  = NOR2(!count_read[2], !count_read[0])
#   not_full    = NAND2(count_ends, !count_read[1])
#   full_status = NOR2(not_full, !status_read)
#   entry       = INV(!entry_read)
#   no_entry    = NAND2(entry, !empty_read)
#   D           = AO22(entry bit 4, 1, full_status, no_entry)
# The gates come from the core cluster nearest to the pins that they join, and the 1 from its tie cell.
set status_flop [find_inst log_rdata\[4\]]
set entry_bit [[pin $status_flop D] getNet]
set joined [list $status_flop [[driver_of $entry_bit] getInst]]
foreach name {u_fail_log.count_read[0] u_fail_log.count_read[1] u_fail_log.count_read[2] u_fail_log.status_read
              u_fail_log.entry_read u_fail_log.empty_read} {
  lappend joined [find_inst $name]
}
set needed {nor2 2 nand2 2 inv 1 ao22 1}

set clusters [dict create]
foreach inst [[block] getInsts] {
  if {![regexp {^(spare_core_\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
  }
  if {!$used} { dict lappend clusters $cluster $kind $inst }
}
set best ""
set best_cost 1e9
dict for {cluster members} $clusters {
  set free [dict create]
  set x 0.0
  set y 0.0
  foreach {kind inst} $members {
    dict lappend free $kind $inst
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set ready 1
  foreach {kind count} $needed {
    if {![dict exists $free $kind] || [llength [dict get $free $kind]] < $count} { set ready 0 }
  }
  if {!$ready} continue
  set x [expr {$x / ([llength $members] / 2)}]
  set y [expr {$y / ([llength $members] / 2)}]
  set cost 0.0
  foreach inst $joined {
    lassign [centre $inst] px py
    set cost [expr {$cost + abs($px - $x) + abs($py - $y)}]
  }
  if {$cost < $best_cost} {
    set best $cluster
    set best_cost $cost
    set best_free $free
  }
}
if {$best eq ""} { error "eco: FAIL, no core spare cluster has the gates for LOG_STATUS bit 4" }
puts [format "eco: LOG_STATUS bit 4 on %s, %.1f um of distance to the %d cells that it joins" $best $best_cost [llength $joined]]

proc take {kind} {
  set gates [dict get $::best_free $kind]
  dict set ::best_free $kind [lrange $gates 1 end]
  return [lindex $gates 0]
}
set tie_high [[pin [find_inst ${best}_tie_high] H] getNet]

set count_ends [new_net eco_log_count_ends]
set not_full [new_net eco_log_not_full]
set full_status [new_net eco_log_full_status]
set entry [new_net eco_log_entry]
set no_entry [new_net eco_log_no_entry]
set status_bit [new_net eco_log_status_4]

set gate [take nor2]
move_pin [pin $gate A] [inverted_output u_fail_log.count_read\[2\]] "count bit 2"
move_pin [pin $gate B] [inverted_output u_fail_log.count_read\[0\]] "count bit 0"
move_pin [pin $gate Y] $count_ends "count bits 2 and 0 set"
set gate [take nand2]
move_pin [pin $gate A] $count_ends "count bits 2 and 0 set"
move_pin [pin $gate B] [inverted_output u_fail_log.count_read\[1\]] "count bit 1 clear"
move_pin [pin $gate Y] $not_full "count below LOG_DEPTH"
set gate [take nor2]
move_pin [pin $gate A] $not_full "count below LOG_DEPTH"
move_pin [pin $gate B] [inverted_output u_fail_log.status_read] "status read"
move_pin [pin $gate Y] $full_status "status read of a full log"
set gate [take inv]
move_pin [pin $gate A] [inverted_output u_fail_log.entry_read] "entry read"
move_pin [pin $gate Y] $entry "entry read"
set gate [take nand2]
move_pin [pin $gate A] $entry "entry read"
move_pin [pin $gate B] [inverted_output u_fail_log.empty_read] "log not empty"
move_pin [pin $gate Y] $no_entry "no entry is read"
set gate [take ao22]
move_pin [pin $gate A1] $entry_bit "bit 4 of the oldest entry"
move_pin [pin $gate A2] $tie_high "constant 1 from the cluster's tie cell"
move_pin [pin $gate B1] $full_status "status read of a full log"
move_pin [pin $gate B2] $no_entry "no entry is read"
move_pin [pin $gate Y] $status_bit "LOG_STATUS bit 4"
move_pin [pin $status_flop D] $status_bit "LOG_STATUS bit 4"

# the spares' tie nets lost or gained pins
touch [[pin [find_inst ${best}_tie_low] L] getNet]

# routing of the touched nets alone
# Global routing gives guides to the nets without wires, and the detailed router keeps every other wire
# in its first passes. Nothing is placed, so cells, fill and taps keep their places. Split wire ends that
# the router cannot read back are merged first, as in the flow's ECO steps.
global_route -start_incremental
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts [format "eco: %d edits, %d nets touched, %d wires destroyed" $edit_count [dict size $touched] $destroyed]
set list [open $report_dir/eco_touched.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# The clock nets' non-default rule (double spacing) is taken off for the route and put back after it. A
# new router session reads the clock wires that the flow's route left as too close to their own pins and
# the supply rails (76 of them, all on M1 and M2, on 42 clock nets), rips them up and cannot close them,
# so the route did not converge with the rule on (runs eco-4 and eco-5). The rule's width is the default
# one on every layer, so only its spacing differs, and the deck's own rules still hold. The clock wires
# that the router writes back with the same metal get the start's data again (eco/restore_wires.py).
set rules [open $build_dir/eco_ndr.txt w]
set cleared 0
foreach net [[block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  puts $rules "[$net getName] [$rule getName]"
  $net setNonDefaultRule NULL
  incr cleared
}
close $rules
puts "eco: non-default rule taken off $cleared clock nets for the route"

set routed_in $build_dir/eco_route_in.odb
set routed $build_dir/eco_routed.odb
write_db $routed_in
exec openroad -python -no_init flow/heal_splits.py $routed_in $routed_in -all >@ stdout 2>@ stderr
file delete $routed
set ::env(ECO_ROUTE) [list $routed_in $routed $report_dir/eco_drc.rpt $report_dir/eco_antennas.txt]
puts "eco: detailed route in a session of its own: $build_dir/eco_route.log"
if {[catch {exec openroad -no_init -exit flow/eco_route.tcl |& tee $build_dir/eco_route.log >@ stdout 2>@ stderr} message] ||
    ![file exists $routed]} {
  error "eco: FAIL, the detailed route stopped ($message), see $build_dir/eco_route.log"
}
file delete $routed_in

# the rules back, and the start's wire data on untouched nets whose metal the router left as it was
exec openroad -python -no_init eco/restore_wires.py $start $routed $routed $report_dir/eco_touched.txt \
  $build_dir/eco_ndr.txt >@ stdout 2>@ stderr

# nets whose wiring differs from the start
set diff [exec openroad -python -no_init flow/wire_diff.py $start $routed -list 2>@ stderr]
set list [open $report_dir/eco_rewired.txt w]
puts $list $diff
close $list
if {![regexp -line {^wire diff: .*$} $diff summary]} { error "eco: FAIL, no wire diff line from flow/wire_diff.py" }
puts "eco: against [file tail $start]: $summary ($report_dir/eco_rewired.txt)"
set others {}
foreach {- name} [regexp -all -inline -line {^  \S+ (\S+)$} $diff] {
  if {![dict exists $touched $name]} { lappend others $name }
}
puts "eco: [llength $others] nets rewired that no edit touched[expr {[llength $others] ? ": [join $others {, }]" : ""}]"
file rename -force $routed $build_dir/eco_route.odb
