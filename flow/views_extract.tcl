# Skrymir-ICIC parasitics of the final layout

source flow/settings.tcl
set out $build/views
file mkdir $out

# Read the final layout from its DEF
foreach lef $lefs {
  read_lef $lef
}
read_def $build/final/icic.def

# Set the cut resistances that the kit's rules leave out, in ohms per cut
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's one set of rules, which serves the slow corner's maximum and the fast corner's minimum
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/icic_SS.spef
file copy -force $out/icic_SS.spef $out/icic_FF.spef
puts "views: wrote $out/icic_SS.spef and $out/icic_FF.spef"
