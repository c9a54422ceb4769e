# Skrymir-ICIC constraints of one mode, written out flat

source flow/settings.tcl
set mode $::env(MODE)
# Views of the final layout of 1.2 by default, or of another step, such as the metal fix's
set step [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : "final"}]
set out [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/$step/icic.odb
read_spef $out/icic_SS.spef

# Read the mode's constraints on the routed tree, so that the budgets take their reference registers
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
write_sdc -digits 4 $out/icic_$mode.sdc

# Give the file a title line in place of the writer's
set file [open $out/icic_$mode.sdc]
set text [read $file]
close $file
regsub {^#[^\n]*\n} $text {} text
set file [open $out/icic_$mode.sdc w]
puts -nonewline $file "# icic, $mode mode: written flat by make views (flow/views_sdc.tcl) from the final layout\n$text"
close $file
puts "views $mode: wrote $out/icic_$mode.sdc"
