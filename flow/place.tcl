# Skrymir-ICIC placement

source flow/settings.tcl
set_thread_count $threads
set out $build/place
file mkdir $out

# Read the scan netlist, the slow corner and the flow's constraints
read_db $build/scan/icic.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc constraints/flow.sdc
source $kit/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $dont_use

# Place once for wire length, then stitch the chains by location
global_placement -density $place_density -skip_io
source flow/stitch.tcl

# Buffer the ports, then place again for timing at the slow corner
buffer_ports
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

# Tie the supply pins of the cells added in this step
global_connect

# Report the flow's timing and save the placement
report_worst_slack -max
report_tns
write_db $out/icic.odb
write_def $out/icic.def
