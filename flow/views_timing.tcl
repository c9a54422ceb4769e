# Skrymir-ICIC timing views of one corner

source flow/settings.tcl
set corner $::env(CORNER)
set out $build/views
file mkdir $out

# Load this corner's libraries only, because with both loaded the fast view takes the slow clock-to-output
if {$corner eq "SS"} {
  set libs $slow_libs
} elseif {$corner eq "FF"} {
  set libs $fast_libs
} else {
  error "CORNER is SS or FF, not $corner"
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build/final/icic.odb
read_spef $out/icic_$corner.spef

# Drop the input drivers from the functional constraints, since the model would count the clock port's
# driver into every arc
set file [open constraints/func.sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set file [open $out/icic_${corner}_model.sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $out/icic_${corner}_model.sdc
set_propagated_clock [all_clocks]
puts [format "views %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Write the model, and give it a title line of its own in place of the writer's. The guard band is added to
# this file after the session.
write_timing_model -library_name icic_$corner $out/icic_${corner}_raw.lib
set file [open $out/icic_${corner}_raw.lib]
set text [read $file]
close $file
regsub {^/\*[^\n]*\*/\n} $text {} text
set file [open $out/icic_${corner}_unguarded.lib w]
puts -nonewline $file "/* icic at $corner, func mode: written by make views (flow/views_timing.tcl) from the final layout */\n$text"
close $file
file delete $out/icic_${corner}_raw.lib

