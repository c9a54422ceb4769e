# Skrymir-ICIC power grid

source flow/settings.tcl
set_thread_count $threads
set out $build/pdn
file mkdir $out
read_db $build/pins/icic.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 and M6 straps, and the M7 feed columns with two straps a net, which are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.32 -pitch $m6_pitch -offset 1.0
# Put the first feed column over the path macro stack at the west edge, ending at the stack's east edge.
# The stack's current then reaches M7 within a few microns, and the channel east of it keeps its M7 tracks.
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set stack_right $core_left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set stack_right [expr {max($stack_right, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
set column_width [expr {4 * $m7_width + 3 * $m7_spacing}]
set column_offset [expr {$stack_right - $core_left - $column_width}]
puts [format "first feed column at %.3f um, path macro stack ends at %.3f um" [expr {$core_left + $column_offset}] $stack_right]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $column_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [expr {$column_offset + 2 * ($m7_width + $m7_spacing)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts at the deck's 45 nm, since the generated arrays put them 34 nm apart
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# The path macros get wider and denser M5 straps of their own, since each draws its current through the
# cuts where its M4 pins cross M5 and where M5 crosses M6. Over the other macros such straps block the
# signals that cross them.
define_pdn_grid -name path_macros -voltage_domains CORE -macro -cells fakeram_256x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid path_macros -layer M5 -width $path_m5_width -spacing $path_m5_spacing -pitch $path_m5_pitch -offset 0.5
add_pdn_connect -grid path_macros -layers {M4 M5}
add_pdn_connect -grid path_macros -layers {M5 M6}

# The other macros join the core's M5 straps from their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeram_256x128} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $out/icic.odb
write_def $out/icic.def
