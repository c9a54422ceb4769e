# Skrymir-ICIC first metal fix: SYMBOL_DONE wired from spare cells on the routed layout of 1.2

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/fix_common.tcl
set_thread_count $layout_threads
set out $build/fix/final
file mkdir $out

# Read the final layout of 1.2
set new_prefix fix_
read_layout $build/final/icic.odb

# Signals of the register file that the fix reads, traced from its registers and ports
set events0  [register u_regfile.events\[0\]]
set enable0  [register u_regfile.irq_enable\[0\]]
set irq_reg  [register u_regfile.irq]
set rdata0   [register u_regfile.ahb_hrdata\[0\]]
set rdata4   [register u_regfile.ahb_hrdata\[4\]]
set rdata18  [register u_regfile.ahb_hrdata\[18\]]

# Fabric reset, as the irq register's next state takes it, and the old next state of irq
set irq_next [pin_net $irq_reg D]
set irq_or   [driver [pin_net [driver $irq_next INVx1*] A] OA332x1*]
set reset    [pin_net $irq_or A1]

# Write strobes of IRQ_ENABLE and EVENTS, and the new event from the core
set enable_next  [driver [pin_net $enable0 D] AO33x2*]
set write_enable [pin_net $enable_next B3]
set events_next  [driver [pin_net $events0 D] AO33x2*]
set event_new    [pin_net $events_next B2]
set write_events [pin_net [driver [pin_net $events_next A3] NAND2x1*] A]

# Write data bit 4 after the port's first buffer, which is a hold buffer ahead of the input buffer. Behind the
# input buffer the net has an M5 wire, which a reroute on M2 to M4 would change, so the fix takes the net ahead
# of it and delays it by a spare hold cell instead, to keep the port's hold need that of 1.2.
set port_net [$block findNet {ahb_hwdata[4]}]
set port_loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
if {[llength $port_loads] != 1} {
  error "fix: ahb_hwdata\[4\] has [llength $port_loads] loads"
}
set wdata4 [pin_net [[lindex $port_loads 0] getInst] Y]

# Read data: the EVENTS and IRQ_ENABLE decodes of bit 0, bit 4 without FIRST, and the ID term of bit 18
set read_events {}
foreach iterm [[pin_net $events0 QN] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "B2" &&
      [string match OA332x1* [[[$iterm getInst] getMaster] getName]]} {
    lappend read_events [$iterm getInst]
  }
}
if {[llength $read_events] != 1} {
  error "fix: [llength $read_events] read terms of EVENTS\[0\]"
}
set not_events_read [pin_net [lindex $read_events 0] B1]
set not_enable_read [pin_net [lindex $read_events 0] C1]
set rdata4_or [driver [pin_net [driver [pin_net $rdata4 D] INVx1*] A] OA332x1*]
set not_read4 [pin_net $rdata4_or A2]
set id_read   [pin_net [driver [pin_net $rdata18 D] AO221x1*] C]
set rdata0_next [pin_net $rdata0 D]
driver $rdata0_next OAI22x1*

# Event word bits 3 to 8, the symbol count, from the core link's registers
foreach bit {3 4 5 6 7 8} {
  set word_n($bit) [pin_net [register u_core_link.event_word\[$bit\]] QN]
}

# SYMBOL_DONE in the gap cluster beside the register file, its enable in the next cluster up, both on ck_fab
set done_reg   [instance spare_gap_0_register1]
set enable_reg [instance spare_gap_1_register0]
foreach reg [list $done_reg $enable_reg] {
  if {![string match *_ck_fab [[pin_net $reg CLK] getName]]} {
    error "fix: [$reg getName] is not clocked by ck_fab"
  }
}
set done_n   [pin_net $done_reg QN]
set enable_n [pin_net $enable_reg QN]

# Spare pin, then the net it joins; fix_* nets are new
set connections [list \
  gap_0_gate5  A  $reset          gap_0_gate5  Y  fix_reset_n \
  gap_0_gate8  A  $word_n(3)      gap_0_gate8  B  $word_n(4)      gap_0_gate8  Y  fix_count_34 \
  gap_0_gate9  A  $word_n(5)      gap_0_gate9  B  $word_n(6)      gap_0_gate9  Y  fix_count_56 \
  gap_0_gate10 A  $word_n(7)      gap_0_gate10 B  $word_n(8)      gap_0_gate10 Y  fix_count_78 \
  gap_0_gate16 A  fix_count_34    gap_0_gate16 B  fix_count_56    gap_0_gate16 Y  fix_count_36 \
  gap_0_gate19 A1 $event_new      gap_0_gate19 A2 fix_count_36 \
  gap_0_gate19 B1 $event_new      gap_0_gate19 B2 fix_count_78    gap_0_gate19 Y  fix_done_set \
  gap_0_gate26 A  $wdata4        gap_0_gate26 Y  fix_wdata4 \
  gap_0_gate14 A  $write_events   gap_0_gate14 B  fix_wdata4      gap_0_gate14 Y  fix_done_clear \
  gap_0_gate11 A  $done_n         gap_0_gate11 B  fix_done_clear  gap_0_gate11 Y  fix_done_hold \
  gap_0_gate20 A1 fix_reset_n     gap_0_gate20 A2 fix_done_hold \
  gap_0_gate20 B1 fix_reset_n     gap_0_gate20 B2 fix_done_set    gap_0_gate20 Y  fix_done_next \
  gap_0_register1 D fix_done_next \
  gap_0_gate12 A  $write_enable   gap_0_gate12 B  $enable_n       gap_0_gate12 Y  fix_enable_hold \
  gap_0_gate21 A1 fix_reset_n     gap_0_gate21 A2 $write_enable   gap_0_gate21 A3 fix_wdata4 \
  gap_0_gate21 B1 fix_reset_n     gap_0_gate21 B2 fix_enable_hold gap_0_gate21 Y  fix_enable_next \
  gap_1_register0 D fix_enable_next \
  gap_0_gate13 A  $done_n         gap_0_gate13 B  $enable_n       gap_0_gate13 Y  fix_irq_both \
  gap_0_gate17 A1 fix_reset_n     gap_0_gate17 A2 fix_irq_both    gap_0_gate17 B  $irq_next \
  gap_0_gate17 Y  fix_irq_next \
  gap_0_gate18 A1 $not_events_read gap_0_gate18 A2 $not_events_read gap_0_gate18 B $done_n \
  gap_0_gate18 Y  fix_done_unread \
  gap_0_gate23 A1 $not_enable_read gap_0_gate23 A2 $enable_n      gap_0_gate23 B  fix_done_unread \
  gap_0_gate23 Y  fix_read4_set \
  gap_0_gate3  A  fix_read4_set   gap_0_gate3  Y  fix_read4_clear \
  gap_0_gate15 A  $not_read4      gap_0_gate15 B  fix_read4_clear gap_0_gate15 Y  fix_not_read4 \
  gap_0_gate22 A1 $id_read        gap_0_gate22 A2 $id_read        gap_0_gate22 B  $rdata0_next \
  gap_0_gate22 Y  fix_not_rdata0 \
  gap_0_gate4  A  fix_not_rdata0  gap_0_gate4  Y  fix_rdata0_next \
]

# Existing cells whose inputs move onto the new nets
set moves [list \
  $irq_reg   D  fix_irq_next \
  $rdata4_or A2 fix_not_read4 \
  $rdata4_or A3 fix_not_read4 \
  $rdata0    D  fix_rdata0_next \
]

wire_fix $connections $moves $out
save_fix $out
