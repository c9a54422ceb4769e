# Skrymir-ICIC functional mode

# Times in ps, loads in fF

# Core clock
create_clock -name ck_core -period 714 [get_ports ck_core]
set_clock_uncertainty -setup 20 [get_clocks ck_core]
set_clock_uncertainty -hold 10 [get_clocks ck_core]

# Fabric clock
create_clock -name ck_fab -period 2857 [get_ports ck_fab]
set_clock_uncertainty -setup 80 [get_clocks ck_fab]
set_clock_uncertainty -hold 10 [get_clocks ck_fab]

# Scan is off in functional mode, so every scan flop takes its D input and every clock gate its enable.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram_256x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival ck_core]
set fab [at_mean_arrival ck_fab]

# Sample input, west
set smp_in [get_ports {smp_valid smp_data[*] smp_symbol[*] smp_last}]
set_input_delay {*}$core -max 320 $smp_in
set_input_delay {*}$core -min 0 $smp_in
set_output_delay {*}$core -max 285 [get_ports smp_ready]
set_output_delay {*}$core -min 0 [get_ports smp_ready]

# Path input, west
set pth_in [get_ports {pth_valid pth_data[*] pth_symbol[*] pth_last}]
set_input_delay {*}$core -max 360 $pth_in
set_input_delay {*}$core -min 0 $pth_in
set_output_delay {*}$core -max 285 [get_ports pth_ready]
set_output_delay {*}$core -min 0 [get_ports pth_ready]

# Carrier output, east
set car_out [get_ports {car_valid car_data[*] car_last}]
set_output_delay {*}$core -max 285 $car_out
set_output_delay {*}$core -min 0 $car_out
set_input_delay {*}$core -max 320 [get_ports car_ready]
set_input_delay {*}$core -min 0 [get_ports car_ready]

# Register port, fabric reset and interrupt, south
set fab_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fab_n}]
set_input_delay {*}$fab -max 1400 $fab_in
set_input_delay {*}$fab -min 0 $fab_in
set fab_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fab -max 1400 $fab_out
set_output_delay {*}$fab -min 0 $fab_out

# Scan ports carry no data in functional mode, so they get short budgets that only keep every port timed; chain 15 runs on the fabric clock
set core_chains_in {}
set core_chains_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chains_in {*}[get_ports "scan_in\[$chain\]"]
  lappend core_chains_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 100 $core_chains_in
set_input_delay {*}$core -min 0 $core_chains_in
set_output_delay {*}$core -max 100 $core_chains_out
set_output_delay {*}$core -min 0 $core_chains_out
set_input_delay {*}$fab -max 100 [get_ports {scan_in[15]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fab -max 100 [get_ports {scan_out[15]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[15]}]

# The core reset is asserted asynchronously and enters through the reset synchronizer, so it is bounded by one core period and has no hold check. It also gets a zero input delay on the core clock, so that the timer counts the synchronizer's input as constrained; the bound below sets its requirement.
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Synchronizer first stages take the other clock's toggles and the fabric reset. Each path into one is bounded by a core period and has no hold check, because the two clocks have no phase relation.
set sync_first [get_cells -hierarchical *sync_stage1*]
set_max_delay 714 -ignore_clock_latency -from [get_clocks ck_fab] -to $sync_first
set_max_delay 714 -ignore_clock_latency -from [get_clocks ck_core] -to $sync_first
set_false_path -hold -from [get_clocks ck_fab] -to $sync_first
set_false_path -hold -from [get_clocks ck_core] -to $sync_first

# The held configuration set leaves the register file a cycle before its request toggle, and the core loads it only after the synchronized toggle, so it is bounded by one core period and has no hold check.
set held_set [get_cells -hierarchical u_regfile*req_set*]
set_max_delay 714 -ignore_clock_latency -from $held_set -to [get_clocks ck_core]
set_false_path -hold -from $held_set -to [get_clocks ck_core]

# The event word is loaded a cycle before its toggle, and the register file reads it only after the synchronized toggle, so it is bounded and has no hold check alike.
set event_word [get_cells -hierarchical u_core_link*event_word*]
set_max_delay 714 -ignore_clock_latency -from $event_word -to [get_clocks ck_fab]
set_false_path -hold -from $event_word -to [get_clocks ck_fab]
