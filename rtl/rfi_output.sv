// Output stage. Cancelled rows from the lanes are assembled into beats in line order, and
// passed tones arrive as whole beats from the samples-only read; both meet in the assembly
// register, which is part of the back. From there beats go to the port register through a
// one-entry skid buffer. The registered hold stops the whole back as soon as the skid
// buffer fills, so no beat is lost while out_ready is low.
module rfi_output #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Tones in start order
  input  logic                    tone_push,
  input  logic [11:0]             tone_index,
  input  logic                    tone_sym,
  input  logic                    tone_windowed,

  // Cancelled rows
  input  logic                    err_valid,
  input  logic                    err_last,
  input  logic [LANES-1:0][23:0]  err_sample,

  // Passed beats
  input  logic                    pass_read,
  input  logic [3:0][23:0]        pass_sample,

  // Output stream
  output logic                    out_valid,
  output logic [95:0]             out_data,
  output logic [11:0]             out_tone,
  output logic                    out_sym,
  input  logic                    out_ready,

  output logic                    hold,
  output logic                    busy
);

  localparam int ROWS = (16 + LANES - 1) / LANES;
  localparam int PASS_STAGES = (LANES == 4) ? 4 : 1;
  localparam int TONES = 8;

  // Tone order
  logic [11:0] fifo_index [TONES];
  logic        fifo_sym [TONES];
  logic        fifo_windowed [TONES];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [3:0]  fifo_count;
  logic        fifo_pop;

  always_ff @(posedge clk) begin
    if (tone_push) begin
      fifo_index[fifo_write] <= tone_index;
      fifo_sym[fifo_write] <= tone_sym;
      fifo_windowed[fifo_write] <= tone_windowed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (tone_push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 4'(tone_push) - 4'(fifo_pop);
    end
  end

  // Passed beats arrive as many cycles after their read as the slices hold them
  logic [PASS_STAGES-1:0] pass_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= '0;
    end else if (!hold) begin
      pass_valid <= PASS_STAGES'({pass_valid, pass_read});
    end
  end

  // Beat assembly of cancelled rows
  logic [2:0]       err_row;
  logic             err_complete;
  logic [3:0][23:0] err_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_row <= '0;
    end else if (err_valid && !hold) begin
      err_row <= err_last ? 3'd0 : err_row + 3'd1;
    end
  end

  if (LANES == 4) begin : g_direct
    // Each row is a beat
    assign err_complete = err_valid;
    assign err_beat = err_sample;
  end else begin : g_gather
    // Row r holds lines r * LANES to r * LANES + LANES - 1. Lines of a beat that is not yet
    // complete wait in the buffer at their position.
    logic [3:0][23:0] buffer;
    logic [3:0][23:0] buffer_next;

    int completed;

    always_comb begin
      err_complete = 1'b0;
      err_beat = buffer;
      buffer_next = buffer;
      completed = -1;
      for (int row = 0; row < ROWS; row++) begin
        if (err_row == 3'(row)) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if ((row * LANES + lane < 16) && ((row * LANES + lane) % 4 == 3)) begin
              completed = (row * LANES + lane) / 4;
            end
          end
          err_complete = err_valid && (completed >= 0);
          for (int lane = 0; lane < LANES; lane++) begin
            if (row * LANES + lane < 16) begin
              if ((row * LANES + lane) / 4 == completed) begin
                err_beat[(row * LANES + lane) % 4] = err_sample[lane];
              end else begin
                buffer_next[(row * LANES + lane) % 4] = err_sample[lane];
              end
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (err_valid && !hold) begin
        buffer <= buffer_next;
      end
    end
  end

  // Assembly register
  logic             beat_ready;
  logic             assembly_valid;
  logic [95:0]      assembly_data;
  logic [11:0]      assembly_tone;
  logic             assembly_sym;
  logic [1:0]       beat_count;

  assign beat_ready = err_complete || pass_valid[PASS_STAGES-1];
  assign fifo_pop = beat_ready && !hold && (beat_count == 2'd3);

  always_ff @(posedge clk) begin
    if (beat_ready && !hold) begin
      assembly_data <= err_complete ? err_beat : pass_sample;
      assembly_tone <= fifo_index[fifo_read];
      assembly_sym <= fifo_sym[fifo_read] && (beat_count == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_valid <= 1'b0;
      beat_count <= '0;
    end else if (!hold) begin
      assembly_valid <= beat_ready;
      if (beat_ready) begin
        beat_count <= beat_count + 2'd1;
      end
    end
  end

  // Port register and skid buffer
  logic        push;
  logic        port_take;
  logic        port_valid;
  logic        skid_valid;
  logic        port_valid_next;
  logic        skid_valid_next;
  logic [95:0] skid_data;
  logic [11:0] skid_tone;
  logic        skid_sym;

  assign push = assembly_valid && !hold;
  assign port_take = !port_valid || out_ready;
  assign port_valid_next = port_take ? (skid_valid || push) : 1'b1;
  assign skid_valid_next = port_take ? (skid_valid && push) : (skid_valid || push);

  // The port register reloads whenever it may, beat or not, so that out_ready reaches its
  // load enable through one gate; out_valid tells a beat.
  always_ff @(posedge clk) begin
    if (port_take) begin
      out_data <= skid_valid ? skid_data : assembly_data;
      out_tone <= skid_valid ? skid_tone : assembly_tone;
      out_sym <= skid_valid ? skid_sym : assembly_sym;
    end
  end

  // The skid register takes every beat pushed, so that its load does not wait for out_ready;
  // it counts only when skid_valid is set.
  always_ff @(posedge clk) begin
    if (push) begin
      skid_data <= assembly_data;
      skid_tone <= assembly_tone;
      skid_sym <= assembly_sym;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      hold <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      skid_valid <= skid_valid_next;
      hold <= port_valid_next && skid_valid_next;
    end
  end

  assign out_valid = port_valid && rst_n;

  assign busy = (fifo_count != 4'd0) || (pass_valid != '0) || assembly_valid || port_valid || skid_valid;

  // Beats arrive for the tone at the head of the order, and never into a full skid buffer
  always_ff @(posedge clk) begin
    if (rst_n && beat_ready && !hold && (fifo_count == 4'd0)) begin
      assert (1'b0) else $error("rfi_output: beat without a tone");
    end
    if (rst_n && beat_ready && !hold && (err_complete == !fifo_windowed[fifo_read])) begin
      assert (1'b0) else $error("rfi_output: beat of the wrong kind");
    end
    if (rst_n && err_complete && pass_valid[PASS_STAGES-1]) begin
      assert (1'b0) else $error("rfi_output: cancelled and passed beats collide");
    end
    if (rst_n && tone_push && (fifo_count == 4'(TONES))) begin
      assert (1'b0) else $error("rfi_output: tone order overrun");
    end
  end

endmodule
