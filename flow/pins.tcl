# Skrymir-ICIC pin placement

source flow/settings.tcl
source $build/floorplan/outline.tcl
set_thread_count $threads
set out $build/pins
file mkdir $out
read_db $build/floorplan/icic.odb

# Read the pin order: edge and ports, one group a line
set groups {}
set order [open constraints/icic.pins]
foreach line [split [read $order] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lappend groups [list [lindex $line 0] [lrange $line 1 end]]
}
close $order

# Sort the ports by edge; the scan ports go to the south channels, all other south ports to the register file gap
set ports(west) {}
set ports(east) {}
set ports(south) {}
set ports(channels) {}
foreach group $groups {
  lassign $group edge names
  foreach name $names {
    if {$edge eq "south" && [string match scan_* $name]} {
      lappend ports(channels) $name
    } else {
      lappend ports($edge) $name
    }
  }
}
set block [ord::get_db_block]
set placed 0
foreach edge {west east south channels} {
  foreach name $ports($edge) {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin order names $name, which is no port"
    }
  }
  incr placed [llength $ports($edge)]
}
if {$placed != [llength [$block getBTerms]]} {
  error "pin order has $placed ports, the design [llength [$block getBTerms]]"
}

set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]

# Place ports evenly over a span of an edge, in order
proc spread {names layer side low high} {
  set count [llength $names]
  set step [expr {($high - $low) / ($count + 1)}]
  set index 0
  foreach name $names {
    incr index
    set along [expr {$low + $index * $step}]
    switch $side {
      west  { set location [list $::die_left $along] }
      east  { set location [list $::die_right $along] }
      south { set location [list $along $::die_bottom] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
  puts [format "%-5s %3d ports on %s from %.2f to %.2f um, %.3f um apart" $side $count $layer $low $high $step]
}

# West and east ports face the band between the north tier and the south row
set band_low [expr {$row_top + $halo_y}]
set band_high [expr {$tier_bottom - $halo_y}]
spread $ports(west) $pin_layer_side west $band_low $band_high
spread $ports(east) $pin_layer_side east $band_low $band_high

# Clocks, resets, the register port and the interrupt stand below the register file gap, clocks first at the southwest corner
spread $ports(south) $pin_layer_south south $core_margin [expr {$core_margin + $register_gap}]

# Scan ports stand in the middle of the south channels, an equal share in each
set channels {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [ord::microns_to_dbu $core_margin]} {
    lappend macros [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
set macros [lsort -real -index 0 $macros]
for {set index 1} {$index < [llength $macros]} {incr index} {
  set gap_low [lindex $macros [expr {$index - 1}] 1]
  set gap_high [lindex $macros $index 0]
  if {$gap_high - $gap_low > 1.0} {
    lappend channels [list $gap_low $gap_high]
  }
}

# Keep each chain's scan_in and scan_out together, and the ports before the first chain with it
set groups {}
set group {}
foreach name $ports(channels) {
  lappend group $name
  if {[string match scan_out* $name]} {
    lappend groups $group
    set group {}
  }
}
set share [expr {int(ceil([llength $groups] / double([llength $channels])))}]
set first 0
foreach channel $channels {
  set names [concat {*}[lrange $groups $first [expr {$first + $share - 1}]]]
  if {[llength $names]} {
    lassign $channel low high
    set middle [expr {($low + $high) / 2}]
    spread $names $pin_layer_south south [expr {$middle - 2.0}] [expr {$middle + 2.0}]
  }
  incr first $share
}

write_db $out/icic.odb
write_def $out/icic.def
