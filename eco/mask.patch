--- a/rtl/qrec_baseline.sv
+++ b/rtl/qrec_baseline.sv
@@ -35,6 +35,11 @@
           limit <= {5'd0, stage8_threshold};
         end else begin
           limit <= {1'b0, stage8_baseline} + {5'd0, stage8_threshold};
+          // Set the top bit for a masked pixel (threshold 0xfff), so that its limit
+          // lies above any current.
+          if (&stage8_threshold) begin
+            limit[16] <= 1'b1;
+          end
         end
       end
     end else begin : g_take
