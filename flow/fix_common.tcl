# Metal fixes from spare cells on a routed layout

# Read a routed layout with the functional constraints, so that the router weighs the new paths
proc read_layout {odb} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $odb
  set ::block [ord::get_db_block]
  source $::kit/setRC.tcl
  set_routing_layers -signal $::min_layer-$::max_layer -clock $::clock_min_layer-$::max_layer
  set ::clock_tree_built 1
  read_sdc $::sdc_dir/func.sdc
  set_propagated_clock [all_clocks]
}

# Lookups by name, by pin and by driver
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "fix: no cell $name"
  }
  return $inst
}

proc register {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first "$prefix\$" $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "fix: [llength $found] registers named $prefix"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "fix: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net master} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match $master [[$inst getMaster] getName]]} {
        error "fix: [$net getName] is driven by [[$inst getMaster] getName], not $master"
      }
      return $inst
    }
  }
  error "fix: no cell drives [$net getName]"
}

# Every spare input that the fix takes must still be on its cluster's tie net, and every output open
proc take_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {[$iterm isOutputSignal]} {
    if {$net ne "NULL"} {
      error "fix: [$inst getName]/$pin already drives [$net getName]"
    }
  } elseif {$net eq "NULL" || ![regexp {^(spare_\w+)_(gate|register)\d+$} [$inst getName] -> cluster] ||
             ![string match "${cluster}_low*" [$net getName]]} {
    error "fix: [$inst getName]/$pin is not on a tie net of its cluster"
  }
  return $iterm
}

# Nets named with the fix's prefix are new
proc net_of {name_or_net} {
  if {[string match ${::new_prefix}* $name_or_net]} {
    set net [$::block findNet $name_or_net]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name_or_net]
      $net setSigType SIGNAL
      lappend ::new_nets $net
    }
    return $net
  }
  return $name_or_net
}

# Rewire, noting the nets that lose a pin and those that only gain one
set new_nets {}
set losing {}
set gaining {}
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::losing [$old getName] $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  if {[lsearch -exact $::new_nets $net] < 0} {
    dict set ::gaining [$net getName] $net
  }
}

# Take the spare pins and move the existing ones onto their nets, then route what changed
proc wire_fix {connections moves out} {
  global_route -start_incremental
  set taken {}
  foreach {cell pin target} $connections {
    set inst [instance spare_$cell]
    rewire [take_pin $inst $pin] [net_of $target]
    dict set taken [$inst getName] [[$inst getMaster] getName]
  }
  foreach {inst pin target} $moves {
    rewire [$inst findITerm $pin] [net_of $target]
  }
  dict for {name net} $::losing {
    dict unset ::gaining $name
  }
  puts "fix: [dict size $taken] spare cells taken, [llength $::new_nets] new nets"
  puts "fix: [dict size $::losing] nets lose a pin and are routed again: [lsort [dict keys $::losing]]"
  puts "fix: [dict size $::gaining] nets gain a pin and are routed again: [lsort [dict keys $::gaining]]"
  dict for {name master} $taken {
    puts "fix: taken $name $master"
  }

  # Route the new and the rerouted nets on M1 to M4, so that the masks of M5 and above stay as they are
  set rerouted [concat $::new_nets [dict values $::losing] [dict values $::gaining]]
  foreach net [dict values $::losing] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  keep_on_layers [get_nets [lmap net $rerouted { $net getName }]] $::min_layer-M4
  global_route -end_incremental
  detailed_route -output_drc $out/drc.rpt -droute_end_iter $::route_iterations -verbose 1
  set violations [detailed_route_num_drvs]
  puts "fix route: $violations violations"
}

# Save the fixed layout and its netlist
proc save_fix {out} {
  set violations [detailed_route_num_drvs]
  write_db $out/icic.odb
  write_def $out/icic.def
  write_verilog -remove_cells [physical_masters] $out/icic.v
  write_verilog -include_pwr_gnd $out/icic_supplies.v
  if {$violations > 0} {
    error "the fix's route left $violations violations, listed in $out/drc.rpt"
  }
}
