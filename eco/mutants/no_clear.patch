deliberate test bug: the ECC counts never clear: COMMIT bit 2 is ignored in the core.
Mutant of the ECO 2 RTL for the testbench's count runs; never apply it to a real tree.
Apply with patch -p1 in a root that contains rtl/.

diff -ru a/rtl/rfi_control.sv b/rtl/rfi_control.sv
--- a/rtl/rfi_control.sv
+++ b/rtl/rfi_control.sv
@@ -865,7 +865,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ecc_corr <= '0;
-    end else if (take && cfg_count_clear) begin
+    end else if (1'b0 && take && cfg_count_clear) begin
       ecc_corr <= '0;
     end else if (corr_step != 5'd0) begin
       ecc_corr <= (17'(ecc_corr) + 17'(corr_step) > 17'hffff) ? 16'hffff : ecc_corr + 16'(corr_step);
@@ -875,7 +875,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ecc_uncorr <= '0;
-    end else if (take && cfg_count_clear) begin
+    end else if (1'b0 && take && cfg_count_clear) begin
       ecc_uncorr <= '0;
     end else if (uncorr_step != 5'd0) begin
       ecc_uncorr <= (17'(ecc_uncorr) + 17'(uncorr_step) > 17'hffff) ? 16'hffff : ecc_uncorr + 16'(uncorr_step);
