# Routed layout gate for CI

source flow/settings.tcl
set_thread_count $layout_threads
set step $::env(GATE_STEP)
set mode $::env(GATE_MODE)

# Read the step's layout and the mode's constraints at both corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build/$step/icic.odb
set ::clock_tree_built 1
puts "gate: reading $sdc_dir/$mode.sdc"
# Read the extracted wires before the constraints, as sign-off does, since the port budgets take their
# reference register from the clock arrivals on those wires
foreach corner {slow fast} {
  read_spef -corner $corner $build/$step/icic.spef
}

read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

# Report unconstrained endpoints and other setup faults
puts "gate: check_setup begin"
check_setup -verbose
puts "gate: check_setup end"

# Report the worst slacks at both corners
foreach corner {slow fast} {
  puts [format "gate: slack %s %s setup %.1f hold %.1f" $mode $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Stop here for the second mode; the layout checks need one pass only
if {$mode ne "func"} {
  puts "gate: done"
  exit
}

# Check legal placement of cells and macros
if {[catch {check_placement -verbose} message]} {
  puts "gate: placement fault: $message"
} else {
  puts "gate: placement legal"
}

# Check that each supply net reaches every supply pin
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "gate: supply fault: $net: $message"
  } else {
    puts "gate: supply connected: $net"
  }
}

# Count signal nets with pins on two or more cells and no wire
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "gate: unrouted net [$net getName]"
    }
  }
}
puts "gate: unrouted nets $unrouted"
puts "gate: done"
