# Core clock insertion delay and skew

set max_insertion 380.0
set max_skew 60.0
set clock_name ck_core
set shown 8

proc finish {verdict message} {
  puts "check_clock_tree: $message"
  puts "$verdict clock_tree"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach name {DESIGN_DB BUILD KIT} {
  if {![info exists ::env($name)]} {
    finish FAIL "$name is not set"
  }
}
set design $::env(DESIGN_DB)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/flow.sdc"}]
if {![file readable $design]} {
  finish FAIL "cannot read $design"
}

# Read the slow corner and the database
source flow/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
puts "check_clock_tree: reading $design"
if {[catch {
  if {[file extension $design] eq ".def"} {
    foreach lef $lefs {
      read_lef $lef
    }
    read_def $design
  } else {
    read_db $design
  }
} message]} {
  finish FAIL "cannot read $design: $message"
}
read_sdc $sdc
source $kit/setRC.tcl

# Measure the tree without the SDC's derates, which are timing margins and no part of the insertion delay.
unset_timing_derate
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  puts "check_clock_tree: parasitics from $::env(SPEF)"
  read_spef $::env(SPEF)
} else {
  puts "check_clock_tree: parasitics estimated from the placement"
  estimate_parasitics -placement
}

# Collect register and macro clock pins of the clock
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  finish FAIL "the SDC defines no clock $clock_name"
}
set block [ord::get_db_block]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
set sinks {}
set macro_sinks 0
set drivers [dict create]
foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    incr macro_sinks
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    finish FAIL "no clock arrival at $name"
  }
  lappend sinks [list $name $arrival]

  # Note the cell that drives each sink net
  set net [$block findNet [get_full_name [get_property $pin net]]]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      dict incr drivers "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict incr drivers [[[$iterm getInst] getMaster] getName]
      }
    }
  }
}
set sink_count [llength $sinks]
puts "check_clock_tree: $sink_count sinks of $clock_name, [expr {$sink_count - $macro_sinks}] registers and $macro_sinks macro clock pins"
if {$sink_count == 0} {
  finish FAIL "no sinks read"
}
if {$macro_sinks != $macro_count} {
  finish FAIL "$macro_sinks of $macro_count macros are clocked by $clock_name"
}

# Tell the leaf drivers, which show whether a tree was built
set buffers 0
dict for {master count} $drivers {
  if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
    incr buffers $count
  }
}
puts "check_clock_tree: sinks driven [join [lmap {master count} $drivers {format "%d by %s" $count $master}] {, }]"

# Rank the sinks by insertion delay
set sinks [lsort -real -index 1 $sinks]
set earliest [lindex $sinks 0 1]
set latest [lindex $sinks end 1]
set skew [expr {$latest - $earliest}]
puts [format "%-10s %10s  %s" rank "delay ps" pin]
foreach entry [lrange [lreverse $sinks] 0 [expr {$shown - 1}]] {
  puts [format "%-10s %10.1f  %s" latest {*}[lreverse $entry]]
}
foreach entry [lrange $sinks 0 [expr {$shown / 2 - 1}]] {
  puts [format "%-10s %10.1f  %s" earliest {*}[lreverse $entry]]
}
puts [format "check_clock_tree: insertion delay %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
  $latest $max_insertion $skew $max_skew]

# Judge the tree
if {$buffers == 0} {
  finish FAIL "no clock buffer drives a sink: the database has no clock tree"
}
if {$latest > $max_insertion || $skew > $max_skew} {
  finish FAIL "the tree misses its limits"
}
finish PASS "the tree meets its limits"
