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
