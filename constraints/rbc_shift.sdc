set rbc_mode shift
set constraints [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl
source $constraints/rbc_clocks.sdc

# scan shift: every register runs on scan_clk through the clock multiplexers
set_case_analysis 1 [get_ports test_mode]

# scan_en is held high at every load of its buffer tree except the clock gates' SE pins. A constant on the
# SE pin of the kit's clock gate makes the timer drop the gate's rising CLK to GCLK arc, and every register
# behind a gate would then have no clock in this mode. The gates' own checks on SE stay timed.
set scan_en_nets [list [list [get_nets scan_en] 1]]
while {[llength $scan_en_nets] > 0} {
  lassign [lindex $scan_en_nets 0] net value
  set scan_en_nets [lrange $scan_en_nets 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match BUF* $cell] || [string match INV* $cell]} {
      set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      set next [expr {[string match INV* $cell] ? 1 - $value : $value}]
      lappend scan_en_nets [list [get_nets -of_objects $output] $next]
    } elseif {![string match ICG* $cell]} {
      set_case_analysis $value $pin
    }
  }
}

source $constraints/rbc_completion.sdc
source $constraints/rbc_request.sdc
source $constraints/rbc_ring.sdc
source $constraints/rbc_test.sdc
source $constraints/rbc_derates.sdc
