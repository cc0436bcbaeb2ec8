--- a/rtl/bin_input.sv
+++ b/rtl/bin_input.sv
@@ -49,10 +49,11 @@ module bin_input
   assign targeted = target[partition];
   assign takes_word = bcast_valid && (bcast_data[BC_CLOSE_BEFORE] || bcast_data[BC_CLOSE_AFTER] || targeted);
 
-  // The valid flop takes the reset from the pin, not from the local reset flop.
-  // No word is taken in any reset cycle, and one can be taken in the first cycle after it.
+  // The valid flop is cleared both by the pin and by the local reset flop, so no word is taken in a cycle
+  // in which either is active. A reset pulse of one cycle at the pin reaches the top one cycle after it
+  // reaches the partition, and the top still drives a spine word from before it in that cycle.
   always_ff @(posedge clk) begin
-    if (rst_port) begin
+    if (rst_port || rst) begin
       input_valid <= 1'b0;
     end else begin
       input_valid <= takes_word;
--- a/rtl/reset_pipe.sv
+++ b/rtl/reset_pipe.sv
@@ -21,10 +21,11 @@ module reset_pipe
     core_reset_n <= core_stage[1];
   end
 
-  // The partitions take their own copies, one stage ahead of the top. Each
-  // copy has a full cycle to reach the farthest partition, the partitions
-  // leave reset before the issue logic, and a raster valid register falls at
-  // the same edge as the top enters reset.
+  // The partitions take their own copies one stage ahead of the top, so
+  // that each copy has a full cycle to reach the farthest partition. A
+  // partition registers its copy once more, so its logic enters and leaves
+  // reset at the same edges as the top's logic, and a raster valid flop,
+  // which the pin also resets, falls at the same edge as core_reset_n.
   always_ff @(posedge clk) begin
     partition_reset_n <= {PARTITIONS{core_stage[0]}};
   end
@@ -35,10 +36,12 @@ module reset_pipe
     axi_reset_n <= axi_stage[1];
   end
 
-  // Ready flops of the input ports reset from the stage before, so that a
-  // ready falls at the same edge as the logic behind it enters reset and no
-  // transfer is taken that the reset would drop.
-  assign core_ready_reset_n = core_stage[1];
-  assign axi_ready_reset_n = axi_stage[1];
+  // Ready flops of the input ports are held in reset by the reset input and
+  // by both stages, from the first edge that samples the input low until
+  // the logic's last reset edge. For a reset of any width from one cycle no
+  // transfer is then taken that the reset would drop, and a ready rises at
+  // the logic's last reset edge at the earliest.
+  assign core_ready_reset_n = rst_n & core_stage[0] & core_stage[1];
+  assign axi_ready_reset_n = axi_rst_n & axi_stage[0] & axi_stage[1];
 
 endmodule
