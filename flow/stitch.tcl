# Skrymir-ICIC scan chain stitching

set block [ord::get_db_block]
set chain_count 16
set band_height 10.8

# Follow a clock pin back through gates, buffers and inverters to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Order the scan flops of each clock along rows of bands, west to east and back
set flops(ck_core) {}
set flops(ck_fab) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![info exists flops($port)]} {
    error "[$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend flops($port) [list $band $along $inst]
}
foreach port {ck_core ck_fab} {
  set flops($port) [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops($port)]] { lindex $entry 2 }]
}

# Cut the core flops into the first fifteen chains; the fabric flops make the last
set chains {}
set core_count [llength $flops(ck_core)]
set core_chains [expr {$chain_count - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $core_chains}]
  set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
  lappend chains [lrange $flops(ck_core) $first $last]
}
lappend chains $flops(ck_fab)

# Wire each chain from its scan_in port through SI and QN to its scan_out port
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set chain 0
foreach members $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $members {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName].qn"]
  }

  # Gate the chain's end with scan_en, so that scan_out stays low outside the shift mode as the RTL's
  # tie does. A chain can end on a datapath flop without reset, which would leave the port unknown.
  set last [lindex $members end]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set previous [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $previous

  # Take scan_out from the gate, through the output's buffer where synthesis put one on the tie
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  set driver NULL
  foreach pin [$old getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} {
      set driver $pin
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    $scan_out disconnect
    $scan_out connect $previous
    set tie_net $old
  }

  # Remove a tie cell that now drives nothing
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts [format "chain %2d: %5d flops" $chain [llength $members]]
  incr chain
}
