# Flow timing of the endpoints that sign-off reads worst

source flow/settings.tcl
set_thread_count 4
set mode $::env(MODE)
set corner $::env(CORNER)
set list $::env(ENDPOINTS)

# Read one corner, as sign-off does, with the ECO's layout and parasitics, or those of another step
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "eco"}]
read_corner_libs $corner
read_db $build/$step/icic.odb
set ::clock_tree_built 1
read_spef $build/$step/icic.spef
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

# Write the flow's slack at each listed endpoint, in ps
set input [open $list]
set output [open $::env(FLOW_SLACKS) w]
while {[gets $input line] >= 0} {
  lassign [split $line "\t"] kind endpoint
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports -quiet $endpoint]
  }
  if {$pin eq ""} {
    error "no pin or port $endpoint"
  }
  set property [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]
  puts $output [join [list $kind $endpoint [get_property $pin $property]] "\t"]
}
close $input
close $output
puts "correlation $mode $corner: wrote [file tail $::env(FLOW_SLACKS)]"
