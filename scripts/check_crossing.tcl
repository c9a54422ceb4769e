# Fabric-to-core crossing bound of the core link

source flow/settings.tcl
set_thread_count $layout_threads
set step $::env(CROSSING_STEP)
set sdc $::env(CROSSING_SDC)
set bound 357.0

# Read the routed layout, its extracted wires and the mode's constraints at the slow corner
read_corner_libs SS
read_db $build/$step/icic.odb
set ::clock_tree_built 1
read_spef $build/$step/icic.spef
puts "crossing: $step with $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]

# Each first stage of the core link that takes a fabric signal, and the worst path into it
set failed 0
set arrivals {}
set stages {u_req_sync u_fab_down_sync u_core_down_seen_sync u_event_ack_sync}
puts [format "crossing %-22s %-40s %9s %9s %9s" stage from arrival required slack]
foreach stage $stages {
  set cells [get_cells -quiet "u_core_link.$stage.sync_stage1*"]
  if {[llength $cells] != 1} {
    puts "FAIL crossing: [llength $cells] first stages named u_core_link.$stage.sync_stage1"
    incr failed
    continue
  }
  set paths [find_timing_paths -from [get_clocks ck_fab] -to [get_pins -of_objects $cells -filter "direction == input"] \
    -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL crossing: no timed path from ck_fab into $stage"
    incr failed
    continue
  }
  set path [lindex $paths 0]
  set arrival [expr {[get_property $path arrival] * 1.0}]
  set required [expr {[get_property $path required] * 1.0}]
  set slack [expr {[get_property $path slack] * 1.0}]
  set from [get_full_name [get_property $path startpoint]]
  puts [format "crossing %-22s %-40s %9.1f %9.1f %9.1f" $stage $from $arrival $required $slack]
  lappend arrivals $arrival

  # The bound must be in force on the path, and met
  if {$required > $bound} {
    puts [format "FAIL crossing: %s is required by %.1f ps, above half a core period (%.0f ps)" $stage $required $bound]
    incr failed
  }
  if {$slack < 0} {
    puts [format "FAIL crossing: %s misses its bound by %.1f ps" $stage [expr {-$slack}]]
    incr failed
  }
}

# The arrivals of the four must lie within half a core period of each other
if {[llength $arrivals] == [llength $stages]} {
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "crossing: arrivals %.1f to %.1f ps, spread %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $spread]
  if {$spread >= $bound} {
    puts [format "FAIL crossing: spread %.1f ps is not below %.0f ps" $spread $bound]
    incr failed
  }
}
if {$failed > 0} {
  error "crossing: $failed failures"
}
puts "PASS crossing: every fabric-to-core first stage of the core link is bound by $bound ps and meets it"
