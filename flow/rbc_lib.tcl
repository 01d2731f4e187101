# clock roots of the three register domains
set domain_roots {
  link u_occ_link.u_clock_mux.u_mux
  core u_occ_core.u_clock_mux.u_mux
  ring u_ring_clock_mux.u_mux
}

proc block {} { return [[[ord::get_db] getChip] getBlock] }

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  return [expr {[string match DFF* [$master getName]] || [string match SDF* [$master getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Follows a clock pin back through buffers, inverters and clock gates to one of the domain roots.
# Registers on the raw functional clocks belong to the controllers.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]]} { return controller }
      return none
    }
    set source [$driver getInst]
    dict for {domain root} $::domain_roots {
      if {[$source getName] eq $root} { return $domain }
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# registers of each domain, scan candidates only, so no spare flop
proc domain_registers {} {
  set found [dict create link {} core {} ring {} controller {} none {}]
  foreach inst [[block] getInsts] {
    if {![is_register $inst] || [string match spare_* [$inst getName]]} continue
    dict lappend found [clock_domain $inst] $inst
  }
  return $found
}

# Chains per domain: one or two for the ring, and the rest split between link and core so that their
# lengths are closest. Returns {link n core n ring n spread fraction}.
proc chain_split {link_count core_count ring_count chains} {
  set best {}
  foreach ring_chains {1 2} {
    set fast [expr {$chains - $ring_chains}]
    for {set link_chains 1} {$link_chains < $fast} {incr link_chains} {
      set core_chains [expr {$fast - $link_chains}]
      set lengths [list \
        [expr {int(ceil(double($link_count) / $link_chains))}] [expr {$link_count / $link_chains}] \
        [expr {int(ceil(double($core_count) / $core_chains))}] [expr {$core_count / $core_chains}]]
      set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / max(1, [tcl::mathfunc::min {*}$lengths]) - 1.0}]
      if {$best eq "" || $spread < [dict get $best spread] - 1e-9} {
        set best [dict create link $link_chains core $core_chains ring $ring_chains spread $spread]
      }
    }
  }
  return $best
}

proc microns {dbu} { return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}] }
proc dbu {microns} { return [expr {round($microns * [[block] getDbUnitsPerMicron])}] }
proc snap {value grid} { return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}] }

# standard cells, taps and macros over the core
proc placed_utilization {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [[block] getCoreArea]
  return [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
}

proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the register that a net feeds at D, through inverters and buffers
proc next_register {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set follow NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} { return $inst }
      set master [[$inst getMaster] getName]
      if {[string match INV* $master] || [string match BUF* $master]} { set follow [[$inst findITerm Y] getNet] }
    }
    if {$follow eq "NULL"} { return NULL }
    set net $follow
  }
  return NULL
}

# The floorplan's regions, found from the placed macros: {name {x0 y0 x1 y1}} in microns.
proc floorplan_regions {} {
  set core [[block] getCoreArea]
  set left [microns [$core xMin]]
  set right [microns [$core xMax]]
  set bottom [microns [$core yMin]]
  set top [microns [$core yMax]]
  set even_left 1e9
  set even_right 0
  set odd_left 1e9
  set odd_right 0
  set column_bottom 1e9
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[string match u_bank_even*.u_macro $name]} {
      set even_left [expr {min($even_left, [microns [$box xMin]])}]
      set even_right [expr {max($even_right, [microns [$box xMax]])}]
    } elseif {[string match u_bank_odd*.u_macro $name]} {
      set odd_left [expr {min($odd_left, [microns [$box xMin]])}]
      set odd_right [expr {max($odd_right, [microns [$box xMax]])}]
    } else {
      continue
    }
    set column_bottom [expr {min($column_bottom, [microns [$box yMin]])}]
  }
  return [list \
    west [list $left $column_bottom $even_left $top] \
    channel [list $even_right $column_bottom $odd_left $top] \
    east [list $odd_right $column_bottom $right $top] \
    south [list $left $bottom $right $column_bottom]]
}

# Cell area and free row area inside a region; macros and their halos have no rows.
proc region_fill {box} {
  lassign $box x0 y0 x1 y1
  set used 0.0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [centre $inst] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set used [expr {$used + [master_area $inst]}] }
  }
  set free 0.0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set rx0 [expr {max($x0, [microns [$box xMin]])}]
    set rx1 [expr {min($x1, [microns [$box xMax]])}]
    set ry0 [expr {max($y0, [microns [$box yMin]])}]
    set ry1 [expr {min($y1, [microns [$box yMax]])}]
    if {$rx1 > $rx0 && $ry1 > $ry0} { set free [expr {$free + ($rx1 - $rx0) * ($ry1 - $ry0)}] }
  }
  return [list $used $free]
}

# Removes a net that no longer has a load, and each cell that drove it if that cell now drives nothing, then
# the same for the nets that fed the removed cells.
proc remove_undriven_logic {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$iterm isSpecial]} continue
      if {[$iterm isOutputSignal]} { set used 1 } elseif {[$iterm isInputSignal]} { lappend inputs $other }
    }
    if {$used} continue
    odb::dbInst_destroy $inst
    foreach other $inputs { remove_undriven_logic $other }
  }
}

# clock tree and routing

# Reads a database with the given corners, each of slow (SS) and fast (FF).
proc load_corners {odb corners} {
  set_thread_count $::threads
  suppress_message STA 1212
  suppress_message STA 1140
  suppress_message ORD 2011
  read_db $odb
  define_corners {*}$corners
  foreach corner $corners {
    set flavor [dict get {slow SS fast FF} $corner]
    foreach vt $::vt_flavors {
      foreach lib [stdcell_libs $vt $flavor] { read_liberty -corner $corner $lib }
    }
    foreach lib $::macro_libs { read_liberty -corner $corner $lib }
  }
}

# Opens a stage with two corners: the slow one for setup and the fast one for hold.
proc open_corners {stage} {
  load_corners $::build_dir/$stage.odb {slow fast}
}

# Opens a stage with one corner alone, as sign-off times each corner in a session of its own. The port
# budgets count from the register nearest the mean clock arrival, picked when the constraints are read, so
# the caller reads the parasitics first, as sign-off does: picked before them, on release-10's layout, the
# register came 5.8 ps after sign-off's reference at FF, which hid port hold misses there. With several
# corners loaded the pick is the register nearest the mean at all of them at once (0.16 ps off there).
proc open_corner {stage corner} {
  load_corners $::build_dir/$stage.odb [list $corner]
}

# Arrival in ps of each propagated clock at a pin's rising edge, at one corner: {clock ps}, late by
# default, early with side min.
proc clock_arrivals {pin_name corner {side max}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock] || $scene ne $corner} continue
    set time [expr {1e12 * [$path arrival]}]
    if {![dict exists $found $clock] || [tcl::mathfunc::$side $time [dict get $found $clock]] == $time} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# clock pins of the macros
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {wclk rclk} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} { lappend pins $iterm }
    }
  }
  return $pins
}

# The registers that launch into the inputs timed against a macro clock pin (w* against wclk, r* against rclk).
proc macro_launch_registers {iterm} {
  set inst [$iterm getInst]
  set prefix [string index [[$iterm getMTerm] getName] 0]
  set inputs [get_pins -quiet [$inst getName]/${prefix}*_in*]
  set registers {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set found [sta::sta_to_db_inst $cell]
    if {$found ne "NULL" && [is_register $found]} { lappend registers $found }
  }
  return $registers
}

# Clock nets of a tree from its root net down through buffers and inverters, gated branches left out.
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} continue
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
  return $nets
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { return [centre [$iterm getInst]] }
  return [list [microns $x] [microns $y]]
}

# Insertion, skew and sink slew of each clock in each register domain. Insertion is given late, as timed
# with the derates, and nominal, midway between the early and the late arrival.
proc report_clock_tree {corner {file ""}} {
  set lines {}
  set registers [domain_registers]
  foreach domain {link core ring} {
    set late [dict create]
    set nominal [dict create]
    set slew 0.0
    foreach inst [dict get $registers $domain] {
      set pin [$inst getName]/CLK
      set early [clock_arrivals $pin $corner min]
      dict for {clock time} [clock_arrivals $pin $corner] {
        dict lappend late $clock $time
        dict lappend nominal $clock [expr {([dict get $early $clock] + $time) / 2}]
      }
      set slew [expr {max($slew, [get_property [get_pins $pin] slew_max_rise])}]
    }
    dict for {clock values} $late {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set middle [dict get $nominal $clock]
      lappend lines [format "tree %s %s: insertion %.1f ps late, %.1f ps nominal, skew %.1f ps late, %.1f ps nominal, %d registers, sink slew up to %.1f ps" \
        $domain $clock $high [tcl::mathfunc::max {*}$middle] [expr {$high - $low}] \
        [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}] [llength $values] $slew]
    }
  }
  foreach iterm [macro_clock_pins] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} continue
    set launch {}
    foreach inst [macro_launch_registers $iterm] {
      dict for {clock time} [clock_arrivals [$inst getName]/CLK $corner] { dict lappend launch $clock $time }
    }
    dict for {clock time} [clock_arrivals $name $corner] {
      if {$clock eq "scan_clk" || ![dict exists $launch $clock]} continue
      set values [dict get $launch $clock]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend lines [format "macro %s %s: arrival %.1f ps, %.1f ps before its %d launching registers" \
        $name $clock $time [expr {$mean - $time}] [llength $values]]
    }
  }
  foreach line $lines { puts $line }
  if {$file ne ""} {
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
  }
}

# Drives a macro clock pin from its own buffer beside the pin, fed from the tree net whose arrival plus the
# buffer's delay comes closest to the target. Distance costs 0.1 ps a micron. Returns the buffer.
proc hang_clock_pin {iterm root clock target delay corner master} {
  lassign [iterm_location $iterm] x y
  set best {}
  foreach net [tree_nets $root] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set arrivals [clock_arrivals $name $corner]
    if {![dict exists $arrivals $clock]} continue
    lassign [iterm_location $driver] dx dy
    set cost [expr {abs([dict get $arrivals $clock] + $delay - $target) + 0.1 * (abs($dx - $x) + abs($dy - $y))}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net] }
  }
  set macro [$iterm getInst]
  set name clkbuf_macro_[lindex [split [$macro getName] .] 0]_[[$iterm getMTerm] getName]
  set buffer [[block] findInst $name]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create [block] ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set box [$macro getBBox]
    set gap [dbu [expr {$::macro_halo + 0.6}]]
    if {abs([dbu $x] - [$box xMax]) < abs([dbu $x] - [$box xMin])} {
      set left [expr {[$box xMax] + $gap}]
    } else {
      set left [expr {[$box xMin] - $gap - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $left [dbu $y]
    $buffer setPlacementStatus PLACED
  } else {
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect [lindex $best 1]
  return $buffer
}

# The controllers' raw clock nets: each feeds the clock gate and the controller's own flops. Returns
# {controller net gate_pin flop_pins ...} and takes those pins off the net.
proc detach_controllers {} {
  set found {}
  foreach controller {u_occ_link u_occ_core} {
    set gate [[block] findInst $controller.u_clock_gate.u_icg]
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    set flops {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $pin && [$iterm isInputSignal]} { lappend flops $iterm }
    }
    lappend found $controller $net $pin $flops
    foreach iterm [concat [list $pin] $flops] { $iterm disconnect }
  }
  return $found
}

# Puts each clock gate and select inverter beside its multiplexer, and feeds the gate and a buffer for the
# controller's own flops from the raw clock there.
proc attach_controllers {detached master} {
  foreach {controller net pin flops} $detached {
    set mux [[block] findInst $controller.u_clock_mux.u_mux]
    lassign [$mux getLocation] x y
    set step [[$mux getMaster] getWidth]
    foreach name {u_clock_gate.u_icg u_clock_mux.u_select_inv} {
      set inst [[block] findInst $controller.$name]
      $inst setLocation [expr {$x + $step}] $y
      set step [expr {$step + [[$inst getMaster] getWidth]}]
    }
    $pin connect $net

    # The gate's test enable shares a tie cell with loads across the block. Moved away from it, the gate
    # gets a tie of its own, which keeps the tie net's slew within the gate's limit.
    set enable [[[block] findInst $controller.u_clock_gate.u_icg] findITerm SE]
    set tie [driver_of [$enable getNet]]
    if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      set cell [odb::dbInst_create [block] [[$tie getInst] getMaster] ${controller}_test_enable_tie]
      set low [odb::dbNet_create [block] ${controller}_test_enable]
      $enable disconnect
      $enable connect $low
      [$cell findITerm [[$tie getMTerm] getName]] connect $low
      $cell setLocation [expr {$x + $step}] $y
      $cell setPlacementStatus PLACED
    }

    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] clkbuf_${controller}_raw]
    set raw [odb::dbNet_create [block] ${controller}_raw_clock]
    $raw setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $raw
    foreach iterm $flops { $iterm connect $raw }
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
  }
}

# Worst and total negative slack of setup at the slow corner and of hold at both corners, in ps.
proc report_slacks {label} {
  set values {}
  foreach {corner side} {slow max fast min slow min} {
    lappend values [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
  }
  puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps, TNS %.1f ps (fast), %.1f ps, %.1f ps (slow)" \
    $label {*}$values]
}
