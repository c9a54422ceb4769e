# Skrymir-ICIC timing views of one mode and corner

source flow/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
# Views of the final layout of 1.2 by default, or of another step, such as the metal fix's
set step [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : "final"}]
set out [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
file mkdir $out

# Name the model by mode and corner, the functional one without its mode
if {$mode eq "func"} {
  set name icic_$corner
} elseif {$mode eq "shift"} {
  set name icic_${mode}_$corner
} else {
  error "MODE is func or shift, not $mode"
}

read_corner_libs $corner
read_db $build/$step/icic.odb
read_spef $out/icic_$corner.spef

# Drop the input drivers from the mode's constraints, since the model would count the clock port's
# driver into every arc
set file [open $sdc_dir/$mode.sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set file [open $out/${name}_model.sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $out/${name}_model.sdc
set_propagated_clock [all_clocks]
puts [format "views %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner [worst_slack -max] [worst_slack -min]]

# Write the model, and give it a title line of its own in place of the writer's. The guard band is added to
# this file after the session.
write_timing_model -library_name $name $out/${name}_raw.lib
set file [open $out/${name}_raw.lib]
set text [read $file]
close $file
regsub {^/\*[^\n]*\*/\n} $text {} text
set file [open $out/${name}_unguarded.lib w]
puts -nonewline $file "/* icic at $corner, $mode mode: written by make views (flow/views_timing.tcl) from the final layout */\n$text"
close $file
file delete $out/${name}_raw.lib
