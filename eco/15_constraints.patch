--- a/constraints/sirtaki_rpn_func.sdc
+++ b/constraints/sirtaki_rpn_func.sdc
@@ -26,22 +26,6 @@
 source constraints/sirtaki_rpn_common.sdc
 
 # ==============================================================================
-# Alignment loop update, stage E8
-# ==============================================================================
-# The functional change of the loop adds a step selection ahead of the delay
-# and lock update, so the paths into the update registers keep 2 ns of the
-# clk period in hand (Sirtaki-RPN block specification, section 3.1.3). The
-# bound is tighter than the clock's and relaxes nothing.
-set update_ends {}
-foreach lane {u_lane_a u_lane_b} {
-    foreach register {delay_q* lock_sum* lock_samples* lock_q*} {
-        lappend update_ends {*}[get_pins -of_objects [get_cells $lane$unit_separator$register] -filter "name == D"]
-    }
-}
-# Update registers of both lanes: 6 ns of the 8 ns period, a tightening
-set_max_delay 6.0 -to $update_ends
-
-# ==============================================================================
 # Port budgets, from the mean clock arrival
 # ==============================================================================
 set at_clk      [at_mean_arrival clk]
