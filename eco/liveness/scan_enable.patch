--- a/constraints/slb_shift.sdc
+++ b/constraints/slb_shift.sdc
@@ -1,10 +1,6 @@
 set core_period 10000
 set ring_period 10000
 source constraints/clocks.sdc
-
-# every scan mux selects its scan input
-set_case_analysis 1 [get_ports scan_enable]
-
 source constraints/ports.sdc
 
 # scan ports at half the period, chain 16 on ring_clk
--- a/flow/scan.tcl
+++ b/flow/scan.tcl
@@ -418,9 +418,9 @@
 close $flops
 
 # scan enable tree
-# Both modes hold the enable by case analysis, so buffer_ports and repair
-# leave its net alone. It gets a port buffer here, and the analysis is lifted
-# while repair builds its tree.
+# The functional constraints hold the enable by case analysis, so
+# buffer_ports and repair leave its net alone. It gets a port buffer here, and
+# the analysis is lifted while repair builds its tree.
 set enable_net [[$block findBTerm scan_enable] getNet]
 insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$enable_net getName]] \
   -location [port_location scan_enable] -buffer_name scan_enable_buffer -net_name scan_enable_buffered
@@ -430,6 +430,21 @@
 estimate_parasitics -placement
 repair_design
 set_case_analysis 0 [get_ports scan_enable]
+
+# Mode shift times the enable from the mean clock arrival, and its shortest
+# branches reach the flip-flops near the port before their clock at FF (7.4 ps
+# short in run l04's tree stage). Two delay cells and a driver after the port
+# buffer hold it back about 80 ps at FF, against more than 4 ns of setup.
+set enable_driver [[lindex [[[$block findBTerm scan_enable] getNet] getITerms] 0] getInst]
+foreach {cell name} {BUFx12_ASAP7_75t_L scan_enable_drive HB4xp67_ASAP7_75t_L scan_enable_delay HB4xp67_ASAP7_75t_L scan_enable_delay} {
+  foreach term [$enable_driver getITerms] {
+    if {[$term isOutputSignal]} {
+      set driven [[$term getNet] getName]
+    }
+  }
+  insert_buffer -buffer_cell $cell -net [get_nets $driven] -location [port_location scan_enable] \
+    -buffer_name $name -net_name ${name}_out
+}
 
 # Buffers that repair puts inside the lookup fence join it, or legalization
 # fails on them (run r12, DPL-0036).
