deliberate test bug: only ECC_CORR clears, ECC_UNCORR keeps counting through a count clear.
Mutant of the ECO 2 RTL for the testbench's count runs; never apply it to a real tree.
Apply with patch -p1 in a root that contains rtl/.

diff -ru a/rtl/rfi_control.sv b/rtl/rfi_control.sv
--- a/rtl/rfi_control.sv
+++ b/rtl/rfi_control.sv
@@ -875,7 +875,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ecc_uncorr <= '0;
-    end else if (take && cfg_count_clear) begin
+    end else if (1'b0) begin
       ecc_uncorr <= '0;
     end else if (uncorr_step != 5'd0) begin
       ecc_uncorr <= (17'(ecc_uncorr) + 17'(uncorr_step) > 17'hffff) ? 16'hffff : ecc_uncorr + 16'(uncorr_step);
