// Register file slice of one lane: every slot's samples and coefficients of the lines that
// the lane handles (line row * LANES + LANE), in flops. Beats and a slot's corrected
// coefficients are written by the front, halved on the way in when the tone is
// renormalized. The combine and cancel ports each read one line in one cycle, from their
// address register through a decoder and an AND-OR multiplexer into the lane. Passed tones
// are read as samples only, four lines a cycle across the slices, and registered so that
// they reach the output stage at the windowed tones' latency. The storage is clocked through
// write gates, one for each slot and beat index and one for each slot's coefficients, so a
// storage flop sees only the edges that write it.
module rfi_regfile #(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             scan_en,

  // Sample write, one beat of four lines
  input  logic             beat_write,
  input  logic [2:0]       beat_slot,
  input  logic [1:0]       beat_index,
  input  logic [95:0]      beat_data,

  // Coefficient write of every line of a slot, announced a cycle ahead
  input  logic             coef_next,
  input  logic [2:0]       coef_slot,
  input  logic             halve,
  input  logic [15:0][31:0] coef_in,

  // Combine read
  input  logic             comb_load,
  input  logic [2:0]       comb_slot,
  input  logic [2:0]       comb_row,
  output logic [23:0]      comb_sample,
  output logic [31:0]      comb_coef,

  // Cancel read, also the samples-only read of passed tones at four lanes
  input  logic             canc_load,
  input  logic [2:0]       canc_slot,
  input  logic [2:0]       canc_row,
  output logic [23:0]      canc_sample,
  output logic [31:0]      canc_coef,

  // Samples-only read of passed tones
  input  logic             pass_load,
  input  logic [2:0]       pass_slot,
  input  logic [1:0]       pass_beat,
  output logic [3:0][23:0] pass_sample
);

  localparam int SLOTS = 8;
  localparam int ROWS = (16 - LANE + LANES - 1) / LANES;

  // At four lanes a passed tone goes through the cancel port, and its samples wait as many
  // cycles as a cancelled sample takes through the lane.
  localparam bit PASS_ON_CANCEL = (LANES == 4);
  localparam int PASS_STAGES = PASS_ON_CANCEL ? 4 : 1;

  // Storage
  logic [23:0] sample [SLOTS][ROWS];
  logic [31:0] coef [SLOTS][ROWS];

  // Incoming coefficients, halved with rounding for a renormalized tone
  logic [31:0] incoming [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_incoming
    localparam int LINE = row * LANES + LANE;
    logic [15:0] halved_i;
    logic [15:0] halved_q;

    assign halved_i = 16'((17'(signed'(coef_in[LINE][15:0])) + 17'sd1) >>> 1);
    assign halved_q = 16'((17'(signed'(coef_in[LINE][31:16])) + 17'sd1) >>> 1);
    assign incoming[row] = halve ? {halved_q, halved_i} : coef_in[LINE];
  end

  // Each slice decodes its own copy of the coefficient write slot a cycle ahead, so that the
  // slot register and one decoder do not drive every slice's coefficient flops.
  logic [SLOTS-1:0] coef_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_write <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        coef_write[slot] <= coef_next && (coef_slot == 3'(slot));
      end
    end
  end

  // Write gates
  // The test enable is scan_en, not test_mode: the gates are open through shift and follow
  // their enables in capture, so the chains observe the write decode.
  logic [SLOTS-1:0][3:0] sample_clock;
  logic [SLOTS-1:0]      coef_clock;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_write_gate
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      rfi_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (beat_write && (beat_slot == 3'(slot)) && (beat_index == 2'(beat))),
        .test_enable (scan_en),
        .gated_clock (sample_clock[slot][beat])
      );
    end

    rfi_clock_gate u_coef_gate (
      .clk         (clk),
      .enable      (coef_write[slot]),
      .test_enable (scan_en),
      .gated_clock (coef_clock[slot])
    );
  end

  // Storage
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      localparam int LINE = row * LANES + LANE;

      logic [23:0] sample_row;
      logic [31:0] coef_row;

      always_ff @(posedge sample_clock[slot][LINE / 4]) begin
        sample_row <= beat_data[24 * (LINE % 4) +: 24];
      end

      always_ff @(posedge coef_clock[slot]) begin
        coef_row <= incoming[row];
      end

      assign sample[slot][row] = sample_row;
      assign coef[slot][row] = coef_row;
    end
  end

  // Address registers
  logic [5:0] comb_rd_addr;
  logic [5:0] canc_rd_addr;

  always_ff @(posedge clk) begin
    if (comb_load) begin
      comb_rd_addr <= {comb_slot, comb_row};
    end
  end

  always_ff @(posedge clk) begin
    if (canc_load) begin
      canc_rd_addr <= {canc_slot, canc_row};
    end
  end

  // Combine and cancel multiplexers
  always_comb begin
    comb_sample = '0;
    comb_coef = '0;
    canc_sample = '0;
    canc_coef = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (comb_rd_addr == {3'(slot), 3'(row)}) begin
          comb_sample = comb_sample | sample[slot][row];
          comb_coef = comb_coef | coef[slot][row];
        end
        if (canc_rd_addr == {3'(slot), 3'(row)}) begin
          canc_sample = canc_sample | sample[slot][row];
          canc_coef = canc_coef | coef[slot][row];
        end
      end
    end
  end

  // Samples-only read
  logic pass_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_read <= 1'b0;
    end else if (!hold) begin
      pass_read <= pass_load;
    end
  end

  if (PASS_ON_CANCEL) begin : g_pass_cancel
    // Line LANE of each beat, from the cancel multiplexer
    logic [PASS_STAGES-2:0] pass_valid;
    logic [PASS_STAGES-1:0][23:0] pass_stage;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_valid <= '0;
      end else if (!hold) begin
        pass_valid <= (PASS_STAGES - 1)'({pass_valid, pass_read});
      end
    end

    always_ff @(posedge clk) begin
      if (!hold && pass_read) begin
        pass_stage[0] <= canc_sample;
      end
      for (int stage = 1; stage < PASS_STAGES; stage++) begin
        if (!hold && pass_valid[stage - 1]) begin
          pass_stage[stage] <= pass_stage[stage - 1];
        end
      end
    end

    always_comb begin
      pass_sample = '0;
      pass_sample[LANE] = pass_stage[PASS_STAGES - 1];
    end
  end else begin : g_pass_port
    // Lines of a beat that this slice holds, by position in the beat
    logic [4:0] pass_rd_addr;

    always_ff @(posedge clk) begin
      if (pass_load) begin
        pass_rd_addr <= {pass_slot, pass_beat};
      end
    end

    for (genvar position = 0; position < 4; position++) begin : g_position
      localparam bit USED = ((position % LANES) == LANE)
                         || (((4 + position) % LANES) == LANE)
                         || (((8 + position) % LANES) == LANE)
                         || (((12 + position) % LANES) == LANE);
      if (USED) begin : g_used
        logic [SLOTS-1:0][3:0][23:0] term;
        logic [23:0] selected;
        logic [23:0] captured;

        for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
          for (genvar beat = 0; beat < 4; beat++) begin : g_beat
            localparam int LINE = 4 * beat + position;
            if ((LINE % LANES) == LANE) begin : g_own
              assign term[slot][beat] = (pass_rd_addr == {3'(slot), 2'(beat)}) ? sample[slot][LINE / LANES] : '0;
            end else begin : g_other
              assign term[slot][beat] = '0;
            end
          end
        end

        always_comb begin
          selected = '0;
          for (int slot = 0; slot < SLOTS; slot++) begin
            for (int beat = 0; beat < 4; beat++) begin
              selected = selected | term[slot][beat];
            end
          end
        end

        always_ff @(posedge clk) begin
          if (!hold && pass_read) begin
            captured <= selected;
          end
        end

        assign pass_sample[position] = captured;
      end else begin : g_unused
        assign pass_sample[position] = '0;
      end
    end
  end

endmodule
