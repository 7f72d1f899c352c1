--- a/rtl/karst_axi_regs.sv
+++ b/rtl/karst_axi_regs.sv
@@ -315,6 +315,33 @@
     end
   end
 
+  // Sticky drop flag, cleared with the counters
+  logic hit_drop_seen_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear_counters) begin
+      hit_drop_seen_q <= 1'b0;
+    end else if (inc_hit_drop) begin
+      hit_drop_seen_q <= 1'b1;
+    end
+  end
+
+`ifndef SYNTHESIS
+  // Arm the check at the first reset
+  // From a random start the counter and the flag disagree until rst_n has been
+  // asserted once, and the flag is read as sampled for the edge that applies it.
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // No counted drop without the flag, until the counter wraps
+  a_drop_seen: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) (hit_drops_q == 32'd0) || hit_drop_seen_q);
+`endif
+
   // Read data
   logic [7:0]  read_group;
   logic [1:0]  read_word;
@@ -332,7 +359,7 @@
         case (read_word)
           WORD_ID:            read_data = ID_VALUE;
           WORD_COUNTER_CLEAR: read_data = 32'd0;
-          WORD_STATUS:        read_data = {31'd0, engine_idle};
+          WORD_STATUS:        read_data = {30'd0, hit_drop_seen_q, engine_idle};
           WORD_SCRATCH:       read_data = scratch_q;
         endcase
       end
