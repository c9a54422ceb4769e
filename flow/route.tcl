# Skrymir-ICIC routing

source flow/settings.tcl
set_thread_count $layout_threads
set out $build/route
file mkdir $out

# Read the clock tree at both corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build/cts/icic.odb
source $kit/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layers $clock_wire_layers
set_dont_use $dont_use
set ::clock_tree_built 1

# Time the functional mode, because its constant scan enable gives some gates slower arcs than the flow's
# constraints, which leave it free, and global routes timed so met timing that extraction then missed by 25 ps.
# The scan hops' hold checks stay timed in this mode.
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

proc report_stage {stage} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# Route globally on M2 to M7, keeping room on each layer for the detailed router; this stops on any overflow
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"

# Repair on the global routes, with a setup margin for what detailed routing adds, and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage "repaired global route"
global_connect

# Route in detail only when timing is within reach of the ECO, since the router fixes no timing
if {[worst_slack -max] < -$route_max_miss || [worst_slack -min] < -$route_max_miss} {
  error "global routes miss timing by more than $route_max_miss ps; detailed routing not started"
}

# Check antennas on the global routes; the kit's LEF has no antenna rules, so this finds none
check_antennas -report_file $out/antenna_global.rpt

# Route in detail, and stop when the router leaves violations
detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $out/antenna.rpt
puts "detailed route: $violations violations"
write_db $out/icic.odb
write_def $out/icic.def
if {$violations > 0} {
  error "detailed routing left $violations violations, listed in $out/drc.rpt"
}

# Extract the wires after writing the layout, since extraction drops the router's patches, and time them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/icic.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/icic.spef
}
report_stage "detailed route"
