// Directed smoke test of the whole block against the reference model
module rfi_canceller_smoke_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rfi_model_pkg::*;

  parameter int LANES = 4;

  localparam int ROWS = (16 + LANES - 1) / LANES;
  localparam int LATENCY = (LANES == 4) ? 25 : ((LANES == 3) ? 28 : 30);

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        in_valid = 1'b0;
  logic [95:0] in_data = '0;
  logic [11:0] in_tone = '0;
  logic        in_sym = 1'b0;
  logic        in_ready;
  logic        out_valid;
  logic [95:0] out_data;
  logic [11:0] out_tone;
  logic        out_sym;
  logic        out_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [15:0] scan_out;

  always #354ps clk = !clk;
  always #1250ps hclk = !hclk;

  rfi_canceller #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_tone       (in_tone),
    .in_sym        (in_sym),
    .in_ready      (in_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_tone      (out_tone),
    .out_sym       (out_sym),
    .out_ready     (out_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // AHB single transfers, driven and sampled on the falling edge so that no edge races
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    while (!ahb_hreadyout) @(negedge hclk);
    if (ahb_hresp) $error("AHB write to %h got ERROR", address);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    while (!ahb_hreadyout) @(negedge hclk);
    data = ahb_hrdata;
  endtask

  // Configuration as the model sees it
  config_t staged;
  config_t active;
  bit      commit_waiting;
  bit      commit_clear;

  task automatic commit(input bit clear);
    ahb_write(12'h00c, {28'd0, staged.step});
    ahb_write(12'h010, staged.init);
    ahb_write(12'h014, {16'd0, staged.inject_banks});
    ahb_write(12'h018, {17'd0, staged.inject_bits});
    for (int w = 0; w < 8; w++) begin
      ahb_write(12'h040 + 12'(8 * w), {4'd0, staged.windows[w].last, 4'd0, staged.windows[w].first});
      ahb_write(12'h044 + 12'(8 * w), {staged.windows[w].enable, 20'd0, staged.windows[w].base});
    end
    commit_waiting = 1'b1;
    commit_clear = clear;
    ahb_write(12'h008, {30'd0, clear, 1'b1});
  endtask

  function automatic void take_commit();
    active = staged;
    arm_injection(staged.inject_banks, staged.inject_bits);
    if (commit_clear) sweep(staged.init);
    commit_waiting = 1'b0;
  endfunction

  task automatic wait_commit_taken();
    logic [31:0] status;
    do ahb_read(12'h004, status); while (status[0]);
  endtask

  // Expected outputs, in order
  typedef struct {
    logic [11:0] tone;
    bit          sym;
    sample_t     y [16];
    longint      accepted;
  } expected_t;

  expected_t expected [$];
  longint    cycle = 0;
  int        errors = 0;
  int        tones_checked = 0;
  int        worst_latency = 0;
  int        best_latency = 1000;

  always @(posedge clk) cycle <= cycle + 1;

  // Stream ports are driven and sampled on the falling edge: a beat moves at the next
  // rising edge when valid and ready are both high there

  // Sending: the whole tone, beats back to back while in_ready stays high
  sample_t x [16];
  bit      discarding = 1'b0;
  longint  symbol_start = 0;

  task automatic send_tone(input logic [11:0] tone, input bit sym);
    expected_t e;
    bit        windowed;
    for (int l = 0; l < 16; l++) begin
      x[l].i = 12'($urandom);
      x[l].q = 12'($urandom);
    end
    for (int beat = 0; beat < 4; beat++) begin
      logic [95:0] data;
      for (int k = 0; k < 4; k++) begin
        data[24 * k +: 24] = x[4 * beat + k];
      end
      in_valid = 1'b1;
      in_tone = tone;
      in_sym = sym && (beat == 0);
      in_data = data;
      while (!in_ready) @(negedge clk);
      if (beat == 0) begin
        if (sym) discarding = 1'b0;
        if (sym && commit_waiting) take_commit();
        e.accepted = cycle;
        if (sym) symbol_start = cycle;
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_sym = 1'b0;
    if (!discarding) begin
      process_tone(active, tone, x, e.y, windowed);
      e.tone = tone;
      e.sym = sym;
      expected.push_back(e);
    end
  endtask

  // Checking
  int beat_of_tone = 0;

  bit random_ready = 1'b0;
  bit checking = 1'b1;

  always @(negedge clk) begin
    if (random_ready) out_ready = ($urandom_range(0, 3) != 0);
    else out_ready = 1'b1;
    if (checking && out_valid && out_ready) begin
      if (expected.size() == 0) begin
        $error("output beat with nothing expected");
        errors++;
      end else begin
        expected_t e;
        e = expected[0];
        if (beat_of_tone == 0) begin
          int latency;
          latency = int'(cycle - e.accepted);
          if (latency > worst_latency) worst_latency = latency;
          if (latency < best_latency) best_latency = latency;
        end
        if (out_tone != e.tone || out_sym != (e.sym && beat_of_tone == 0)) begin
          $error("tone %0d beat %0d: got tone %0d sym %0d", e.tone, beat_of_tone, out_tone, out_sym);
          errors++;
        end
        for (int k = 0; k < 4; k++) begin
          if (out_data[24 * k +: 24] !== e.y[4 * beat_of_tone + k]) begin
            $error("tone %0d line %0d: got %h expected %h", e.tone, 4 * beat_of_tone + k,
                   out_data[24 * k +: 24], e.y[4 * beat_of_tone + k]);
            errors++;
          end
        end
        if (beat_of_tone == 3) begin
          void'(expected.pop_front());
          tones_checked++;
          beat_of_tone = 0;
        end else begin
          beat_of_tone++;
        end
      end
    end
  end

  // First-offer latency, measured on tones that meet the bound's conditions
  task automatic send_symbol(input int first_tone, input int count, input bit gaps);
    for (int t = 0; t < count; t++) begin
      send_tone(12'(first_tone + t), t == 0);
      if (gaps && ($urandom_range(0, 3) == 0)) begin
        repeat ($urandom_range(1, 5)) @(negedge clk);
      end
    end
  endtask

  task automatic drain();
    int guard = 0;
    while (expected.size() != 0 && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (expected.size() != 0) begin
      $error("%0d tones never came out", expected.size());
      errors++;
    end
  endtask

  // Core reset alone: the source is stopped mid-tone and must be realigned by in_sym
  task automatic core_reset(input int length);
    rst_n = 1'b0;
    checking = 1'b0;
    expected.delete();
    beat_of_tone = 0;
    discarding = 1'b1;
    model_reset();
    active = '0;
    active.step = 4'd4;
    active.init = 32'h0000_2000;
    sweep(active.init);
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
  endtask

  // Edges of the unit clocks, counted while the block should be idle
  int idle_edges;
  bit counting = 1'b0;
  logic [LANES-1:0] lane_clocks;
  logic [15:0] bank_clocks;

  assign lane_clocks = dut.clk_slice | dut.clk_datapath;
  assign bank_clocks = dut.clk_bank;

  always @(posedge (dut.clk_input | dut.clk_control | dut.clk_reference | dut.clk_scale | dut.clk_output
                    | (|lane_clocks) | (|bank_clocks))) begin
    if (counting) idle_edges++;
  end

  task automatic check_counts();
    logic [31:0] value;
    ahb_read(12'h020, value);
    if (value[15:0] != 16'(ecc_corrected)) begin
      $error("ECC_CORR %0d, model %0d", value[15:0], ecc_corrected);
      errors++;
    end
    ahb_read(12'h024, value);
    if (value[15:0] != 16'(ecc_uncorrectable)) begin
      $error("ECC_UNCORR %0d, model %0d", value[15:0], ecc_uncorrectable);
      errors++;
    end
    $display("ECC counts: corrected %0d, uncorrectable %0d", ecc_corrected, ecc_uncorrectable);
  endtask

  // The core reset comes from its own process, at a chosen cycle in the middle of traffic
  longint reset_at = -1;

  initial begin
    forever begin
      @(negedge clk);
      if (cycle == reset_at) core_reset(16);
    end
  end

  initial begin
    model_reset();
    staged = '0;
    staged.step = 4'd4;
    staged.init = 32'h0000_2000;
    active = staged;
    sweep(staged.init);
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);

    // Windows 0 and 1, taken at once since no beat has come yet
    staged.windows[0] = '{enable: 1'b1, base: 11'd0, last: 12'd41, first: 12'd10};
    staged.windows[1] = '{enable: 1'b1, base: 11'd100, last: 12'd60, first: 12'd50};
    staged.step = 4'd2;
    commit(1'b0);
    wait_commit_taken();
    take_commit();
    repeat (2200) @(negedge clk);

    // Symbols at full rate, then with stalls on both sides
    for (int s = 0; s < 3; s++) send_symbol(0, 64, 1'b0);
    drain();
    $display("full rate: %0d tones, latency %0d to %0d (bound %0d)", tones_checked, best_latency, worst_latency, LATENCY);
    if (worst_latency != LATENCY || best_latency != LATENCY) begin
      $error("latency %0d to %0d, expected %0d", best_latency, worst_latency, LATENCY);
      errors++;
    end
    random_ready = 1'b1;
    for (int s = 0; s < 3; s++) send_symbol(0, 64, 1'b1);
    drain();
    random_ready = 1'b0;

    // Short symbols on the same addresses wait for each other's write-back
    for (int s = 0; s < 6; s++) send_symbol(10, 3, 1'b0);
    drain();

    // Overlapping windows: the lower window wins, and tones 102 and 104 share address 2
    staged.windows[2] = '{enable: 1'b1, base: 11'd0, last: 12'd103, first: 12'd100};
    staged.windows[3] = '{enable: 1'b1, base: 11'd0, last: 12'd107, first: 12'd102};
    commit(1'b0);
    repeat (50) @(negedge clk);
    for (int s = 0; s < 3; s++) send_symbol(98, 12, 1'b0);
    drain();

    // A commit with clear and an injection: every bank 3 and 7 word gets two flipped bits
    staged.init = {16'sd1200, -16'sd900};
    staged.inject_banks = 16'h0088;
    staged.inject_bits = {1'b1, 6'd5, 1'b0, 1'b1, 6'd20};
    commit(1'b1);
    repeat (50) @(negedge clk);
    send_symbol(0, 64, 1'b0);
    drain();
    staged.inject_banks = 16'h0001;
    staged.inject_bits = {1'b0, 6'd0, 1'b0, 1'b1, 6'd33};
    commit(1'b0);
    repeat (50) @(negedge clk);
    for (int s = 0; s < 2; s++) send_symbol(0, 64, 1'b0);
    drain();

    check_counts();

    // Initial coefficients of one half and more, so that every windowed tone is halved
    staged.init = {-16'sd20000, 16'sd17000};
    staged.inject_banks = 16'h0000;
    commit(1'b1);
    repeat (50) @(negedge clk);
    for (int s = 0; s < 3; s++) send_symbol(0, 64, 1'b0);
    drain();

    // Core reset in mid-traffic, then passed tones until windows are committed again
    reset_at = cycle + 150;
    send_symbol(0, 64, 1'b0);
    repeat (40) @(negedge clk);
    send_symbol(0, 64, 1'b0);
    drain();
    staged.windows[0] = '{enable: 1'b1, base: 11'd0, last: 12'd41, first: 12'd10};
    commit(1'b0);
    repeat (50) @(negedge clk);
    send_symbol(0, 64, 1'b0);
    drain();

    // Sustained symbol of 4,096 tones, 2,048 of them in windows, input always valid
    for (int w = 0; w < 8; w++) begin
      staged.windows[w] = '{enable: 1'b1, base: 11'(256 * w), last: 12'(512 * w + 255), first: 12'(512 * w)};
    end
    commit(1'b0);
    repeat (50) @(negedge clk);
    send_symbol(0, 4096, 1'b0);
    begin
      longint first_start;
      first_start = symbol_start;
      send_symbol(0, 16, 1'b0);
      $display("symbol of 4096 tones: %0d cycles, expected %0d", symbol_start - first_start, 2048 * ROWS + 2048 * 4);
      if (symbol_start - first_start != 2048 * ROWS + 2048 * 4) begin
        $error("symbol took %0d cycles", symbol_start - first_start);
        errors++;
      end
    end
    drain();

    // Idle: every unit clock stops, and in_ready waits high for the next tone
    repeat (200) @(negedge clk);
    idle_edges = 0;
    counting = 1'b1;
    repeat (1000) @(negedge clk);
    counting = 1'b0;
    $display("unit clock edges while idle: %0d, in_ready %b", idle_edges, in_ready);
    if (idle_edges != 0 || in_ready !== 1'b1) begin
      $error("block not idle");
      errors++;
    end

    check_counts();

    $display("%0d tones checked, %0d errors", tones_checked, errors);
    if (errors == 0) $display("SMOKE PASS");
    else $display("SMOKE FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $error("watchdog");
    $finish;
  end

endmodule
