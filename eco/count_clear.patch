diff -ruN a/rtl/rfi_ahb_regs.sv b/rtl/rfi_ahb_regs.sv
--- a/rtl/rfi_ahb_regs.sv	2026-12-25 08:48:13.996027594 +0000
+++ b/rtl/rfi_ahb_regs.sv	2026-12-25 08:48:36.990730942 +0000
@@ -29,6 +29,7 @@
   output logic [7:0][35:0] staged_windows,
   output logic             commit_load,
   output logic             commit_clear,
+  output logic             commit_count_clear,
   input  logic             commit_pending,
 
   // Count snapshots
@@ -53,7 +54,7 @@
   localparam logic [9:0] WORD_ECC_CORR     = 10'd8;
   localparam logic [9:0] WORD_ECC_UNCORR   = 10'd9;
 
-  localparam logic [31:0] ID_VALUE = {24'h524649, 4'h1, 4'(LANES)};
+  localparam logic [31:0] ID_VALUE = {24'h524649, 4'h2, 4'(LANES)};
 
   // Staged registers
   logic [3:0]       step;
@@ -104,6 +105,7 @@
   // A COMMIT in its data phase counts as pending for the transfer behind it
   assign commit_load = write_active && data_word == WORD_COMMIT[4:0] && hwdata[0];
   assign commit_clear = hwdata[1];
+  assign commit_count_clear = hwdata[2];
   assign pending = commit_pending || commit_load;
 
   assign refused = bad_format
diff -ruN a/rtl/rfi_canceller.sv b/rtl/rfi_canceller.sv
--- a/rtl/rfi_canceller.sv	2026-12-25 08:48:13.996246053 +0000
+++ b/rtl/rfi_canceller.sv	2026-12-25 08:48:26.062854175 +0000
@@ -67,6 +67,7 @@
   logic [7:0][35:0] staged_windows;
   logic             commit_load;
   logic             commit_clear;
+  logic             commit_count_clear;
   logic             commit_pending;
   logic             count_req;
   logic             count_done;
@@ -83,6 +84,7 @@
   logic [15:0]      cfg_inject_banks;
   logic [14:0]      cfg_inject_bits;
   logic             cfg_clear;
+  logic             cfg_count_clear;
   logic [15:0]      ecc_corr;
   logic [15:0]      ecc_uncorr;
   logic             sweep_running;
@@ -109,6 +111,7 @@
     .staged_windows      (staged_windows),
     .commit_load         (commit_load),
     .commit_clear        (commit_clear),
+    .commit_count_clear  (commit_count_clear),
     .commit_pending      (commit_pending),
     .count_req           (count_req),
     .count_done          (count_done),
@@ -123,6 +126,7 @@
     .hresetn              (hresetn),
     .commit_load          (commit_load),
     .commit_clear         (commit_clear),
+    .commit_count_clear   (commit_count_clear),
     .staged_step          (staged_step),
     .staged_init          (staged_init),
     .staged_inject_banks  (staged_inject_banks),
@@ -145,6 +149,7 @@
     .cfg_inject_banks     (cfg_inject_banks),
     .cfg_inject_bits      (cfg_inject_bits),
     .cfg_clear            (cfg_clear),
+    .cfg_count_clear      (cfg_count_clear),
     .ecc_corr             (ecc_corr),
     .ecc_uncorr           (ecc_uncorr),
     .core_in_reset        (!core_rst_n),
@@ -370,6 +375,7 @@
     .hold                 (hold),
     .take                 (cfg_take),
     .cfg_clear            (cfg_clear),
+    .cfg_count_clear      (cfg_count_clear),
     .cfg_inject_banks     (cfg_inject_banks),
     .cfg_inject_bits      (cfg_inject_bits),
     .active_init          (active_init),
diff -ruN a/rtl/rfi_config_cdc.sv b/rtl/rfi_config_cdc.sv
--- a/rtl/rfi_config_cdc.sv	2026-12-25 08:48:13.996643697 +0000
+++ b/rtl/rfi_config_cdc.sv	2026-12-25 08:48:36.994540416 +0000
@@ -8,6 +8,7 @@
   input  logic             hresetn,
   input  logic             commit_load,
   input  logic             commit_clear,
+  input  logic             commit_count_clear,
   input  logic [3:0]       staged_step,
   input  logic [31:0]      staged_init,
   input  logic [15:0]      staged_inject_banks,
@@ -32,6 +33,7 @@
   output logic [15:0]      cfg_inject_banks,
   output logic [14:0]      cfg_inject_bits,
   output logic             cfg_clear,
+  output logic             cfg_count_clear,
   input  logic [15:0]      ecc_corr,
   input  logic [15:0]      ecc_uncorr,
   input  logic             core_in_reset,
@@ -99,6 +101,7 @@
   // staged writes while a commit is pending.
   logic commit_waiting;
   logic clear_waiting;
+  logic count_clear_waiting;
   logic commit_start;
 
   assign commit_start = hresetn
@@ -123,6 +126,7 @@
   always_ff @(posedge hclk) begin
     if (commit_load) begin
       clear_waiting <= commit_clear;
+      count_clear_waiting <= commit_count_clear;
     end
   end
 
@@ -135,6 +139,7 @@
   logic [15:0]      held_inject_banks;
   logic [13:0]      held_inject_bits;
   logic             held_clear;
+  logic             held_count_clear;
 
   always_ff @(posedge hclk) begin
     if (commit_start) begin
@@ -144,6 +149,7 @@
       held_inject_banks <= staged_inject_banks;
       held_inject_bits <= {staged_inject_bits[14:8], staged_inject_bits[6:0]};
       held_clear <= commit_load ? commit_clear : clear_waiting;
+      held_count_clear <= commit_load ? commit_count_clear : count_clear_waiting;
     end
   end
 
@@ -153,6 +159,7 @@
   assign cfg_inject_banks = held_inject_banks;
   assign cfg_inject_bits = {held_inject_bits[13:7], 1'b0, held_inject_bits[6:0]};
   assign cfg_clear = held_clear;
+  assign cfg_count_clear = held_count_clear;
 
   // Commit acknowledge, core side
   assign cfg_avail = commit_request_core && !commit_ack;
diff -ruN a/rtl/rfi_control.sv b/rtl/rfi_control.sv
--- a/rtl/rfi_control.sv	2026-12-25 08:48:13.996697789 +0000
+++ b/rtl/rfi_control.sv	2026-12-25 08:48:36.992083445 +0000
@@ -16,6 +16,7 @@
   // Commits
   input  logic              take,
   input  logic              cfg_clear,
+  input  logic              cfg_count_clear,
   input  logic [15:0]       cfg_inject_banks,
   input  logic [14:0]       cfg_inject_bits,
   input  logic [31:0]       active_init,
@@ -864,6 +865,8 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ecc_corr <= '0;
+    end else if (take && cfg_count_clear) begin
+      ecc_corr <= '0;
     end else if (corr_step != 5'd0) begin
       ecc_corr <= (17'(ecc_corr) + 17'(corr_step) > 17'hffff) ? 16'hffff : ecc_corr + 16'(corr_step);
     end
@@ -872,6 +875,8 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ecc_uncorr <= '0;
+    end else if (take && cfg_count_clear) begin
+      ecc_uncorr <= '0;
     end else if (uncorr_step != 5'd0) begin
       ecc_uncorr <= (17'(ecc_uncorr) + 17'(uncorr_step) > 17'hffff) ? 16'hffff : ecc_uncorr + 16'(uncorr_step);
     end
diff -ruN a/constraints/rfi_canceller.sdc b/constraints/rfi_canceller.sdc
--- a/constraints/rfi_canceller.sdc	2026-12-25 08:48:14.026316384 +0000
+++ b/constraints/rfi_canceller.sdc	2026-12-25 09:08:17.135681225 +0000
@@ -150,8 +150,10 @@
 # Hold is not checked into a synchronizer
 set_false_path -hold -from [get_clocks clk] -to $fabric_sync
 
-# Fabric to core: the held configuration copy, stable while the request is up
-set held_config [registers_named hclk *u_config*held*]
+# Fabric to core: the held configuration copy, stable while the request is up. After the
+# count-clear change its held count-clear bit is the spare flop spare_a3_dff1, which keeps
+# its spare name in the layout.
+set held_config [concat [registers_named hclk *u_config*held*] [registers_named hclk spare_a3_dff1]]
 set_max_delay $crossing_bound -ignore_clock_latency -from $held_config -to [get_clocks clk]
 # The held copy changes only while the core ignores it
 set_false_path -hold -from $held_config -to [get_clocks clk]
