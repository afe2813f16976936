Output stage held in a core reset (review case B1)

--- a/rtl/gain_blend.sv
+++ b/rtl/gain_blend.sv
@@ -320,7 +320,7 @@
 
   clock_gate u_output_gate (
     .clk         (clk),
-    .enable      (valid[15]),
+    .enable      (valid[15] && rst_n),
     .test_enable (gates_open),
     .gated_clk   (output_clk)
   );
@@ -329,9 +329,10 @@
     pix_out_data <= {flags_15.row_odd ? 10'd0 : chroma_15, luma_15};
   end
 
+  // Clear the marks in a core reset, where pix_out_valid is dropped at once
   always_ff @(posedge clk) begin
-    pix_out_user <= valid[15] && flags_15.first;
-    pix_out_last <= valid[15] && flags_15.last;
+    pix_out_user <= valid[15] && flags_15.first && rst_n;
+    pix_out_last <= valid[15] && flags_15.last && rst_n;
   end
 
 endmodule
