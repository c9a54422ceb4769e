# Spare registers of the metal fix and the RTL registers that they hold, for the equivalence proof
spare_gap_0_register1 u_regfile.events[4]$_SDFF_PP0_
spare_gap_1_register0 u_regfile.irq_enable[4]$_SDFFE_PP0P_
