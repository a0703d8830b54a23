// Tone control. Each admitted tone holds one of eight slots from its first beat to its last
// register file read. The back starts a slot, in admission order, once its samples and
// coefficients are written and the previous tone has had its rows, and from there every
// read, reference and cancel step follows a fixed schedule kept in a held timeline. A
// windowed tone's coefficient address stays in flight, in a write-back queue, until its
// new scale is written, and a later tone on the same address waits in the match stage.
// The unit also runs the initialization sweep, the error injection arming and the ECC
// counters.
module rfi_control #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hold,

  // Commits
  input  logic              take,
  input  logic              cfg_clear,
  input  logic              cfg_count_clear,
  input  logic [15:0]       cfg_inject_banks,
  input  logic [14:0]       cfg_inject_bits,
  input  logic [31:0]       active_init,
  output logic              sweep_busy,
  output logic              sweep_running,

  // Admission
  output logic              slot_free,
  output logic [2:0]        free_slot,
  input  logic              beat_valid,
  input  logic              beat_first,
  input  logic [2:0]        beat_slot,
  input  logic [1:0]        beat_index,

  // Match stage and bank read
  input  logic              match_valid,
  input  logic              match_hit,
  input  logic [10:0]       match_address,
  input  logic [2:0]        match_slot,
  input  logic [11:0]       match_tone,
  input  logic              match_sym,
  input  logic [3:0]        match_step,
  output logic              proceed,
  output logic              bank_read,
  input  logic              front_next,
  input  logic              front_complete,
  input  logic              front_windowed,
  input  logic [2:0]        front_slot,
  input  logic              halve,
  input  logic [15:0]       read_corrected,
  input  logic [15:0]       read_uncorrectable,

  // Scale memory
  input  logic              scale_result_valid,
  input  logic [15:0]       scale_result,
  input  logic [2:0]        scale_result_tag,
  output logic [10:0]       scale_update_address,
  input  logic              scale_update_done,
  output logic              sweep_scale_write,
  output logic [7:0]        sweep_scale_address,
  output logic [15:0]       sweep_scale,

  // Register file reads: next address and load strobe
  output logic              comb_load,
  output logic [2:0]        comb_slot,
  output logic [2:0]        comb_row,
  output logic              canc_load,
  output logic [2:0]        canc_slot,
  output logic [2:0]        canc_row,
  output logic              pass_load,
  output logic [2:0]        pass_slot,
  output logic [1:0]        pass_beat,
  output logic              pass_read,

  // Lanes and reference
  output logic              comb_valid,
  output logic              comb_first,
  output logic              comb_last,
  output logic              canc_valid,
  output logic              canc_first,
  output logic              canc_last,
  output logic [3:0]        canc_step,
  output logic [15:0]       ref_scale,
  output logic              ref_halved,
  input  logic              upd_valid,
  input  logic              upd_last,

  // Bank writes
  output logic              bank_write_open,
  output logic [15:0]       bank_write,
  output logic              bank_write_sweep,
  output logic [10:0]       bank_write_address,
  output logic [31:0]       sweep_coef,
  output logic [15:0]       inject_arm,
  output logic [38:0]       inject_mask,

  // Output stage
  output logic              tone_push,
  output logic [11:0]       tone_index,
  output logic              tone_sym,
  output logic              tone_windowed,

  // ECC counts
  output logic [15:0]       ecc_corr,
  output logic [15:0]       ecc_uncorr,

  // Activity, for the unit clock gates
  output logic              busy,
  output logic              back_busy,
  output logic              datapath_busy
);

  localparam int SLOTS = 8;
  localparam int ROWS = (16 + LANES - 1) / LANES;

  // Schedule of a tone, in back cycles after its first combine address (start).
  // The reference scale is loaded as the lane sums are registered, the cancel address
  // follows the registered reference, and passed tones are read so that they leave at the
  // windowed tones' latency. At four lanes passed tones use the cancel port.
  localparam bit PASS_ON_CANCEL = (LANES == 4);
  localparam int FIRST_BEAT_ROW = 3 / LANES;
  localparam int REF_TAP = ROWS + 2;
  localparam int CANC_TAP = ROWS + 7;
  localparam int PASS_TAP = ROWS + 10 + FIRST_BEAT_ROW;
  localparam int TIMELINE = PASS_ON_CANCEL ? CANC_TAP + 1 : PASS_TAP + 1;

  // Write-back queue: windowed tones from start to their scale write, about 2 * ROWS + 31
  // back cycles, rounded up to a power of two
  localparam int WB_W = $clog2((2 * ROWS + 31 + ROWS - 1) / ROWS + 1);
  localparam int WB_DEPTH = 2 ** WB_W;

  // ---------------------------------------------------------------------------------------
  // Admission order
  logic [2:0] order [SLOTS];
  logic [2:0] order_write;
  logic [2:0] order_read;
  logic [3:0] order_count;
  logic [2:0] order_head;
  logic       start;

  // The head is kept in a register of its own, so that the start decision does not wait
  // for a read of the order
  always_ff @(posedge clk) begin
    if (beat_first) begin
      order[order_write] <= beat_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
    end else if (start && (order_count != 4'd1)) begin
      order_head <= order[order_read + 3'd1];
    end else if (beat_first && ((order_count == 4'd0) || (start && (order_count == 4'd1)))) begin
      order_head <= beat_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (beat_first) begin
        order_write <= order_write + 3'd1;
      end
      if (start) begin
        order_read <= order_read + 3'd1;
      end
      order_count <= order_count + 4'(beat_first) - 4'(start);
    end
  end

  // ---------------------------------------------------------------------------------------
  // Slots
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] samples_done;
  logic [SLOTS-1:0] front_done;
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] scale_ready;
  logic [SLOTS-1:0] release_slots;
  logic             info_windowed [SLOTS];
  logic [10:0]      info_address [SLOTS];
  logic [3:0]       info_step [SLOTS];
  logic [11:0]      info_tone [SLOTS];
  logic             info_sym [SLOTS];
  logic             info_arm [SLOTS];
  logic [15:0]      info_scale [SLOTS];
  logic             info_halved [SLOTS];
  logic             attach_arm;
  logic [SLOTS-1:0] front_finishing;

  always_comb begin
    slot_free = 1'b0;
    free_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_busy[slot]) begin
        slot_free = 1'b1;
        free_slot = 3'(slot);
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_busy[slot] <= 1'b0;
        samples_done[slot] <= 1'b0;
        front_done[slot] <= 1'b0;
        front_finishing[slot] <= 1'b0;
        pending[slot] <= 1'b0;
        scale_ready[slot] <= 1'b0;
      end else if (release_slots[slot]) begin
        slot_busy[slot] <= 1'b0;
        samples_done[slot] <= 1'b0;
        front_done[slot] <= 1'b0;
        front_finishing[slot] <= 1'b0;
        scale_ready[slot] <= 1'b0;
      end else begin
        if (beat_first && (beat_slot == 3'(slot))) begin
          slot_busy[slot] <= 1'b1;
        end
        if (beat_valid && (beat_index == 2'd3) && (beat_slot == 3'(slot))) begin
          samples_done[slot] <= 1'b1;
        end
        if (front_complete && (front_slot == 3'(slot))) begin
          front_done[slot] <= 1'b1;
        end
        front_finishing[slot] <= front_next && (front_slot == 3'(slot));
        if (proceed && (match_slot == 3'(slot))) begin
          pending[slot] <= match_hit;
        end else if (start && (order_head == 3'(slot))) begin
          pending[slot] <= 1'b0;
        end
        if (scale_result_valid && (scale_result_tag == 3'(slot))) begin
          scale_ready[slot] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (proceed && (match_slot == 3'(slot))) begin
        info_windowed[slot] <= match_hit;
        info_address[slot] <= match_address;
        info_step[slot] <= match_step;
        info_tone[slot] <= match_tone;
        info_sym[slot] <= match_sym;
        info_arm[slot] <= attach_arm;
      end
    end

    always_ff @(posedge clk) begin
      if (scale_result_valid && (scale_result_tag == 3'(slot))) begin
        info_scale[slot] <= scale_result;
      end
    end

    always_ff @(posedge clk) begin
      if (front_complete && front_windowed && (front_slot == 3'(slot))) begin
        info_halved[slot] <= halve;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // Write-back queue
  logic [10:0]     wb_address [WB_DEPTH];
  logic            wb_arm [WB_DEPTH];
  logic [WB_W-1:0] wb_write;
  logic [WB_W-1:0] wb_coef;
  logic [WB_W-1:0] wb_read;
  logic [WB_W:0]   wb_count;
  logic [WB_DEPTH-1:0] wb_valid;
  logic            wb_push;
  logic            upd_advance;
  logic [2:0]      upd_row;

  assign upd_advance = upd_valid && !hold;

  always_ff @(posedge clk) begin
    if (wb_push) begin
      wb_address[wb_write] <= info_address[order_head];
      wb_arm[wb_write] <= info_arm[order_head];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_write <= '0;
      wb_coef <= '0;
      wb_read <= '0;
      wb_count <= '0;
      wb_valid <= '0;
      upd_row <= '0;
    end else begin
      if (wb_push) begin
        wb_write <= wb_write + WB_W'(1);
      end
      if (upd_advance && upd_last) begin
        wb_coef <= wb_coef + WB_W'(1);
      end
      if (scale_update_done) begin
        wb_read <= wb_read + WB_W'(1);
      end
      wb_count <= wb_count + (WB_W + 1)'(wb_push) - (WB_W + 1)'(scale_update_done);
      for (int entry = 0; entry < WB_DEPTH; entry++) begin
        if (wb_push && (wb_write == WB_W'(entry))) begin
          wb_valid[entry] <= 1'b1;
        end else if (scale_update_done && (wb_read == WB_W'(entry))) begin
          wb_valid[entry] <= 1'b0;
        end
      end
      if (upd_advance) begin
        upd_row <= upd_last ? 3'd0 : upd_row + 3'd1;
      end
    end
  end

  assign scale_update_address = wb_address[wb_read];

  // ---------------------------------------------------------------------------------------
  // Hazard: a windowed tone waits while its address is in flight
  logic hazard;

  always_comb begin
    hazard = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (pending[slot] && (info_address[slot] == match_address)) begin
        hazard = 1'b1;
      end
    end
    for (int entry = 0; entry < WB_DEPTH; entry++) begin
      if (wb_valid[entry] && (wb_address[entry] == match_address)) begin
        hazard = 1'b1;
      end
    end
  end

  assign proceed = match_valid && !sweep_busy && !(match_hit && hazard);
  assign bank_read = proceed && match_hit;

  // ---------------------------------------------------------------------------------------
  // Back start
  logic       head_ready;
  logic [4:0] remaining;
  logic       head_windowed;

  assign head_windowed = info_windowed[order_head];
  assign head_ready = (order_count != 4'd0)
                   && (front_done[order_head] || front_finishing[order_head])
                   && (samples_done[order_head]
                       || (beat_valid && (beat_index == 2'd3) && (beat_slot == order_head)));
  assign start = head_ready && (remaining == 5'd0) && !hold;
  assign wb_push = start && head_windowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (start) begin
      remaining <= head_windowed ? 5'(ROWS - 1) : 5'd3;
    end else if (!hold && (remaining != 5'd0)) begin
      remaining <= remaining - 5'd1;
    end
  end

  // The output stage learns of a started tone a cycle later, long before its first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_push <= 1'b0;
    end else begin
      tone_push <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tone_index <= info_tone[order_head];
      tone_sym <= info_sym[order_head];
      tone_windowed <= head_windowed;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Timeline of started tones
  logic [TIMELINE-1:0] line_valid;
  logic                line_windowed [TIMELINE];
  logic [2:0]          line_slot [TIMELINE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else if (!hold) begin
      line_valid <= {line_valid[TIMELINE-2:0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < TIMELINE; stage++) begin
        line_windowed[stage] <= 1'b0;
        line_slot[stage] <= '0;
      end
    end else begin
      if (start) begin
        line_windowed[0] <= head_windowed;
        line_slot[0] <= order_head;
      end
      for (int stage = 1; stage < TIMELINE; stage++) begin
        if (!hold && line_valid[stage - 1]) begin
          line_windowed[stage] <= line_windowed[stage - 1];
          line_slot[stage] <= line_slot[stage - 1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // Combine rows
  logic [2:0] comb_slot_q;
  logic [2:0] comb_row_q;
  logic       comb_next;

  assign comb_next = !hold && comb_valid && (comb_row_q != 3'(ROWS - 1));
  assign comb_load = (start && head_windowed) || comb_next;
  assign comb_slot = (start && head_windowed) ? order_head : comb_slot_q;
  assign comb_row = (start && head_windowed) ? 3'd0 : comb_row_q + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comb_slot_q <= '0;
      comb_row_q <= '0;
    end else if (comb_load) begin
      comb_slot_q <= comb_slot;
      comb_row_q <= comb_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comb_valid <= 1'b0;
    end else if (!hold) begin
      comb_valid <= comb_load;
    end
  end

  assign comb_first = comb_row_q == 3'd0;
  assign comb_last = comb_row_q == 3'(ROWS - 1);

  // ---------------------------------------------------------------------------------------
  // Reference scale of the tone whose lane sums come next
  always_ff @(posedge clk) begin
    if (!hold && line_valid[REF_TAP] && line_windowed[REF_TAP]) begin
      ref_scale <= info_scale[line_slot[REF_TAP]];
      ref_halved <= info_halved[line_slot[REF_TAP]];
    end
  end

  // ---------------------------------------------------------------------------------------
  // Cancel rows
  logic       canc_begin;
  logic       canc_active;
  logic       canc_windowed;
  logic [2:0] canc_slot_q;
  logic [2:0] canc_row_q;
  logic       canc_next;
  logic       canc_done;

  assign canc_begin = !hold && line_valid[CANC_TAP] && (line_windowed[CANC_TAP] || PASS_ON_CANCEL);
  assign canc_next = !hold && canc_active && (canc_row_q != 3'(ROWS - 1));
  assign canc_done = !hold && canc_active && (canc_row_q == 3'(ROWS - 1));
  assign canc_load = canc_begin || canc_next;
  assign canc_slot = canc_begin ? line_slot[CANC_TAP] : canc_slot_q;
  assign canc_row = canc_begin ? 3'd0 : canc_row_q + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      canc_slot_q <= '0;
      canc_row_q <= '0;
      canc_windowed <= 1'b0;
    end else begin
      if (canc_load) begin
        canc_slot_q <= canc_slot;
        canc_row_q <= canc_row;
      end
      if (canc_begin) begin
        canc_windowed <= line_windowed[CANC_TAP];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (canc_begin) begin
      canc_step <= info_step[line_slot[CANC_TAP]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      canc_active <= 1'b0;
    end else if (!hold) begin
      canc_active <= canc_load;
    end
  end

  assign canc_valid = canc_active && canc_windowed;
  assign canc_first = canc_row_q == 3'd0;
  assign canc_last = canc_row_q == 3'(ROWS - 1);

  // ---------------------------------------------------------------------------------------
  // Samples-only reads of passed tones
  logic       pass_done;
  logic [2:0] pass_release_slot;

  if (PASS_ON_CANCEL) begin : g_pass_cancel
    assign pass_load = canc_begin ? !line_windowed[CANC_TAP] : (canc_next && !canc_windowed);
    assign pass_slot = canc_slot;
    assign pass_beat = canc_row[1:0];
    assign pass_read = canc_active && !canc_windowed;
    assign pass_done = 1'b0;
    assign pass_release_slot = '0;
  end else begin : g_pass_port
    logic       pass_begin;
    logic       pass_next;
    logic       pass_active;
    logic [2:0] pass_slot_q;
    logic [1:0] pass_beat_q;

    assign pass_begin = !hold && line_valid[PASS_TAP] && !line_windowed[PASS_TAP];
    assign pass_next = !hold && pass_active && (pass_beat_q != 2'd3);
    assign pass_done = !hold && pass_active && (pass_beat_q == 2'd3);
    assign pass_load = pass_begin || pass_next;
    assign pass_slot = pass_begin ? line_slot[PASS_TAP] : pass_slot_q;
    assign pass_beat = pass_begin ? 2'd0 : pass_beat_q + 2'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_slot_q <= '0;
        pass_beat_q <= '0;
      end else if (pass_load) begin
        pass_slot_q <= pass_slot;
        pass_beat_q <= pass_beat;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_active <= 1'b0;
      end else if (!hold) begin
        pass_active <= pass_load;
      end
    end

    assign pass_read = pass_active;
    assign pass_release_slot = pass_slot_q;
  end

  // Slots are free once their last row has been read
  always_comb begin
    release_slots = '0;
    if (canc_done) begin
      release_slots[canc_slot_q] = 1'b1;
    end
    if (pass_done) begin
      release_slots[pass_release_slot] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Error injection arming
  // A commit's injection applies to writes of tones admitted from the commit on, as in
  // sequential order. Every commit, with banks or without, is therefore attached to the
  // first windowed tone that follows it and takes effect in the banks, with its bit
  // positions, as that tone's first update row is written, or at the start of a sweep.
  logic        arm_pending;
  logic [15:0] arm_pending_banks;
  logic [14:0] arm_pending_bits;
  logic [15:0] arm_queue_banks [2];
  logic [14:0] arm_queue_bits [2];
  logic        arm_queue_read;
  logic        arm_queue_write;
  logic [1:0]  arm_queue_count;
  logic        arm_apply;
  logic        sweep_start;
  logic [14:0] inject_bits_q;

  assign attach_arm = proceed && match_hit && arm_pending && (arm_queue_count != 2'd2);
  assign arm_apply = upd_advance && (upd_row == 3'd0) && wb_arm[wb_coef];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_pending <= 1'b0;
      arm_pending_banks <= '0;
    end else if (take) begin
      arm_pending <= 1'b1;
      arm_pending_banks <= (arm_pending && !attach_arm && !sweep_start)
                         ? arm_pending_banks | cfg_inject_banks
                         : cfg_inject_banks;
    end else if (attach_arm || sweep_start) begin
      arm_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      arm_pending_bits <= cfg_inject_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (attach_arm) begin
      arm_queue_banks[arm_queue_write] <= arm_pending_banks;
      arm_queue_bits[arm_queue_write] <= arm_pending_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_queue_read <= 1'b0;
      arm_queue_write <= 1'b0;
      arm_queue_count <= '0;
    end else begin
      if (attach_arm) begin
        arm_queue_write <= !arm_queue_write;
      end
      if (arm_apply) begin
        arm_queue_read <= !arm_queue_read;
      end
      arm_queue_count <= arm_queue_count + 2'(attach_arm) - 2'(arm_apply);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_bits_q <= '0;
    end else if (arm_apply) begin
      inject_bits_q <= arm_queue_bits[arm_queue_read];
    end else if (sweep_start && arm_pending) begin
      inject_bits_q <= arm_pending_bits;
    end
  end

  logic [14:0] inject_bits;

  always_comb begin
    inject_arm = '0;
    inject_bits = inject_bits_q;
    if (arm_apply) begin
      inject_arm = arm_queue_banks[arm_queue_read];
      inject_bits = arm_queue_bits[arm_queue_read];
    end else if (sweep_start && arm_pending) begin
      inject_arm = arm_pending_banks;
    end
  end

  // Codeword bits to invert, {second enable, second bit, -, first enable, first bit}
  always_comb begin
    for (int position = 0; position < 39; position++) begin
      inject_mask[position] = (inject_bits[6] && (inject_bits[5:0] == 6'(position)))
                           || (inject_bits[14] && (inject_bits[13:8] == 6'(position)));
    end
  end

  // ---------------------------------------------------------------------------------------
  // Initialization sweep
  // It runs after the core reset and, for a commit with clear, once every other slot has
  // been released and every windowed tone has written its scale.
  logic        sweep_request;
  logic        clear_pending;
  logic        drained;
  logic [SLOTS-1:0] own_slot;
  logic        bank_sweeping;
  logic [10:0] bank_counter;
  logic        squaring;
  logic [4:0]  square_count;
  logic [23:0] multiplicand;
  logic [11:0] multiplier;
  logic [23:0] square_sum;
  logic        recip_start;
  logic        recip_valid;
  logic [15:0] recip_scale;
  logic        recip_waiting;
  logic        scale_sweeping;
  logic [7:0]  scale_counter;
  logic [11:0] init_i_magnitude;
  logic [11:0] init_q_magnitude;

  always_comb begin
    own_slot = '0;
    if (match_valid) begin
      own_slot[match_slot] = 1'b1;
    end
  end

  assign drained = ((slot_busy & ~own_slot) == '0) && (wb_count == '0);

  // The start is registered, so that the drain test does not reach the sweep's registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= !sweep_running && !sweep_start && (sweep_request || (clear_pending && drained));
    end
  end
  assign sweep_busy = sweep_running || sweep_request || clear_pending;

  assign init_i_magnitude = active_init[15] ? 12'(-active_init[15:4]) : active_init[15:4];
  assign init_q_magnitude = active_init[31] ? 12'(-active_init[31:20]) : active_init[31:20];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_request <= 1'b1;
      clear_pending <= 1'b0;
      sweep_running <= 1'b0;
      bank_sweeping <= 1'b0;
      squaring <= 1'b0;
      recip_start <= 1'b0;
      recip_waiting <= 1'b0;
      scale_sweeping <= 1'b0;
    end else begin
      recip_start <= 1'b0;
      if (take && cfg_clear) begin
        clear_pending <= 1'b1;
      end
      if (sweep_start) begin
        sweep_request <= 1'b0;
        clear_pending <= 1'b0;
        sweep_running <= 1'b1;
        bank_sweeping <= 1'b1;
        squaring <= 1'b1;
      end else begin
        if (bank_sweeping && (bank_counter == 11'd2047)) begin
          bank_sweeping <= 1'b0;
        end
        if (squaring && (square_count == 5'd23)) begin
          squaring <= 1'b0;
          recip_start <= 1'b1;
          recip_waiting <= 1'b1;
        end
        if (recip_valid && recip_waiting) begin
          recip_waiting <= 1'b0;
          scale_sweeping <= 1'b1;
        end
        if (scale_sweeping && (scale_counter == 8'd255)) begin
          scale_sweeping <= 1'b0;
        end
        if (sweep_running && !bank_sweeping && !squaring && !recip_start && !recip_waiting
            && !scale_sweeping) begin
          sweep_running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_start) begin
      bank_counter <= '0;
    end else if (bank_sweeping) begin
      bank_counter <= bank_counter + 11'd1;
    end
  end

  // Power of the initial coefficient, 16 (a^2 + b^2), by shift and add over 24 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_count <= '0;
    end else if (sweep_start) begin
      square_count <= '0;
    end else if (squaring) begin
      square_count <= square_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      square_sum <= '0;
      multiplicand <= 24'(init_i_magnitude);
      multiplier <= init_i_magnitude;
    end else if (squaring) begin
      if (multiplier[0]) begin
        square_sum <= square_sum + multiplicand;
      end
      if (square_count == 5'd11) begin
        multiplicand <= 24'(init_q_magnitude);
        multiplier <= init_q_magnitude;
      end else begin
        multiplicand <= multiplicand << 1;
        multiplier <= multiplier >> 1;
      end
    end
  end

  rfi_recip u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (1'b0),
    .in_valid  (recip_start),
    .power     ({square_sum, 4'd0}),
    .out_valid (recip_valid),
    .scale     (recip_scale)
  );

  always_ff @(posedge clk) begin
    if (recip_valid && recip_waiting) begin
      sweep_scale <= recip_scale;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (recip_valid && recip_waiting)) begin
      scale_counter <= '0;
    end else if (scale_sweeping) begin
      scale_counter <= scale_counter + 8'd1;
    end
  end

  assign sweep_scale_write = scale_sweeping;
  assign sweep_scale_address = scale_counter;
  assign sweep_coef = active_init;

  // ---------------------------------------------------------------------------------------
  // Bank writes: the sweep, or update row j of line j * LANES + lane
  always_comb begin
    for (int line = 0; line < 16; line++) begin
      bank_write[line] = bank_sweeping || (upd_advance && (upd_row == 3'(line / LANES)));
    end
  end

  assign bank_write_open = bank_sweeping || (wb_count != '0);
  assign bank_write_sweep = bank_sweeping;
  assign bank_write_address = bank_sweeping ? bank_counter : wb_address[wb_coef];

  // ---------------------------------------------------------------------------------------
  // ECC counts, saturating
  // The banks' flags are registered here as they arrive and summed by groups of four in the
  // next cycle, so that no cycle holds both the wires from every bank and the whole sum. A
  // count follows its read by four cycles.
  logic [15:0]     corr_flags;
  logic [15:0]     uncorr_flags;
  logic [3:0][2:0] corr_groups;
  logic [3:0][2:0] uncorr_groups;
  logic [4:0]      corr_step;
  logic [4:0]      uncorr_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_flags <= '0;
      uncorr_flags <= '0;
      corr_groups <= '0;
      uncorr_groups <= '0;
      corr_step <= '0;
      uncorr_step <= '0;
    end else begin
      corr_flags <= read_corrected;
      uncorr_flags <= read_uncorrectable;
      for (int group = 0; group < 4; group++) begin
        corr_groups[group] <= 3'($countones(corr_flags[4 * group +: 4]));
        uncorr_groups[group] <= 3'($countones(uncorr_flags[4 * group +: 4]));
      end
      corr_step <= 5'(corr_groups[0]) + 5'(corr_groups[1]) + 5'(corr_groups[2]) + 5'(corr_groups[3]);
      uncorr_step <= 5'(uncorr_groups[0]) + 5'(uncorr_groups[1]) + 5'(uncorr_groups[2])
                   + 5'(uncorr_groups[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corr <= '0;
    end else if (take && cfg_count_clear) begin
      ecc_corr <= '0;
    end else if (corr_step != 5'd0) begin
      ecc_corr <= (17'(ecc_corr) + 17'(corr_step) > 17'hffff) ? 16'hffff : ecc_corr + 16'(corr_step);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_uncorr <= '0;
    end else if (take && cfg_count_clear) begin
      ecc_uncorr <= '0;
    end else if (uncorr_step != 5'd0) begin
      ecc_uncorr <= (17'(ecc_uncorr) + 17'(uncorr_step) > 17'hffff) ? 16'hffff : ecc_uncorr + 16'(uncorr_step);
    end
  end

  // ---------------------------------------------------------------------------------------
  // Activity
  logic windowed_in_line;

  always_comb begin
    windowed_in_line = 1'b0;
    for (int stage = 0; stage < TIMELINE; stage++) begin
      if (line_valid[stage] && line_windowed[stage]) begin
        windowed_in_line = 1'b1;
      end
    end
  end

  assign back_busy = (line_valid != '0) || comb_valid || canc_active || pass_read || (remaining != 5'd0)
                  || tone_push;
  assign datapath_busy = windowed_in_line || comb_valid || canc_valid || (wb_count != '0);
  assign busy = (slot_busy != '0) || back_busy || (wb_count != '0) || sweep_busy || take
             || (corr_flags != '0) || (uncorr_flags != '0) || (corr_groups != '0) || (uncorr_groups != '0)
             || (corr_step != 5'd0) || (uncorr_step != 5'd0);

  // ---------------------------------------------------------------------------------------
  // Checks
  always_ff @(posedge clk) begin
    if (rst_n && wb_push && (wb_count == (WB_W + 1)'(WB_DEPTH))) begin
      assert (1'b0) else $error("rfi_control: write-back queue overrun");
    end
    if (rst_n && !hold && line_valid[REF_TAP] && line_windowed[REF_TAP]
        && !scale_ready[line_slot[REF_TAP]]) begin
      assert (1'b0) else $error("rfi_control: scale not read before use");
    end
    if (rst_n && sweep_start && (arm_queue_count != 2'd0)) begin
      assert (1'b0) else $error("rfi_control: sweep with an injection still attached");
    end
  end

endmodule
