diff -ruN a/rtl/rfi_canceller.sv b/rtl/rfi_canceller.sv
--- a/rtl/rfi_canceller.sv
+++ b/rtl/rfi_canceller.sv
@@ -231,6 +231,7 @@
   logic        tone_windowed;
 
   logic        input_busy;
+  logic        input_gate_enable;
   logic        control_busy;
   logic        back_busy;
   logic        datapath_busy;
@@ -258,24 +259,35 @@
 
   // ---------------------------------------------------------------------------------------
   // Unit clock gates, open while a unit has work and throughout the core reset
-  // The input stage has none and runs on clk. in_valid would have to reach its gate's enable
-  // in the cycle a beat arrives, and the port budget, counted from the mean register clock,
-  // leaves no room for that at a gate near the clock root.
+  // The input stage's gate serves only the registers whose loads follow its own registers.
+  // Its port samples and admitted tone stay on clk: in_valid would have to reach a gate's
+  // enable in the cycle a beat arrives, and the port budget, counted from the mean register
+  // clock, leaves no room for that at a gate near the clock root.
+  logic clk_input;
   logic clk_control;
   logic clk_reference;
   logic clk_scale;
   logic clk_output;
+  logic enable_input;
   logic enable_control;
   logic enable_datapath;
   logic enable_scale;
   logic enable_output;
 
+  assign enable_input = !core_rst_n || input_gate_enable;
   assign enable_control = !core_rst_n || input_busy || control_busy;
   assign enable_datapath = !core_rst_n || datapath_busy;
   assign enable_scale = !core_rst_n || scale_busy || bank_read || sweep_scale_write
                      || (scale_valid && !hold);
   assign enable_output = !core_rst_n || output_busy || back_busy || datapath_busy || tone_push;
 
+  rfi_clock_gate u_gate_input (
+    .clk         (clk),
+    .enable      (enable_input),
+    .test_enable (test_mode),
+    .gated_clock (clk_input)
+  );
+
   rfi_clock_gate u_gate_control (
     .clk         (clk),
     .enable      (enable_control),
@@ -310,6 +322,7 @@
     .LANES (LANES)
   ) u_input (
     .clk            (clk),
+    .clk_gated      (clk_input),
     .rst_n          (core_rst_n),
     .in_valid       (in_valid),
     .in_data        (in_data),
@@ -343,7 +356,8 @@
     .front_windowed (front_windowed),
     .front_slot     (front_slot),
     .front_init     (front_init),
-    .busy           (input_busy)
+    .busy           (input_busy),
+    .gate_enable    (input_gate_enable)
   );
 
   // ---------------------------------------------------------------------------------------
diff -ruN a/rtl/rfi_input.sv b/rtl/rfi_input.sv
--- a/rtl/rfi_input.sv
+++ b/rtl/rfi_input.sv
@@ -3,11 +3,15 @@
 // so in_ready falls only between tones. After a core reset, beats are discarded until one
 // with in_sym. A tone's window match, coefficient address, step and initial coefficient
 // are registered in the match stage, where the tone waits for a hazard or a sweep, and
-// then travel with it through the bank read to the register file write.
+// then travel with it through the bank read to the register file write. The active
+// configuration, the match stage, the bank read stages and the backlog run on a gated clock,
+// which is open whenever one of them may load; the port samples, the admitted tone and the
+// control registers run on clk, since their loads follow in_valid in the same cycle.
 module rfi_input #(
   parameter int LANES = 4
 ) (
   input  logic             clk,
+  input  logic             clk_gated,
   input  logic             rst_n,
 
   // Input stream
@@ -54,7 +58,8 @@
   output logic [2:0]       front_slot,
   output logic [31:0]      front_init,
 
-  output logic             busy
+  output logic             busy,
+  output logic             gate_enable
 );
 
   localparam int ROWS = (16 + LANES - 1) / LANES;
@@ -129,7 +134,7 @@
 
   assign cfg_take = take_q;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_gated) begin
     if (!rst_n) begin
       window_enable <= '0;
       window_offset <= '0;
@@ -230,7 +235,7 @@
   // Match stage, where the tone waits until it may read its bank
   logic [31:0] match_init;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_gated) begin
     if (beat_first) begin
       match_hit <= hit;
       match_address <= address;
@@ -242,7 +247,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_gated) begin
     if (!rst_n) begin
       match_valid <= 1'b0;
     end else if (beat_first) begin
@@ -253,7 +258,7 @@
   end
 
   // Bank read stages
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_gated) begin
     if (proceed) begin
       front_windowed <= match_hit;
       front_slot <= match_slot;
@@ -261,7 +266,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_gated) begin
     if (!rst_n) begin
       front_valid <= '0;
     end else begin
@@ -278,7 +283,7 @@
   assign backlog_left = (backlog != 5'd0 && !hold) ? backlog - 5'd1 : backlog;
   assign duration = match_hit ? 5'(ROWS) : 5'd4;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_gated) begin
     if (!rst_n) begin
       backlog <= '0;
     end else if (proceed) begin
@@ -330,4 +335,14 @@
              || (cfg_avail != take_armed)
              || (!ready_q && admission_ok);
 
+  // The gated clock's enable, from registers alone: a commit to take at once or armed for the
+  // next in_sym tone, a tone entering or in the match stage (which covers proceed), a tone in
+  // the bank read stages, or a backlog to count down
+  assign gate_enable = take_now
+                    || take_armed
+                    || beat_first
+                    || match_valid
+                    || (front_valid != '0)
+                    || (backlog != 5'd0);
+
 endmodule
diff -ruN a/tb/rfi_canceller_tb.sv b/tb/rfi_canceller_tb.sv
--- a/tb/rfi_canceller_tb.sv
+++ b/tb/rfi_canceller_tb.sv
@@ -1601,12 +1601,12 @@
     check_idle_gates();
   endtask
 
-  // Every unit clock gate closed on every clk edge of the idle stretch: control, reference,
+  // Every unit clock gate closed on every clk edge of the idle stretch: input, control, reference,
   // scale, output, each lane's slice and datapath gate, and each bank's gate. RTL only: the
   // probes come from tb/rfi_gate_probe.sv, which only tb/run.sh builds with the bench.
   function automatic void check_idle_gates();
     int expected;
-    expected = 4 + 2 * lanes + 16;
+    expected = 5 + 2 * lanes + 16;
     if (rfi_tb_pkg::gate_probes == 0) begin
       $display("idle clock-gate check not run: this build has no gate probe (tb/rfi_gate_probe.sv, RTL runs of tb/run.sh only)");
       return;
