# Skrymir-ICIC layout views

source flow/settings.tcl
# Views of the final layout of 1.2 by default, or of another step, such as the metal fix's
set step [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : "final"}]
set out [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
file mkdir $out
read_db $build/$step/icic.odb

# Write the abstract with each used layer blocked over the whole die, which scripts/views_lef.py opens at the pins
write_abstract_lef -bloat_occupied_layers $out/icic_abstract.lef

# Write the netlist for simulation without taps and fillers, and the physical one with them and the supplies
write_verilog -remove_cells [physical_masters] $out/icic.v
write_verilog -include_pwr_gnd $out/icic_physical.v
