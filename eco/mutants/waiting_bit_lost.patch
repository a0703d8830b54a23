deliberate test bug: a COMMIT that waits for the previous handshake loses bit 2 (the waiting copy is not kept).
Mutant of the ECO 2 RTL for the testbench's count runs; never apply it to a real tree.
Apply with patch -p1 in a root that contains rtl/.

diff -ru a/rtl/rfi_config_cdc.sv b/rtl/rfi_config_cdc.sv
--- a/rtl/rfi_config_cdc.sv
+++ b/rtl/rfi_config_cdc.sv
@@ -126,7 +126,7 @@
   always_ff @(posedge hclk) begin
     if (commit_load) begin
       clear_waiting <= commit_clear;
-      count_clear_waiting <= commit_count_clear;
+      count_clear_waiting <= 1'b0;
     end
   end
 
