# Skrymir-ICIC timing on extracted wires

source flow/settings.tcl
set_thread_count $layout_threads
set mode $::env(MODE)
set step $::env(STEP)

# Read the step's layout, its extracted wires and one mode at both corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build/$step/icic.odb
set ::clock_tree_built 1
# Read the extracted wires before the constraints, as sign-off does, since the port budgets take their
# reference register from the clock arrivals on those wires
foreach corner {slow fast} {
  read_spef -corner $corner $build/$step/icic.spef
}

read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

# Report each corner's worst slacks and its worst endpoints
foreach corner {slow fast} {
  puts [format "%s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $step $mode $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
foreach corner {slow fast} {
  foreach side {max min} {
    puts "\n$corner $side"
    report_checks -path_delay $side -corner $corner -group_path_count 5 -format end
  }
}
