# Detailed routing of an ECO step, in an OpenROAD session of its own
# The ECO steps (flow/eco.tcl, flow/eco_shift.tcl) source this file for eco_detailed_route. That writes the
# repaired, globally routed database and starts this script in a new session with ECO_ROUTE set to: that
# database, the database to write, the DRC report and the antenna report. Only the nets without wires are
# routed from their guides; every other net keeps its wiring.
if {[info exists ::env(ECO_ROUTE)]} {
  source flow/settings.tcl
  lassign $::env(ECO_ROUTE) in out drc antennas
  if {![info exists ::env(ROUTE_THREADS)]} { error "eco: ROUTE_THREADS is not set" }
  set_thread_count $::env(ROUTE_THREADS)
  read_db $in
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $drc -verbose 1
  check_placement -verbose
  global_connect
  puts "antennas: [check_antennas -report_file $antennas] nets"
  write_db $out
  exit
}

# Detailed routing of an ECO step, each try in an OpenROAD session of its own (this file)
# The router stopped with DRT-1231 (a pin without an access point) at scan inputs that no repair touched
# (u_done_queue.memory[52][5]/SI in every run from release-4 to release-8). The route stage had left those
# nets' wires split at a tile boundary over the pin, which the router reads back as a connection that its
# tile cannot reach (flow/heal_splits.py), so the splits are merged before every try. Each try starts in a
# new session from the database written here and keeps every wire that the step did not destroy. The
# recovery is kept as a fallback and reported: after a stop, the wires of the named pins' nets and of every
# scan input's net are destroyed, and after a second stop every signal wire. The routed database is written
# to $out, and the nets whose wiring differs from the step's input $before are counted.
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc eco_detailed_route {stage before out} {
  set in $::build_dir/${stage}_route_in.odb
  set drc $::build_dir/reports/${stage}_drc.rpt
  set antennas $::build_dir/reports/${stage}_antennas.txt
  for {set attempt 1} {1} {incr attempt} {
    set log_file $::build_dir/${stage}_route_$attempt.log
    write_db $in
    exec openroad -python -no_init flow/heal_splits.py $in $in -all >@ stdout 2>@ stderr
    file delete $out
    puts "eco: detailed route, try $attempt, in a session of its own: $log_file"
    set ::env(ECO_ROUTE) [list $in $out $drc $antennas]
    set failed [catch {exec openroad -no_init -exit flow/eco_route.tcl |& tee $log_file >@ stdout 2>@ stderr} message]
    unset ::env(ECO_ROUTE)
    if {!$failed && [file exists $out]} {
      file delete $in
      set diff [exec openroad -python -no_init flow/wire_diff.py $before $out -list 2>@ stderr]
      set list_file $::build_dir/reports/${stage}_rewired.txt
      set list [open $list_file w]
      puts $list $diff
      close $list
      if {![regexp -line {^wire diff: .*$} $diff summary]} { error "eco: no wire diff line from flow/wire_diff.py, see $list_file" }
      puts "eco: try $attempt routed; against [file tail $before]: $summary ($list_file)"
      if {$attempt > 1} { puts "eco: FALLBACK used, the route needed $attempt tries and nets that the step did not change were routed again" }
      return
    }
    set log [open $log_file]
    set text [read $log]
    close $log
    set pins [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} { error "eco: detailed route failed without DRT-1231 ($message), see $log_file" }
    if {$attempt >= 3} { error "eco: detailed route stopped with DRT-1231 in $attempt tries, see $log_file" }
    if {$attempt == 2} {
      set count [destroy_wires [[block] getNets]]
      puts "eco: no access point at the second try, the wires of all $count signal nets destroyed"
      continue
    }
    set named {}
    set nets {}
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [[block] findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} { error "eco: no instance for the pin $pin named in $log_file" }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm eq "NULL"} { error "eco: no pin $pin named in $log_file" }
      lappend nets [$iterm getNet]
      lappend named $pin
    }
    foreach inst [[block] getInsts] {
      set iterm [$inst findITerm SI]
      if {$iterm ne "NULL"} { lappend nets [$iterm getNet] }
    }
    set count [destroy_wires $nets]
    puts "eco: no access point at [join $named {, }]; the wires of $count nets destroyed, these and every scan input's"
  }
}
