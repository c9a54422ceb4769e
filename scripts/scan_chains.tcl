# Scan chain list and checks

set chain_count 16
set fab_chain 15
set fanout_limit 64
set shown 10

proc finish {verdict message} {
  puts "scan_chains: $message"
  puts "$verdict scan_chains"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach name {SCAN_DB SCAN_CHAINS BUILD KIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    finish FAIL "$name is not set"
  }
}
set design $::env(SCAN_DB)
if {![file readable $design]} {
  finish FAIL "cannot read $design"
}

# Read the database, or a DEF with the kit's views
source flow/settings.tcl
puts "scan_chains: reading $design"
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
set block [ord::get_db_block]

set findings {}
proc finding {message} {
  lappend ::findings $message
}

# Name instances as the netlist does, without the database's escapes
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc cell_kind {master} {
  if {[regexp {^(BUF|HB[0-9])} $master]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return inverter
  }
  return ""
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} {
      return $pin
    }
  }
  return NULL
}

# Follow a net back through buffers and inverters to the port or pin that drives it
proc trace_back {net} {
  set inversions 0
  set cells 0
  while {$net ne "NULL" && $cells < 1000} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [plain_name $bterm] $inversions $cells]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set kind [cell_kind [[$inst getMaster] getName]]
    if {$kind eq ""} {
      return [list pin $driver $inversions $cells]
    }
    incr cells
    if {$kind eq "inverter"} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $inversions $cells]
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  set start [$iterm getNet]
  if {[info exists ::clock_of($start)]} {
    return $::clock_of($start)
  }
  set port none
  set net $start
  for {set steps 0} {$net ne "NULL" && $steps < 1000} {incr steps} {
    set found 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [plain_name $bterm]
        set found 1
      }
    }
    set driver [driver_of $net]
    if {$found || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[cell_kind $master] ne ""} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set ::clock_of($start) $port
  return $port
}

# Sort the sequential cells
set scan_flops {}
set gates {}
set synchronizers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
    if {[string match *sync* $name]} {
      finding "synchronizer flop $name is a scan flop ($master)"
    }
  } elseif {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    if {[string match *sync* $name]} {
      lappend synchronizers $inst
    } else {
      finding "$name is a plain $master outside the synchronizers"
    }
  }
}
puts "scan_chains: [llength $scan_flops] scan flops, [llength $synchronizers] synchronizer flops, [llength $gates] clock gates"

# Link every scan flop to the flop or port that drives its scan input
array set head {}
array set next {}
foreach inst $scan_flops {
  lassign [trace_back [[$inst findITerm SI] getNet]] kind source inversions cells
  set hop($inst) [list $inversions $cells]
  if {$kind eq "port" && [regexp {^scan_in\[([0-9]+)\]$} $source -> chain]} {
    lappend head($chain) $inst
  } elseif {$kind eq "pin" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
    lappend next([$source getInst]) $inst
    set output([$source getInst]) [[$source getMTerm] getName]
  } elseif {$kind eq "pin"} {
    finding "SI of [plain_name $inst] comes from [plain_name [$source getInst]]/[[$source getMTerm] getName]"
  } else {
    finding "SI of [plain_name $inst] comes from [expr {$source eq "" ? "no driver" : "port $source"}]"
  }
}

# Walk each chain from scan_in to scan_out
set lines {}
set summary {}
array set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected_domain [expr {$chain == $fab_chain ? "ck_fab" : "ck_core"}]
  set port_in "scan_in\[$chain\]"
  set port_out "scan_out\[$chain\]"
  set out_term [$block findBTerm $port_out]
  if {$out_term eq "NULL" || [$out_term getNet] eq "NULL"} {
    finding "$port_out is missing or unconnected"
    continue
  }
  lassign [trace_back [$out_term getNet]] out_kind out_source out_inversions out_cells

  # Pass the AND gate that holds the port low outside the shift mode; its other input must be scan_en
  set gated 0
  if {$out_kind eq "pin" && [string match AND2* [[[$out_source getInst] getMaster] getName]]} {
    set gate [$out_source getInst]
    lassign [trace_back [[$gate findITerm B] getNet]] enable_kind enable_source
    if {$enable_kind eq "port" && $enable_source eq "scan_en"} {
      set gated 1
    } else {
      finding "$port_out is gated by [plain_name $gate] with $enable_kind $enable_source, not scan_en"
    }
    lassign [trace_back [[$gate findITerm A] getNet]] out_kind out_source inversions cells
    incr out_inversions $inversions
    incr out_cells $cells
  }
  if {!$gated} {
    finding "$port_out is not held low by scan_en outside the shift mode"
  }

  if {![info exists head($chain)]} {
    finding "$port_in drives no scan input"
    continue
  }
  if {[llength $head($chain)] > 1} {
    finding "$port_in drives [llength $head($chain)] scan inputs"
  }
  set inst [lindex $head($chain) 0]
  set position 0
  set parity 0
  set buffers 0
  set strangers 0
  set flop_lines {}
  while {1} {
    if {[info exists on_chain($inst)]} {
      finding "chain $chain meets [plain_name $inst] a second time"
      break
    }
    set on_chain($inst) $chain
    lassign $hop($inst) inversions cells
    set taken [expr {[info exists output($inst)] ? $output($inst) : "QN"}]
    set parity [expr {($parity + $inversions + ($taken eq "QN")) % 2}]
    incr buffers $cells
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain ne $expected_domain} {
      incr strangers
      if {$strangers <= $shown} {
        finding "chain $chain position $position: [plain_name $inst] is clocked from $domain"
      }
    }
    lappend flop_lines "flop $chain $position [plain_name $inst] SI $taken $domain $parity $cells"
    set last $inst
    incr position
    if {![info exists next($inst)]} {
      break
    }
    if {[llength $next($inst)] > 1} {
      finding "[plain_name $inst] drives [llength $next($inst)] scan inputs"
    }
    set inst [lindex $next($inst) 0]
  }
  if {$strangers > $shown} {
    finding "chain $chain holds [expr {$strangers - $shown}] more flops off $expected_domain"
  }

  # The port must hang on the chain's last flop, which must not be a synchronizer stage
  if {$out_kind ne "pin" || [$out_source getInst] ne $last} {
    set driver [expr {$out_kind eq "pin" ? [plain_name [$out_source getInst]] : "$out_kind $out_source"}]
    finding "$port_out is driven from $driver, but chain $chain ends at [plain_name $last]"
  }
  if {[string match *sync* [plain_name $last]]} {
    finding "chain $chain ends on synchronizer flop [plain_name $last]"
  }
  set out_parity [expr {($parity + $out_inversions) % 2}]
  incr buffers $out_cells
  lappend lines "chain $chain $port_in $port_out $position $out_parity $buffers"
  lappend lines {*}$flop_lines
  lappend summary [format "%5d  %-12s %-13s %6d  %-8s %-8s %7d" $chain $port_in $port_out $position \
    $expected_domain [expr {$out_parity ? "yes" : "no"}] $buffers]
}

set lost 0
foreach inst $scan_flops {
  if {![info exists on_chain($inst)]} {
    incr lost
    if {$lost <= $shown} {
      finding "[plain_name $inst] is on no chain"
    }
  }
}
if {$lost > $shown} {
  finding "[expr {$lost - $shown}] more scan flops are on no chain"
}

# Check that scan_en reaches every SE pin through buffers of even polarity
set deepest 0
set shallowest 1000
set depths {}
foreach inst [concat $scan_flops $gates] {
  lassign [trace_back [[$inst findITerm SE] getNet]] kind source inversions cells
  if {$kind ne "port" || $source ne "scan_en"} {
    finding "SE of [plain_name $inst] does not come from scan_en"
  } elseif {$inversions % 2} {
    finding "SE of [plain_name $inst] gets scan_en inverted"
  }
  dict incr depths $cells
  set deepest [expr {max($deepest, $cells)}]
  set shallowest [expr {min($shallowest, $cells)}]
}

# Measure the scan_en tree from the port
set enable_net [[$block findBTerm scan_en] getNet]
set front [list $enable_net]
set tree_nets 0
set tree_cells 0
set widest 0
set widest_net ""
set other_loads 0
while {[llength $front] > 0} {
  set following {}
  foreach net $front {
    incr tree_nets
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      set inst [$pin getInst]
      set pin_name [[$pin getMTerm] getName]
      if {[cell_kind [[$inst getMaster] getName]] ne ""} {
        incr tree_cells
        lappend following [[$inst findITerm Y] getNet]
      } elseif {$pin_name ne "SE"} {
        incr other_loads
      }
    }
    if {$loads > $widest} {
      set widest $loads
      set widest_net [plain_name $net]
    }
  }
  set front $following
}
puts "scan_chains: scan_en tree of $tree_cells buffers and inverters on $tree_nets nets,\
  $shallowest to $deepest cells deep, widest net $widest_net with $widest loads"
set histogram {}
foreach depth [lsort -integer [dict keys $depths]] {
  lappend histogram "$depth:[dict get $depths $depth]"
}
puts "scan_chains: SE pins by depth: [join $histogram { }]"
if {$other_loads > 0} {
  puts "scan_chains: scan_en also reaches $other_loads pins other than SE"
}
if {$widest > $fanout_limit} {
  finding "scan_en net $widest_net has $widest loads, over $fanout_limit"
}

# Write the chain list and the netlist
set channel [open $::env(SCAN_CHAINS) w]
puts $channel "# Generated by scripts/scan_chains.tcl from $design"
puts $channel "# chain CHAIN SCAN_IN SCAN_OUT LENGTH OUT_INVERTED BUFFERS"
puts $channel "# flop CHAIN POSITION INSTANCE INPUT OUTPUT DOMAIN INVERTED BUFFERS"
puts $channel [join $lines \n]
close $channel
puts "scan_chains: wrote $::env(SCAN_CHAINS)"
if {[info exists ::env(SCAN_NETLIST)] && $::env(SCAN_NETLIST) ne ""} {
  # Leave out taps and fillers, which hold no logic and have no simulation model
  write_verilog -remove_cells [physical_masters] $::env(SCAN_NETLIST)
  puts "scan_chains: wrote $::env(SCAN_NETLIST)"
}

puts "chain  scan_in      scan_out       flops  domain   inverted buffers"
puts [join $summary \n]
foreach message $findings {
  puts "scan_chains: finding: $message"
}
if {[llength $findings] > 0} {
  finish FAIL "[llength $findings] findings"
}
finish PASS "[llength $summary] chains hold all [llength $scan_flops] scan flops"
