set design_stage 4_2_spares
source flow/open.tcl
read_sdc constraints/rbc_flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }

# Synthesis leaves one tie cell of each kind for the whole block, whose loads lie all over the die. Each
# load gets its own tie cell beside it.
repair_tie_fanout -separation 0.5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0.5 [lindex $tie_high 0]/[lindex $tie_high 1]

estimate_parasitics -placement

# ports, slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement

# setup at the slow corner
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/4_place.odb.tmp
