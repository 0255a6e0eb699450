--- a/rtl/integrator.sv
+++ b/rtl/integrator.sv
@@ -20,6 +20,7 @@
   logic                     set_done;
   logic                     set_flag;
   logic                     first_sample;
+  logic                     discard;        // sets dropped until the next frame start
   logic [PIXEL_W*BEAMS-1:0] pixels;
 
   assign first_sample = diff_sof || (sample_count == 3'd0);
@@ -65,8 +66,18 @@
   end
 
   // FIFO WRITE
-  // A set that finds the FIFO full is dropped here.
-  assign set_write = set_done && !fifo_full;
+  // A set that finds the FIFO full is dropped, and so is every later set of the group up to the
+  // next frame start. The group then runs out of heads, and frame control counts a lost frame
+  // instead of pairing its later sets with the other groups' earlier ones.
+  always_ff @(posedge pix_clk) begin
+    if (!pix_rst_n) begin
+      discard <= 1'b0;
+    end else if (set_done) begin
+      discard <= fifo_full || (discard && !set_flag);
+    end
+  end
+
+  assign set_write = set_done && !fifo_full && (!discard || set_flag);
   assign set_data  = {set_flag, pixels};
 
 endmodule
