# Skrymir-ICIC synthesis with gatesyn

set out [lindex $argv 0]
set sdc [lindex $argv 1]
set files [lrange $argv 2 end]
file mkdir $out
set_thread_count 6

# Slow corner, three thresholds; macros last, since the first library sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}
read_lef -tech $::env(KIT)/asap7_tech_m7.lef
set_layout_estimate -figures {leak_price 0.15}

# Keep to flops with a scan twin: DFFHQN only, no asynchronous set or reset, no latches.
# The small cells are barred as in the platform, to ease congestion.
set_dont_use {*DFFHQx4* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *SDF* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers pair by name with the RTL's, so that the sign-off RTL check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top icic {*}$files
link_design icic
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium
write_verilog $out/icic.v

report_checks -path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
set channel [open $out/area.rpt]
puts [read $channel]
close $channel
