// Input stage. Beats are taken into the port register, and the first beat of each tone
// is admitted into a free slot, only when the back can start the tone eight cycles later,
// so in_ready falls only between tones. After a core reset, beats are discarded until one
// with in_sym. A tone's window match, coefficient address, step and initial coefficient
// are registered in the match stage, where the tone waits for a hazard or a sweep, and
// then travel with it through the bank read to the register file write. The active
// configuration, the match stage, the bank read stages and the backlog run on a gated clock,
// which is open whenever one of them may load; the port samples, the admitted tone and the
// control registers run on clk, since their loads follow in_valid in the same cycle.
module rfi_input #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             clk_gated,
  input  logic             rst_n,

  // Input stream
  input  logic             in_valid,
  input  logic [95:0]      in_data,
  input  logic [11:0]      in_tone,
  input  logic             in_sym,
  output logic             in_ready,

  // Committed configuration
  input  logic             cfg_avail,
  input  logic [7:0][35:0] cfg_windows,
  input  logic [3:0]       cfg_step,
  input  logic [31:0]      cfg_init,
  output logic             cfg_take,
  output logic [31:0]      active_init,

  // Admission state from the control unit
  input  logic             sweep_busy,
  input  logic             slot_free,
  input  logic [2:0]       free_slot,
  input  logic             hold,
  input  logic             proceed,

  // Port register, beats for the register file
  output logic             beat_valid,
  output logic             beat_first,
  output logic [2:0]       beat_slot,
  output logic [1:0]       beat_index,
  output logic [95:0]      beat_data,

  // Match stage
  output logic             match_valid,
  output logic             match_hit,
  output logic [10:0]      match_address,
  output logic [2:0]       match_slot,
  output logic [11:0]      match_tone,
  output logic             match_sym,
  output logic [3:0]       match_step,

  // Bank read stages 3 to 6
  output logic [6:3]       front_valid,
  output logic             front_windowed,
  output logic [2:0]       front_slot,
  output logic [31:0]      front_init,

  output logic             busy,
  output logic             gate_enable
);

  localparam int ROWS = (16 + LANES - 1) / LANES;

  // Admission pacing: cycles from the match stage to the back start, and the largest backlog
  // that still lets a tone admitted in the next cycle start on time
  localparam int FRONT_CYCLES = 4;
  localparam int BACKLOG_LIMIT = 8;

  // Active configuration
  // Each window keeps base - first rather than its base, so that an address is one sum.
  logic [7:0]       window_enable;
  logic [7:0][10:0] window_offset;
  logic [7:0][11:0] window_last;
  logic [7:0][11:0] window_first;
  logic [3:0]       active_step;
  logic             take;
  logic             take_q;

  // Beat acceptance
  logic       ready_q;
  logic       accept;
  logic [1:0] beat_count;
  logic [1:0] beat_count_next;
  logic       discarding;
  logic       beat_seen;
  logic       admit;
  logic       keep;

  assign in_ready = ready_q && rst_n;
  assign accept = in_valid && in_ready;
  assign admit = accept && (beat_count == 2'd0) && (in_sym || !discarding);
  assign keep = admit || (accept && (beat_count != 2'd0));

  always_comb begin
    beat_count_next = beat_count;
    if (keep) begin
      beat_count_next = beat_count + 2'd1;
    end
  end

  // A commit is taken with an in_sym tone, or at once while no beat has come since the reset.
  // Every condition but the beat itself is registered a cycle ahead, so that in_valid and
  // in_sym reach the load of the active configuration through one gate.
  logic take_armed;
  logic take_now;
  logic ready_next;

  assign take = take_now || (take_armed && in_valid && in_sym);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      discarding <= 1'b1;
      beat_seen <= 1'b0;
      take_q <= 1'b0;
      take_armed <= 1'b0;
      take_now <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      if (admit) begin
        discarding <= 1'b0;
      end
      if (accept) begin
        beat_seen <= 1'b1;
      end
      take_q <= take;
      take_armed <= cfg_avail && !take && !take_q && !sweep_busy && (beat_count_next == 2'd0) && ready_next;
      take_now <= cfg_avail && !take && !take_q && !take_now && !sweep_busy && !beat_seen && !accept;
    end
  end

  assign cfg_take = take_q;

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      window_enable <= '0;
      window_offset <= '0;
      window_last <= '0;
      window_first <= '0;
      active_step <= 4'd4;
      active_init <= 32'h0000_2000;
    end else if (take) begin
      for (int window = 0; window < 8; window++) begin
        window_enable[window] <= cfg_windows[window][35];
        window_offset[window] <= cfg_windows[window][34:24] - cfg_windows[window][10:0];
        window_last[window] <= cfg_windows[window][23:12];
        window_first[window] <= cfg_windows[window][11:0];
      end
      active_step <= cfg_step;
      active_init <= cfg_init;
    end
  end

  // Port register
  logic [11:0] port_tone;
  logic        port_sym;

  // The samples are taken on every accepted beat, discarded ones too, so that the wide
  // load enable is a single gate from in_valid.
  always_ff @(posedge clk) begin
    if (in_valid && ready_q) begin
      beat_data <= in_data;
      beat_index <= beat_count;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      beat_slot <= free_slot;
      port_tone <= in_tone;
      port_sym <= in_sym;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= keep;
      beat_first <= admit;
    end
  end

  // Window match: the lowest enabled window that holds the tone. Every window's address
  // is summed in parallel with the compares, and the first hit selects one. Each window
  // compares its own copy of the tone, so that port_tone does not fan out to every window.
  // The copies are stored XORed with the window number, which keeps any two from being
  // equal and so from being joined by synthesis; the XOR folds into the compares.
  logic [7:0]       in_window;
  logic [7:0]       selected;
  logic [7:0][10:0] candidate;
  logic             hit;
  logic [10:0]      address;

  for (genvar window = 0; window < 8; window++) begin : g_window
    logic [11:0] tone;

    if (window == 0) begin : g_port
      assign tone = port_tone;
    end else begin : g_copy
      logic [11:0] tone_copy;

      always_ff @(posedge clk) begin
        if (admit) begin
          tone_copy <= in_tone ^ 12'(window);
        end
      end

      assign tone = tone_copy ^ 12'(window);
    end

    assign in_window[window] = window_enable[window] && (tone >= window_first[window])
                            && (tone <= window_last[window]);
    assign candidate[window] = tone[10:0] + window_offset[window];

    if (window == 0) begin : g_first
      assign selected[window] = in_window[window];
    end else begin : g_later
      assign selected[window] = in_window[window] && (in_window[window-1:0] == '0);
    end
  end

  always_comb begin
    hit = in_window != 8'd0;
    address = '0;
    for (int window = 0; window < 8; window++) begin
      address = address | (candidate[window] & {11{selected[window]}});
    end
  end

  // Match stage, where the tone waits until it may read its bank
  logic [31:0] match_init;

  always_ff @(posedge clk_gated) begin
    if (beat_first) begin
      match_hit <= hit;
      match_address <= address;
      match_slot <= beat_slot;
      match_tone <= port_tone;
      match_sym <= port_sym;
      match_step <= active_step;
      match_init <= active_init;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else if (beat_first) begin
      match_valid <= 1'b1;
    end else if (proceed) begin
      match_valid <= 1'b0;
    end
  end

  // Bank read stages
  always_ff @(posedge clk_gated) begin
    if (proceed) begin
      front_windowed <= match_hit;
      front_slot <= match_slot;
      front_init <= match_init;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      front_valid <= '0;
    end else begin
      front_valid <= {front_valid[5:3], proceed};
    end
  end

  // Backlog of the back, in back cycles from now until it can start another tone. A tone
  // that proceeds starts when its slot is complete, four cycles on, or when the back is free.
  logic [4:0] backlog;
  logic [4:0] backlog_left;
  logic [4:0] duration;

  assign backlog_left = (backlog != 5'd0 && !hold) ? backlog - 5'd1 : backlog;
  assign duration = match_hit ? 5'(ROWS) : 5'd4;

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      backlog <= '0;
    end else if (proceed) begin
      backlog <= ((backlog_left > 5'(FRONT_CYCLES)) ? backlog_left : 5'(FRONT_CYCLES)) + duration;
    end else begin
      backlog <= backlog_left;
    end
  end

  // Ready for the next beat: inside a tone always, between tones when a tone admitted in
  // the next cycle can start on time. The backlog left after this cycle decides, so a hold
  // now counts. A hold raised by out_ready low in this cycle is not yet known and may still
  // delay that tone by one cycle.
  logic admission_ok;
  logic backlog_ok;

  assign backlog_ok = hold ? (backlog <= 5'(BACKLOG_LIMIT - 1)) : (backlog <= 5'(BACKLOG_LIMIT));
  assign admission_ok = !sweep_busy
                     && !take_q
                     && !match_valid
                     && slot_free
                     && backlog_ok;

  // Written as a choice on in_valid, the last input to arrive
  logic ready_if_accepted;
  logic ready_if_idle;

  assign ready_if_accepted = admission_ok
                          || ((beat_count == 2'd0) ? (in_sym || !discarding) : (beat_count != 2'd3));
  assign ready_if_idle = admission_ok || (beat_count != 2'd0);
  assign ready_next = (in_valid && ready_q) ? ready_if_accepted : ready_if_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // Work that needs the clock: a beat or tone in the stages, a backlog to count down, a
  // commit to take at once or to arm for, or in_ready to raise
  assign busy = beat_valid
             || match_valid
             || (front_valid != '0)
             || (backlog != 5'd0)
             || take_q
             || (cfg_avail && !beat_seen)
             || (cfg_avail != take_armed)
             || (!ready_q && admission_ok);

  // The gated clock's enable, from registers alone: a commit to take at once or armed for the
  // next in_sym tone, a tone entering or in the match stage (which covers proceed), a tone in
  // the bank read stages, or a backlog to count down
  assign gate_enable = take_now
                    || take_armed
                    || beat_first
                    || match_valid
                    || (front_valid != '0)
                    || (backlog != 5'd0);

endmodule
