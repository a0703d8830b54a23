// Commit against traffic with an uncorrectable word, at the block's ports
//
// A commit written in mid-symbol holds the input stage's gate open until its in_sym tone, but
// the active configuration must load only on the take: tone 5 reads an uncorrectable word in
// bank 0 and must still get the old initial coefficient. Seen failing with the take stuck at 1
// in the load of active_init: "tone 5 line 0: got 64b1fb expected 5f519b", BENCH FAIL.
`timescale 1ns/1ps

module rfi_commit_traffic_tb;

  import rfi_model_pkg::*;

  // Every input is set at time 0 by the main process, and the clocks start 0.1 ns later, as in
  // tb/rfi_canceller_tb.sv
  logic        clk;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;
  logic        in_valid;
  logic [95:0] in_data;
  logic [11:0] in_tone;
  logic        in_sym;
  logic        in_ready;
  logic        out_valid;
  logic [95:0] out_data;
  logic [11:0] out_tone;
  logic        out_sym;
  logic        out_ready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  // Clocks: clk at +period_ns (the sign-off adds it), hclk at 2.5 ns
  realtime clk_period;
  bit      clocks_set;

  initial begin : core_clock
    clk = 1'b0;
    wait (clocks_set);
    #0.1;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin : fabric_clock
    hclk = 1'b0;
    wait (clocks_set);
    #0.4;
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #1.25;
    end
  end

  rfi_canceller dut (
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

  int errors;

  function automatic void fail(string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  // AHB single transfers, driven and sampled on the falling edge of hclk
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
    if (ahb_hresp) fail($sformatf("AHB write to 0x%03h answered with ERROR", address));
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
    if (ahb_hresp) fail($sformatf("AHB read of 0x%03h answered with ERROR", address));
    data = ahb_hrdata;
  endtask

  // Configuration as the model sees it: staged, and active in the core
  config_t staged;
  config_t active;
  bit      commit_waiting;

  task automatic commit();
    ahb_write(12'h00c, {28'd0, staged.step});
    ahb_write(12'h010, staged.init);
    ahb_write(12'h014, {16'd0, staged.inject_banks});
    ahb_write(12'h018, {17'd0, staged.inject_bits});
    for (int w = 0; w < 8; w++) begin
      ahb_write(12'h040 + 12'(8 * w), {4'd0, staged.windows[w].last, 4'd0, staged.windows[w].first});
      ahb_write(12'h044 + 12'(8 * w), {staged.windows[w].enable, 20'd0, staged.windows[w].base});
    end
    commit_waiting = 1'b1;
    ahb_write(12'h008, 32'd1);
  endtask

  function automatic void take_commit();
    active = staged;
    arm_injection(staged.inject_banks, staged.inject_bits);
    commit_waiting = 1'b0;
  endfunction

  task automatic read_pending(output bit pending);
    logic [31:0] status;
    ahb_read(12'h004, status);
    pending = status[0];
  endtask

  task automatic wait_commit_taken();
    bit pending;
    int polls = 0;
    do begin
      read_pending(pending);
      polls++;
    end while (pending && polls < 2000);
    if (pending) fail("commit never taken");
  endtask

  // Expected outputs, in admission order
  typedef struct {
    logic [11:0] tone;
    bit          sym;
    sample_t     y [16];
  } expected_t;

  expected_t expected [$];
  int        tones_checked;
  int        beat_of_tone;

  // Stream ports are driven and sampled on the falling edge of clk: a beat moves at the next
  // rising edge when valid and ready are both high there. send_tone starts on a falling edge.
  task automatic send_tone(input logic [11:0] tone, input bit sym);
    expected_t e;
    sample_t   x [16];
    bit        windowed;
    for (int l = 0; l < 16; l++) begin
      x[l].i = 12'($urandom);
      x[l].q = 12'($urandom);
    end
    for (int beat = 0; beat < 4; beat++) begin
      logic [95:0] data;
      for (int k = 0; k < 4; k++) data[24 * k +: 24] = x[4 * beat + k];
      in_valid = 1'b1;
      in_tone = tone;
      in_sym = sym && (beat == 0);
      in_data = data;
      while (!in_ready) @(negedge clk);
      if (beat == 0 && sym && commit_waiting) take_commit();
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_sym = 1'b0;
    process_tone(active, tone, x, e.y, windowed);
    e.tone = tone;
    e.sym = sym;
    expected.push_back(e);
  endtask

  always @(negedge clk) begin
    if (out_valid && out_ready) begin
      if (expected.size() == 0) begin
        fail("output beat with nothing expected");
      end else begin
        expected_t e;
        e = expected[0];
        if (out_tone != e.tone || out_sym != (e.sym && beat_of_tone == 0))
          fail($sformatf("tone %0d beat %0d: got tone %0d sym %0d", e.tone, beat_of_tone, out_tone, out_sym));
        for (int k = 0; k < 4; k++) begin
          if (out_data[24 * k +: 24] !== e.y[4 * beat_of_tone + k])
            fail($sformatf("tone %0d line %0d: got %h expected %h", e.tone, 4 * beat_of_tone + k,
                           out_data[24 * k +: 24], e.y[4 * beat_of_tone + k]));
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

  task automatic drain();
    int guard = 0;
    while (expected.size() != 0 && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    if (expected.size() != 0) fail($sformatf("%0d tones never came out", expected.size()));
  endtask

  task automatic check_counts();
    logic [31:0] value;
    ahb_read(12'h020, value);
    if (value[15:0] != 16'(ecc_corrected)) fail($sformatf("ECC_CORR %0d, model %0d", value[15:0], ecc_corrected));
    ahb_read(12'h024, value);
    if (value[15:0] != 16'(ecc_uncorrectable)) fail($sformatf("ECC_UNCORR %0d, model %0d", value[15:0], ecc_uncorrectable));
    $display("ECC counts: corrected %0d, uncorrectable %0d", ecc_corrected, ecc_uncorrectable);
  endtask

  initial begin : main
    bit pending;
    int seed;

    errors = 0;
    tones_checked = 0;
    beat_of_tone = 0;
    commit_waiting = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_tone = '0;
    in_sym = 1'b0;
    out_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.709;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("commit against traffic, seed %0d, clk %0.3f ns", seed, clk_period);
    clocks_set = 1'b1;

    // Both resets; the core's reset sweep writes the reset value of the initial coefficient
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

    // 1. Commit A, taken at once when the reset sweep ends, since no beat has come yet
    staged.windows[0] = '{enable: 1'b1, base: 11'd0, last: 12'd63, first: 12'd0};
    staged.step = 4'd4;
    staged.init = {16'sd1200, -16'sd900};
    staged.inject_banks = 16'h0001;
    staged.inject_bits = {1'b1, 6'd5, 1'b0, 1'b1, 6'd20};
    commit();
    wait_commit_taken();
    take_commit();
    repeat (20) @(negedge clk);

    // 2. A symbol: tone 5 writes address 5 back, bank 0's word with two bits inverted
    send_tone(12'd5, 1'b1);
    send_tone(12'd6, 1'b0);
    send_tone(12'd7, 1'b0);
    drain();

    // 3. Commit B while the symbol goes on: it waits for the next in_sym tone
    staged.init = {-16'sd700, 16'sd1500};
    staged.step = 4'd2;
    staged.inject_banks = 16'h0000;
    staged.inject_bits = '0;
    staged.windows[1] = '{enable: 1'b1, base: 11'd200, last: 12'd131, first: 12'd100};
    commit();
    repeat (40) @(negedge clk);
    read_pending(pending);
    if (!pending) fail("commit B taken before any in_sym tone");
    @(negedge clk);

    // 4. The same symbol: tone 5 reads the uncorrectable word and takes A's initial
    // coefficient and step; tone 100 is outside A's windows and passes
    send_tone(12'd5, 1'b0);
    send_tone(12'd100, 1'b0);
    send_tone(12'd6, 1'b0);
    drain();
    read_pending(pending);
    if (!pending) fail("commit B taken before any in_sym tone");
    @(negedge clk);

    // 5. The next symbol takes B
    send_tone(12'd9, 1'b1);
    send_tone(12'd5, 1'b0);
    send_tone(12'd100, 1'b0);
    drain();
    wait_commit_taken();

    check_counts();
    if (ecc_uncorrectable != 1) fail($sformatf("model counts %0d uncorrectable words, the test needs 1", ecc_uncorrectable));

    // Idle again: in_ready waits high for the next tone
    repeat (100) @(negedge clk);
    if (in_ready !== 1'b1) fail("in_ready not high when idle");

    $display("%0d tones checked, %0d errors", tones_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
