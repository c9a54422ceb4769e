--- a/constraints/flow.sdc
+++ b/constraints/flow.sdc
@@ -81,9 +81,9 @@
 set_max_delay 714 -ignore_clock_latency -from [get_ports rst_core_n]
 set_false_path -hold -from [get_ports rst_core_n]
 
-# Synchronizer first stages take the other clock's toggles and the fabric reset. Each path into one is bounded by a core period and has no hold check, because the two clocks have no phase relation.
+# Synchronizer first stages take the other clock's toggles and the fabric reset. Each path into one is bounded and has no hold check, because the two clocks have no phase relation. A path from the core side gets a core period. A path from the fabric side gets half a core period, because the register file moves its toggles in the cycle in which it raises its down flag and the core link takes the toggles one core cycle after the down flag. That cycle covers a difference in arrival of up to a core period less the setup time, the metastability window and the clock skews, and half a period leaves room for all three.
 set sync_first [get_cells -hierarchical *sync_stage1*]
-set_max_delay 714 -ignore_clock_latency -from [get_clocks ck_fab] -to $sync_first
+set_max_delay 357 -ignore_clock_latency -from [get_clocks ck_fab] -to $sync_first
 set_max_delay 714 -ignore_clock_latency -from [get_clocks ck_core] -to $sync_first
 set_false_path -hold -from [get_clocks ck_fab] -to $sync_first
 set_false_path -hold -from [get_clocks ck_core] -to $sync_first
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -84,9 +84,9 @@
 set_max_delay 714 -ignore_clock_latency -from [get_ports rst_core_n]
 set_false_path -hold -from [get_ports rst_core_n]
 
-# Synchronizer first stages take the other clock's toggles and the fabric reset. Each path into one is bounded by a core period and has no hold check, because the two clocks have no phase relation.
+# Synchronizer first stages take the other clock's toggles and the fabric reset. Each path into one is bounded and has no hold check, because the two clocks have no phase relation. A path from the core side gets a core period. A path from the fabric side gets half a core period, because the register file moves its toggles in the cycle in which it raises its down flag and the core link takes the toggles one core cycle after the down flag. That cycle covers a difference in arrival of up to a core period less the setup time, the metastability window and the clock skews, and half a period leaves room for all three.
 set sync_first [get_cells -hierarchical *sync_stage1*]
-set_max_delay 714 -ignore_clock_latency -from [get_clocks ck_fab] -to $sync_first
+set_max_delay 357 -ignore_clock_latency -from [get_clocks ck_fab] -to $sync_first
 set_max_delay 714 -ignore_clock_latency -from [get_clocks ck_core] -to $sync_first
 set_false_path -hold -from [get_clocks ck_fab] -to $sync_first
 set_false_path -hold -from [get_clocks ck_core] -to $sync_first
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -59,9 +59,9 @@
 set_max_delay 714 -ignore_clock_latency -from [get_ports rst_core_n]
 set_false_path -hold -from [get_ports rst_core_n]
 
-# Synchronizer first stages take the other clock's toggles and the fabric reset. Each path into one is bounded by a core period and has no hold check, because the two clocks have no phase relation.
+# Synchronizer first stages take the other clock's toggles and the fabric reset. Each path into one is bounded and has no hold check, because the two clocks have no phase relation. A path from the core side gets a core period. A path from the fabric side gets half a core period, because the register file moves its toggles in the cycle in which it raises its down flag and the core link takes the toggles one core cycle after the down flag. That cycle covers a difference in arrival of up to a core period less the setup time, the metastability window and the clock skews, and half a period leaves room for all three.
 set sync_first [get_cells -hierarchical *sync_stage1*]
-set_max_delay 714 -ignore_clock_latency -from [get_clocks ck_fab] -to $sync_first
+set_max_delay 357 -ignore_clock_latency -from [get_clocks ck_fab] -to $sync_first
 set_max_delay 714 -ignore_clock_latency -from [get_clocks ck_core] -to $sync_first
 set_false_path -hold -from [get_clocks ck_fab] -to $sync_first
 set_false_path -hold -from [get_clocks ck_core] -to $sync_first
