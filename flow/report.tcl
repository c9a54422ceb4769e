# Skrymir-ICIC timing report by unit

source flow/settings.tcl
set_thread_count $threads
set mode $::env(MODE)
set step $::env(STEP)
read_db $build/$step/icic.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc constraints/$mode.sdc
source $kit/setRC.tcl
estimate_parasitics -placement

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $step $mode $setup_wns $setup_tns $hold_wns]

# Sort the worst endpoints by the unit that holds them, the first level of their names
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return [regsub {\[[0-9]+\]$} $unit {}]
  }
  return "(top)"
}
set count {}
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path_end slack]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set unit [unit_of $end]
  dict incr count $unit
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack [get_full_name $start] [get_full_name $end]]
  }
}
puts [format "%-20s %8s %10s  %s" unit failing "worst ps" "start -> end"]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack start end
  puts [format "%-20s %8d %10.1f  %s -> %s" $unit [dict get $count $unit] $slack $start $end]
}

# Show each unit's worst path in full
foreach unit [lsort [dict keys $worst]] {
  puts "\n$unit"
  report_checks -path_delay max -to [lindex [dict get $worst $unit] 2] -format full -digits 1
}
