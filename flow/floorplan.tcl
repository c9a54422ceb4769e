# Skrymir-ICIC floorplan

source flow/settings.tcl
set_thread_count $threads
set out $build/floorplan
file mkdir $out

# Read the kit variant, the slow corner and the netlist
foreach lef $lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build/synth/icic.v
link_design icic
read_sdc constraints/flow.sdc
source $kit/setRC.tcl

# Sum the synthesized cell and macro areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macro_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macro_insts $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cells %.1f um2, %d macros %.1f um2" $cell_area [llength $macro_insts] $macro_area]

# Lay down the frozen outline and report the utilization that this netlist starts at
set site_width 0.054
set row_height 0.27
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "core %.3f x %.3f um, utilization %.2f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the tracks of M1 to M7 as the kit does
set tracks [open $platform/openRoad/make_tracks.tcl]
foreach line [split [read $tracks] "\n"] {
  if {[regexp {^make_tracks (M[1-7]) } $line]} {
    eval $line
  }
}
close $tracks

# Sort the macros into their groups, in the order of the numbers in their names
proc group_macros {insts group} {
  set found {}
  foreach inst $insts {
    set name [$inst getName]
    if {[string match "*${group}*" $name]} {
      set key [lmap number [regexp -all -inline {[0-9]+} $name] { format %04d $number }]
      lappend found [list [join $key .] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $found] { lindex $entry 1 }]
}
foreach group {path smp resp coef wkb wka} {
  set macros_in($group) [group_macros $macro_insts $group]
  puts "$group: [llength $macros_in($group)] macros"
}
set north [concat $macros_in(smp) $macros_in(resp)]
set south [concat $macros_in(coef) $macros_in(wkb) $macros_in(wka)]
if {[llength $macros_in(path)] != 3 || [llength $north] != 16 || [llength $south] != 18} {
  error "expected 3 path, 16 north tier and 18 south row macros"
}

# Place one macro by its lower left corner on the site and row grid, and return its right edge
proc place_at {inst x y orient} {
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / 0.27) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {abs([ord::dbu_to_microns [$box xMin]] - $x) > 0.001 || abs([ord::dbu_to_microns [$box yMin]] - $y) > 0.001} {
    error "[$inst getName] did not land at $x $y"
  }
  return [ord::dbu_to_microns [$box xMax]]
}

proc width_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# North tier: facing pairs of smp and resp macros, flipped so that clock and address face the band,
# back to back and flush east; the path macros stand stacked at the west end with their pins east
set tier_width [width_of [lindex $macros_in(path) 0]]
foreach inst $north {
  set tier_width [expr {$tier_width + [width_of $inst]}]
}
set north_channel [snap_down [expr {($core_width - $tier_width) / 9.0}] $site_width]
if {$north_channel < $north_channel_min} {
  error [format "north channels of %.3f um are under %.3f um" $north_channel $north_channel_min]
}
set tier_bottom [snap_down [expr {$core_top - [height_of [lindex $north 0]]}] $row_height]
set x $core_right
foreach {east west} [lreverse $north] {
  set x [snap_down [expr {$x - [width_of $east]}] $site_width]
  place_at $east $x $tier_bottom MX
  set x [snap_down [expr {$x - $north_channel - [width_of $west]}] $site_width]
  place_at $west $x $tier_bottom R180
}
set y $core_top
foreach inst $macros_in(path) {
  set y [snap_down [expr {$y - [height_of $inst]}] $row_height]
  set path_right [place_at $inst $core_left $y R180]
}
set path_channel [expr {$x - $path_right}]
if {$path_channel < $north_channel_min} {
  error [format "the path macros' channel of %.3f um is under %.3f um" $path_channel $north_channel_min]
}

# South row: facing pairs of coef, wkb and wka macros with clock and address up, back to back and
# flush east; the register file takes the gap left at the west end
set south_channel [expr {ceil($south_channel / $site_width - 1e-6) * $site_width}]
set x $core_right
foreach {east west} [lreverse $south] {
  set x [snap_down [expr {$x - [width_of $east]}] $site_width]
  place_at $east $x $core_bottom R0
  set x [snap_down [expr {$x - $south_channel - [width_of $west]}] $site_width]
  place_at $west $x $core_bottom MY
}
set register_gap [expr {$x - $core_left}]
if {$register_gap < $register_gap_min} {
  error [format "register file gap of %.3f um is under %.3f um" $register_gap $register_gap_min]
}
set row_top [expr {$core_bottom + [height_of [lindex $south 0]]}]
puts [format "north channels %.3f um (path %.3f um), south channels %.3f um, register gap %.3f um, band %.3f um" \
  $north_channel $path_channel $south_channel $register_gap [expr {$tier_bottom - $row_top}]]

# Keep cells out of the channels, which carry the macro pins: the rows stop a half channel from each macro
set halo_x [expr {ceil(max($north_channel, $path_channel, $south_channel) / 2.0 / $site_width) * $site_width}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Record the derived outline for the later steps and the floorplan check
set record [open $out/outline.tcl w]
foreach name {cell_area macro_area core_width core_height north_channel path_channel south_channel register_gap halo_x halo_y tier_bottom row_top} {
  puts $record [format "set %s %.4f" $name [set $name]]
}
close $record

write_db $out/icic.odb
write_def $out/icic.def
