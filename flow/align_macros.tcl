# Skrymir-ICIC macro alignment to the routing grid

# The floorplan stands the macros on the row grid, which misses the routing grid. The router reaches no M4 pin off
# its track, and all M4 pins of a macro share the clock pin's 48 nm step, so each macro moves by under a pitch up or
# down, inside the core. Back-to-back macros 20 to 30 nm apart break the spacing of their M4 obstructions, so one
# of such a pair moves to abut the other. The grid's M4 to M5 vias on a macro move with it in y and stay on their
# straps in x, so a macro moves in x only where all those vias still land on its supply pins.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_pattern [[$block findTrackGrid $m4] getGridPatternY 0]
set m4_offset [lindex $m4_pattern 0]
set m4_pitch [lindex $m4_pattern 2]
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}

# Find the grid's vias onto each macro's M4 supply pins, and those pins
proc m4_box {sbox} {
  foreach box [$sbox getViaBoxes] {
    if {[[$box getTechLayer] getName] eq "M4"} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set vias_on {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [m4_box $sbox] eq ""} {
        continue
      }
      lassign [$sbox getViaXY] x y
      foreach inst $macro_insts {
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          dict lappend vias_on $inst $sbox
        }
      }
    }
  }
}
proc supply_pins {inst} {
  set rects {}
  foreach name {VDD VSS} {
    foreach pin [[[$inst getMaster] findMTerm $name] getMPins] {
      foreach geometry [$pin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "M4"} {
          set rect [$geometry getBox]
          [$inst getTransform] apply $rect
          lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  return $rects
}

# Tell whether every grid via on a macro lands on its supply pins once the macro moves by dx
proc vias_land {inst dx} {
  if {![dict exists $::vias_on $inst]} {
    return 1
  }
  set pins [supply_pins $inst]
  foreach sbox [dict get $::vias_on $inst] {
    lassign [m4_box $sbox] x0 y0 x1 y1
    set landed 0
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if {$px0 <= $x0 - $dx && $x1 - $dx <= $px1 && $py0 <= $y0 && $y1 <= $py1} {
        set landed 1
        break
      }
    }
    if {!$landed} {
      return 0
    }
  }
  return 1
}

# Choose each macro's move: onto the M4 tracks in y, and up to its back-to-back neighbour in x
set shifts {}
foreach inst $macro_insts {
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set miss [expr {($pin_y - $m4_offset) % $m4_pitch}]
  set dy [expr {$miss > $m4_pitch / 2 ? $m4_pitch - $miss : -$miss}]
  set box [$inst getBBox]
  if {[$box yMin] + $dy < [ord::microns_to_dbu $core_margin] || [$box yMax] + $dy > [ord::microns_to_dbu $core_top]} {
    set dy [expr {$dy > 0 ? $dy - $m4_pitch : $dy + $m4_pitch}]
  }
  dict set shifts $inst [list 0 $dy]
}
set rows {}
foreach inst $macro_insts {
  dict lappend rows [[$inst getBBox] yMax] $inst
}
set gaps_left 0
dict for {top row} $rows {
  set row [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $row]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    if {$gap <= 0 || $gap >= [ord::microns_to_dbu 0.1]} {
      continue
    }
    if {[lindex [dict get $shifts $west] 0] == 0 && [vias_land $west $gap]} {
      dict set shifts $west [list $gap [lindex [dict get $shifts $west] 1]]
    } elseif {[vias_land $east [expr {-$gap}]]} {
      dict set shifts $east [list [expr {-$gap}] [lindex [dict get $shifts $east] 1]]
    } else {
      incr gaps_left
    }
  }
}

# Move the macros and their grid vias
set moved 0
set vias_moved 0
dict for {inst shift} $shifts {
  lassign $shift dx dy
  if {$dx == 0 && $dy == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
  incr moved
  if {$dy == 0 || ![dict exists $vias_on $inst]} {
    continue
  }
  foreach sbox [dict get $vias_on $inst] {
    set swire [$sbox getSWire]
    set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
    set type [$sbox getWireShapeType]
    lassign [$sbox getViaXY] x y
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $via $x [expr {$y + $dy}] $type
    incr vias_moved
  }
}
puts "moved $moved macros onto the routing grid with $vias_moved grid vias; $gaps_left back-to-back gaps left"
