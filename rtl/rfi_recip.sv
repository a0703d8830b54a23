// Pipelined reciprocal of a coefficient power
//
// The power is normalized to a Q1.15 value p16 in [1, 2) with E as the
// leading-one position. A 256-entry seed y0 indexed by the eight bits below
// the leading one is refined by one Newton step, d = (2^28 - p16 * y0) >> 12
// and M = (y0 * d + 2^15) >> 16, clamped to 2047. A zero power gives the
// largest scale. Both products are Booth multipliers with the subtraction and
// the rounding constant folded into their trees.
module rfi_recip
  import rfi_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hold,
  input  logic               in_valid,
  input  logic [POWER_W-1:0] power,
  output logic               out_valid,
  output logic [SCALE_W-1:0] scale
);

  localparam int RECIP_LAT = 8;

  // Seed table, y0[i] = round(2^21 / (513 + 2i))
  function automatic logic [11:0] seed_value(input int index);
    int denominator;
    denominator = 513 + 2 * index;
    return 12'(((1 << 22) + denominator) / (2 * denominator));
  endfunction

  logic [11:0] seed_table [256];

  for (genvar i = 0; i < 256; i++) begin : seed_entry
    assign seed_table[i] = seed_value(i);
  end

  // Valid pipeline, edges 1 to RECIP_LAT
  logic [RECIP_LAT:1] valid_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else if (!hold) begin
      valid_stage <= {valid_stage[RECIP_LAT-1:1], in_valid};
    end
  end

  assign out_valid = valid_stage[RECIP_LAT];

  // Input register
  logic [POWER_W-1:0] power_in;

  always_ff @(posedge clk) begin
    if (in_valid && !hold) begin
      power_in <= power;
    end
  end

  // Leading one
  logic [4:0]         lead_next;
  logic [4:0]         lead_stage [2:7];
  logic               zero_stage [2:7];
  logic [POWER_W-1:0] power_held;

  always_comb begin
    lead_next = '0;
    for (int b = 0; b < POWER_W; b++) begin
      if (power_in[b]) begin
        lead_next = 5'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_stage[1] && !hold) begin
      lead_stage[2] <= lead_next;
      zero_stage[2] <= (power_in == '0);
      power_held    <= power_in;
    end
  end

  for (genvar s = 3; s < 8; s++) begin : flag_pipe
    always_ff @(posedge clk) begin
      if (valid_stage[s-1] && !hold) begin
        lead_stage[s] <= lead_stage[s-1];
        zero_stage[s] <= zero_stage[s-1];
      end
    end
  end

  // Normalize to p16 in [1, 2)
  logic [POWER_W-1:0] normalized;
  logic [15:0]        p16;

  assign normalized = power_held << (5'(POWER_W - 1) - lead_stage[2]);

  always_ff @(posedge clk) begin
    if (valid_stage[2] && !hold) begin
      p16 <= normalized[POWER_W-1:POWER_W-16];
    end
  end

  // Seed
  logic [11:0] seed_stage [4:6];
  logic [15:0] p16_held;

  always_ff @(posedge clk) begin
    if (valid_stage[3] && !hold) begin
      seed_stage[4] <= seed_table[p16[14:7]];
      p16_held      <= p16;
    end
  end

  for (genvar s = 5; s < 7; s++) begin : seed_pipe
    always_ff @(posedge clk) begin
      if (valid_stage[s-1] && !hold) begin
        seed_stage[s] <= seed_stage[s-1];
      end
    end
  end

  // Error term 2^28 - p16 * y0, in carry-save form
  logic [28:0] error_s;
  logic [28:0] error_c;
  logic [28:0] error_term;
  logic [15:0] d;

  rfi_mul #(
    .A_W       (14),
    .B_W       (17),
    .OUT_W     (29),
    .NEGATE    (1'b1),
    .ADD_CONST (29'h1000_0000)
  ) u_error (
    .clk    (clk),
    .enable (valid_stage[4] && !hold),
    .a      ({2'b00, seed_stage[4]}),
    .b      ({1'b0, p16_held}),
    .sum    (error_s),
    .carry  (error_c)
  );

  assign error_term = error_s + error_c;

  always_ff @(posedge clk) begin
    if (valid_stage[5] && !hold) begin
      d <= error_term[27:12];
    end
  end

  // Refined mantissa y0 * d + 2^15, in carry-save form
  logic [28:0] refined_s;
  logic [28:0] refined_c;
  logic [28:0] refined;
  logic [11:0] quotient;

  rfi_mul #(
    .A_W       (14),
    .B_W       (17),
    .OUT_W     (29),
    .ADD_CONST (29'h0000_8000)
  ) u_refine (
    .clk    (clk),
    .enable (valid_stage[6] && !hold),
    .a      ({2'b00, seed_stage[6]}),
    .b      ({1'b0, d}),
    .sum    (refined_s),
    .carry  (refined_c)
  );

  assign refined  = refined_s + refined_c;
  assign quotient = refined[27:16];

  // Clamp and output register
  always_ff @(posedge clk) begin
    if (valid_stage[7] && !hold) begin
      if (zero_stage[7]) begin
        scale <= {5'd0, 11'd2047};
      end else if (quotient[11]) begin
        scale <= {lead_stage[7], 11'd2047};
      end else begin
        scale <= {lead_stage[7], quotient[10:0]};
      end
    end
  end

endmodule
