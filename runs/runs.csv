run,rtl,stage,cells,placed_cell_area_um2,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,record
standin,stand-in,place,48095,7759,18.2,0.0,18.9,,,standin_floorplan.rst
crossing_window,d2f423f and an impulse stand-in,synth,90432,,-99,,,,,crossing_window.rst
first_rtl,d2f423f,place,92770,14411,-146.9,-58022,22.9,,,first_rtl_placement.rst
first_rtl_vt,d2f423f,place,92954,14379,-135.2,-51138,22.6,,,first_rtl_placement.rst
rtl_2c4492d,2c4492d,place,93002,14589,-26.9,-849,21.9,,,rtl_2c4492d_placement.rst
rtl_dfb583a,dfb583a,place,97406,14800,-20.6,-251,15.1,,,grid_supply_pins.rst
rtl_f1f440a,f1f440a (six lanes),place,85173,13438,-12.8,-47,19.6,,,
pnr_h_trunk,f530d7b,cts,,,-243.2,,-182.3,,,clock_trunk.rst
pnr_first_route,f530d7b,global route,,,,,,0,,macro_routing_grid.rst
pnr_macro_tracks,f530d7b,detailed route,,,,,,0,15,macro_routing_grid.rst
pnr_macro_abut,f530d7b,detailed route,,,,,,0,251,macro_routing_grid.rst
pnr_trunk_wide,f530d7b,detailed route,,,,,,0,,clock_trunk.rst
pnr_routed,f530d7b,detailed route,,,-33.1,-204.3,2.4,0,0,routed_timing.rst
pnr_eco_flow20,f530d7b,eco,106278,14487,7.8,0.0,10.7,0,0,routed_timing.rst
pnr_eco_flow35,f530d7b,eco,,,-12.8,-68.7,9.0,0,0,routed_timing.rst
pnr_func15,f530d7b,gds,104989,14393,5.5,0.0,8.9,0,0,routed_timing.rst
pnr_final,f530d7b,gds,104384,14277,5.0,0.0,7.3,0,0,routed_signoff.rst
ir0_grid,130044e,gds,,,5.0,0.0,7.3,0,0,ir_drop.rst
irA_column,130044e,gds,,,2.0,0.0,7.5,0,0,ir_drop.rst
irB_path_m5,130044e,gds,,,3.5,0.0,7.8,0,0,ir_drop.rst
irC_macro_m5,130044e,global route,,,-36.4,-4801.1,5.0,6834,,ir_drop.rst
irD_centred,130044e,global route,,,-34.0,-4588.6,4.6,2622,,ir_drop.rst
signoff_c7693d5,130044e,gds,85250,14203,-0.1,-0.1,3.8,0,0,signoff_whole.rst
signoff_c7f7357,130044e,gds,85250,14207,8.6,0.0,3.8,0,0,signoff_whole.rst
signoff_7f48ebf,130044e,gds,85250,14195,29.1,0.0,1.9,0,0,signoff_head.rst
release_7f339b1,130044e,gds,85250,14195,29.1,0.0,1.9,0,0,signoff_head.rst
clean_0ca3c20,130044e,gds,85250,14195,29.1,0.0,1.9,0,,signoff_head.rst
release_60ddb7f,130044e,gds,85250,14195,29.1,0.0,1.9,0,0,signoff_head.rst
gates_first,4c81b6a,gds,86388,,9.4,0.0,3.2,0,0,sram_clock_gates.rst
record_gates,4c81b6a,gds,86388,14221,9.2,0.0,8.9,0,0,sram_clock_gates.rst
release_4484056,4c81b6a,gds,86388,14221,9.2,0.0,8.9,0,0,sram_clock_gates.rst
spares_b5,4c81b6a,gds,86388,,21.2,0.0,14.7,0,0,spare_cells.rst
spares_b9,4c81b6a,gds,86388,,12.8,0.0,13.9,0,0,spare_cells.rst
spares_b10,4c81b6a,gds,86388,14392,18.7,0.0,13.8,0,0,spare_cells.rst
release_0c35406,4c81b6a,gds,86388,14392,18.7,0.0,13.8,0,0,spare_cells.rst
fix_first_route,4c81b6a+eco,fix,86388,14392,18.1,0.0,13.8,0,0,metal_fix.rst
fix_hold_cell_3d081a8,4c81b6a+eco,fix,86388,14392,18.7,0.0,13.8,0,0,metal_fix.rst
release_770416e,4c81b6a+eco,fix,86388,14392,18.7,0.0,13.8,0,0,metal_fix.rst
fix2_one_flag,4c81b6a+eco+eco2,fix,86388,14392,,,,0,0,metal_fix2.rst
fix2_nearest_copies,4c81b6a+eco+eco2,fix,86388,14392,-25.3,,,0,0,metal_fix2.rst
fix2_fewest_stages,4c81b6a+eco+eco2,fix,86388,14392,-0.3,,13.8,0,0,metal_fix2.rst
release_ed41179,4c81b6a+eco+eco2,fix,86388,14392,18.6,0.0,13.8,0,0,metal_fix2.rst
