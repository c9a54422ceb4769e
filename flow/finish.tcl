# Skrymir-ICIC fill and final layout

source flow/settings.tcl
set_thread_count $layout_threads
set out $build/final
file mkdir $out
read_db $build/eco/icic.odb

# Fill the rows and tie the fillers' supply pins
filler_placement $fill_cells
global_connect
check_placement

# Save the final layout and its netlist, the latter without taps and fillers, which hold no logic
write_db $out/icic.odb
write_def $out/icic.def
write_verilog -remove_cells [physical_masters] $out/icic.v
write_verilog -include_pwr_gnd $out/icic_supplies.v
