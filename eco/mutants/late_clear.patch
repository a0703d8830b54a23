deliberate test bug: the ECC counts clear one clk edge late, on the edge after the acknowledge.
Mutant of the ECO 2 RTL for the testbench's count runs; never apply it to a real tree.
Apply with patch -p1 in a root that contains rtl/.

diff -ru a/rtl/rfi_control.sv b/rtl/rfi_control.sv
--- a/rtl/rfi_control.sv
+++ b/rtl/rfi_control.sv
@@ -862,10 +862,20 @@
     end
   end
 
+  logic count_clear_late;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      count_clear_late <= 1'b0;
+    end else begin
+      count_clear_late <= take && cfg_count_clear;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ecc_corr <= '0;
-    end else if (take && cfg_count_clear) begin
+    end else if (count_clear_late) begin
       ecc_corr <= '0;
     end else if (corr_step != 5'd0) begin
       ecc_corr <= (17'(ecc_corr) + 17'(corr_step) > 17'hffff) ? 16'hffff : ecc_corr + 16'(corr_step);
@@ -875,7 +885,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ecc_uncorr <= '0;
-    end else if (take && cfg_count_clear) begin
+    end else if (count_clear_late) begin
       ecc_uncorr <= '0;
     end else if (uncorr_step != 5'd0) begin
       ecc_uncorr <= (17'(ecc_uncorr) + 17'(uncorr_step) > 17'hffff) ? 16'hffff : ecc_uncorr + 16'(uncorr_step);
