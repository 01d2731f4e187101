# Detailed routing of an ECO step, in an OpenROAD session of its own
# The ECO steps (flow/eco.tcl, flow/eco_shift.tcl) source this file for eco_detailed_route. That writes the
# repaired, globally routed database and starts this script in a new session with ECO_ROUTE set to: that
# database, the database to write, the DRC report and the antenna report. Only the nets without wires are
# routed from their guides; every other net keeps its wiring.
if {[info exists ::env(ECO_ROUTE)]} {
  source flow/settings.tcl
  lassign $::env(ECO_ROUTE) in out drc antennas
  set_thread_count $threads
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
# The router can stop with DRT-1231 (a pin without an access point) at pins of nets that the repair did not
# touch. Retrying in the same session, after moving the cell or destroying every wire, left 363 routing
# violations that sixty passes did not clear (release-5), so each try starts afresh from the database
# written here. After a stop, the wires of every net on a named pin are destroyed as well (they are routed
# again from their guides) and the route is tried again; at the third stop every signal wire is destroyed
# and the whole layout is routed from its guides. The routed database is written to $out.
proc eco_detailed_route {stage out} {
  set in $::build_dir/${stage}_route_in.odb
  set drc $::build_dir/reports/${stage}_drc.rpt
  set antennas $::build_dir/reports/${stage}_antennas.txt
  for {set attempt 1} {1} {incr attempt} {
    set log_file $::build_dir/${stage}_route_$attempt.log
    write_db $in
    file delete $out
    puts "eco: detailed route, try $attempt, in a session of its own: $log_file"
    set ::env(ECO_ROUTE) [list $in $out $drc $antennas]
    set failed [catch {exec openroad -no_init -exit flow/eco_route.tcl |& tee $log_file >@ stdout 2>@ stderr} message]
    unset ::env(ECO_ROUTE)
    if {!$failed && [file exists $out]} {
      file delete $in
      return
    }
    set log [open $log_file]
    set text [read $log]
    close $log
    set pins [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} { error "eco: detailed route failed without DRT-1231 ($message), see $log_file" }
    if {$attempt >= 4} { error "eco: detailed route stopped with DRT-1231 in $attempt tries, see $log_file" }
    if {$attempt == 3} {
      set count 0
      foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr count
        }
      }
      puts "eco: no access point after two tries, the wires of all $count signal nets destroyed"
      continue
    }
    set named {}
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [[block] findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} { error "eco: no instance for the pin $pin named in $log_file" }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm eq "NULL"} { error "eco: no pin $pin named in $log_file" }
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      lappend named "$pin ([$net getName])"
    }
    puts "eco: no access point at [join $named {, }]; these nets' wires destroyed, routed again"
  }
}
