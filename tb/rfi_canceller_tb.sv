`timescale 1ns/1ps

// Runs: workload R1 R12 S3, windows R9, backpressure R8, overlap R10, core_reset R5 R6 S2 S4, fabric_reset R4 R6,
// both_resets R5 R6 (also from a random start), commit R2 R7 S5, registers (map and bus rules), ecc R5, renorm R3 S1, stalls S3,
// and after ecc in its run, the count clear of COMMIT bit 2 V3 (count_clear, count_saturate)
//
// Every run also judges the commit timing of doc/interface.rst at the ports, so on the netlists too:
// in_ready around a commit taken at once, and STATUS[0] in every STATUS read after a commit (see
// commit_window_step and status_bound_check). The workload run judges every clock gate in its
// idle stretch (check_idle_gates) and counts the write gates' openings (check_write_gates) where
// tb/rfi_gate_probe.sv is built in: tb/run.sh and the sign-off's extra bench add it, and the
// design's own bench leaves it out, because the design check allows no bind there. Without
// probes the run prints that neither gate check was run.
module rfi_canceller_tb;

  import rfi_model_pkg::*;
  import rfi_tb_pkg::*;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        hclk;
  logic        hresetn;
  logic        in_valid;
  logic [95:0] in_data;
  logic [11:0] in_tone;
  logic        in_sym;
  wire         in_ready;
  wire         out_valid;
  wire  [95:0] out_data;
  wire  [11:0] out_tone;
  wire         out_sym;
  logic        out_ready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  // Another slave on the bus can hold hready low
  logic        other_slave_ready;

  assign ahb_hready = ahb_hreadyout & other_slave_ready;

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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Inputs change shortly after the clock edge, so the design and the
  // checks both see the values from before the edge.
  localparam realtime DRIVE_SKEW = 0.05;


  // Tone waiting for the source, which makes its samples
  typedef struct packed {
    int tone;
    bit sym;
    int kind;
    int idle_before;
    int inner_gap;
  } tone_request_t;

  // Tone record, from admission to the last output beat
  typedef struct packed {
    logic [11:0]  tone;
    logic         sym;
    logic         windowed;
    logic [383:0] x;
    logic [383:0] y;
    longint       accept_cycle;
    logic         contiguous;
    logic         no_claim;
    logic         claim;
    logic         offered;
    longint       offer_cycle;
    int           index;
  } tone_record_t;

  // Run control
  string           test_name;
  int unsigned     seed;
  int              errors = 0;
  int              error_prints = 0;
  longint          cycle = 0;
  realtime         last_clk_edge;
  bit              judge_core = 0;
  bit              judge_fabric = 0;
  bit              clocks_set = 0;
  realtime         clk_period;
  longint          clk_period_ps;    // the period as the clock process applies it, in ps
  realtime         hclk_period;
  realtime         clk_high;
  realtime         clk_low;
  realtime         hclk_phase;
  realtime         hclk_edge;
  realtime         core_reset_length;
  realtime         watchdog_ns;
  longint unsigned main_rng;
  longint unsigned ready_rng;
  int              lanes;
  int              rows;
  int              tone_cycles;
  int              nominal_latency;

  // Configuration as the bench expects it
  registers_t      staged;
  config_t         active_cfg;
  bit              pend_valid;
  config_t         held_cfg;
  bit              held_clear;
  bit              held_count_clear;
  config_t         pend_cfg;
  bit              pend_clear;
  bit              pend_count_clear;
  realtime         pend_arrival;
  realtime         commit_margin;

  // Source
  beat_t           drive_q [$];
  tone_request_t   tone_q [$];
  longint unsigned source_rng;
  longint unsigned idle_rng;
  bit              driver_busy;
  bit              presenting_sym;
  bit              hold_sym;
  realtime         sym_release;
  bit              contiguous_rule;

  // Sink
  int              ready_mode;
  int              ready_percent;
  int              stall_length;
  int              stall_every;

  // Input monitor
  int              in_beat;
  tone_record_t    in_rec;
  longint          last_beat_cycle;
  bit              discarding;
  int              beats_since_reset;
  int              tone_count;
  int              edges_in_reset;
  bit              latency_claim;

  // Output monitor and scoreboard
  tone_record_t    expect_q [$];
  int              out_beat;
  longint          last_out_transfer;
  longint          last_ready_low;
  int              ready_run;
  int              worst_latency;
  int              latency_tones;
  int              tones_checked;

  // Sweep length after a core reset
  bit              sweep_watch;
  longint          release_cycle;
  int              sweep_limit;

  // Accept log for the workload figures
  bit              log_accepts;
  longint          accept_log [$];
  realtime         accept_time_log [$];
  bit              windowed_log [$];

  // Tones whose outcome is decided after the fact
  bit              probe_mode;
  tone_record_t    probe_in [$];
  logic [108:0]    probe_out [$];

  // Bus monitor
  bit              bus_data_phase;
  bit              bus_error_first;
  logic            hresetn_sampled;

  // Commit timing (doc/interface.rst, Commit timing): how the commit written last by commit()
  // is taken, the clk edge on which the core acknowledges it, and the hclk edge on which
  // STATUS[0] clears (two values only when an hclk edge falls on the acknowledge edge)
  localparam int   CT_NONE  = 0;   // not followed: a reset, another COMMIT, or a beat in the window
  localparam int   CT_IDLE  = 1;   // taken at once, the core idle with in_ready high
  localparam int   CT_SWEEP = 2;   // taken at once, when the running sweep ends
  localparam int   CT_TONE  = 3;   // taken with the first in_sym tone admitted after it arrives
  int              ct_kind;
  bit              ct_clear;
  realtime         ct_written;
  int              ct_edges;
  longint          ct_first_edge;
  bit              ct_rose;
  int              ct_low;
  bit              ct_ack_known;
  realtime         ct_ack;
  realtime         ct_clear_first;
  realtime         ct_clear_last;
  realtime         prev_commit_written;
  realtime         last_commit_written;
  realtime         last_status_clear;
  realtime         last_reset_release;
  int              ct_windows_judged;
  int              ct_windows_skipped;
  int              ct_status_judged;
  int              ct_status_edge;
  logic [31:0]     bus_poll_mask;

  // ECC counts as the core holds them after each clk edge, judged in the count runs only. A
  // windowed tone's words are counted COUNT_DELAY edges after the edge that accepts its first
  // beat, unless it waits at the front (the in_sym tone of a clear sweep), whose words are held
  // until its first output beat. See count_edge and count_read_check.
  localparam int   COUNT_DELAY = 9;
  typedef struct {
    longint      due;
    int          index;
    int unsigned corrected;
    int unsigned uncorrectable;
  } count_step_t;
  bit              judge_counts;
  count_step_t     count_flight [$];
  count_step_t     count_held [$];
  int unsigned     core_corrected;
  int unsigned     core_uncorrectable;
  longint          count_clear_edge;
  longint          count_history_edge [256];
  int unsigned     count_history_corrected [256];
  int unsigned     count_history_uncorrectable [256];
  realtime         last_count_read_end;
  realtime         count_read_gap;
  int              count_reads_judged;
  int              count_reads_skipped;
  int              count_words_dropped;
  int              count_words_after_clear;
  longint          last_tone_accept;
  longint          last_count_clear;
  longint          last_sym_accept;
  longint          sym_spacing;
  int              align_read;
  longint          align_target;
  bit              bus_stop_on_okay;

  // Saved model state
  logic [38:0]     saved_bank [16][2048];
  logic [15:0]     saved_scale [2048];
  int unsigned     saved_corrected;
  int unsigned     saved_uncorrectable;
  logic [15:0]     saved_armed;
  logic [14:0]     saved_bits;
  config_t         saved_active;

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    errors++;
    if (error_prints < 40) begin
      $display("ERROR test=%s seed=%0d time=%0.3f ns cycle=%0d: %s", test_name, seed, $realtime, cycle, message);
      error_prints++;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic int unsigned rand32();
    return next_random(main_rng);
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  initial begin : core_clock
    clk = 1'b0;
    wait (clocks_set);
    #0.1;
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  initial begin : fabric_clock
    hclk = 1'b0;
    wait (clocks_set);
    #(hclk_phase);
    forever begin
      hclk = 1'b1;
      hclk_edge = $realtime;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      #(hclk_period / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // Configuration helpers

  function automatic config_t to_config(registers_t r);
    config_t c;
    c.step = r.step[3:0];
    c.init = coef_t'(r.init);
    c.inject_banks = r.inject_banks[15:0];
    c.inject_bits = r.inject_bits[14:0];
    for (int w = 0; w < 8; w++) begin
      c.windows[w].first = r.range[w][11:0];
      c.windows[w].last = r.range[w][27:16];
      c.windows[w].base = r.base[w][10:0];
      c.windows[w].enable = r.base[w][31];
    end
    return c;
  endfunction

  // take_edge is the clk edge that takes the commit, or -1 when outputs are compared after the fact
  function automatic void apply_commit(config_t c, bit clear, bit count_clear = 0, longint take_edge = -1);
    active_cfg = c;
    arm_injection(c.inject_banks, c.inject_bits);
    if (count_clear) count_clear_taken(take_edge);
    if (clear) sweep(c.init);
  endfunction

  function automatic void model_tone(config_t c, inout tone_record_t r);
    sample_t x [16];
    sample_t y [16];
    bit windowed;
    for (int l = 0; l < 16; l++) x[l] = r.x[24*l +: 24];
    process_tone(c, r.tone, x, y, windowed);
    for (int l = 0; l < 16; l++) r.y[24*l +: 24] = y[l];
    r.windowed = windowed;
  endfunction

  function automatic void save_model();
    saved_bank = rfi_model_pkg::bank_word;
    saved_scale = rfi_model_pkg::scale_word;
    saved_corrected = rfi_model_pkg::ecc_corrected;
    saved_uncorrectable = rfi_model_pkg::ecc_uncorrectable;
    saved_armed = rfi_model_pkg::armed_inject;
    saved_bits = rfi_model_pkg::inject_bits_armed;
    saved_active = active_cfg;
  endfunction

  function automatic void restore_model();
    rfi_model_pkg::bank_word = saved_bank;
    rfi_model_pkg::scale_word = saved_scale;
    rfi_model_pkg::ecc_corrected = saved_corrected;
    rfi_model_pkg::ecc_uncorrectable = saved_uncorrectable;
    rfi_model_pkg::armed_inject = saved_armed;
    rfi_model_pkg::inject_bits_armed = saved_bits;
    active_cfg = saved_active;
  endfunction

  // Core reset as the model sees it, at the release of rst_n
  function automatic void model_core_reset();
    expect_q.delete();
    in_beat = 0;
    out_beat = 0;
    discarding = 1;
    beats_since_reset = 0;
    model_reset();
    count_flight.delete();
    count_held.delete();
    core_corrected = 0;
    core_uncorrectable = 0;
    count_clear_edge = 0;
    active_cfg = to_config(reset_registers());
    sweep(active_cfg.init);
    release_cycle = cycle;
    sweep_watch = 1;
    sweep_limit = 2200;
  endfunction

  // ------------------------------------------------------------------
  // Source

  function automatic logic [95:0] idle_data();
    return {next_random(idle_rng), next_random(idle_rng), next_random(idle_rng)};
  endfunction

  initial begin : source
    beat_t beat;
    bit have;
    bit presenting;
    int idle;
    in_valid = 1'b0;
    in_data = '0;
    in_tone = '0;
    in_sym = 1'b0;
    have = 0;
    presenting = 0;
    idle = 0;
    wait (clocks_set);
    forever begin
      if (!have && drive_q.size() == 0 && tone_q.size() > 0) expand_tone(tone_q.pop_front());
      if (!have && drive_q.size() > 0) begin
        beat = drive_q.pop_front();
        have = 1;
        idle = beat.idle_before;
      end
      driver_busy = have;
      if (have && !presenting && idle == 0 && !(beat.sym && (hold_sym || $realtime < sym_release))) begin
        presenting = 1;
        presenting_sym = beat.sym;
      end
      if (presenting) begin
        in_valid <= #(DRIVE_SKEW) 1'b1;
        in_data <= #(DRIVE_SKEW) beat.data;
        in_tone <= #(DRIVE_SKEW) beat.tone;
        in_sym <= #(DRIVE_SKEW) beat.sym;
      end else begin
        // A source may leave anything on in_sym and the payload while in_valid is low
        in_valid <= #(DRIVE_SKEW) 1'b0;
        in_data <= #(DRIVE_SKEW) idle_data();
        in_tone <= #(DRIVE_SKEW) 12'(next_random(idle_rng));
        in_sym <= #(DRIVE_SKEW) next_random(idle_rng) % 2 == 0;
        if (have && idle > 0) idle--;
      end
      @(posedge clk);
      if (presenting && in_ready === 1'b1) begin
        presenting = 0;
        presenting_sym = 0;
        have = 0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Sink

  initial begin : sink
    int stall_left;
    int beats_seen;
    out_ready = 1'b1;
    stall_left = 0;
    beats_seen = 0;
    wait (clocks_set);
    forever begin
      @(posedge clk);
      if (out_valid === 1'b1 && out_ready === 1'b1) beats_seen++;
      case (ready_mode)
        1: begin
          if (stall_left > 0) stall_left--;
          else if (int'(next_random(ready_rng) % 100) >= ready_percent) stall_left = 1 + int'(next_random(ready_rng) % 6);
        end
        2: begin
          if (stall_left > 0) stall_left--;
          else if (out_valid === 1'b1 && out_ready === 1'b1 && beats_seen % 4 == 1 && (beats_seen / 4) % stall_every == 0)
            stall_left = stall_length;
        end
        3: begin
          if (stall_left > 0) stall_left--;
          else if (out_valid === 1'b1 && out_ready === 1'b1 && beats_seen % 4 == 1 && int'(next_random(ready_rng) % 100) < 20)
            stall_left = 1 + int'(next_random(ready_rng) % 8);
        end
        default: stall_left = 0;
      endcase
      out_ready <= #(DRIVE_SKEW) (stall_left == 0);
    end
  end

  // ------------------------------------------------------------------
  // Stream monitors

  // The handshake outputs change only on a clk edge, also when rst_n moves
  always @(in_ready or out_valid) begin
    if (judge_core && $realtime != last_clk_edge)
      fail($sformatf("in_ready or out_valid changed between clk edges (in_ready %b out_valid %b)", in_ready, out_valid));
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    last_clk_edge = $realtime;
    if (rst_n === 1'b0) edges_in_reset++;
    else edges_in_reset = 0;
    if (judge_core) begin
      if ($isunknown({in_ready, out_valid}))
        fail($sformatf("handshake output unknown after reset (in_ready %b out_valid %b)", in_ready, out_valid));
      if (out_valid === 1'b1 && $isunknown({out_data, out_tone, out_sym}))
        fail("out_valid high with unknown data, tone or symbol flag");
      if (edges_in_reset >= 4 && (in_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("handshake output high %0d edges into the core reset", edges_in_reset));
      if (sweep_watch && in_ready === 1'b1) begin
        sweep_watch = 0;
        if (cycle - release_cycle < 2048 || cycle - release_cycle > sweep_limit)
          fail($sformatf("sweep after the core reset took %0d cycles", cycle - release_cycle));
      end
      monitor_input();
      monitor_output();
      commit_window_step();
      count_edge();
    end
    if (out_ready !== 1'b1) begin
      last_ready_low = cycle;
      ready_run = 0;
    end else begin
      ready_run++;
    end
  end

  function automatic void monitor_input();
    bit accepted;
    accepted = (in_valid === 1'b1 && in_ready === 1'b1);

    // Tone-level handshake rules
    if (in_beat > 0 && !discarding && edges_in_reset == 0) begin
      if (in_ready !== 1'b1) fail($sformatf("in_ready low inside tone %0d after beat %0d", in_rec.tone, in_beat - 1));
      if (contiguous_rule && in_valid !== 1'b1) fail($sformatf("source left a gap inside tone %0d", in_rec.tone));
    end
    if (!accepted) return;

    beats_since_reset++;
    if (discarding) begin
      if (in_sym !== 1'b1) return;
      discarding = 0;
    end

    if (in_beat == 0) begin
      in_rec = '0;
      in_rec.tone = in_tone;
      in_rec.sym = in_sym;
      in_rec.accept_cycle = cycle;
      in_rec.contiguous = 1;
      if (in_sym === 1'b1) begin
        last_sym_accept = cycle;
        sym_spacing = cycle - last_tone_accept;
      end
      last_tone_accept = cycle;
      if (in_sym === 1'b1 && pend_valid && !probe_mode && $realtime >= pend_arrival) begin
        apply_commit(pend_cfg, pend_clear, pend_count_clear, cycle);
        in_rec.no_claim = pend_clear;
        pend_valid = 0;
        // The core takes it on this edge and acknowledges on the next
        if (ct_kind == CT_TONE && !ct_ack_known) commit_acknowledged($realtime + real'(clk_period_ps) / 1000.0);
      end
    end else begin
      if (cycle != last_beat_cycle + 1) in_rec.contiguous = 0;
      if (in_tone !== in_rec.tone) fail($sformatf("source changed the tone index inside tone %0d", in_rec.tone));
    end
    last_beat_cycle = cycle;
    in_rec.x[96*in_beat +: 96] = in_data;
    in_beat++;
    if (in_beat == 4) begin
      in_beat = 0;
      finish_tone();
    end
  endfunction

  function automatic void finish_tone();
    tone_record_t r;
    int unsigned corrected;
    int unsigned uncorrectable;
    r = in_rec;
    r.index = tone_count;
    tone_count++;
    if (probe_mode) begin
      probe_in.push_back(r);
      return;
    end
    corrected = rfi_model_pkg::ecc_corrected;
    uncorrectable = rfi_model_pkg::ecc_uncorrectable;
    rfi_model_pkg::ecc_corrected = 0;
    rfi_model_pkg::ecc_uncorrectable = 0;
    model_tone(active_cfg, r);
    count_tone(r, rfi_model_pkg::ecc_corrected, rfi_model_pkg::ecc_uncorrectable);
    rfi_model_pkg::ecc_corrected = count_add(corrected, rfi_model_pkg::ecc_corrected);
    rfi_model_pkg::ecc_uncorrectable = count_add(uncorrectable, rfi_model_pkg::ecc_uncorrectable);
    r.claim = latency_claim && r.contiguous && !r.no_claim;
    expect_q.push_back(r);
    if (log_accepts) begin
      accept_log.push_back(r.accept_cycle);
      accept_time_log.push_back($realtime);
      windowed_log.push_back(r.windowed);
    end
  endfunction

  function automatic void monitor_output();
    tone_record_t r;
    int latency;
    logic [95:0] expected;
    bit expected_sym;

    // At four lanes a tone's beats leave back to back while out_ready is high
    if (lanes == 4 && out_beat > 0 && last_out_transfer == cycle - 1 && ready_run >= 4 && edges_in_reset == 0 &&
        out_valid !== 1'b1)
      fail($sformatf("gap inside output tone %0d at four lanes", expect_q.size() > 0 ? expect_q[0].tone : 0));

    if (out_valid !== 1'b1) return;

    if (probe_mode) begin
      if (out_ready === 1'b1) probe_out.push_back({out_sym, out_tone, out_data});
      return;
    end

    if (expect_q.size() == 0) begin
      if (out_ready === 1'b1) fail($sformatf("output beat of tone %0d with no tone outstanding", out_tone));
      return;
    end

    // Latency of the first beat offered
    if (out_beat == 0 && !expect_q[0].offered) begin
      count_tone_left(expect_q[0].index);
      expect_q[0].offered = 1;
      expect_q[0].offer_cycle = cycle;
      latency = int'(cycle - expect_q[0].accept_cycle);
      if (expect_q[0].claim && last_ready_low < expect_q[0].accept_cycle) begin
        // The hold raised by out_ready low in the cycle before the first beat is not yet
        // known to the admission decision, so such a tone may leave one cycle later
        latency_tones++;
        if (latency > worst_latency) worst_latency = latency;
        if (!(latency == nominal_latency ||
              (latency == nominal_latency + 1 && last_ready_low + 1 == expect_q[0].accept_cycle)) || latency > 32)
          fail($sformatf("tone %0d (admission %0d, %s) latency %0d cycles, expected %0d; out_ready last low %0d cycles before its first beat",
                         expect_q[0].tone, expect_q[0].index, expect_q[0].windowed ? "windowed" : "passed",
                         latency, nominal_latency, expect_q[0].accept_cycle - last_ready_low));
      end
    end

    if (out_ready !== 1'b1) return;

    // Beat against the model
    r = expect_q[0];
    expected = r.y[96*out_beat +: 96];
    expected_sym = r.sym && out_beat == 0;
    if (out_tone !== r.tone || out_sym !== expected_sym) begin
      fail($sformatf("admission %0d beat %0d: tone %0d sym %b expected, tone %0d sym %b seen",
                     r.index, out_beat, r.tone, expected_sym, out_tone, out_sym));
    end else if (out_data !== expected) begin
      for (int k = 0; k < 4; k++) begin
        sample_t e;
        sample_t g;
        e = expected[24*k +: 24];
        g = out_data[24*k +: 24];
        if (e !== g) begin
          fail($sformatf("tone %0d (admission %0d, %s) line %0d: expected I %0d Q %0d, got I %0d Q %0d",
                         r.tone, r.index, r.windowed ? "windowed" : "passed", 4*out_beat + k,
                         e.i, e.q, g.i, g.q));
          break;
        end
      end
    end
    last_out_transfer = cycle;
    out_beat++;
    if (out_beat == 4) begin
      out_beat = 0;
      void'(expect_q.pop_front());
      tones_checked++;
    end
  endfunction

  // ------------------------------------------------------------------
  // Commit timing (doc/interface.rst, Commit timing)
  //
  // Judged at the ports, so also on the netlists:
  // - a commit taken at once with the core idle drops in_ready on the sixth clk edge after the
  //   hclk edge that ends COMMIT's data phase, for one cycle, or through the sweep of a clear;
  // - a commit taken at once when a sweep ends leaves in_ready high for exactly two cycles;
  // - the core acknowledges on that falling edge of in_ready, or on the clk edge after the one
  //   that accepts the first beat of the in_sym tone that takes the commit;
  // - STATUS[0] reads 1 in every read whose address phase is taken on or before the second hclk
  //   edge after the acknowledge, and 0 in every later read.
  // A window is not judged when the source offers a beat in it, or a reset or another COMMIT
  // comes first.

  function automatic void commit_acknowledged(realtime ack);
    longint a;
    longint phase;
    longint period;
    longint k;
    longint edge_ps;
    a = longint'(ack * 1000.0);
    phase = longint'(hclk_phase * 1000.0);
    period = longint'(hclk_period * 1000.0);
    k = (a <= phase) ? 0 : (a - phase + period - 1) / period;
    edge_ps = phase + k * period;
    // The first hclk edge after the acknowledge fills the first synchronizer stage, the next
    // one the second, which clears the pending flag. An hclk edge on the acknowledge edge
    // itself may take it or not.
    ct_ack_known = 1;
    ct_ack = ack;
    ct_clear_first = real'(edge_ps + period) / 1000.0;
    ct_clear_last = real'(edge_ps + ((edge_ps == a) ? 2 : 1) * period) / 1000.0;
  endfunction

  function automatic void commit_timing_start(realtime written, bit clear, bit refused);
    ct_kind = CT_NONE;
    ct_ack_known = 0;
    ct_clear = clear;
    ct_written = written;
    ct_edges = 0;
    ct_first_edge = 0;
    ct_rose = 0;
    ct_low = 0;
    // A commit written while a reset is under way, or while the previous handshake may still
    // be returning to idle (the request then waits for it), is not followed
    if (refused || rst_n !== 1'b1 || hresetn !== 1'b1 || reset_requested != reset_finished ||
        last_status_clear < prev_commit_written || written - last_status_clear < 8.0 * hclk_period ||
        written - last_reset_release < 8.0 * hclk_period) begin
      ct_windows_skipped++;
      return;
    end
    if (beats_since_reset != 0) begin
      ct_kind = CT_TONE;
    end else if (in_ready === 1'b1) begin
      // A clk edge on the hclk edge itself may or may not take the request. Clk edges are at
      // 100 ps and then every period.
      if ((longint'(written * 1000.0) - 100) % clk_period_ps == 0) begin
        ct_windows_skipped++;
        return;
      end
      ct_first_edge = 100 + ((longint'(written * 1000.0) - 100) / clk_period_ps + 1) * clk_period_ps;
      ct_kind = CT_IDLE;
    end else begin
      ct_kind = CT_SWEEP;
    end
  endfunction

  // Called on every clk edge; in_ready and in_valid are the values of the cycle that ends, so
  // the value seen on edge n was set on edge n - 1. Edges are counted from times, because
  // commit() learns the COMMIT's last edge a little after it.
  function automatic void commit_window_step();
    longint now;
    longint n;
    realtime edge_time;
    // $realtime goes through a variable: inside an integer cast Verilator reads it as $time
    edge_time = $realtime;
    now = longint'(edge_time * 1000.0);
    if (ct_kind != CT_IDLE && ct_kind != CT_SWEEP) return;
    if (!ct_ack_known) begin
      if (ct_kind == CT_IDLE && now <= longint'(ct_written * 1000.0)) return;
      if (in_valid === 1'b1 || beats_since_reset != 0) begin
        // A beat offered before the take may be accepted first: not judged
        ct_kind = CT_NONE;
        ct_windows_skipped++;
        return;
      end
      if (ct_kind == CT_IDLE) begin
        // Edge 1 is the first clk edge after the COMMIT's last hclk edge
        n = (now - ct_first_edge) / clk_period_ps + 1;
        if (n <= 6) begin
          if (in_ready !== 1'b1)
            fail($sformatf("commit taken at once: in_ready low before clk edge %0d after the COMMIT at %0.3f ns, before the take",
                           n, ct_written));
          return;
        end
        if (in_ready !== 1'b0)
          fail($sformatf("commit taken at once: in_ready not low after the sixth clk edge after the COMMIT at %0.3f ns",
                         ct_written));
      end else begin
        if (!ct_rose) begin
          if (in_ready === 1'b1) begin
            // in_ready rose on the previous edge, as the sweep ended
            ct_rose = 1;
            ct_first_edge = now - clk_period_ps;
          end else if (++ct_low > 20000) begin
            fail($sformatf("in_ready low for 20000 cycles after the COMMIT at %0.3f ns, written during a sweep", ct_written));
            ct_kind = CT_NONE;
          end
          return;
        end
        n = (now - ct_first_edge) / clk_period_ps;
        if (n <= 2) begin
          if (in_ready !== 1'b1)
            fail($sformatf("commit taken at the end of a sweep: in_ready high for one cycle only (COMMIT at %0.3f ns)", ct_written));
          return;
        end
        if (in_ready !== 1'b0)
          fail($sformatf("commit taken at the end of a sweep: in_ready high for more than two cycles (COMMIT at %0.3f ns)",
                         ct_written));
      end
      commit_acknowledged($realtime - real'(clk_period_ps) / 1000.0);
      ct_windows_judged++;
      ct_low = 0;
      ct_edges = 1;
      return;
    end
    // After the acknowledge: low for one cycle, or through the sweep of a clear
    if (ct_edges <= 0) return;
    ct_edges++;
    if (ct_edges == 2) begin
      if (!ct_clear) begin
        if (in_ready !== 1'b1)
          fail($sformatf("in_ready low for more than one cycle after a commit taken at once without clear (COMMIT at %0.3f ns)",
                         ct_written));
        ct_edges = -1;
      end else if (in_ready !== 1'b0) begin
        fail($sformatf("in_ready high again right after a commit with clear was taken (COMMIT at %0.3f ns)", ct_written));
        ct_edges = -1;
      end
    end else if (in_ready === 1'b1) begin
      if (ct_low < 2048)
        fail($sformatf("in_ready low for only %0d cycles for the sweep of a commit with clear (COMMIT at %0.3f ns)",
                       ct_low + 2, ct_written));
      ct_edges = -1;
    end else begin
      ct_low++;
    end
  endfunction

  // Every STATUS read in its format, and bit 0 against the commit timing
  function automatic void status_bound_check(realtime sampled, logic [31:0] status);
    longint s;
    if (status[31:3] !== 0) fail($sformatf("STATUS unused bits set: 0x%08h", status));
    if (status[0] === 1'b0 && sampled > last_status_clear) last_status_clear = sampled;
    if (ct_kind == CT_NONE || sampled < ct_written) return;
    ct_status_judged++;
    if (!ct_ack_known) begin
      if (status[0] !== 1'b1)
        fail($sformatf("STATUS[0] clear in the read taken at %0.3f ns, before the core took the COMMIT written at %0.3f ns",
                       sampled, ct_written));
      return;
    end
    s = longint'(sampled * 1000.0);
    if (s <= longint'(ct_clear_first * 1000.0)) begin
      if (status[0] !== 1'b1)
        fail($sformatf("STATUS[0] clear in the read taken at %0.3f ns, before the second hclk edge (%0.3f ns) after the acknowledge (%0.3f ns)",
                       sampled, ct_clear_first, ct_ack));
    end else if (s > longint'(ct_clear_last * 1000.0)) begin
      if (s <= longint'((ct_clear_last + hclk_period) * 1000.0)) ct_status_edge++;
      if (status[0] !== 1'b0)
        fail($sformatf("STATUS[0] still set in the read taken at %0.3f ns, after the second hclk edge (%0.3f ns) after the acknowledge (%0.3f ns)",
                       sampled, ct_clear_last, ct_ack));
    end
  endfunction

  // ------------------------------------------------------------------
  // ECC counts, edge by edge

  function automatic void count_tone(tone_record_t r, int unsigned corrected, int unsigned uncorrectable);
    count_step_t step;
    if (corrected == 0 && uncorrectable == 0) return;
    step.due = r.accept_cycle + COUNT_DELAY;
    step.index = r.index;
    step.corrected = corrected;
    step.uncorrectable = uncorrectable;
    if (r.no_claim) count_held.push_back(step);
    else count_flight.push_back(step);
  endfunction

  // A tone that waited at the front has been counted by the time its first beat is offered
  function automatic void count_tone_left(int index);
    for (int i = 0; i < count_held.size(); i++) begin
      if (count_held[i].index == index) begin
        core_corrected = count_add(core_corrected, count_held[i].corrected);
        core_uncorrectable = count_add(core_uncorrectable, count_held[i].uncorrectable);
        count_held.delete(i);
        return;
      end
    end
  endfunction

  // The clear lands on the edge after the take and wins over words due on that edge, so the
  // counts end up with only the words that land later
  function automatic void count_clear_taken(longint take_edge);
    int unsigned corrected;
    int unsigned uncorrectable;
    corrected = 0;
    uncorrectable = 0;
    if (take_edge >= 0) begin
      count_clear_edge = take_edge + 1;
      foreach (count_flight[i]) begin
        if (count_flight[i].due > count_clear_edge) begin
          corrected = count_add(corrected, count_flight[i].corrected);
          uncorrectable = count_add(uncorrectable, count_flight[i].uncorrectable);
        end
      end
      foreach (count_held[i]) begin
        corrected = count_add(corrected, count_held[i].corrected);
        uncorrectable = count_add(uncorrectable, count_held[i].uncorrectable);
      end
    end
    rfi_model_pkg::ecc_corrected = corrected;
    rfi_model_pkg::ecc_uncorrectable = uncorrectable;
  endfunction

  function automatic void count_edge();
    int slot;
    if (count_clear_edge == cycle) begin
      core_corrected = 0;
      core_uncorrectable = 0;
      count_clear_edge = 0;
      while (count_flight.size() > 0 && count_flight[0].due == cycle) begin
        count_words_dropped += count_flight[0].corrected + count_flight[0].uncorrectable;
        void'(count_flight.pop_front());
      end
      last_count_clear = cycle;
    end
    while (count_flight.size() > 0 && count_flight[0].due <= cycle) begin
      if (judge_counts && count_flight[0].due < cycle)
        fail($sformatf("bench: words of admission %0d due on clk edge %0d were not counted", count_flight[0].index, count_flight[0].due));
      if (count_flight[0].due == last_count_clear + 1)
        count_words_after_clear += count_flight[0].corrected + count_flight[0].uncorrectable;
      core_corrected = count_add(core_corrected, count_flight[0].corrected);
      core_uncorrectable = count_add(core_uncorrectable, count_flight[0].uncorrectable);
      void'(count_flight.pop_front());
    end
    slot = int'(cycle % 256);
    count_history_edge[slot] = cycle;
    count_history_corrected[slot] = core_corrected;
    count_history_uncorrectable[slot] = core_uncorrectable;
  endfunction

  // A count read raises its request on the hclk edge that takes its address phase. The
  // request crosses three synchronizer stages, and the core loads the snapshot on the next clk
  // edge, the fourth after that hclk edge, so it returns the counts left by the third. A clk
  // edge on the hclk edge itself may take the request or not.
  function automatic void count_read_check(realtime sampled, logic [11:0] addr, logic [31:0] data);
    longint offset;
    longint first;
    int options;
    bit matched;
    int unsigned expected [2];
    if (!judge_counts) return;
    if (probe_mode || count_held.size() > 0 || rst_n !== 1'b1 || hresetn !== 1'b1 ||
        reset_requested != reset_finished || sampled - last_reset_release < 8.0 * hclk_period ||
        count_read_gap < 8.0 * hclk_period) begin
      count_reads_skipped++;
      return;
    end
    offset = longint'(sampled * 1000.0) - 100;
    first = offset / clk_period_ps + 2;
    options = (offset % clk_period_ps == 0) ? 2 : 1;
    matched = 0;
    for (int o = 0; o < options; o++) begin
      longint third;
      int slot;
      third = first + 2 - o;
      slot = int'(third % 256);
      if (count_history_edge[slot] != third || third > cycle) begin
        count_reads_skipped++;
        return;
      end
      expected[o] = (addr == REG_ECC_CORR) ? count_history_corrected[slot] : count_history_uncorrectable[slot];
      if (data === 32'(expected[o])) matched = 1;
    end
    count_reads_judged++;
    if (!matched)
      fail($sformatf("%s read with its address phase at %0.3f ns returned %0d, expected %0d from the snapshot on clk edge %0d",
                     addr == REG_ECC_CORR ? "ECC_CORR" : "ECC_UNCORR", sampled, data, expected[0], first + 3));
  endfunction

  // The hclk edge that takes a count read's address phase lines up the next in_sym beat with
  // the snapshot (align_read 1: accepted on the edge before it, so the clear lands on it; 2: one
  // edge earlier)
  always @(posedge hclk) begin
    if (align_read != 0 && ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b0 &&
        (ahb_haddr == REG_ECC_CORR || ahb_haddr == REG_ECC_UNCORR)) begin
      if ($realtime == last_clk_edge) fail("bench: count read lined up on a clk edge");
      align_target = cycle + 4 - align_read;
      sym_release = last_clk_edge + real'((align_target - 1 - cycle) * clk_period_ps) / 1000.0 - 0.2;
      hold_sym = 0;
      align_read = 0;
    end
  end

  function automatic bit on_clk_edge(realtime t);
    return (longint'(t * 1000.0) - 100) % clk_period_ps == 0;
  endfunction

  // A reset ends the timing that the bench follows
  always @(negedge rst_n or negedge hresetn) ct_kind = CT_NONE;
  always @(posedge rst_n or posedge hresetn) last_reset_release = $realtime;

  // ------------------------------------------------------------------
  // Bus monitor

  always @(posedge hclk) begin
    if (judge_fabric) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("hreadyout or hresp unknown (%b %b)", ahb_hreadyout, ahb_hresp));
      if (hresetn_sampled === 1'b0) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("bus outputs not at their reset values during hresetn");
        bus_error_first = 0;
      end else begin
        if (bus_error_first && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1))
          fail("ERROR response without its second cycle");
        if (!bus_error_first && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
          fail("ERROR second cycle without the first");
        if (!bus_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail("wait state or ERROR with no transfer in its data phase");
        bus_error_first = (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0);
      end
    end
    if (bus_data_phase && ahb_hreadyout === 1'b1) bus_data_phase = 0;
    if (ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1) bus_data_phase = 1;
    if (hresetn !== 1'b1) bus_data_phase = 0;
    hresetn_sampled = hresetn;
  end

  // ------------------------------------------------------------------
  // Bus master

  // Pipelined transfers, the next address phase overlapping the current data phase.
  // A transfer that meets hresetn is abandoned, as the master would be reset too.
  task automatic bus_execute(inout transfer_t t [$]);
    int issue;
    int data;
    int waits;
    bit first_error;
    int limit;
    bit poll_met;
    realtime edge_time;
    // Drive at once unless the next hclk edge is too close for the skewed drive to land before it
    if ($realtime - hclk_edge > hclk_period - 0.2) @(posedge hclk);
    issue = 0;
    data = -1;
    waits = 0;
    first_error = 0;
    limit = t.size();
    poll_met = 0;
    forever begin
      if (issue < limit) begin
        ahb_hsel <= #(DRIVE_SKEW) 1'b1;
        ahb_haddr <= #(DRIVE_SKEW) t[issue].addr;
        ahb_htrans <= #(DRIVE_SKEW) t[issue].trans;
        ahb_hwrite <= #(DRIVE_SKEW) t[issue].write;
        ahb_hsize <= #(DRIVE_SKEW) t[issue].size;
      end else begin
        ahb_hsel <= #(DRIVE_SKEW) 1'b0;
        ahb_htrans <= #(DRIVE_SKEW) HTRANS_IDLE;
        ahb_hwrite <= #(DRIVE_SKEW) 1'b0;
      end
      if (data < 0 && issue >= limit) break;
      @(posedge hclk);
      // Kept before the skewed drives below, which Verilator runs as delays of this process
      edge_time = $realtime;
      if (hresetn !== 1'b1) begin
        if (data >= 0) t[data].error = 1;
        last_count_read_end = edge_time;
        data = -1;
        issue = limit;
        continue;
      end
      if (data >= 0) begin
        if (ahb_hreadyout !== 1'b1) begin
          // The first cycle of an ERROR response is not a wait state
          if (ahb_hresp === 1'b1) first_error = 1;
          else t[data].waits++;
          if (t[data].waits > 200) begin
            fail($sformatf("transfer at 0x%03h held for 200 cycles", t[data].addr));
            data = -1;
            issue = limit;
          end
          continue;
        end
        t[data].error = (ahb_hresp === 1'b1);
        t[data].rdata = ahb_hrdata;
        t[data].completed = edge_time;
        if (!t[data].write && (t[data].addr[11:2] == REG_ECC_CORR[11:2] || t[data].addr[11:2] == REG_ECC_UNCORR[11:2]))
          last_count_read_end = edge_time;
        if (first_error && ahb_hresp !== 1'b1) fail("ERROR response without its second cycle");
        first_error = 0;
        // Any COMMIT that starts a commit ends the timing followed for the one before
        if (t[data].write && t[data].addr == REG_COMMIT && t[data].size == 3'd2 && t[data].wdata[0] && !t[data].error) begin
          prev_commit_written = last_commit_written;
          last_commit_written = edge_time;
          ct_kind = CT_NONE;
        end
        // A STATUS poll stops issuing once a read shows the awaited bits clear
        if (bus_poll_mask != 0 && !t[data].error && (t[data].rdata & bus_poll_mask) == 0) poll_met = 1;
        if (bus_stop_on_okay && t[data].write && !t[data].error) poll_met = 1;
        data = -1;
      end
      if (ahb_hready === 1'b1 && issue < limit) begin
        if (t[issue].trans[1]) begin
          data = issue;
          ahb_hwdata <= #(DRIVE_SKEW) t[issue].write ? t[issue].wdata : 32'hDEAD_BEEF;
        end
        t[issue].sampled = edge_time;
        count_read_gap = edge_time - last_count_read_end;
        issue++;
      end
      if (poll_met) limit = issue;
    end
    if (poll_met) t = t[0:limit-1];
  endtask

  // One process drives the bus, so the long transfer loop is built once;
  // callers hand it a batch and wait for it to finish.
  transfer_t bus_batch [$];
  int bus_requested = 0;
  int bus_finished = 0;

  initial begin : bus_driver
    forever begin
      wait (bus_requested != bus_finished);
      bus_execute(bus_batch);
      bus_finished = bus_requested;
    end
  end

  task automatic bus_run(inout transfer_t t [$]);
    bus_batch = t;
    bus_requested++;
    wait (bus_finished == bus_requested);
    t = bus_batch;
  endtask

  // One process serves single transfers and register accesses, so the
  // transfer loop and the response checks are built once.
  bit access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [2:0] access_size;
  bit access_check;
  bit access_expect_error;
  logic [31:0] access_rdata;
  bit access_error;
  int access_waits;
  realtime access_sampled;
  realtime access_completed;
  int access_requested = 0;
  int access_finished = 0;

  initial begin : register_access
    transfer_t t [$];
    forever begin
      wait (access_requested != access_finished);
      t.delete();
      t.push_back(make_transfer(access_write, access_addr, access_wdata, access_size));
      bus_execute(t);
      access_rdata = t[0].rdata;
      access_error = t[0].error;
      access_waits = t[0].waits;
      access_sampled = t[0].sampled;
      access_completed = t[0].completed;
      if (access_check) check_access();
      access_finished = access_requested;
    end
  end

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        input logic [2:0] size, input bit check, input bit expect_error);
    wait (access_requested == access_finished);
    access_write = write;
    access_addr = addr;
    access_wdata = wdata;
    access_size = size;
    access_check = check;
    access_expect_error = expect_error;
    access_requested++;
    wait (access_finished == access_requested);
  endtask

  task automatic bus_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits,
                              input logic [2:0] size = 3'd2);
    access(write, addr, wdata, size, 0, 0);
    rdata = access_rdata;
    error = access_error;
    waits = access_waits;
  endtask

  function automatic bit is_staged(logic [11:0] addr);
    return addr == REG_STEP || addr == REG_INIT_COEF || addr == REG_INJECT_BANKS || addr == REG_INJECT_BITS ||
           (addr >= REG_WIN_RANGE && addr < 12'h080 && addr[1:0] == 0);
  endfunction

  function automatic void update_staged(logic [11:0] addr, logic [31:0] data);
    case (addr)
      REG_STEP:         staged.step = data & STEP_MASK;
      REG_INIT_COEF:    staged.init = data & INIT_MASK;
      REG_INJECT_BANKS: staged.inject_banks = data & BANKS_MASK;
      REG_INJECT_BITS:  staged.inject_bits = data & BITS_MASK;
      default: begin
        if (addr >= REG_WIN_RANGE && addr < 12'h080) begin
          if (addr[2]) staged.base[(addr - 12'h040) >> 3] = data & BASE_MASK;
          else staged.range[(addr - 12'h040) >> 3] = data & RANGE_MASK;
        end
      end
    endcase
  endfunction

  function automatic logic [31:0] staged_value(logic [11:0] addr);
    case (addr)
      REG_STEP:         return staged.step;
      REG_INIT_COEF:    return staged.init;
      REG_INJECT_BANKS: return staged.inject_banks;
      REG_INJECT_BITS:  return staged.inject_bits;
      REG_COMMIT:       return 0;
      default: begin
        if (addr[2]) return staged.base[(addr - 12'h040) >> 3];
        return staged.range[(addr - 12'h040) >> 3];
      end
    endcase
  endfunction

  function automatic void check_access();
    if (access_write) begin
      if (access_error != access_expect_error)
        fail($sformatf("write 0x%08h to 0x%03h: %s response, expected %s", access_wdata, access_addr,
                       access_error ? "ERROR" : "OKAY", access_expect_error ? "ERROR" : "OKAY"));
      if (access_waits != 0) fail($sformatf("write to 0x%03h took %0d wait states", access_addr, access_waits));
      if (!access_error && is_staged(access_addr)) update_staged(access_addr, access_wdata);
    end else begin
      if (access_error != access_expect_error)
        fail($sformatf("read of 0x%03h: %s response, expected %s", access_addr,
                       access_error ? "ERROR" : "OKAY", access_expect_error ? "ERROR" : "OKAY"));
      if (access_waits != 0 && access_addr != REG_ECC_CORR && access_addr != REG_ECC_UNCORR)
        fail($sformatf("read of 0x%03h took %0d wait states", access_addr, access_waits));
      if (!access_error && access_addr == REG_STATUS && access_size == 3'd2) status_bound_check(access_sampled, access_rdata);
      if (!access_error && (access_addr == REG_ECC_CORR || access_addr == REG_ECC_UNCORR) && access_size == 3'd2)
        count_read_check(access_sampled, access_addr, access_rdata);
    end
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 0);
    access(1, addr, data, 3'd2, 1, expect_error);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    access(0, addr, 0, 3'd2, 1, expect_error);
    data = access_rdata;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", addr, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // STATUS read back to back, an address phase on every hclk edge, until a read shows the bits
  // of mask clear or limit reads are made; every read is judged against the commit timing
  task automatic status_poll(input logic [31:0] mask, input int limit, output logic [31:0] status, output bit met);
    transfer_t t [$];
    for (int i = 0; i < limit; i++) t.push_back(make_transfer(0, REG_STATUS));
    bus_poll_mask = mask;
    bus_run(t);
    bus_poll_mask = 0;
    met = 0;
    status = 32'hFFFF_FFFF;
    foreach (t[i]) begin
      if (t[i].error || t[i].waits != 0) begin
        fail($sformatf("STATUS read answered with %s after %0d wait states", t[i].error ? "ERROR" : "OKAY", t[i].waits));
        continue;
      end
      status_bound_check(t[i].sampled, t[i].rdata);
      status = t[i].rdata;
      if ((t[i].rdata & mask) == 0) met = 1;
    end
  endtask

  // In the count runs, count reads are spaced so that each starts a handshake of its own
  task automatic count_read(input logic [11:0] addr, output logic [31:0] data);
    if (judge_counts) repeat (8) @(posedge hclk);
    reg_read(addr, data);
  endtask

  // Counts as the model has them, once the pipeline is empty
  task automatic check_counts();
    logic [31:0] data;
    count_read(REG_ECC_CORR, data);
    if (data !== 32'(rfi_model_pkg::ecc_corrected))
      fail($sformatf("ECC_CORR reads %0d, expected %0d", data, rfi_model_pkg::ecc_corrected));
    count_read(REG_ECC_UNCORR, data);
    if (data !== 32'(rfi_model_pkg::ecc_uncorrectable))
      fail($sformatf("ECC_UNCORR reads %0d, expected %0d", data, rfi_model_pkg::ecc_uncorrectable));
    if (judge_counts && count_flight.size() == 0 && count_held.size() == 0 &&
        (core_corrected != rfi_model_pkg::ecc_corrected || core_uncorrectable != rfi_model_pkg::ecc_uncorrectable))
      fail($sformatf("bench: edge-by-edge counts %0d and %0d differ from the model's %0d and %0d", core_corrected,
                     core_uncorrectable, rfi_model_pkg::ecc_corrected, rfi_model_pkg::ecc_uncorrectable));
  endtask

  // Both counts against values that the test itself expects
  task automatic expect_counts(input int unsigned corrected, input int unsigned uncorrectable, input string when);
    logic [31:0] data;
    count_read(REG_ECC_CORR, data);
    if (data !== 32'(corrected)) fail($sformatf("ECC_CORR reads %0d %s, expected %0d", data, when, corrected));
    count_read(REG_ECC_UNCORR, data);
    if (data !== 32'(uncorrectable)) fail($sformatf("ECC_UNCORR reads %0d %s, expected %0d", data, when, uncorrectable));
  endtask

  task automatic wait_no_pending();
    logic [31:0] status;
    bit met;
    status_poll(32'h1, 2000, status, met);
    if (!met) fail("commit still pending after 2000 STATUS reads");
  endtask

  // Core idle: no commit pending, no sweep, and in_ready high
  task automatic wait_core_idle();
    logic [31:0] status;
    bit met;
    int i;
    status_poll(32'h7, 4000, status, met);
    if (!met) fail($sformatf("STATUS stayed at 0x%0h", status));
    for (i = 0; i < 10000; i++) begin
      @(posedge clk);
      if (in_ready === 1'b1) break;
    end
    if (i == 10000) fail("in_ready stayed low with the core idle");
    @(posedge hclk);
  endtask

  task automatic write_config(input registers_t r);
    reg_write(REG_STEP, r.step);
    reg_write(REG_INIT_COEF, r.init);
    reg_write(REG_INJECT_BANKS, r.inject_banks);
    reg_write(REG_INJECT_BITS, r.inject_bits);
    for (int w = 0; w < 8; w++) begin
      reg_write(REG_WIN_RANGE + 12'(8*w), r.range[w]);
      reg_write(REG_WIN_BASE + 12'(8*w), r.base[w]);
    end
  endtask

  // COMMIT, kept clear of an in_sym beat so that the symbol it applies to is known
  task automatic commit(input bit clear, input bit count_clear = 0);
    hold_sym = 1;
    while (presenting_sym) @(posedge clk);
    @(posedge hclk);
    reg_write(REG_COMMIT, {29'd0, count_clear, clear, 1'b1});
    commit_timing_start(access_completed, clear, access_error);
    pend_valid = 1;
    pend_cfg = to_config(staged);
    pend_clear = clear;
    pend_count_clear = count_clear;
    held_cfg = pend_cfg;
    held_clear = clear;
    held_count_clear = count_clear;
    pend_arrival = $realtime + commit_margin;
    sym_release = pend_arrival;
    hold_sym = 0;
    if (clear && sweep_watch) sweep_limit = 4400;
    // Taken at once by an idle core: STATUS read on every hclk edge until bit 0 clears, so that
    // the read on the hclk edge after the clear is judged in every run that commits this way
    if (ct_kind == CT_IDLE) wait_no_pending();
  endtask

  task automatic configure(input registers_t r, input bit clear, input bit count_clear = 0);
    wait_no_pending();
    write_config(r);
    commit(clear, count_clear);
  endtask

  // ------------------------------------------------------------------
  // Resets

  function automatic realtime fraction_of(realtime period);
    return period * (0.08 + 0.84 * real'(rand32() % 1000) / 1000.0);
  endfunction

  // rst_n falls at a random point of a clk cycle and stays low for the minimum length
  task automatic core_reset_pulse(input realtime extra = 0);
    @(posedge clk);
    #(fraction_of(clk_period));
    rst_n = 1'b0;
    #(core_reset_length + extra);
    rst_n = 1'b1;
    model_core_reset();
  endtask

  task automatic fabric_reset_pulse();
    @(posedge hclk);
    hresetn <= #(DRIVE_SKEW) 1'b0;
    @(posedge hclk);
    @(posedge hclk);
    hresetn <= #(DRIVE_SKEW) 1'b1;
    staged = reset_registers();
  endtask

  // After a core reset, STATUS tells whether a commit is still waiting for the core
  task automatic settle_core_reset(input bit expect_no_pending = 0);
    logic [31:0] status;
    int i;
    for (i = 0; i < 50; i++) begin
      read_status(status);
      if (!status[1]) break;
    end
    if (i == 50) fail("STATUS shows the core in reset long after rst_n rose");
    // The two bits cross separately, so the sweep bit may follow a read later
    for (i = 0; i < 4 && !status[2]; i++) read_status(status);
    if (!status[2]) fail($sformatf("STATUS 0x%0h shows no sweep right after the core reset", status));
    // A commit whose handshake the reset cut short is taken again after the sweep
    if (status[0]) begin
      if (expect_no_pending) fail("STATUS shows a commit pending that the bench does not expect");
      pend_valid = 1;
      pend_cfg = held_cfg;
      pend_clear = held_clear;
      pend_count_clear = held_count_clear;
      pend_arrival = $realtime;
      sym_release = $realtime;
      if (pend_clear) sweep_limit = 4400;
    end else begin
      pend_valid = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // Stimulus

  // Line samples of one tone
  //   0: uniform over the full range
  //   1: ingress through per-tone couplings, plus noise
  //   2: real ingress of 0.6 full scale on every line
  //   3: strong ingress through per-tone couplings
  function automatic int source_range(int low, int high);
    return low + int'(next_random(source_rng) % 32'(high - low + 1));
  endfunction

  function automatic logic [383:0] tone_samples(int kind, int tone);
    logic [383:0] x;
    int si;
    int sq;
    int amplitude;
    amplitude = (kind == 3) ? 2000 : 1400;
    si = source_range(-amplitude, amplitude);
    sq = source_range(-amplitude, amplitude);
    for (int l = 0; l < 16; l++) begin
      int unsigned h;
      int hi;
      int hq;
      int xi;
      int xq;
      h = mix(seed ^ 32'h5A5A_0000, 32'(tone * 16 + l));
      hi = int'(signed'(h[11:0])) / 2;
      hq = int'(signed'(h[27:16])) / 2;
      case (kind)
        0: begin
          xi = source_range(-2048, 2047);
          xq = source_range(-2048, 2047);
        end
        2: begin
          xi = 1229;
          xq = 0;
        end
        default: begin
          xi = saturate12(((longint'(hi) * si - longint'(hq) * sq) >>> 10) + source_range(-24, 24));
          xq = saturate12(((longint'(hi) * sq + longint'(hq) * si) >>> 10) + source_range(-24, 24));
        end
      endcase
      x[24*l +: 24] = {12'(xq), 12'(xi)};
    end
    return x;
  endfunction

  // Samples are made by the source process, so that their generation is built once
  function automatic void expand_tone(tone_request_t request);
    logic [383:0] x;
    beat_t beat;
    x = tone_samples(request.kind, request.tone);
    for (int j = 0; j < 4; j++) begin
      beat.data = x[96*j +: 96];
      beat.tone = 12'(request.tone);
      beat.sym = request.sym && j == 0;
      beat.idle_before = (j == 0) ? request.idle_before : (request.inner_gap > 0 ? source_range(0, request.inner_gap) : 0);
      drive_q.push_back(beat);
    end
  endfunction

  task automatic send_tone(input int tone, input bit sym, input int kind, input int idle_before = 0, input int inner_gap = 0);
    tone_request_t request;
    request.tone = tone;
    request.sym = sym;
    request.kind = kind;
    request.idle_before = idle_before;
    request.inner_gap = inner_gap;
    tone_q.push_back(request);
  endtask

  // A symbol over tones first..last; idle cycles between tones up to max_idle
  task automatic send_symbol(input int first, input int last, input int kind,
                             input int max_idle = 0, input int inner_gap = 0, input int lead_idle = 0);
    for (int t = first; t <= last; t++) begin
      int idle;
      idle = (t == first) ? lead_idle : (max_idle > 0 ? rand_range(0, max_idle) : 0);
      send_tone(t, t == first, kind, idle, inner_gap);
    end
  endtask

  task automatic send_tone_list(input int tones [$], input int kind, input int max_idle = 0, input int lead_idle = 0);
    for (int i = 0; i < tones.size(); i++)
      send_tone(tones[i], i == 0, kind, i == 0 ? lead_idle : (max_idle > 0 ? rand_range(0, max_idle) : 0));
  endtask

  // Every queued beat sent and every expected tone seen
  task automatic wait_drained(input int limit = 60000);
    longint start;
    start = cycle;
    forever begin
      @(posedge clk);
      if (drive_q.size() == 0 && tone_q.size() == 0 && !driver_busy && in_beat == 0 &&
          (probe_mode ? probe_out.size() >= 4 * probe_in.size() : expect_q.size() == 0)) break;
      if (cycle - start > limit) begin
        fail($sformatf("stream did not drain in %0d cycles: %0d beats queued, %0d tones outstanding, next tone %0d",
                       limit, drive_q.size() + 4 * tone_q.size(), expect_q.size(), expect_q.size() > 0 ? expect_q[0].tone : -1));
        drive_q.delete();
        tone_q.delete();
        expect_q.delete();
        break;
      end
    end
    repeat (64) @(posedge clk);
    @(posedge hclk);
  endtask

  task automatic wait_queue_below(input int beats);
    while (drive_q.size() + 4 * tone_q.size() > beats) @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // Probe: outputs compared with two candidate outcomes of a commit

  task automatic probe_start();
    probe_in.delete();
    probe_out.delete();
    probe_mode = 1;
  endtask

  function automatic string probe_compare(bit take, config_t c, bit clear, bit count_clear);
    bit taken;
    taken = 0;
    if (probe_out.size() != 4 * probe_in.size())
      return $sformatf("%0d output beats for %0d tones", probe_out.size(), probe_in.size());
    for (int i = 0; i < probe_in.size(); i++) begin
      tone_record_t r;
      r = probe_in[i];
      if (take && !taken && r.sym) begin
        apply_commit(c, clear, count_clear);
        taken = 1;
      end
      model_tone(active_cfg, r);
      for (int j = 0; j < 4; j++) begin
        logic [108:0] seen;
        seen = probe_out[4*i + j];
        if (seen !== {r.sym && j == 0, r.tone, r.y[96*j +: 96]})
          return $sformatf("tone %0d beat %0d differs", r.tone, j);
      end
    end
    return "";
  endfunction

  // Decide whether the commit c was taken at the probe's first in_sym tone
  task automatic probe_resolve(input config_t c, input bit clear, output bit taken, input bit count_clear = 0);
    string not_taken_result;
    string taken_result;
    probe_mode = 0;
    save_model();
    not_taken_result = probe_compare(0, c, clear, count_clear);
    restore_model();
    taken_result = probe_compare(1, c, clear, count_clear);
    taken = 1;
    if (taken_result != "") begin
      restore_model();
      not_taken_result = probe_compare(0, c, clear, count_clear);
      taken = 0;
      if (not_taken_result != "")
        fail($sformatf("outputs fit neither outcome of the commit: taken (%s), not taken (%s)", taken_result, not_taken_result));
    end
    probe_in.delete();
    probe_out.delete();
  endtask

  // ------------------------------------------------------------------
  // Reset agent

  // One process asserts the resets, so that the main sequence can run a bus
  // transfer or a commit against a reset without forking.
  bit      reset_core;
  bit      reset_fabric;
  int      reset_delay;
  realtime reset_extra;
  int      reset_requested = 0;
  int      reset_finished = 0;

  initial begin : reset_agent
    realtime fall;
    forever begin
      wait (reset_requested != reset_finished);
      repeat (reset_delay) @(posedge hclk);
      if (reset_core) begin
        #(fraction_of(hclk_period));
        fall = $realtime;
        rst_n = 1'b0;
      end
      if (reset_fabric) begin
        if (reset_core) @(posedge hclk);
        hresetn <= #(DRIVE_SKEW) 1'b0;
        repeat (2) @(posedge hclk);
        hresetn <= #(DRIVE_SKEW) 1'b1;
        staged = reset_registers();
      end
      if (reset_core) begin
        #(fall + core_reset_length + reset_extra - $realtime);
        rst_n = 1'b1;
        model_core_reset();
      end
      reset_finished = reset_requested;
    end
  end

  // Start a reset delay hclk edges from now; the caller goes on at once
  task automatic reset_start(input bit core, input bit fabric, input int delay, input realtime extra = 0);
    wait (reset_requested == reset_finished);
    reset_core = core;
    reset_fabric = fabric;
    reset_delay = delay;
    reset_extra = extra;
    reset_requested++;
  endtask

  task automatic reset_wait();
    wait (reset_requested == reset_finished);
  endtask

  initial begin : watchdog
    wait (clocks_set);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    finish();
  end

  // Release of the resets applied from time zero
  initial begin : first_core_release
    rst_n = 1'b0;
    wait (clocks_set);
    #(0.1 + core_reset_length);
    rst_n = 1'b1;
    model_core_reset();
    judge_core = 1;
  end

  // Residual of windowed tones, for the strong-ingress case
  bit residual_check = 0;
  int residual_worst = 0;
  int residual_beats = 0;

  always @(posedge clk) begin
    if (residual_check && out_valid === 1'b1 && out_ready === 1'b1) begin
      residual_beats++;
      if (out_tone < 24 || (out_tone >= 32 && out_tone < 48)) begin
        for (int k = 0; k < 4; k++) begin
          sample_t e;
          e = out_data[24*k +: 24];
          if (e.i > residual_worst) residual_worst = e.i;
          if (-e.i > residual_worst) residual_worst = -e.i;
          if (e.q > residual_worst) residual_worst = e.q;
          if (-e.q > residual_worst) residual_worst = -e.q;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Start-up

  // Both resets from time zero, at their minimum lengths
  task automatic start_up();
    logic [31:0] id;
    repeat (2) @(posedge hclk);
    hresetn <= #(DRIVE_SKEW) 1'b1;
    judge_fabric = 1;
    // First bus transfer in the first cycle after hresetn rises
    reg_read(REG_ID, id);
    wait (judge_core);
    lanes = int'(id[3:0]);
    if (id[31:4] !== ID_TOP || lanes < 2 || lanes > 4) begin
      fail($sformatf("ID reads 0x%08h", id));
      lanes = 4;
    end
    rows = (16 + lanes - 1) / lanes;
    tone_cycles = rows > 4 ? rows : 4;
    nominal_latency = (lanes == 4) ? 25 : (lanes == 3) ? 28 : 30;
    $display("LANES %0d, %0d rows a pass, nominal latency %0d cycles", lanes, rows, nominal_latency);
    settle_core_reset(1);
    wait_core_idle();
  endtask

  task automatic finish();
    if (latency_tones > 0) $display("FIGURE latency_cycles %0d", worst_latency);
    $display("%0d tones checked, %0d with a latency claim", tones_checked, latency_tones);
    if (judge_counts)
      $display("count reads: %0d judged against the clk edge of their snapshot, %0d not judged; words dropped on a clear edge %0d, counted on the edge after %0d",
               count_reads_judged, count_reads_skipped, count_words_dropped, count_words_after_clear);
    $display("commit timing: %0d in_ready windows judged, %0d commits not followed, %0d STATUS reads judged, %0d of them on the hclk edge after STATUS[0] clears",
             ct_windows_judged, ct_windows_skipped, ct_status_judged, ct_status_edge);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Window sets

  // Eight windows of 256 tones, one in each 512-tone stretch, covering addresses 0..2047
  function automatic registers_t workload_windows();
    registers_t r;
    r = reset_registers();
    for (int w = 0; w < 8; w++) begin
      int first;
      first = 512 * w + 64 + 16 * w;
      r.range[w] = range_word(first, first + 255);
      r.base[w] = base_word(256 * ((w + 3) % 8), 1);
    end
    r.step = 3;
    return r;
  endfunction

  // Random disjoint windows inside tones 0..span-1
  function automatic registers_t random_windows(int span, int max_width);
    registers_t r;
    int next_tone;
    int next_base;
    r = reset_registers();
    next_tone = rand_range(0, 6);
    next_base = rand_range(0, 2047);
    for (int w = 0; w < 8; w++) begin
      int width;
      width = rand_range(1, max_width);
      if (next_tone + width > span) break;
      r.range[w] = range_word(next_tone, next_tone + width - 1);
      r.base[w] = base_word(next_base, 1);
      next_tone += width + rand_range(0, 6);
      next_base = (next_base + width + rand_range(0, 40)) % 2048;
    end
    r.step = rand_range(0, 8);
    return r;
  endfunction

  // ------------------------------------------------------------------
  // workload

  task automatic run_workload();
    registers_t r;
    longint first_symbol;
    longint second_symbol;
    realtime idle_start;
    int expected_symbol;
    int bad;
    config_t written;
    logic [2:0] window;
    logic [10:0] addr;
    int tones_sent;
    int tones_windowed;

    r = workload_windows();
    configure(r, 0);
    wait_core_idle();

    // Writes the stimulus asks for: two symbols and the first 16 tones of a third
    written = to_config(r);
    tones_sent = 2 * 4096 + 16;
    tones_windowed = 0;
    for (int i = 0; i < tones_sent; i++)
      if (window_lookup(written.windows, 12'(i % 4096), window, addr)) tones_windowed++;

    rfi_tb_pkg::write_window = 1;
    latency_claim = 1;
    contiguous_rule = 1;
    log_accepts = 1;
    send_symbol(0, 4095, 1);
    send_symbol(0, 4095, 1);
    send_symbol(0, 15, 1);
    wait_drained(200000);
    log_accepts = 0;

    // Per-tone cycles and symbol cycles
    expected_symbol = 2048 * rows + 2048 * 4;
    if (accept_log.size() != 2 * 4096 + 16) begin
      fail($sformatf("%0d tones admitted, expected %0d", accept_log.size(), 2 * 4096 + 16));
    end else begin
      bad = 0;
      for (int i = 0; i < 2 * 4096; i++) begin
        int spacing;
        int expected;
        spacing = int'(accept_log[i + 1] - accept_log[i]);
        expected = windowed_log[i] ? tone_cycles : 4;
        if (spacing != expected) begin
          bad++;
          if (bad <= 5)
            fail($sformatf("tone %0d of symbol %0d (%s) took %0d cycles, expected %0d", i % 4096, i / 4096,
                           windowed_log[i] ? "windowed" : "passed", spacing, expected));
        end
      end
      if (bad > 0) fail($sformatf("%0d tones off their cycle count", bad));
      first_symbol = accept_log[4096] - accept_log[0];
      second_symbol = accept_log[8192] - accept_log[4096];
      $display("FIGURE symbol_cycles %0d", second_symbol);
      $display("FIGURE load_start_ns %0.3f", accept_time_log[4096]);
      $display("FIGURE load_end_ns %0.3f", accept_time_log[8192]);
      if (first_symbol != expected_symbol || second_symbol != expected_symbol)
        fail($sformatf("symbols took %0d and %0d cycles, expected %0d", first_symbol, second_symbol, expected_symbol));
    end

    // Idle stretch with no input
    @(posedge clk);
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    rfi_tb_pkg::idle_window = 1;
    repeat (29375 + 25) @(posedge clk);
    rfi_tb_pkg::idle_window = 0;
    rfi_tb_pkg::write_window = 0;
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    if (out_valid !== 1'b0) fail("out_valid high in the idle stretch");
    check_idle_gates();
    check_write_gates(tones_sent, tones_windowed);
  endtask

  // Every clock gate closed on every clk edge of the idle stretch: input, control, reference,
  // scale, output, each lane's slice and datapath gate, each bank's gate, and the 40 write gates
  // of each slice. The probes come from tb/rfi_gate_probe.sv, which the design's own bench leaves out.
  function automatic void check_idle_gates();
    int expected;
    expected = 5 + 2 * lanes + 16 + 40 * lanes;
    if (rfi_tb_pkg::gate_probes == 0) begin
      $display("idle clock-gate check not run: this build has no gate probe (tb/rfi_gate_probe.sv, RTL runs of tb/run.sh only)");
      return;
    end
    if (rfi_tb_pkg::gate_probes != expected)
      fail($sformatf("%0d clock gates probed, expected %0d", rfi_tb_pkg::gate_probes, expected));
    if (rfi_tb_pkg::gate_open_edges != 0)
      fail($sformatf("%0d of %0d clock gates open in the idle stretch, on %0d gate-edges in all; first %s",
                     rfi_tb_pkg::gates_open, rfi_tb_pkg::gate_probes, rfi_tb_pkg::gate_open_edges,
                     rfi_tb_pkg::first_open_gate));
    else
      $display("idle clock gates: all %0d closed on every clk edge of the idle stretch", rfi_tb_pkg::gate_probes);
  endfunction

  // Write gate openings on clk edges from the first beat to the end of the idle stretch. No tone
  // is discarded in this run, so every sent beat is kept and opens the sample gate of its slot and
  // beat index in each slice, and every windowed tone one coefficient gate in each slice.
  function automatic void check_write_gates(int tones_sent, int tones_windowed);
    int sample_total;
    int coef_total;
    if (rfi_tb_pkg::gate_probes == 0) begin
      $display("write gate count not run: this build has no gate probe (tb/rfi_gate_probe.sv, RTL runs of tb/run.sh only)");
      return;
    end
    if (rfi_tb_pkg::sample_gate_probes != 32 * lanes || rfi_tb_pkg::coef_gate_probes != 8 * lanes ||
        rfi_tb_pkg::write_gates_unplaced != 0) begin
      fail($sformatf("write gates probed: %0d sample and %0d coefficient gates, %0d without slice or beat index; expected %0d and %0d",
                     rfi_tb_pkg::sample_gate_probes, rfi_tb_pkg::coef_gate_probes, rfi_tb_pkg::write_gates_unplaced,
                     32 * lanes, 8 * lanes));
      return;
    end

    sample_total = 0;
    coef_total = 0;
    for (int slice = 0; slice < lanes; slice++) begin
      for (int beat = 0; beat < 4; beat++) begin
        sample_total += rfi_tb_pkg::sample_gate_edges[slice][beat];
        if (rfi_tb_pkg::sample_gate_edges[slice][beat] != tones_sent)
          fail($sformatf("slice %0d: sample gates of beat %0d opened on %0d clk edges, expected %0d, one for each kept beat",
                         slice, beat, rfi_tb_pkg::sample_gate_edges[slice][beat], tones_sent));
      end
      coef_total += rfi_tb_pkg::coef_gate_edges[slice];
      if (rfi_tb_pkg::coef_gate_edges[slice] != tones_windowed)
        fail($sformatf("slice %0d: coefficient gates opened on %0d clk edges, expected %0d, one for each windowed tone",
                       slice, rfi_tb_pkg::coef_gate_edges[slice], tones_windowed));
    end
    $display("write gates: sample gates opened %0d times (expected %0d, %0d kept beats in %0d slices), coefficient gates %0d times (expected %0d, %0d windowed tones)",
             sample_total, 4 * tones_sent * lanes, 4 * tones_sent, lanes, coef_total, tones_windowed * lanes, tones_windowed);
  endfunction

  // ------------------------------------------------------------------
  // windows

  task automatic run_windows();
    registers_t r;
    int tones [$];

    // Fixed set: widths 1 to 32, a window wrapping past address 2047, priority by window number,
    // an empty range, a window ending at tone 4095, and one disabled
    r = reset_registers();
    r.range[0] = range_word(10, 10);       r.base[0] = base_word(4, 1);
    r.range[1] = range_word(12, 13);       r.base[1] = base_word(8, 1);
    r.range[2] = range_word(17, 19);       r.base[2] = base_word(16, 1);
    r.range[3] = range_word(24, 28);       r.base[3] = base_word(24, 1);
    r.range[4] = range_word(30, 37);       r.base[4] = base_word(2044, 1);
    r.range[5] = range_word(14, 61);       r.base[5] = base_word(100, 1);
    r.range[6] = range_word(4064, 4095);   r.base[6] = base_word(1000, 1);
    r.range[7] = range_word(300, 200);     r.base[7] = base_word(1500, 1);
    r.step = 2;
    configure(r, 0);
    wait_core_idle();

    latency_claim = 1;
    contiguous_rule = 1;
    for (int t = 0; t < 64; t++) tones.push_back(t);
    tones.push_back(200);
    tones.push_back(250);
    tones.push_back(300);
    for (int t = 4060; t < 4096; t++) tones.push_back(t);
    for (int s = 0; s < 4; s++) send_tone_list(tones, 1, 40);
    wait_drained();

    // Spacing sweep: windowed pairs separated by every idle count from 0 to 47
    for (int gap = 0; gap < 48; gap++) begin
      send_tone(10, gap == 0, 1, 0);
      send_tone(12, 0, 1, gap);
      send_tone(13, 0, 1, 0);
      send_tone(40, 0, 1, gap % 7);
      for (int t = 41; t < 56; t++) send_tone(t, 0, 1, gap % 3);
    end
    wait_drained();

    // Random disjoint sets, some windows then disabled without a clear
    for (int set = 0; set < 3; set++) begin
      r = random_windows(400, 40);
      if (set == 2) begin
        r.base[1][31] = 1'b0;
        r.base[4][31] = 1'b0;
      end
      configure(r, set == 1);
      for (int s = 0; s < 2; s++) send_symbol(0, 399, 1, 30);
      wait_drained();
    end
  endtask

  // ------------------------------------------------------------------
  // backpressure

  task automatic run_backpressure();
    registers_t r;
    contiguous_rule = 0;
    latency_claim = 0;
    ready_mode = 1;
    ready_percent = 70;
    for (int round = 0; round < 6; round++) begin
      r = random_windows(256, 48);
      if (round == 0) configure(r, 1);
      else begin
        // Commit while the previous symbol is still in flight
        wait_queue_below(rand_range(0, 40));
        configure(r, round % 3 == 0);
      end
      for (int s = 0; s < 3; s++) send_symbol(0, rand_range(16, 255), 1, 6, (round % 2) ? 3 : 0);
    end
    wait_drained();
    ready_mode = 0;
  endtask

  // ------------------------------------------------------------------
  // overlap

  task automatic run_overlap();
    registers_t r;
    int tones [$];
    r = reset_registers();
    r.range[0] = range_word(100, 103);  r.base[0] = base_word(0, 1);
    r.range[1] = range_word(104, 107);  r.base[1] = base_word(0, 1);
    r.range[2] = range_word(108, 115);  r.base[2] = base_word(2, 1);
    r.range[3] = range_word(116, 119);  r.base[3] = base_word(2047, 1);
    r.step = 1;
    configure(r, 0);
    wait_core_idle();
    contiguous_rule = 1;
    latency_claim = 0;

    // One-tone symbols on one address, back to back
    for (int i = 0; i < 12; i++) begin
      tones = {100 + (i % 2) * 4};
      send_tone_list(tones, 1);
    end
    wait_drained();

    // Short symbols over overlapping ranges, with and without stalls
    for (int i = 0; i < 60; i++) begin
      int length;
      if (i == 30) ready_mode = 1;
      ready_percent = 80;
      length = rand_range(1, 15);
      tones.delete();
      for (int k = 0; k < length; k++) tones.push_back(rand_range(98, 121));
      send_tone_list(tones, 3, 2);
    end
    wait_drained();
    ready_mode = 0;

    // The same tone twice in one symbol
    tones = {100, 104, 100, 104, 101, 105, 116, 108, 117, 109};
    for (int i = 0; i < 4; i++) send_tone_list(tones, 1);
    wait_drained();
  endtask

  // ------------------------------------------------------------------
  // stalls

  task automatic run_stalls();
    registers_t r;
    r = reset_registers();
    for (int w = 0; w < 4; w++) begin
      r.range[w] = range_word(128 * w + 32, 128 * w + 95);
      r.base[w] = base_word(64 * w, 1);
    end
    configure(r, 0);
    wait_core_idle();
    latency_claim = 1;
    contiguous_rule = 1;

    // Continuous input, no stalls
    send_symbol(0, 511, 1);
    send_symbol(0, 511, 1);
    wait_drained();

    // Three cycles low just after the first beat of every eighth tone, then of every third tone
    ready_mode = 2;
    stall_length = 3;
    stall_every = 8;
    send_symbol(0, 511, 1);
    send_symbol(0, 511, 1);
    wait_drained();
    stall_every = 3;
    send_symbol(0, 511, 1);
    wait_drained();

    // Stalls of one to eight cycles at random tones
    ready_mode = 3;
    send_symbol(0, 511, 1);
    send_symbol(0, 511, 1);
    wait_drained();

    // Stalls again with gaps between tones
    send_symbol(0, 511, 1, 12);
    wait_drained();
    ready_mode = 0;
    send_symbol(0, 511, 1);
    wait_drained();
  endtask

  // ------------------------------------------------------------------
  // commit

  task automatic run_commit();
    registers_t a;
    registers_t b;
    logic [31:0] status;
    logic [31:0] data;

    a = reset_registers();
    a.range[0] = range_word(8, 39);    a.base[0] = base_word(300, 1);
    a.range[1] = range_word(64, 95);   a.base[1] = base_word(400, 1);
    a.range[2] = range_word(100, 127); a.base[2] = base_word(500, 1);
    a.step = 2;
    configure(a, 0);
    wait_core_idle();
    latency_claim = 1;
    contiguous_rule = 1;

    // Step change committed in the last cycles of a symbol
    send_symbol(0, 127, 1);
    send_symbol(0, 127, 1);
    b = a;
    b.step = 7;
    b.init = {16'hF000, 16'h1800};
    wait_no_pending();
    write_config(b);
    wait_queue_below(4 * 4);
    commit(0);
    send_symbol(0, 127, 1);
    send_symbol(0, 127, 1);
    // STATUS read on every hclk edge while the in_sym tone takes the commit
    wait_no_pending();
    wait_drained();

    // Commit during a pause inside a symbol: it waits for the next in_sym tone
    send_symbol(0, 63, 1);
    wait_drained();
    b.step = 1;
    b.range[2] = range_word(100, 110);
    configure(b, 0);
    repeat (100) @(posedge clk);
    read_status(status);
    if (!status[0]) fail("commit not pending during a pause inside a symbol");
    // Idle cycles between these tones, while earlier ones are still in flight
    for (int t = 64; t < 128; t++) send_tone(t, 0, 1, rand_range(0, 5));
    send_symbol(0, 127, 1);
    send_symbol(0, 127, 1);
    wait_no_pending();
    wait_drained();

    // Commit with clear and a new initial value during the sweep of a core reset
    core_reset_pulse();
    repeat (50) @(posedge hclk);
    read_status(status);
    if (!status[2]) fail("no sweep running after the core reset");
    b = reset_registers();
    b.range[0] = range_word(0, 2047);
    b.base[0] = base_word(0, 1);
    b.init = {16'h0C00, 16'hE800};
    b.step = 5;
    write_config(b);
    commit(1);
    read_status(status);
    if (!status[2]) fail("sweep ended before the commit was written");
    wait_core_idle();
    send_symbol(0, 2047, 1);
    wait_drained(40000);

    // Commit with clear during the sweep of another commit with clear
    b.init = {16'h0400, 16'h2400};
    configure(b, 1);
    send_symbol(0, 47, 1);
    repeat (400) @(posedge clk);
    read_status(status);
    if (!status[2]) fail("no sweep running after a commit with clear");
    b.init = {16'hFC00, 16'h1000};
    b.range[0] = range_word(0, 40);
    configure(b, 1);
    send_symbol(0, 47, 1);
    send_symbol(0, 47, 1);
    wait_drained();

    // Clear sweep against the previous symbol's last tones, on addresses 0 and 28
    for (int variant = 0; variant < 2; variant++) begin
      b = reset_registers();
      b.range[0] = range_word(48, 63);
      b.base[0] = base_word(variant == 0 ? 2033 : 13, 1);
      b.range[1] = range_word(16, 31);
      b.base[1] = base_word(variant == 0 ? 100 : 1900, 1);
      b.step = 3;
      configure(b, 0);
      send_symbol(0, 63, 1);
      send_symbol(0, 63, 1);
      b.init = (variant == 0) ? {16'h1400, 16'h0800} : {16'hEC00, 16'hF400};
      wait_queue_below(63 * 4);
      wait_no_pending();
      write_config(b);
      wait_queue_below(40 * 4);
      commit(1);
      send_symbol(0, 63, 1);
      send_symbol(0, 63, 1);
      wait_drained();
    end

    // Reads while a commit is pending return the staged values
    send_symbol(0, 31, 1);
    wait_drained();
    b.step = 9;
    configure(b, 0);
    reg_read(REG_STEP, data);
    if (data !== 32'd9) fail($sformatf("STEP reads %0d while its commit is pending", data));
    send_symbol(0, 31, 1);
    wait_drained();
  endtask

  // ------------------------------------------------------------------
  // registers

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] status;
    registers_t r;
    transfer_t t [$];
    logic [11:0] unmapped [$];

    // Reset values
    reg_expect(REG_ID, {ID_TOP, 4'(lanes)});
    reg_expect(REG_STATUS, 0);
    reg_expect(REG_COMMIT, 0);
    reg_expect(REG_STEP, STEP_RESET);
    reg_expect(REG_INIT_COEF, INIT_RESET);
    reg_expect(REG_INJECT_BANKS, 0);
    reg_expect(REG_INJECT_BITS, 0);
    reg_expect(REG_ECC_CORR, 0);
    reg_expect(REG_ECC_UNCORR, 0);
    for (int w = 0; w < 8; w++) begin
      reg_expect(REG_WIN_RANGE + 12'(8*w), 0);
      reg_expect(REG_WIN_BASE + 12'(8*w), 0);
    end

    // Every staged register, unused bits ignored
    for (int pass = 0; pass < 3; pass++) begin
      logic [11:0] addresses [$];
      addresses = {REG_STEP, REG_INIT_COEF, REG_INJECT_BANKS, REG_INJECT_BITS};
      for (int w = 0; w < 16; w++) addresses.push_back(REG_WIN_RANGE + 12'(4*w));
      foreach (addresses[i]) reg_write(addresses[i], pass == 0 ? 32'hFFFF_FFFF : rand32());
      foreach (addresses[i]) reg_expect(addresses[i], staged_value(addresses[i]));
    end

    // Read-only registers
    reg_write(REG_ID, 32'h0, 1);
    reg_write(REG_STATUS, 32'h7, 1);
    reg_write(REG_ECC_CORR, 32'h55, 1);
    reg_write(REG_ECC_UNCORR, 32'h55, 1);
    reg_expect(REG_ID, {ID_TOP, 4'(lanes)});
    reg_expect(REG_ECC_CORR, 0);

    // Addresses outside the map
    unmapped = {12'h01C, 12'h028, 12'h02C, 12'h030, 12'h038, 12'h03C, 12'h080, 12'h084, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, 1);
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end

    // Sizes other than a word, and unaligned addresses
    for (int size = 0; size < 8; size++) begin
      bit error;
      int waits;
      if (size == 2) continue;
      bus_transfer(1, REG_STEP, 32'hA, data, error, waits, 3'(size));
      if (!error) fail($sformatf("write with hsize %0d not answered with ERROR", size));
      bus_transfer(0, REG_INIT_COEF, 0, data, error, waits, 3'(size));
      if (!error) fail($sformatf("read with hsize %0d not answered with ERROR", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      reg_write(REG_STEP + 12'(offset), 32'hB, 1);
      reg_read(REG_INIT_COEF + 12'(offset), data, 1);
    end
    reg_expect(REG_STEP, staged.step);

    // Count reads in a bad format
    for (int size = 0; size < 8; size++) begin
      for (int offset = 0; offset < 4; offset++) begin
        for (int count = 0; count < 2; count++) begin
          bit error;
          int waits;
          if (size == 2 && offset == 0) continue;
          bus_transfer(0, (count == 0 ? REG_ECC_CORR : REG_ECC_UNCORR) + 12'(offset), 0, data, error, waits, 3'(size));
          if (!error) fail($sformatf("count read with hsize %0d at offset %0d not answered with ERROR", size, offset));
        end
      end
    end

    // IDLE and BUSY transfers, and a transfer without hsel, change nothing
    t.delete();
    t.push_back(make_transfer(1, REG_STEP, 32'h1, 3'd2, HTRANS_IDLE));
    t.push_back(make_transfer(1, REG_STEP, 32'h2, 3'd2, HTRANS_BUSY));
    bus_run(t);
    @(posedge hclk);
    ahb_hsel <= #(DRIVE_SKEW) 1'b0;
    ahb_haddr <= #(DRIVE_SKEW) REG_STEP;
    ahb_htrans <= #(DRIVE_SKEW) HTRANS_NONSEQ;
    ahb_hwrite <= #(DRIVE_SKEW) 1'b1;
    ahb_hsize <= #(DRIVE_SKEW) 3'd2;
    @(posedge hclk);
    ahb_htrans <= #(DRIVE_SKEW) HTRANS_IDLE;
    ahb_hwrite <= #(DRIVE_SKEW) 1'b0;
    ahb_hwdata <= #(DRIVE_SKEW) 32'h3;
    @(posedge hclk);
    reg_expect(REG_STEP, staged.step);

    // An address phase held by another slave's wait state is taken only when hready rises
    @(posedge hclk);
    other_slave_ready <= #(DRIVE_SKEW) 1'b0;
    ahb_hsel <= #(DRIVE_SKEW) 1'b1;
    ahb_haddr <= #(DRIVE_SKEW) REG_STEP;
    ahb_htrans <= #(DRIVE_SKEW) HTRANS_NONSEQ;
    ahb_hwrite <= #(DRIVE_SKEW) 1'b1;
    ahb_hsize <= #(DRIVE_SKEW) 3'd2;
    ahb_hwdata <= #(DRIVE_SKEW) 32'h7;
    repeat (3) @(posedge hclk);
    other_slave_ready <= #(DRIVE_SKEW) 1'b1;
    @(posedge hclk);
    ahb_hsel <= #(DRIVE_SKEW) 1'b0;
    ahb_htrans <= #(DRIVE_SKEW) HTRANS_IDLE;
    ahb_hwrite <= #(DRIVE_SKEW) 1'b0;
    ahb_hwdata <= #(DRIVE_SKEW) 32'h6;
    @(posedge hclk);
    staged.step = 6;
    reg_expect(REG_STEP, 6);

    // Back-to-back transfers, an ERROR among them
    t.delete();
    t.push_back(make_transfer(1, REG_STEP, 32'h5));
    t.push_back(make_transfer(0, REG_STEP));
    t.push_back(make_transfer(1, REG_INIT_COEF, 32'h1234_5678));
    t.push_back(make_transfer(0, REG_INIT_COEF));
    t.push_back(make_transfer(1, 12'h030, 32'h1));
    t.push_back(make_transfer(1, REG_WIN_BASE + 12'd8, 32'h8000_0123));
    t.push_back(make_transfer(0, REG_WIN_BASE + 12'd8));
    t.push_back(make_transfer(0, REG_ID));
    bus_run(t);
    if (t[0].error || t[1].error || t[2].error || t[3].error || !t[4].error || t[5].error || t[6].error || t[7].error)
      fail("responses of back-to-back transfers");
    if (t[1].rdata !== 32'h5 || t[3].rdata !== 32'h1234_5678 || t[6].rdata !== 32'h8000_0123 || t[7].rdata !== {ID_TOP, 4'(lanes)})
      fail($sformatf("back-to-back reads returned 0x%0h 0x%0h 0x%0h 0x%0h", t[1].rdata, t[3].rdata, t[6].rdata, t[7].rdata));
    update_staged(REG_STEP, 32'h5);
    update_staged(REG_INIT_COEF, 32'h1234_5678);
    update_staged(REG_WIN_BASE + 12'd8, 32'h8000_0123);

    // COMMIT with bit 0 clear does nothing
    reg_write(REG_COMMIT, 32'h2);
    read_status(status);
    if (status[0]) fail("COMMIT with bit 0 clear started a commit");

    // A pending commit refuses staged writes and COMMIT
    r = reset_registers();
    r.range[0] = range_word(4, 11);
    r.base[0] = base_word(0, 1);
    configure(r, 0);
    wait_core_idle();
    contiguous_rule = 1;
    latency_claim = 1;
    send_symbol(0, 31, 1);
    wait_drained();
    r.step = 8;
    r.range[0] = range_word(4, 20);
    configure(r, 0);
    read_status(status);
    if (!status[0]) fail("STATUS shows no commit pending");
    reg_write(REG_STEP, 32'h1, 1);
    reg_write(REG_INIT_COEF, 32'h1, 1);
    reg_write(REG_INJECT_BANKS, 32'h1, 1);
    reg_write(REG_INJECT_BITS, 32'h1, 1);
    reg_write(REG_WIN_RANGE + 12'd16, 32'h1, 1);
    reg_write(REG_WIN_BASE + 12'd56, 32'h1, 1);
    reg_write(REG_COMMIT, 32'h1, 1);
    reg_write(REG_COMMIT, 32'h0, 1);
    reg_expect(REG_STEP, 8);
    reg_expect(REG_WIN_RANGE, range_word(4, 20));
    reg_expect(REG_WIN_RANGE + 12'd16, staged.range[2]);
    reg_expect(REG_ECC_CORR, 0);
    send_symbol(0, 31, 1);
    // STATUS read on every hclk edge while the in_sym tone takes the commit
    wait_no_pending();
    wait_drained();
    reg_write(REG_STEP, 32'h2);
    reg_expect(REG_STEP, 2);

    // A staged change without a commit does not reach the core
    reg_write(REG_WIN_BASE, base_word(0, 0));
    send_symbol(0, 31, 1);
    wait_drained();

    // STATUS and count reads during a long core reset and during the sweep
    reset_start(1, 0, 0, 40.0 * hclk_period);
    repeat (10) @(posedge hclk);
    read_status(status);
    if (status !== 32'h2) fail($sformatf("STATUS reads 0x%0h during a core reset", status));
    reg_read(REG_ECC_CORR, data, 1);
    reg_read(REG_ECC_UNCORR, data, 1);
    reg_expect(REG_STEP, 2);
    reset_wait();
    settle_core_reset(1);
    reg_expect(REG_ECC_CORR, 0);
    wait_core_idle();
    reg_expect(REG_STATUS, 0);

    // Count reads hold the bus for a bounded number of wait states
    begin
      bit error;
      int waits;
      bus_transfer(0, REG_ECC_UNCORR, 0, data, error, waits);
      if (error || waits < 1 || waits > 40) fail($sformatf("count read: error %b after %0d wait states", error, waits));
    end
  endtask

  // ------------------------------------------------------------------
  // ecc

  task automatic ecc_symbol();
    send_symbol(0, 63, 1, 0, 0, 96);
  endtask

  task automatic ecc_step(input logic [15:0] banks, input logic [14:0] bits, input string label);
    registers_t r;
    r = staged;
    r.inject_banks = {16'd0, banks};
    r.inject_bits = {17'd0, bits};
    configure(r, 0);
    ecc_symbol();
    ecc_symbol();
    wait_drained();
    check_counts();
    $display("%s: corrected %0d, uncorrectable %0d", label, rfi_model_pkg::ecc_corrected, rfi_model_pkg::ecc_uncorrectable);
  endtask

  task automatic run_ecc();
    registers_t r;
    r = reset_registers();
    r.range[0] = range_word(0, 31);
    r.base[0] = base_word(0, 1);
    r.range[1] = range_word(40, 47);
    r.base[1] = base_word(1000, 1);
    r.step = 4;
    configure(r, 0);
    wait_core_idle();
    contiguous_rule = 1;
    latency_claim = 1;
    ecc_symbol();
    wait_drained();
    check_counts();

    // Injections arm at a commit; symbols start after an idle stretch so that no earlier
    // write-back is still in flight when the commit is taken
    ecc_step(16'h0208, {1'b0, 6'd0, 1'b0, 1'b1, 6'd5}, "two banks, one bit");
    ecc_step(16'hFFFF, {1'b1, 6'd17, 1'b0, 1'b1, 6'd5}, "all banks, two bits");
    ecc_step(16'h0003, {1'b0, 6'd0, 1'b0, 1'b1, 6'd38}, "parity bit");
    ecc_step(16'h0030, {1'b0, 6'd0, 1'b0, 1'b1, 6'd33}, "check bit");
    ecc_step(16'h0400, {1'b0, 6'd0, 1'b0, 1'b1, 6'd45}, "bit above 38");
    ecc_step(16'h8000, {1'b1, 6'd63, 1'b0, 1'b1, 6'd2}, "bit 2 and bit 63");
    ecc_step(16'h1001, {1'b1, 6'd31, 1'b0, 1'b1, 6'd32}, "data and check bit");
    ecc_step(16'h0000, {1'b1, 6'd1, 1'b0, 1'b1, 6'd2}, "no bank chosen");

    // Uncorrectable words take the tone's own initial value
    r = staged;
    r.init = {16'hF400, 16'h1C00};
    r.inject_banks = 32'h0000_00F0;
    r.inject_bits = {17'd0, 1'b1, 6'd0, 1'b0, 1'b1, 6'd12};
    configure(r, 0);
    ecc_symbol();
    ecc_symbol();
    wait_drained();
    check_counts();

    // Injection by a sweep: the first word that each armed bank writes, read back by a full pass
    r = staged;
    r.range[0] = range_word(0, 2047);
    r.base[0] = base_word(0, 1);
    r.range[1] = 0;
    r.base[1] = 0;
    r.inject_banks = 32'h0000_FFFF;
    r.inject_bits = {17'd0, 1'b0, 6'd0, 1'b0, 1'b1, 6'd20};
    configure(r, 1);
    send_symbol(0, 2047, 1, 0, 0, 96);
    wait_drained(40000);
    check_counts();
  endtask

  // ------------------------------------------------------------------
  // renorm

  task automatic run_renorm();
    registers_t r;
    logic [31:0] inits [$];
    r = reset_registers();
    r.range[0] = range_word(0, 23);
    r.base[0] = base_word(0, 1);
    r.range[1] = range_word(32, 47);
    r.base[1] = base_word(64, 1);
    contiguous_rule = 1;
    latency_claim = 1;

    // Initial values at, below and above one half, in I and in Q
    inits = {32'h0000_4000, 32'h0000_3FFF, 32'h0000_7FFF, 32'h0000_C000, 32'h0000_C001, 32'h4000_0000,
             32'hC000_0000, 32'hBFFF_0100, 32'h0000_8000, 32'h7FFF_7FFF, 32'h0000_0000};
    foreach (inits[i]) begin
      note($sformatf("initial value 0x%08h, %0d errors before it", inits[i], errors));
      r.init = inits[i];
      r.step = (i % 2) ? 0 : 3;
      configure(r, 1);
      for (int s = 0; s < 3; s++) send_symbol(0, 63, i % 3 == 0 ? 3 : 1);
      wait_drained();
    end

    note($sformatf("adaptation through one half, %0d errors before it", errors));
    // Coefficients that grow through one half while the tone adapts
    r.init = {16'h0000, 16'h3E00};
    r.step = 0;
    configure(r, 1);
    for (int s = 0; s < 6; s++) send_symbol(0, 47, 3);
    wait_drained();

    note($sformatf("strong ingress, %0d errors before it", errors));
    // Real ingress of 0.6 full scale on all lines, coefficients halved to 0.25
    r.init = {16'h0000, 16'h4000};
    r.step = 15;
    configure(r, 1);
    residual_worst = 0;
    residual_beats = 0;
    residual_check = 1;
    send_symbol(0, 63, 2);
    send_symbol(0, 63, 2);
    wait_drained();
    residual_check = 0;
    $display("strong ingress residual: %0d LSB at most over %0d beats", residual_worst, residual_beats);
    if (residual_beats != 2 * 64 * 4) fail($sformatf("%0d beats seen in the strong-ingress symbols", residual_beats));
    if (residual_worst > 4) fail($sformatf("strong ingress left a residual of %0d LSB", residual_worst));
  endtask

  // ------------------------------------------------------------------
  // core_reset

  // Traffic that a core reset interrupts, the source holding whatever beat it has
  task automatic core_reset_mid_traffic(input int tones_before, input realtime extra);
    registers_t r;
    r = reset_registers();
    r.range[0] = range_word(4, 60);
    r.base[0] = base_word(rand_range(0, 1900), 1);
    r.step = 3;
    configure(r, 0);
    send_symbol(0, 63, 1);
    send_symbol(0, 63, 1);
    send_symbol(0, 63, 1);
    while (tone_count < tones_before) @(posedge clk);
    // Line the fall up with a chosen beat on the input
    repeat (rand_range(0, 3)) @(posedge clk);
    core_reset_pulse(extra);
    settle_core_reset();
    // The source resumes mid-tone; the block discards up to the next in_sym beat
    configure(r, 1);
    send_symbol(0, 63, 1);
    send_symbol(0, 63, 1);
    wait_drained();
  endtask

  // Commit between the clocks, rst_n falling in cycle k of it; the in_sym tone that takes it follows at once
  task automatic core_reset_in_commit(input int k, input bit both);
    registers_t r;
    logic [31:0] data;
    bit error;
    int waits;
    r = reset_registers();
    r.range[0] = range_word(2, 13);
    r.base[0] = base_word(100 + 16 * k, 1);
    r.init = {16'(k * 256), 16'h1C00};
    r.step = 4'(k % 8);
    send_symbol(0, 15, 1);
    wait_drained();
    write_config(r);
    hold_sym = 1;
    @(posedge hclk);
    reset_start(1, both, k);
    bus_transfer(1, REG_COMMIT, {30'd0, k[0], 1'b1}, data, error, waits);
    if (!both && error) fail("COMMIT answered with ERROR");
    pend_valid = 1;
    pend_cfg = to_config(staged);
    pend_clear = k[0];
    pend_count_clear = 0;
    held_cfg = pend_cfg;
    held_clear = pend_clear;
    held_count_clear = 0;
    pend_arrival = $realtime + commit_margin;
    sym_release = pend_arrival;
    hold_sym = 0;
    send_symbol(0, 15, 1);
    reset_wait();
    if (both) pend_valid = 0;
    // The rest of the symbol is discarded or kept, depending on where the reset caught it
    settle_core_reset(both);
    wait_drained();
    wait_core_idle();
  endtask

  // Count read, rst_n falling in cycle k of its snapshot
  task automatic core_reset_in_count_read(input int k, input bit both);
    logic [31:0] data;
    bit error;
    int waits;
    int unsigned count_before;
    count_before = rfi_model_pkg::ecc_corrected;
    @(posedge hclk);
    reset_start(1, both, k);
    bus_transfer(0, REG_ECC_CORR, 0, data, error, waits);
    if (!both && !error && data !== 32'(count_before) && data !== 0)
      fail($sformatf("count read across a core reset returned %0d, expected %0d or 0", data, count_before));
    reset_wait();
    if (both) pend_valid = 0;
    // Count read in the first cycle after rst_n rises
    bus_transfer(0, REG_ECC_UNCORR, 0, data, error, waits);
    if (!error && data !== 0) fail($sformatf("count read just after the core reset returned %0d", data));
    settle_core_reset(1);
    reg_expect(REG_ECC_CORR, 0);
    wait_core_idle();
  endtask

  // Corrected errors on record before a reset, so that a count read has something to lose
  task automatic load_counts();
    registers_t r;
    r = reset_registers();
    r.range[0] = range_word(0, 7);
    r.base[0] = base_word(0, 1);
    r.inject_banks = 32'h0000_0011;
    r.inject_bits = {17'd0, 1'b0, 6'd0, 1'b0, 1'b1, 6'd9};
    configure(r, 0);
    send_symbol(0, 15, 1);
    send_symbol(0, 15, 1, 0, 0, 96);
    wait_drained();
    check_counts();
  endtask

  task automatic run_core_reset();
    contiguous_rule = 1;
    latency_claim = 1;

    // Mid-traffic, with a beat on each stream
    note("core reset mid-traffic");
    for (int i = 0; i < 5; i++) core_reset_mid_traffic(tone_count + rand_range(20, 120), i == 4 ? 3.0 * hclk_period : 0);

    // In each cycle of a commit transfer
    for (int k = 0; k < 13; k++) begin
      note($sformatf("core reset %0d cycles into a commit", k));
      core_reset_in_commit(k, 0);
    end

    // In each cycle of a count snapshot
    for (int k = 0; k < 16; k++) begin
      load_counts();
      note($sformatf("core reset %0d cycles into a count read", k));
      core_reset_in_count_read(k, 0);
    end
  endtask

  // ------------------------------------------------------------------
  // fabric_reset

  task automatic run_fabric_reset();
    registers_t a;
    registers_t b;
    logic [31:0] data;
    bit taken;
    bit error;
    int waits;
    transfer_t t [$];

    a = reset_registers();
    a.range[0] = range_word(0, 31);
    a.base[0] = base_word(0, 1);
    a.step = 2;
    configure(a, 0);
    wait_core_idle();
    contiguous_rule = 1;
    latency_claim = 1;

    // Mid-traffic: the core keeps its configuration, and the first transfer after each reset is served
    for (int i = 0; i < 4; i++) begin
      send_symbol(0, 63, 1);
      send_symbol(0, 63, 1);
      repeat (rand_range(20, 200)) @(posedge clk);
      fabric_reset_pulse();
      reg_write(REG_STEP, 32'(i + 9));
      reg_expect(REG_STEP, 32'(i + 9));
      reg_expect(REG_WIN_BASE, 0);
      reg_expect(REG_STATUS, 0);
      wait_drained();
    end

    // In each cycle of a commit transfer, then the active configuration checked
    for (int k = 0; k < 14; k++) begin
      b = reset_registers();
      b.range[0] = range_word(16 + k, 40);
      b.base[0] = base_word(200 + 40 * k, 1);
      b.range[1] = range_word(0, 7);
      b.base[1] = base_word(100 + 40 * k, k % 3 != 0);
      b.init = {16'(k * 512 - 3000), 16'h1400 + 16'(k * 64)};
      b.step = 4'(15 - k);
      wait_no_pending();
      write_config(b);
      hold_sym = 1;
      while (presenting_sym) @(posedge clk);
      probe_start();
      @(posedge hclk);
      reset_start(0, 1, k);
      t.delete();
      t.push_back(make_transfer(1, REG_COMMIT, 32'h3));
      bus_run(t);
      sym_release = $realtime + commit_margin;
      hold_sym = 0;
      send_symbol(0, 47, 1);
      send_symbol(0, 47, 1);
      reset_wait();
      staged = reset_registers();
      hold_sym = 0;
      reg_read(REG_STATUS, data);
      if (data[0]) fail("STATUS shows a commit pending after hresetn");
      wait_drained();
      probe_resolve(to_config(b), 1, taken);
      $display("hresetn %0d cycles into a commit: %s", k, taken ? "taken" : "not taken");
      if (k == 0 && taken) fail("commit taken although hresetn was low in its address phase");
      if (k >= 10 && !taken) fail($sformatf("commit lost to an hresetn %0d cycles after it", k));
      // The next commit must be accepted and taken
      a.base[0] = base_word(1500 + k, 1);
      configure(a, 0);
      send_symbol(0, 31, 1);
      wait_drained();
    end

    // During a count read, then a count read that must work
    load_counts();
    for (int k = 0; k < 14; k++) begin
      @(posedge hclk);
      reset_start(0, 1, k);
      bus_transfer(0, REG_ECC_CORR, 0, data, error, waits);
      reset_wait();
      staged = reset_registers();
      check_counts();
    end
  endtask

  // ------------------------------------------------------------------
  // both_resets

  // Both resets together; the first bus transfer follows hresetn at once
  task automatic both_reset_pulse();
    @(posedge hclk);
    reset_start(1, 1, 0);
    @(negedge hresetn);
    @(posedge hresetn);
    reg_expect(REG_STEP, STEP_RESET);
    reset_wait();
    staged = reset_registers();
    pend_valid = 0;
  endtask

  task automatic run_both_resets();
    registers_t r;
    logic [31:0] data;
    contiguous_rule = 1;
    latency_claim = 1;

    // Mid-traffic, then the first transfer and beat after the release
    for (int i = 0; i < 3; i++) begin
      r = random_windows(64, 20);
      configure(r, i == 1);
      send_symbol(0, 63, 1);
      send_symbol(0, 63, 1);
      repeat (rand_range(50, 250)) @(posedge clk);
      both_reset_pulse();
      settle_core_reset(1);
      reg_expect(REG_WIN_BASE, 0);
      // Tones pass untouched with the reset configuration
      send_symbol(0, 63, 1);
      wait_drained();
    end

    // In each cycle of a commit transfer and of a count snapshot
    for (int k = 0; k < 11; k++) begin
      note($sformatf("both resets %0d cycles into a commit", k));
      core_reset_in_commit(k, 1);
    end
    for (int k = 0; k < 15; k++) begin
      load_counts();
      note($sformatf("both resets %0d cycles into a count read", k));
      core_reset_in_count_read(k, 1);
    end

    // One reset starting inside the other
    r = random_windows(64, 20);
    configure(r, 0);
    send_symbol(0, 63, 1);
    repeat (100) @(posedge clk);
    @(posedge clk);
    #(fraction_of(clk_period));
    rst_n = 1'b0;
    repeat (3) @(posedge hclk);
    hresetn <= #(DRIVE_SKEW) 1'b0;
    #(core_reset_length);
    rst_n = 1'b1;
    model_core_reset();
    repeat (2) @(posedge hclk);
    hresetn <= #(DRIVE_SKEW) 1'b1;
    staged = reset_registers();
    pend_valid = 0;
    reg_read(REG_STATUS, data);
    settle_core_reset(1);
    wait_core_idle();
    send_symbol(0, 63, 1);
    wait_drained();
  endtask

  // ------------------------------------------------------------------
  // count_clear

  // Tones 0..47 windowed on addresses 0..47, tones from 64 on passed
  function automatic registers_t count_windows();
    registers_t r;
    r = reset_registers();
    r.range[0] = range_word(0, 47);
    r.base[0] = base_word(0, 1);
    r.step = 4;
    return r;
  endfunction

  function automatic logic [31:0] count_bits(bit uncorrectable);
    return uncorrectable ? {17'd0, 1'b1, 6'd23, 1'b0, 1'b1, 6'd7} : {17'd0, 1'b0, 6'd0, 1'b0, 1'b1, 6'd7};
  endfunction

  // One process loads the counts, so that its commit and symbols are built once.
  // For each bank set, tone 0 writes its words corrupted there and reads them in the next
  // symbol. Two bit positions make the second set's words uncorrectable.
  logic [15:0] errors_banks [2];
  int          errors_requested = 0;
  int          errors_finished = 0;

  initial begin : error_loader
    registers_t r;
    forever begin
      wait (errors_requested != errors_finished);
      for (int kind = 0; kind < 2; kind++) begin
        r = count_windows();
        r.inject_banks = {16'd0, errors_banks[kind]};
        r.inject_bits = count_bits(kind == 1);
        configure(r, 0);
        send_symbol(0, 3, 1);
        send_symbol(0, 3, 1, 0, 0, 48);
        wait_drained();
      end
      reg_write(REG_INJECT_BANKS, 0);
      errors_finished = errors_requested;
    end
  end

  task automatic add_errors(input logic [15:0] corrected_banks, input logic [15:0] uncorrectable_banks);
    errors_banks[0] = corrected_banks;
    errors_banks[1] = uncorrectable_banks;
    errors_requested++;
    wait (errors_finished == errors_requested);
  endtask

  // After probe_resolve the model holds the counts, and nothing is in flight
  function automatic void count_sync();
    count_flight.delete();
    count_held.delete();
    core_corrected = rfi_model_pkg::ecc_corrected;
    core_uncorrectable = rfi_model_pkg::ecc_uncorrectable;
  endfunction

  // A count read and an in_sym tone that takes a count clear, lined up so that the clear lands
  // on the snapshot edge (align 1) or on the edge before it (align 2)
  task automatic clear_at_snapshot(input int align, input logic [11:0] addr);
    logic [31:0] data;
    int unsigned previous;
    add_errors(16'h0F00, 16'h3000);
    previous = (addr == REG_ECC_CORR) ? rfi_model_pkg::ecc_corrected : rfi_model_pkg::ecc_uncorrectable;
    commit(0, 1);
    hold_sym = 1;
    if (pend_arrival > $realtime) #(pend_arrival - $realtime);
    send_tone(64, 1, 1);
    @(posedge hclk);
    if (on_clk_edge($realtime + hclk_period)) @(posedge hclk);
    align_read = align;
    reg_read(addr, data);
    wait_no_pending();
    wait_drained();
    if (last_sym_accept != align_target)
      fail($sformatf("bench: in_sym beat accepted on clk edge %0d, aimed at %0d", last_sym_accept, align_target));
    if (align == 1 && data !== 32'(previous))
      fail($sformatf("count read with its snapshot on the clear edge returned %0d, expected %0d from before the clear", data, previous));
    if (align == 2 && data !== 0)
      fail($sformatf("count read with its snapshot on the edge after the clear returned %0d, expected 0", data));
    check_counts();
  endtask

  // One symbol ends with tone 8 reading the words that its own first pass wrote corrupted, and
  // the next symbol's in_sym tone takes a count clear. relation is the clk edge on which those
  // words are counted less the clear edge: below 0 they are cleared, at 0 dropped, above kept.
  task automatic clear_under_traffic(input int relation, input bit uncorrectable);
    int tones [$];
    int seen;
    int unsigned words;
    wait_no_pending();
    reg_write(REG_INJECT_BANKS, 32'h0000_FFFF);
    reg_write(REG_INJECT_BITS, count_bits(uncorrectable));
    commit(0);
    for (int t = 8; t < 32; t++) tones.push_back(t);
    tones.push_back(8);
    send_tone_list(tones, 1);
    wait_no_pending();
    reg_write(REG_INJECT_BANKS, 0);
    commit(0, 1);
    send_symbol(32, 47, 1, 0, 0, COUNT_DELAY - 5 - relation);
    wait_no_pending();
    seen = COUNT_DELAY - 1 - int'(sym_spacing);
    wait_drained();
    words = (seen >= 1) ? 16 : 0;
    note($sformatf("count of the last tone %0d edges after the clear edge (aimed at %0d)", seen, relation));
    expect_counts(uncorrectable ? 0 : words, uncorrectable ? words : 0,
                  $sformatf("after a clear taken %0d edges before the previous symbol's last count", seen));
    check_counts();
  endtask

  // COMMIT with both clears: the counts clear as the commit is taken, then the sweep runs. Banks
  // 0 and 8 are armed, so the sweep writes address 0 corrupted there, and the in_sym tone reads
  // it after the sweep.
  task automatic clear_with_sweep();
    registers_t r;
    logic [31:0] status;
    add_errors(16'h0F0F, 16'h00F0);
    r = count_windows();
    r.init = {16'h0C00, 16'h1800};
    r.inject_banks = 32'h0000_0101;
    r.inject_bits = count_bits(0);
    configure(r, 1, 1);
    send_symbol(0, 15, 1);
    repeat (300) @(posedge clk);
    read_status(status);
    if (!status[2]) fail("no sweep running after a commit with both clears");
    expect_counts(0, 0, "during the sweep of a commit with both clears");
    wait_no_pending();
    wait_drained();
    check_counts();
    expect_counts(2, 0, "after a commit with both clears");
    reg_write(REG_INJECT_BANKS, 0);
  endtask

  // COMMIT with count clear written on every chance while the previous commit is pending, so the
  // one accepted comes while that handshake is still finishing and has to wait
  task automatic clear_behind();
    registers_t r;
    transfer_t t [$];
    logic [31:0] status;
    int accepted;
    add_errors(16'h000F, 16'h0F00);
    r = count_windows();
    r.step = 7;
    configure(r, 0);
    send_symbol(64, 67, 1);
    for (int i = 0; i < 100; i++) t.push_back(make_transfer(1, REG_COMMIT, 32'h5));
    bus_stop_on_okay = 1;
    bus_run(t);
    bus_stop_on_okay = 0;
    accepted = -1;
    foreach (t[i]) begin
      if (!t[i].error && accepted >= 0) fail("two COMMITs accepted behind a pending commit");
      if (!t[i].error && accepted < 0) accepted = i;
    end
    if (accepted < 1) begin
      fail("COMMIT with count clear not accepted right behind a pending commit");
      return;
    end
    pend_valid = 1;
    pend_cfg = to_config(staged);
    pend_clear = 0;
    pend_count_clear = 1;
    held_cfg = pend_cfg;
    held_clear = 0;
    held_count_clear = 1;
    pend_arrival = t[accepted].completed + commit_margin + 8.0 * hclk_period;
    sym_release = pend_arrival;
    commit_timing_start(t[accepted].completed, 0, 0);
    wait_drained();
    read_status(status);
    if (!status[0]) fail("COMMIT accepted behind a pending commit is not pending");
    check_counts();
    if (rfi_model_pkg::ecc_corrected == 0 || rfi_model_pkg::ecc_uncorrectable == 0) fail("bench: no counts to clear");
    send_symbol(64, 67, 1);
    wait_no_pending();
    wait_drained();
    expect_counts(0, 0, "after the count clear of a commit that waited");
  endtask

  // hresetn k hclk edges into a COMMIT with count clear: the core takes the commit whole or not at
  // all, so the counts clear exactly when the outputs show the new windows
  task automatic fabric_reset_in_clear(input int k);
    registers_t b;
    transfer_t t [$];
    logic [31:0] data;
    bit taken;
    int unsigned corrected;
    int unsigned uncorrectable;
    add_errors(16'h0033, 16'h0300);
    corrected = rfi_model_pkg::ecc_corrected;
    uncorrectable = rfi_model_pkg::ecc_uncorrectable;
    b = count_windows();
    b.range[1] = range_word(64, 79);
    b.base[1] = base_word(600 + 32 * k, 1);
    b.step = 4'(k);
    wait_no_pending();
    write_config(b);
    hold_sym = 1;
    while (presenting_sym) @(posedge clk);
    probe_start();
    @(posedge hclk);
    reset_start(0, 1, k);
    t.push_back(make_transfer(1, REG_COMMIT, 32'h5));
    bus_run(t);
    sym_release = $realtime + commit_margin;
    hold_sym = 0;
    send_symbol(64, 79, 1);
    reset_wait();
    staged = reset_registers();
    reg_read(REG_STATUS, data);
    if (data[0]) fail("STATUS shows a commit pending after hresetn");
    wait_drained();
    probe_resolve(to_config(b), 0, taken, 1);
    count_sync();
    $display("hresetn %0d cycles into a commit with count clear: %s", k, taken ? "taken" : "not taken");
    if (k == 0 && taken) fail("commit taken although hresetn was low in its address phase");
    if (k >= 10 && !taken) fail($sformatf("commit lost to an hresetn %0d cycles after it", k));
    expect_counts(taken ? 0 : corrected, taken ? 0 : uncorrectable,
                  taken ? "after a commit with count clear taken across hresetn" : "after a commit with count clear lost to hresetn");
  endtask

  // A core reset while a commit with count clear waits for its tone. The core takes it at once
  // after the sweep, and later commits without bit 2 leave the counts alone.
  task automatic core_reset_in_clear();
    logic [31:0] status;
    add_errors(16'h0005, 16'h0050);
    configure(count_windows(), 0, 1);
    repeat (100) @(posedge clk);
    read_status(status);
    if (!status[0]) fail("commit with count clear not pending before the core reset");
    core_reset_pulse();
    settle_core_reset();
    if (!pend_valid) fail("commit with count clear not pending after the core reset");
    wait_core_idle();
    expect_counts(0, 0, "after a core reset with a count clear pending");
    add_errors(16'h0303, 16'h0000);
    configure(count_windows(), 0);
    send_symbol(64, 67, 1);
    wait_drained();
    check_counts();
    expect_counts(4, 0, "after commits without count clear that follow one taken at once");
  endtask

  task automatic run_count_clear();
    logic [31:0] status;
    judge_counts = 1;
    contiguous_rule = 1;
    latency_claim = 1;
    reg_expect(REG_ID, {ID_TOP, 4'(lanes)});
    configure(count_windows(), 0);
    wait_core_idle();
    add_errors(16'h00F0, 16'h0003);
    expect_counts(4, 2, "after the injected errors");

    note("COMMIT bit 2 without bit 0");
    reg_write(REG_COMMIT, 32'h4);
    reg_write(REG_COMMIT, 32'h6);
    read_status(status);
    if (status[0]) fail("COMMIT with bit 0 clear started a commit");
    send_symbol(64, 67, 1);
    wait_drained();
    check_counts();

    note("count clear while no tone comes");
    commit(0, 1);
    repeat (100) @(posedge clk);
    read_status(status);
    if (!status[0]) fail("commit with count clear not pending while no tone comes");
    check_counts();
    send_symbol(64, 67, 1);
    wait_no_pending();
    wait_drained();
    expect_counts(0, 0, "after a count clear");

    note("count read with its snapshot on the clear edge");
    for (int i = 0; i < 3; i++) clear_at_snapshot(i < 2 ? 1 : 2, i == 1 ? REG_ECC_UNCORR : REG_ECC_CORR);

    note("count clear under traffic");
    for (int i = 0; i < 6; i++) begin
      int relation;
      relation = i / 2 - 1;
      if (COUNT_DELAY - 1 - relation < tone_cycles || (relation < 0 && i[0])) continue;
      clear_under_traffic(relation, i[0]);
    end
    // At two lanes a windowed tone takes eight cycles, so no earlier tone's count can fall after the clear edge
    if (count_words_dropped == 0) fail("no count fell on a clear edge");
    if (COUNT_DELAY - 2 >= tone_cycles && count_words_after_clear == 0) fail("no count fell on the edge after a clear");

    note("count clear with a clear sweep");
    clear_with_sweep();

    note("count clear on a commit that waits");
    clear_behind();

    note("AHB reset with a count clear pending");
    for (int i = 0; i < 3; i++) fabric_reset_in_clear(10 - 5 * i);
    configure(count_windows(), 0);
    send_symbol(64, 67, 1);
    wait_drained();
    check_counts();

    note("core reset with a count clear pending");
    core_reset_in_clear();

    if (count_reads_judged < 40) fail($sformatf("only %0d count reads judged against their snapshot edge", count_reads_judged));
  endtask

  // ------------------------------------------------------------------
  // count_saturate

  // Tones 0 and 1 take turns, each taking a commit that arms all banks and reading the 16 words
  // that its previous pass wrote corrupted. The first pass of tone 0 writes them uncorrectable,
  // and from the third step on each step counts 16 corrected words.
  task automatic run_count_saturate();
    registers_t r;
    logic [31:0] status;
    bit met;
    int tone;
    int steps;
    judge_counts = 1;
    contiguous_rule = 1;
    latency_claim = 1;
    r = reset_registers();
    r.range[0] = range_word(0, 1);
    r.base[0] = base_word(0, 1);
    r.inject_banks = 32'h0000_FFFF;
    r.inject_bits = count_bits(1);
    configure(r, 0);
    send_tone(0, 1, 1);
    wait_no_pending();
    reg_write(REG_INJECT_BITS, count_bits(0));
    tone = 1;
    steps = 16'hFFF0 / 16 + 1;
    for (int i = 0; i <= steps + 2; i++) begin
      // Short STATUS polls, because a long one builds its whole batch on every step
      met = 0;
      for (int poll = 0; poll < 250 && !met; poll++) status_poll(32'h1, 8, status, met);
      if (!met) fail("commit still pending after 2000 STATUS reads");
      commit(0);
      send_tone(tone, 1, 1);
      tone = 1 - tone;
      if (i >= steps) begin
        wait_drained();
        expect_counts((i - 1) * 16 > 65535 ? 65535 : (i - 1) * 16, 16, $sformatf("after %0d steps", i + 1));
      end
    end

    // The clear's own tone reads corrupted words, counted after the clear
    wait_no_pending();
    reg_write(REG_INJECT_BANKS, 0);
    commit(0, 1);
    send_tone(tone, 1, 1);
    wait_no_pending();
    wait_drained();
    check_counts();
    expect_counts(16, 0, "after clearing saturated counts");
  endtask

  // The count runs go in a process of their own. Verilator builds each process as one C++
  // function, and its compile time grows much faster than the function's size.
  int count_run = 0;
  bit count_run_done = 0;

  initial begin : count_runs
    forever begin
      wait (count_run != 0);
      if (count_run == 1) run_count_clear();
      else run_count_saturate();
      count_run = 0;
      count_run_done = 1;
    end
  end

  // The count-clear tests follow the ECC test in its run, each after a core reset that
  // returns both counts to 0, so that the bench keeps its twelve runs
  task automatic run_ecc_and_count_clear();
    run_ecc();
    wait_drained();
    for (int run = 1; run <= 2; run++) begin
      core_reset_pulse();
      settle_core_reset(1);
      wait_core_idle();
      count_run_done = 0;
      count_run = run;
      wait (count_run_done);
      wait_drained();
    end
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin : main
    errors = 0;
    error_prints = 0;
    cycle = 0;
    last_clk_edge = 0;
    judge_core = 0;
    judge_fabric = 0;
    clocks_set = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    other_slave_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    staged = reset_registers();
    active_cfg = to_config(staged);
    pend_valid = 0;
    pend_clear = 0;
    pend_arrival = 0;
    held_cfg = active_cfg;
    held_clear = 0;
    held_count_clear = 0;
    pend_count_clear = 0;
    judge_counts = 0;
    core_corrected = 0;
    core_uncorrectable = 0;
    count_clear_edge = 0;
    for (int i = 0; i < 256; i++) count_history_edge[i] = -1;
    last_count_read_end = 0;
    count_read_gap = 0;
    count_reads_judged = 0;
    count_reads_skipped = 0;
    count_words_dropped = 0;
    count_words_after_clear = 0;
    last_tone_accept = 0;
    last_count_clear = -10;
    last_sym_accept = 0;
    sym_spacing = 0;
    align_read = 0;
    align_target = 0;
    bus_stop_on_okay = 0;
    driver_busy = 0;
    presenting_sym = 0;
    hold_sym = 0;
    sym_release = 0;
    contiguous_rule = 1;
    ready_mode = 0;
    ready_percent = 100;
    stall_length = 3;
    stall_every = 8;
    in_beat = 0;
    in_rec = '0;
    last_beat_cycle = 0;
    discarding = 1;
    beats_since_reset = 0;
    tone_count = 0;
    edges_in_reset = 0;
    latency_claim = 0;
    out_beat = 0;
    last_out_transfer = 0;
    last_ready_low = 0;
    ready_run = 0;
    worst_latency = 0;
    latency_tones = 0;
    tones_checked = 0;
    sweep_watch = 0;
    release_cycle = 0;
    sweep_limit = 2200;
    log_accepts = 0;
    probe_mode = 0;
    bus_data_phase = 0;
    bus_error_first = 0;
    hresetn_sampled = 1'b0;
    ct_kind = CT_NONE;
    ct_clear = 0;
    ct_written = 0;
    ct_edges = 0;
    ct_first_edge = 0;
    ct_rose = 0;
    ct_low = 0;
    ct_ack_known = 0;
    ct_ack = 0;
    ct_clear_first = 0;
    ct_clear_last = 0;
    prev_commit_written = 0;
    last_commit_written = 0;
    last_status_clear = 0;
    last_reset_release = 0;
    ct_windows_judged = 0;
    ct_windows_skipped = 0;
    ct_status_judged = 0;
    ct_status_edge = 0;
    bus_poll_mask = 0;
    access_sampled = 0;
    access_completed = 0;
    rfi_tb_pkg::idle_window = 0;
    lanes = 4;
    rows = 4;
    tone_cycles = 4;
    nominal_latency = 25;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.709;
    main_rng = random_seed(seed, 1);
    ready_rng = random_seed(seed, 2);
    source_rng = random_seed(seed, 3);
    idle_rng = random_seed(seed, 4);
    hclk_period = 2.5;
    begin
      int period_ps;
      period_ps = int'(clk_period * 1000.0 + 0.5);
      clk_period_ps = longint'(period_ps);
      clk_high = real'(period_ps / 2) / 1000.0;
      clk_low = real'(period_ps - period_ps / 2) / 1000.0;
    end
    hclk_phase = real'(rand32() % 2500) / 1000.0 + 0.001;
    core_reset_length = ((16.0 * clk_period > 4.0 * hclk_period) ? 16.0 * clk_period : 4.0 * hclk_period) + 0.002;
    commit_margin = 4.0 * hclk_period + 8.0 * clk_period;
    model_reset();
    $display("test %s seed %0d clk %0.3f ns hclk %0.3f ns phase %0.3f ns", test_name, seed, clk_period, hclk_period, hclk_phase);
    watchdog_ns = 400000.0;
    clocks_set = 1;
    start_up();
    case (test_name)
      "workload":     run_workload();
      "windows":      run_windows();
      "backpressure": run_backpressure();
      "overlap":      run_overlap();
      "stalls":       run_stalls();
      "commit":       run_commit();
      "registers":    run_registers();
      "ecc":          run_ecc_and_count_clear();
      "renorm":       run_renorm();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets":  run_both_resets();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    finish();
  end

endmodule
