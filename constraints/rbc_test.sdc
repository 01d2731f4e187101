# scan and test pins, south edge
set scan_inputs [get_ports {scan_in[*] test_mode scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_clk test_trigger}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $scan_inputs
set_load 4 $scan_outputs

set outside [at_mean_arrival scan_clk]
if {$rbc_mode in {func capture}} {
  # Outside shift the scan pins carry nothing, so their paths to and from the functional registers are
  # crossings from scan_clk, bounded like the others.
  set_input_delay {*}$outside 0 $scan_inputs
  set_output_delay {*}$outside 0 $scan_outputs
  set_max_delay 940 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay 940 -ignore_clock_latency -to $scan_outputs
  set_false_path -hold -to $scan_outputs
} else {
  set_input_delay {*}$outside -max 4000 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 4000 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}

# test_trigger is asynchronous and enters through each controller's own synchronizer
if {$rbc_mode eq "shift"} {
  set_input_delay {*}$outside 0 [get_ports test_trigger]
} else {
  set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports test_trigger]
}
set_max_delay 940 -ignore_clock_latency -from [get_ports test_trigger]
set_false_path -hold -from [get_ports test_trigger]
