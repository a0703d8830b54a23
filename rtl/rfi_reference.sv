// Reference unit: cross-lane sum, scale multiply and the new scale
//
// The lane sums arrive in carry-save form. Lanes are merged in pairs by 4:2
// compressors as they are captured, and the rest of the tree ends in the one
// carry-propagate adder of the combine sum. The sum is multiplied by the
// scale mantissa, rounded at the shift E (two less after a halving) and
// saturated to 15 bits. Off the latency path, the lanes' powers of the
// updated coefficients are added and passed to the reciprocal.
module rfi_reference
  import rfi_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            hold,

  input  logic [LANES-1:0]                sum_valid,
  input  logic [LANES-1:0][SUM_W-1:0]     sum_i_s,
  input  logic [LANES-1:0][SUM_W-1:0]     sum_i_c,
  input  logic [LANES-1:0][SUM_W-1:0]     sum_q_s,
  input  logic [LANES-1:0][SUM_W-1:0]     sum_q_c,
  input  logic [SCALE_W-1:0]              scale_in,
  input  logic                            halved,

  output logic                            ref_valid,
  output logic [2*REF_W-1:0]              ref_out,

  input  logic [LANES-1:0]                pow_valid,
  input  logic [LANES-1:0][POWER_W-1:0]   pow_sum,

  output logic                            scale_valid,
  output logic [SCALE_W-1:0]              scale_out
);

  localparam int PAIRS    = (LANES + 1) / 2;
  localparam int ROWS     = 2 * PAIRS;
  localparam int SCALED_W = SUM_W + MANT_W;

  // Five stages to the reference, and two before the reciprocal's eight
  if (REF_LAT != 5 || NEWSCALE_LAT != 10) begin : offset_check
    $error("rfi_reference: stages do not match the pipeline offsets of rfi_pkg");
  end

  // All lanes assert their valids together, so lane 0 stands for them.
  logic sum_arrived;
  logic power_arrived;

  assign sum_arrived   = sum_valid[0];
  assign power_arrived = pow_valid[0];

  //--------------------------------------------------------------------------
  // Reference
  //--------------------------------------------------------------------------

  logic [5:1] valid_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else if (!hold) begin
      valid_stage <= {valid_stage[4:1], sum_arrived};
    end
  end

  assign ref_valid = valid_stage[5];

  // Capture at the centre, merging lanes in pairs. The scale word is taken
  // here because the next tone's may follow before this reference is done.
  logic [ROWS-1:0][SUM_W-1:0] pair_i_next;
  logic [ROWS-1:0][SUM_W-1:0] pair_q_next;
  logic [ROWS-1:0][SUM_W-1:0] pair_i;
  logic [ROWS-1:0][SUM_W-1:0] pair_q;
  logic [MANT_W-1:0]          mantissa;
  logic [EXP_W-1:0]           shift_next;
  logic [EXP_W-1:0]           shift_stage [1:4];

  for (genvar p = 0; p < LANES / 2; p++) begin : pair
    rfi_compress_4to2 #(.WIDTH(SUM_W)) u_merge_i (
      .in0   (sum_i_s[2*p]),
      .in1   (sum_i_c[2*p]),
      .in2   (sum_i_s[2*p+1]),
      .in3   (sum_i_c[2*p+1]),
      .sum   (pair_i_next[2*p]),
      .carry (pair_i_next[2*p+1])
    );

    rfi_compress_4to2 #(.WIDTH(SUM_W)) u_merge_q (
      .in0   (sum_q_s[2*p]),
      .in1   (sum_q_c[2*p]),
      .in2   (sum_q_s[2*p+1]),
      .in3   (sum_q_c[2*p+1]),
      .sum   (pair_q_next[2*p]),
      .carry (pair_q_next[2*p+1])
    );
  end

  if (LANES % 2 == 1) begin : single
    assign pair_i_next[ROWS-2] = sum_i_s[LANES-1];
    assign pair_i_next[ROWS-1] = sum_i_c[LANES-1];
    assign pair_q_next[ROWS-2] = sum_q_s[LANES-1];
    assign pair_q_next[ROWS-1] = sum_q_c[LANES-1];
  end

  always_comb begin
    shift_next = scale_in[SCALE_W-1:MANT_W];
    if (halved) begin
      shift_next = (shift_next < 2) ? '0 : shift_next - 2;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_arrived && !hold) begin
      pair_i         <= pair_i_next;
      pair_q         <= pair_q_next;
      mantissa       <= scale_in[MANT_W-1:0];
      shift_stage[1] <= shift_next;
    end
  end

  for (genvar s = 2; s < 5; s++) begin : shift_pipe
    always_ff @(posedge clk) begin
      if (valid_stage[s-1] && !hold) begin
        shift_stage[s] <= shift_stage[s-1];
      end
    end
  end

  // Cross-lane sum and its final adder, the only carry-propagate step of the
  // redundant sum as in "The Design of A Fast Two's Complement Adder with
  // Redundant Binary Arithmetic", section II
  logic [SUM_W-1:0] tree_i_s;
  logic [SUM_W-1:0] tree_i_c;
  logic [SUM_W-1:0] tree_q_s;
  logic [SUM_W-1:0] tree_q_c;
  logic [SUM_W-1:0] combined_i;
  logic [SUM_W-1:0] combined_q;

  rfi_csa_tree #(.ROWS(ROWS), .WIDTH(SUM_W)) u_tree_i (
    .rows  (pair_i),
    .sum   (tree_i_s),
    .carry (tree_i_c)
  );

  rfi_csa_tree #(.ROWS(ROWS), .WIDTH(SUM_W)) u_tree_q (
    .rows  (pair_q),
    .sum   (tree_q_s),
    .carry (tree_q_c)
  );

  always_ff @(posedge clk) begin
    if (valid_stage[1] && !hold) begin
      combined_i <= tree_i_s + tree_i_c;
      combined_q <= tree_q_s + tree_q_c;
    end
  end

  // Scale multiply S * M, with M unsigned
  logic [SCALED_W-1:0] scaled_i_s;
  logic [SCALED_W-1:0] scaled_i_c;
  logic [SCALED_W-1:0] scaled_q_s;
  logic [SCALED_W-1:0] scaled_q_c;

  rfi_mul #(
    .A_W   (MANT_W + 1),
    .B_W   (SUM_W),
    .OUT_W (SCALED_W)
  ) u_scale_i (
    .clk    (clk),
    .enable (valid_stage[2] && !hold),
    .a      ({1'b0, mantissa}),
    .b      (combined_i),
    .sum    (scaled_i_s),
    .carry  (scaled_i_c)
  );

  rfi_mul #(
    .A_W   (MANT_W + 1),
    .B_W   (SUM_W),
    .OUT_W (SCALED_W)
  ) u_scale_q (
    .clk    (clk),
    .enable (valid_stage[2] && !hold),
    .a      ({1'b0, mantissa}),
    .b      (combined_q),
    .sum    (scaled_q_s),
    .carry  (scaled_q_c)
  );

  // Add half an LSB of the shifted result
  logic [SCALED_W-1:0] half;
  logic [SCALED_W-1:0] rounded_i;
  logic [SCALED_W-1:0] rounded_q;

  assign half = (shift_stage[3] == '0) ? '0 : (SCALED_W'(1) << (shift_stage[3] - 1));

  always_ff @(posedge clk) begin
    if (valid_stage[3] && !hold) begin
      rounded_i <= scaled_i_s + scaled_i_c + half;
      rounded_q <= scaled_q_s + scaled_q_c + half;
    end
  end

  // Shift and saturate
  function automatic logic [REF_W-1:0] saturate_ref(input logic signed [SCALED_W-1:0] value);
    if (value > 16383) begin
      return 15'h3fff;
    end
    if (value < -16384) begin
      return 15'h4000;
    end
    return value[REF_W-1:0];
  endfunction

  logic signed [SCALED_W-1:0] shifted_i;
  logic signed [SCALED_W-1:0] shifted_q;

  assign shifted_i = $signed(rounded_i) >>> shift_stage[4];
  assign shifted_q = $signed(rounded_q) >>> shift_stage[4];

  always_ff @(posedge clk) begin
    if (valid_stage[4] && !hold) begin
      ref_out <= {saturate_ref(shifted_q), saturate_ref(shifted_i)};
    end
  end

  //--------------------------------------------------------------------------
  // New scale
  //--------------------------------------------------------------------------

  logic                           power_valid;
  logic                           total_valid;
  logic [LANES-1:0][POWER_W-1:0]  lane_power;
  logic [POWER_W-1:0]             total_next;
  logic [POWER_W-1:0]             total_power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      total_valid <= 1'b0;
    end else if (!hold) begin
      power_valid <= power_arrived;
      total_valid <= power_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (power_arrived && !hold) begin
      lane_power <= pow_sum;
    end
  end

  always_comb begin
    total_next = '0;
    for (int i = 0; i < LANES; i++) begin
      total_next = total_next + lane_power[i];
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid && !hold) begin
      total_power <= total_next;
    end
  end

  rfi_recip u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (hold),
    .in_valid  (total_valid),
    .power     (total_power),
    .out_valid (scale_valid),
    .scale     (scale_out)
  );

endmodule
