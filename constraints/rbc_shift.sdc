set rbc_mode shift
set constraints [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl
source $constraints/rbc_clocks.sdc

# scan shift: every register runs on scan_clk through the clock multiplexers
set_case_analysis 1 [get_ports test_mode]

# scan_en is held high at the scan flops and at the multiplexer selects, not at its port. A constant on the
# SE pin of the kit's clock gate makes the timer drop the gate's rising CLK to GCLK arc, and every register
# behind a gate would then have no clock in this mode.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]
foreach mux {u_occ_link.u_clock_mux u_occ_core.u_clock_mux u_ring_clock_mux} {
  set_case_analysis 1 [get_pins "$mux.u_select_inv/A $mux.u_mux/B2"]
}

source $constraints/rbc_completion.sdc
source $constraints/rbc_request.sdc
source $constraints/rbc_ring.sdc
source $constraints/rbc_test.sdc
source $constraints/rbc_derates.sdc
