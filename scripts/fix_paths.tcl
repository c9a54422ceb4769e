# Slack of the metal fix's new paths

source flow/settings.tcl
set_thread_count $layout_threads
set mode $::env(MODE)
set step $::env(FIX_STEP)
set prefix $::env(FIX_NETS)

# Read the fix's layout, its extracted wires and one mode at both corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build/$step/icic.odb
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $build/$step/icic.spef
}
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

# Every net that the fix made, and the worst path through each at each corner
set nets [lsort [lmap net [get_nets ${prefix}*] { get_full_name $net }]]
if {[llength $nets] == 0} {
  error "fix_paths: the layout holds no net of the fix"
}
set worst_setup 1e9
set worst_hold 1e9
puts [format "fix_paths %-18s %-6s %10s %10s  %s" net corner setup hold "setup path"]
foreach net $nets {
  foreach corner {slow fast} {
    set slacks {}
    set through ""
    foreach side {max min} {
      set paths [find_timing_paths -through [get_nets $net] -path_delay $side -corner $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend slacks untimed
        continue
      }
      set path [lindex $paths 0]
      set slack [expr {[get_property $path slack] * 1.0}]
      lappend slacks [format %.1f $slack]
      if {$side eq "max"} {
        set worst_setup [expr {min($worst_setup, $slack)}]
        set through "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
      } else {
        set worst_hold [expr {min($worst_hold, $slack)}]
      }
    }
    puts [format "fix_paths %-18s %-6s %10s %10s  %s" $net $corner {*}$slacks $through]
  }
}
puts [format "fix_paths %s: worst setup %.1f ps, worst hold %.1f ps over %d nets" $mode $worst_setup $worst_hold [llength $nets]]
