# Skrymir-ICIC second metal fix: the flush held behind a first sample that waits in the sample input

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/fix_common.tcl
set_thread_count $layout_threads
set out $build/fix2/final
file mkdir $out

# Read the final layout of 1.3
set new_prefix fix2_
read_layout $build/fix/final/icic.odb

# The one input pin on a net that a cell of the given kind takes
proc only_load {net master} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $master [[[$iterm getInst] getMaster] getName]]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "fix: [$net getName] has [llength $found] loads of kind $master"
  }
  return [lindex $found 0]
}

# Routing layers of a net's wire
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set layers [$layer getName] 1
    }
  }
  return [dict keys $layers]
}

# A net that carries a register's QN, or its inverse, behind as few buffers and inverters as can be, with no
# wire above M4, and of those the nearest a point; or, for a net that times nothing critical, the nearest at any
# depth. A net that gains a pin is routed again on M2 to M4, so the fix takes none with wire on M5 and above.
proc low_copy {register x y {shallow 1} {inverse 0}} {
  set best ""
  set best_distance 1e9
  set level [list [list [pin_net $register QN] 0]]
  for {set depth 0} {$depth <= 4 && [llength $level] > 0} {incr depth} {
    set next {}
    foreach item $level {
      lassign $item net inverted
      set high [lsearch -all -inline -regexp [wire_layers $net] {^M[5-9]$}]
      set distance 1e9
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set distance [expr {min($distance, abs([ord::dbu_to_microns [$box xMin]] - $x) +
                                            abs([ord::dbu_to_microns [$box yMin]] - $y))}]
      }
      if {$inverted == $inverse && [llength $high] == 0 && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF|HB)} $master]} {
          set output [pin_net [$iterm getInst] Y]
          lappend next [list $output [expr {[string match INV* $master] ? !$inverted : $inverted}]]
        }
      }
    }
    if {$shallow && $best ne ""} {
      break
    }
    set level $next
  }
  if {$best eq ""} {
    error "fix: no copy of [$register getName]/QN without wire above M4"
  }
  set kind [expr {$inverse ? "Q" : "QN"}]
  puts [format "fix: %s/%s taken as %s, %.1f um from the cluster" [$register getName] $kind [$best getName] $best_distance]
  return $best
}

# Port buffer state and symbol begin of the sample input, and the core reset, each inverted and from a copy
# near the spare clusters. The flush takes the skid's state also true, through one gate fewer, because it reaches
# the path input's clock gate in the same cycle.
set cluster_x 18.2
set cluster_y 134.0
set head_valid_n [low_copy [register u_sample_in.head_valid] $cluster_x $cluster_y]
set skid_valid_n [low_copy [register u_sample_in.skid_valid] $cluster_x $cluster_y]
set head_last_n  [low_copy [register u_sample_in.head_last] $cluster_x $cluster_y]
set skid_valid   [low_copy [register u_sample_in.skid_valid] $cluster_x $cluster_y 1 1]
set head_last    [low_copy [register u_sample_in.head_last] $cluster_x $cluster_y 1 1]
set dropping_n   [low_copy [register u_sample_in.dropping] $cluster_x $cluster_y]
set receiving_n  [low_copy [register u_sample_in.receiving] $cluster_x $cluster_y]
set begin_n      [low_copy [register u_sample_in.symbol_begin] $cluster_x $cluster_y]
set reset_n      [low_copy [register u_reset.core_rst_q] $cluster_x 159.3 0]

# The flush of the core link reaches the path input through two inverters. The fix takes it after the first and
# moves the second onto the new flush, so that the long wire from the second to the path input stays as it is.
set flush_n [pin_net [register u_core_link.flush] QN]
set first_inverter [[only_load $flush_n INV*] getInst]
set flush [pin_net $first_inverter Y]
if {[llength [lsearch -all -inline -regexp [wire_layers $flush] {^M[5-9]$}]] > 0} {
  error "fix: the flush between the inverters has wire above M4"
}
set second_input [only_load $flush INV*]
set second_inverter [$second_input getInst]
puts "fix: flush through [$first_inverter getName] and [$second_inverter getName]"

# The wait count in the band cluster beside the sample and path inputs, on the core clock; the reset gates of
# its next state in the cluster above
foreach cell {band_0_1_register0 band_0_1_register1} {
  set reg [instance spare_$cell]
  if {![string match *clock_tap* [[pin_net $reg CLK] getName]]} {
    error "fix: spare_$cell is not clocked by ck_core"
  }
}
set wait_low_n  [pin_net [instance spare_band_0_1_register0] QN]
set wait_high_n [pin_net [instance spare_band_0_1_register1] QN]

# Spare pin, then the net it joins; fix2_* nets are new
set connections [list \
  band_0_1_gate8  A  $dropping_n      band_0_1_gate8  B  $receiving_n     band_0_1_gate8  Y  fix2_not_idle \
  band_0_1_gate11 A  $head_valid_n    band_0_1_gate11 B  fix2_not_idle    band_0_1_gate11 Y  fix2_first_head \
  band_0_1_gate12 A  $skid_valid_n    band_0_1_gate12 B  $head_last_n     band_0_1_gate12 Y  fix2_first_skid \
  band_0_1_gate22 A1 $skid_valid      band_0_1_gate22 A2 $head_last       band_0_1_gate22 B  fix2_first_head \
  band_0_1_gate22 Y  fix2_none_queued \
  band_0_1_gate24 A  fix2_first_head  band_0_1_gate24 B  fix2_first_skid  band_0_1_gate24 Y  fix2_queued_low \
  band_0_1_gate14 A  fix2_first_head  band_0_1_gate14 B  fix2_first_skid  band_0_1_gate14 Y  fix2_queued_high \
  band_0_1_gate2  A  $begin_n         band_0_1_gate2  Y  fix2_begin \
  band_0_1_gate3  A  $wait_low_n      band_0_1_gate3  Y  fix2_wait_low \
  band_0_1_gate21 A1 fix2_wait_low    band_0_1_gate21 A2 $wait_high_n     band_0_1_gate21 A3 fix2_begin \
  band_0_1_gate21 B1 $flush           band_0_1_gate21 B2 fix2_none_queued band_0_1_gate21 Y  fix2_flush_early \
  band_0_1_gate7  A  fix2_flush_early band_0_1_gate7  Y  fix2_flush \
  band_0_1_gate4  A  $flush           band_0_1_gate4  Y  fix2_flush_n \
  band_0_1_gate16 A  fix2_flush_n     band_0_1_gate16 B  fix2_none_queued band_0_1_gate16 Y  fix2_no_load \
  band_0_1_gate5  A  fix2_no_load     band_0_1_gate5  Y  fix2_load \
  band_0_1_gate9  A  $wait_low_n      band_0_1_gate9  B  $wait_high_n     band_0_1_gate9  Y  fix2_waiting \
  band_0_1_gate15 A  fix2_begin       band_0_1_gate15 B  fix2_waiting     band_0_1_gate15 Y  fix2_count_down \
  band_0_1_gate25 A  $wait_low_n      band_0_1_gate25 B  fix2_count_down  band_0_1_gate25 Y  fix2_low_kept \
  band_0_2_gate22 A1 $wait_low_n      band_0_2_gate22 A2 fix2_count_down  band_0_2_gate22 B  $wait_high_n \
  band_0_2_gate22 Y  fix2_high_kept \
  band_0_1_gate19 A1 fix2_load        band_0_1_gate19 A2 fix2_queued_low \
  band_0_1_gate19 B1 fix2_no_load     band_0_1_gate19 B2 fix2_low_kept    band_0_1_gate19 Y  fix2_low_set \
  band_0_1_gate20 A1 fix2_load        band_0_1_gate20 A2 fix2_queued_high \
  band_0_1_gate20 B1 fix2_no_load     band_0_1_gate20 B2 fix2_high_kept   band_0_1_gate20 Y  fix2_high_set \
  band_0_2_gate14 A  fix2_low_set     band_0_2_gate14 B  $reset_n         band_0_2_gate14 Y  fix2_low_next \
  band_0_2_gate15 A  fix2_high_set    band_0_2_gate15 B  $reset_n         band_0_2_gate15 Y  fix2_high_next \
  band_0_1_register0 D fix2_low_next \
  band_0_1_register1 D fix2_high_next \
]

# The second inverter now takes the new flush
set moves [list \
  $second_inverter A fix2_flush \
]

wire_fix $connections $moves $out
save_fix $out
