--- a/rtl/tl1_core_ctrl.sv
+++ b/rtl/tl1_core_ctrl.sv
@@ -174,10 +174,21 @@
     );
 
     logic [31:0] value;
+    logic [3:0]  low_sum;
+    logic        saturate;
+
+    // The counter saturates: an increment that would carry past all ones
+    // leaves it at all ones. That carry is taken from the low three bits and
+    // the all-ones of the rest, so that it does not wait for the adder's
+    // carry chain.
+    assign low_sum = {1'b0, value[2:0]} + {1'b0, increment[c]};
+    assign saturate = low_sum[3] & (&value[31:3]);
 
     always_ff @(posedge counter_clk) begin
       if (rst || request_edge[c + 1]) begin
         value <= '0;
+      end else if (saturate) begin
+        value <= '1;
       end else begin
         value <= value + 32'(increment[c]);
       end
