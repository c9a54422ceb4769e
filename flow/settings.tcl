# Skrymir-ICIC flow settings

# Constraints of the frozen design, or those of a fix's patched copy
set sdc_dir constraints
if {[info exists ::env(SDC_DIR)]} {
  set sdc_dir $::env(SDC_DIR)
}

# Kit variant and views
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $::env(KIT)
set build $::env(BUILD)
set macros {fakeram7_2048x39 fakeram_256x128 fakeram_256x64}
set lefs [list $kit/asap7_tech_m7.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
}
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
  lappend slow_libs $platform/lib/NLDM/$macro.lib
}
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  lappend fast_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_FF_nldm_2[12]*.lib.gz]
  lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach macro $macros {
  lappend fast_libs $platform/lib/NLDM/$macro.lib
}
set tap_cell TAPCELL_ASAP7_75t_R

# Read one corner's libraries only, as sign-off does: with both loaded, a written model takes the slow
# clock-to-output at the fast corner
proc read_corner_libs {corner} {
  if {$corner eq "SS"} {
    set libs $::slow_libs
  } elseif {$corner eq "FF"} {
    set libs $::fast_libs
  } else {
    error "CORNER is SS or FF, not $corner"
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

# Masters without logic, which the netlists for simulation and equivalence leave out
proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Outline, fixed at the RTL freeze (130044e) from 62% starting utilization at 1.3:1
set die_width 444.42
set die_height 342.36
set core_margin 1.08
set utilization 0.62
set aspect 1.3

# Macro channels and keep-outs
set south_channel 12.0
set north_channel_min 8.0
set register_gap_min 20.0
set halo_y 2.16

# Pins
set pin_layer_side M4
set pin_layer_south M5

# Power grid
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.544
set m6_pitch 4.86
set m7_width 0.544
set m7_pitch 40.0
set m7_spacing 1.0
set path_m5_width 0.312
set path_m5_spacing 0.24
set path_m5_pitch 2.16
set m6_m7_cut_pitch {0.34 0.08}

# Routing
set min_layer M2
set max_layer M7
set clock_min_layer M4

# Placement and repair: flops with a scan twin only, and no small cells, to ease congestion
set tap_distance 25
set place_density 0.70
set dont_use {*DFFHQx4* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set threads 6

# Spare clusters: a grid of 11 by 3 over the band and 3 up the register gap, each of two registers and
# 26 gates in the mix of the netlist's most used types, with two tie cells. The gates are SLVT and the
# registers LVT, because a metal fix cannot change a cell's threshold later.
set spare_columns 11
set spare_rows 3
set spare_gap_clusters 3
set spare_register SDFHx1_ASAP7_75t_L
set spare_registers 2
set spare_vt SL
set spare_mix {INVx2 3 INVx4 1 BUFx2 1 BUFx4 1 NAND2x1 3 NOR2x1 3 AND2x2 2 OR2x2 1 AO21x1 2 AO22x1 2 AO32x1 1
  AOI21x1 1 OAI21x1 1 XOR2x1 1 XNOR2x1 1 HB4xp67 2}
set spare_tie TIELOx1
set spare_ties 2

# Keep the middle row of clusters off the band's middle line, where the clock taps stand
set spare_middle_offset 4.32

# Clock tree, its balance and its repair
set port_buffer BUFx3_ASAP7_75t_SL
set port_buffer_reach 10.0
set layout_threads 8
set trunk_layers M6-M7
set trunk_width 0.032
set trunk_spacing 0.064
set trunk_buffer BUFx12f_ASAP7_75t_SL
set tap_buffer BUFx12f_ASAP7_75t_SL
set path_gate_offset 1.5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_wire_layers {M4 M5}
set clock_max_slew 50
set clock_max_skew 20
set tap_count 8
set taps_per_node 4
set pad_buffer BUFx2_ASAP7_75t_SL
set pad_tolerance 8
set pad_rounds 12
set cts_setup_margin 5
set hold_margin 10

# Global and detailed routing
set layer_adjustment 0.25
# The repair on global routes keeps 5 ps in hand. Detailed routing read 20 ps or more above the global routes
# on sign-off's extraction, and 15 ps in hand drove that repair to swap 16,661 cells to SLVT, 36% of all.
set route_setup_margin 5
set route_max_miss 30
set route_iterations 64

# Decap: a share of the band's free rows after the repair on global routes, in RVT for its low leakage,
# with each cell's capacitance in fF at SS from a simulation of the kit's netlists (make decap-capacitance).
# The narrow sizes are left out, because they add many cells for little capacitance.
set decap_share 0.30
set decap_cells {DECAPx10_ASAP7_75t_R 4.6476 DECAPx6_ASAP7_75t_R 2.8209 DECAPx4_ASAP7_75t_R 1.9063}

# Routed ECO: the setup repair keeps 12 ps in hand. Release 1.1 needed it because the flow read its
# constraints before the wires and so placed the input ports' reference arrival 7.4 ps early; the
# flow now reads them as sign-off does, and the margin stays as headroom for the rerouted nets.
set eco_setup_margin 12

# Sign-off read hold on the register port's input paths at FF 6.6 ps below the flow's extraction, and
# the specification aims at 5 ps of hold in the block, so the hold repair keeps 13 ps in hand
set eco_hold_margin 13

# Fill: plain fillers of each threshold in the rows that the decap left, because decap cells added after
# routing can break spacing to the wires
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
