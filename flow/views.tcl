# Skrymir-ICIC layout views

source flow/settings.tcl
set out $build/views
file mkdir $out
read_db $build/final/icic.odb

# Write the abstract with each used layer blocked over the whole die, which scripts/views_lef.py opens at the pins
write_abstract_lef -bloat_occupied_layers $out/icic_abstract.lef

# Write the netlist for simulation without taps and fillers, and the physical one with them and the supplies
write_verilog -remove_cells [physical_masters] $out/icic.v
write_verilog -include_pwr_gnd $out/icic_physical.v
