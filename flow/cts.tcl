source flow/settings.tcl
source flow/rbc_lib.tcl
open_corners 4_place
read_sdc constraints/rbc_flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }

# clock gates and multiplexers in SLVT
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
  } elseif {$master eq "AO22x2_ASAP7_75t_L" && [string match *clock_mux.u_mux [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
  }
}

# pins kept off the tree
# The tree builder gives macros a tree of their own, and balances each controller's own flops, which sit
# beside its multiplexer on the raw clock, against the whole domain. Both are taken off before the tree and
# joined again afterwards.
set macro_pins {}
foreach iterm [macro_clock_pins] {
  lappend macro_pins $iterm [[$iterm getNet] getName]
  $iterm disconnect
}
set controllers [detach_controllers]

# trees
# Without the raw clocks, each tree is found from scan_clk through its controller's multiplexer.
# Dummy loads are off because the tree builder finds no master for them with two corners loaded (CTS-0118).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_SL -sink_clustering_enable \
  -dont_use_dummy_load -repair_clock_nets

# clock gates
# The tree builder gives a domain's clock gates a tree of their own, three levels deep for gates that stand
# within a few microns of each other, and then delays the ungated branch and the other domains to match
# with chains of delay buffers. The gates of each domain are fed from one buffer by the multiplexer
# instead, the gates' old tree is removed, and so are the delay buffers.
dict for {domain root} $domain_roots {
  set root_net [[[[block] findInst $root] findITerm Y] getNet]
  set gates {}
  foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [clock_domain $inst] eq $domain} { lappend gates $inst }
  }
  if {![llength $gates]} continue
  set x 0.0
  set y 0.0
  foreach gate $gates {
    lassign [centre $gate] gx gy
    set x [expr {$x + $gx / [llength $gates]}]
    set y [expr {$y + $gy / [llength $gates]}]
  }
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clkbuf_${domain}_gates]
  set gate_net [odb::dbNet_create [block] ${domain}_gate_clock]
  $gate_net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $gate_net
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  set old_nets {}
  foreach gate $gates {
    set pin [$gate findITerm CLK]
    lappend old_nets [$pin getNet]
    $pin disconnect
    $pin connect $gate_net
  }
  foreach net [lsort -unique $old_nets] {
    if {[[block] findNet [$net getName]] ne "NULL"} { remove_undriven_logic $net }
  }
  puts "tree $domain: [llength $gates] clock gates on clkbuf_${domain}_gates"
}

# delay buffers
set removed 0
foreach inst [[block] getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}

# A buffer whose only load is another buffer of the tree adds a stage for nothing: the tree builder leaves
# one where it splits the registers from the clock gates.
foreach inst [[block] getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst findITerm Y] eq "NULL"} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || ![string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} continue
  set input [[$inst findITerm A] getNet]
  [lindex $loads 0] disconnect
  [lindex $loads 0] connect $input
  puts "tree: [$inst getName] removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "tree: $removed delay and series buffers removed"

attach_controllers $controllers BUFx4_ASAP7_75t_SL
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $build_dir/reports
report_clock_tree slow $build_dir/reports/5_cts_tree_built.txt

# macro clocks
# Each macro clock pin gets its own buffer, fed from the tree net that brings it 35 ps ahead of the
# registers that launch into the macro, so that the macros' 50 ps input hold is met without hold buffers.
# The second pass measures again, since the first one loads the tree.
set domain_clocks {link_clk clk_link core_clk clk_core}
set macro_lead 35.0
set buffers {}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach {iterm root} $macro_pins {
    set clock [dict get $domain_clocks $root]
    set times {}
    foreach inst [macro_launch_registers $iterm] {
      set arrivals [clock_arrivals [$inst getName]/CLK slow]
      if {[dict exists $arrivals $clock]} { lappend times [dict get $arrivals $clock] }
    }
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $macro_lead}]
    set delay 20.0
    if {[dict exists $buffers $iterm]} {
      set driver [driver_of [[[dict get $buffers $iterm] findITerm A] getNet]]
      set source [[$driver getInst] getName]/[[$driver getMTerm] getName]
      set sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set delay [expr {[dict get [clock_arrivals $sink slow] $clock] - [dict get [clock_arrivals $source slow] $clock]}]
    }
    dict set buffers $iterm [hang_clock_pin $iterm [[block] findNet $root] $clock $target $delay slow BUFx4_ASAP7_75t_SL]
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_clock_tree slow $build_dir/reports/5_cts_tree_hung.txt

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/rbc_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup at the slow corner, hold at the fast one
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_tree slow $build_dir/reports/5_cts_tree.txt
report_slacks 5_cts
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build_dir/reports/5_cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $build_dir/reports/5_cts_hold.txt
report_check_types -max_slew -max_capacitance -violators
puts [format "utilization: %.1f%%" [expr {100.0 * [placed_utilization]}]]

write_db $build_dir/5_cts.odb.tmp
