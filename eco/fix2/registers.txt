# Spare registers of the second metal fix and the RTL registers that they hold, for the equivalence proof
spare_band_0_1_register0 u_path_in.flush_wait[0]$_DFFE_PP_
spare_band_0_1_register1 u_path_in.flush_wait[1]$_DFFE_PP_
