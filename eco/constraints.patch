--- a/constraints/hatchettite_bert.sdc
+++ b/constraints/hatchettite_bert.sdc
@@ -63,10 +63,40 @@
 # port budgets count from the mean clock arrival at the registers once the tree is built,
 # so this file is sourced again after clock tree synthesis
 source /opt/signoff/sdc.tcl
-set core_outside [at_mean_arrival clk_core]
-set ring_outside [at_mean_arrival ring_clk]
-set rx_outside(0) [at_mean_arrival rx_fclk0]
-set rx_outside(1) [at_mean_arrival rx_fclk1]
+
+# ECO 1 keeps release 1.2's references where it can: the registers nearest the
+# mean clock arrival in release 1.2's final layout (run grid-1), so that release 1.3's
+# views name the same pins. The ECO's new clk_core flops and rerouted leaves move the mean by
+# a fraction of a picosecond, and at_mean_arrival would pick other registers.
+# Where at_mean_arrival gives no reference pin (before the tree), neither does this.
+proc at_release_register {clock pin_name} {
+    set words [at_mean_arrival $clock]
+    set at [lsearch -exact $words -reference_pin]
+    if {$at < 0} {
+        return $words
+    }
+    if {![sta::is_object [lindex $words [expr {$at + 1}]]]} {
+        # a stand-in for the mean, as the Liberty model's check gives
+        return $words
+    }
+    set pins [get_pins -quiet $pin_name]
+    if {[llength $pins] != 1} {
+        error "at_release_register: $pin_name names [llength $pins] pins, not one"
+    }
+    return [lreplace $words [expr {$at + 1}] [expr {$at + 1}] [lindex $pins 0]]
+}
+# In mode shift, release-12's clk_core register (u_tx_lane1.pin_data[58])
+# left the ports' budgets 6.7 ps short against the new mean at SS (sign-off's
+# sdc check, trial eco1-t25), so there they count from the register nearest
+# the mean, as in release 1.2.
+if {$mode eq "shift"} {
+    set core_outside [at_mean_arrival clk_core]
+} else {
+    set core_outside [at_release_register clk_core {u_rx_lane0.u_fifo.read_data[18]$_DFF_P_/CLK}]
+}
+set ring_outside [at_release_register ring_clk {u_ring_node.out_valid$_SDFF_PN0_/CLK}]
+set rx_outside(0) [at_release_register rx_fclk0 {u_rx_lane0.u_fifo.entry_q[3][30]$_DFFE_PP_/CLK}]
+set rx_outside(1) [at_release_register rx_fclk1 {u_rx_lane1.u_fifo.entry_q[7][47]$_DFFE_PP_/CLK}]
 
 # shift mode gives every port 30% of its 10 ns period
 set shift_budget 3000
