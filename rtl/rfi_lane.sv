// One complex multiply lane
//
// The lane takes one line a cycle through two passes of a tone. The combine
// pass accumulates conj(c12) * x over the lane's rows and hands the sum to the
// reference unit in carry-save form. The cancel pass subtracts c12 * r from
// each sample, updates the full coefficient by LMS from the cancelled sample,
// and sums the power of the updated coefficients. Every register freezes while
// hold is high, and each data register loads only on its stage's valid.
module rfi_lane
  import rfi_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hold,

  input  logic                 comb_valid,
  input  logic                 comb_first,
  input  logic                 comb_last,
  input  logic [23:0]          comb_sample,
  input  logic [31:0]          comb_coef,

  output logic                 sum_valid,
  output logic [SUM_W-1:0]     sum_i_s,
  output logic [SUM_W-1:0]     sum_i_c,
  output logic [SUM_W-1:0]     sum_q_s,
  output logic [SUM_W-1:0]     sum_q_c,

  input  logic                 canc_valid,
  input  logic                 canc_first,
  input  logic                 canc_last,
  input  logic [23:0]          canc_sample,
  input  logic [31:0]          canc_coef,
  input  logic [29:0]          ref_in,
  input  logic [3:0]           step_in,

  output logic                 err_valid,
  output logic                 err_last,
  output logic [23:0]          err_sample,

  output logic                 upd_valid,
  output logic                 upd_last,
  output logic [31:0]          upd_coef,

  output logic                 pow_valid,
  output logic [POWER_W-1:0]   pow_sum
);

  // With three lanes the last row of lanes 1 and 2 has no line. Its operands
  // are loaded as zero, so it adds nothing to the sums and yields a zero
  // sample and coefficient.
  localparam int  ROWS  = rows(LANES);
  localparam bit  SHORT = ((ROWS - 1) * LANES + LANE >= LINES);

  localparam int  PRODUCT_W = 28;
  localparam int  SHIFTED_W = PRODUCT_W - 6;
  localparam int  SQUARE_W  = 25;

  // The stage registers below are laid out for these offsets
  if (LANE_SUM_LAT != 3 || CANCEL_LAT != 3 || UPDATE_LAT != 6 || POWER_LAT != 9) begin : offset_check
    $error("rfi_lane: stages do not match the pipeline offsets of rfi_pkg");
  end

  function automatic logic [SAMPLE_W-1:0] saturate_sample(input logic signed [SAMPLE_W+5:0] value);
    if (value > 2047) begin
      return 12'h7ff;
    end
    if (value < -2048) begin
      return 12'h800;
    end
    return value[SAMPLE_W-1:0];
  endfunction

  function automatic logic [COEF_W-1:0] saturate_coef(input logic signed [SHIFTED_W-1:0] value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return value[COEF_W-1:0];
  endfunction

  //--------------------------------------------------------------------------
  // Combine pass
  //--------------------------------------------------------------------------

  logic [2:0]               comb_valid_stage;
  logic                     comb_first_stage [3];
  logic                     comb_last_stage [3];
  logic                     comb_empty;
  logic [C12_W-1:0]         comb_c12_i;
  logic [C12_W-1:0]         comb_c12_q;
  logic [SAMPLE_W-1:0]      comb_x_i;
  logic [SAMPLE_W-1:0]      comb_x_q;
  logic [SUM_W-1:0]         product_i_s;
  logic [SUM_W-1:0]         product_i_c;
  logic [SUM_W-1:0]         product_q_s;
  logic [SUM_W-1:0]         product_q_c;
  logic [SUM_W-1:0]         merged_i_s;
  logic [SUM_W-1:0]         merged_i_c;
  logic [SUM_W-1:0]         merged_q_s;
  logic [SUM_W-1:0]         merged_q_c;
  logic [SUM_W-1:0]         acc_i_s;
  logic [SUM_W-1:0]         acc_i_c;
  logic [SUM_W-1:0]         acc_q_s;
  logic [SUM_W-1:0]         acc_q_c;

  // Operand register
  assign comb_empty = SHORT && comb_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comb_valid_stage <= '0;
    end else if (!hold) begin
      comb_valid_stage <= {comb_valid_stage[1:0], comb_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (comb_valid && !hold) begin
      comb_first_stage[0] <= comb_first;
      comb_last_stage[0]  <= comb_last;
      comb_c12_i          <= comb_empty ? '0 : comb_coef[15:4];
      comb_c12_q          <= comb_empty ? '0 : comb_coef[31:20];
      comb_x_i            <= comb_empty ? '0 : comb_sample[11:0];
      comb_x_q            <= comb_empty ? '0 : comb_sample[23:12];
    end
  end

  for (genvar s = 1; s < 3; s++) begin : comb_flags
    always_ff @(posedge clk) begin
      if (comb_valid_stage[s-1] && !hold) begin
        comb_first_stage[s] <= comb_first_stage[s-1];
        comb_last_stage[s]  <= comb_last_stage[s-1];
      end
    end
  end

  // Product conj(c12) * x
  rfi_cmul #(
    .A_W    (C12_W),
    .B_W    (SAMPLE_W),
    .OUT_W  (SUM_W),
    .CONJ_A (1'b1)
  ) u_combine (
    .clk      (clk),
    .enable   (comb_valid_stage[0] && !hold),
    .a_i      (comb_c12_i),
    .a_q      (comb_c12_q),
    .b_i      (comb_x_i),
    .b_q      (comb_x_q),
    .re_sum   (product_i_s),
    .re_carry (product_i_c),
    .im_sum   (product_q_s),
    .im_carry (product_q_c)
  );

  // Row accumulator, kept in carry-save form as in "The Design of A Fast
  // Two's Complement Adder with Redundant Binary Arithmetic", section II:
  // the only carry-propagate adder is in the reference unit.
  rfi_compress_4to2 #(.WIDTH(SUM_W)) u_acc_i (
    .in0   (acc_i_s),
    .in1   (acc_i_c),
    .in2   (product_i_s),
    .in3   (product_i_c),
    .sum   (merged_i_s),
    .carry (merged_i_c)
  );

  rfi_compress_4to2 #(.WIDTH(SUM_W)) u_acc_q (
    .in0   (acc_q_s),
    .in1   (acc_q_c),
    .in2   (product_q_s),
    .in3   (product_q_c),
    .sum   (merged_q_s),
    .carry (merged_q_c)
  );

  always_ff @(posedge clk) begin
    if (comb_valid_stage[1] && !hold) begin
      acc_i_s <= comb_first_stage[1] ? product_i_s : merged_i_s;
      acc_i_c <= comb_first_stage[1] ? product_i_c : merged_i_c;
      acc_q_s <= comb_first_stage[1] ? product_q_s : merged_q_s;
      acc_q_c <= comb_first_stage[1] ? product_q_c : merged_q_c;
    end
  end

  // Lane sum register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (!hold) begin
      sum_valid <= comb_valid_stage[2] && comb_last_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    if (comb_valid_stage[2] && comb_last_stage[2] && !hold) begin
      sum_i_s <= acc_i_s;
      sum_i_c <= acc_i_c;
      sum_q_s <= acc_q_s;
      sum_q_c <= acc_q_c;
    end
  end

  //--------------------------------------------------------------------------
  // Cancel pass
  //--------------------------------------------------------------------------

  logic [8:0]               canc_valid_stage;
  logic                     canc_first_stage [9];
  logic                     canc_last_stage [9];
  logic                     canc_empty;
  logic [REF_W-1:0]         cancel_ref_i;
  logic [REF_W-1:0]         cancel_ref_q;
  logic [REF_W-1:0]         update_ref_i;
  logic [REF_W-1:0]         update_ref_q;
  logic [STEP_W-1:0]        tone_step;
  logic [STEP_W-1:0]        step_stage [1:4];
  logic [23:0]              sample_stage [3];
  logic [31:0]              coef_stage [6];

  // Operand register, with r and the step taken on the first row
  assign canc_empty = SHORT && canc_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      canc_valid_stage <= '0;
    end else if (!hold) begin
      canc_valid_stage <= {canc_valid_stage[7:0], canc_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (canc_valid && !hold) begin
      canc_first_stage[0] <= canc_first;
      canc_last_stage[0]  <= canc_last;
      sample_stage[0]     <= canc_empty ? '0 : canc_sample;
      coef_stage[0]       <= canc_empty ? '0 : canc_coef;
    end
  end

  always_ff @(posedge clk) begin
    if (canc_valid && canc_first && !hold) begin
      cancel_ref_i <= ref_in[14:0];
      cancel_ref_q <= ref_in[29:15];
      tone_step    <= step_in;
    end
  end

  for (genvar s = 1; s < 9; s++) begin : canc_flags
    always_ff @(posedge clk) begin
      if (canc_valid_stage[s-1] && !hold) begin
        canc_first_stage[s] <= canc_first_stage[s-1];
        canc_last_stage[s]  <= canc_last_stage[s-1];
      end
    end
  end

  // Row data carried to where it is used
  always_ff @(posedge clk) begin
    if (canc_valid_stage[0] && !hold) begin
      step_stage[1] <= tone_step;
    end
  end

  for (genvar s = 1; s < 6; s++) begin : coef_pipe
    always_ff @(posedge clk) begin
      if (canc_valid_stage[s-1] && !hold) begin
        coef_stage[s] <= coef_stage[s-1];
      end
    end
  end

  for (genvar s = 2; s < 5; s++) begin : step_pipe
    always_ff @(posedge clk) begin
      if (canc_valid_stage[s-1] && !hold) begin
        step_stage[s] <= step_stage[s-1];
      end
    end
  end

  for (genvar s = 1; s < 3; s++) begin : sample_pipe
    always_ff @(posedge clk) begin
      if (canc_valid_stage[s-1] && !hold) begin
        sample_stage[s] <= sample_stage[s-1];
      end
    end
  end

  // Product c12 * r, with half an LSB of the 2^-11 result added in the tree
  logic [PRODUCT_W-1:0]     line_share_i_s;
  logic [PRODUCT_W-1:0]     line_share_i_c;
  logic [PRODUCT_W-1:0]     line_share_q_s;
  logic [PRODUCT_W-1:0]     line_share_q_c;
  logic [PRODUCT_W-1:0]     line_share_i;
  logic [PRODUCT_W-1:0]     line_share_q;
  logic [PRODUCT_W-12:0]    rounded_share_i;
  logic [PRODUCT_W-12:0]    rounded_share_q;

  rfi_cmul #(
    .A_W       (C12_W),
    .B_W       (REF_W),
    .OUT_W     (PRODUCT_W),
    .ADD_CONST (PRODUCT_W'(1 << 10))
  ) u_cancel (
    .clk      (clk),
    .enable   (canc_valid_stage[0] && !hold),
    .a_i      (coef_stage[0][15:4]),
    .a_q      (coef_stage[0][31:20]),
    .b_i      (cancel_ref_i),
    .b_q      (cancel_ref_q),
    .re_sum   (line_share_i_s),
    .re_carry (line_share_i_c),
    .im_sum   (line_share_q_s),
    .im_carry (line_share_q_c)
  );

  assign line_share_i = line_share_i_s + line_share_i_c;
  assign line_share_q = line_share_q_s + line_share_q_c;

  always_ff @(posedge clk) begin
    if (canc_valid_stage[1] && !hold) begin
      rounded_share_i <= line_share_i[PRODUCT_W-1:11];
      rounded_share_q <= line_share_q[PRODUCT_W-1:11];
    end
  end

  // Cancelled sample
  logic signed [SAMPLE_W+5:0] difference_i;
  logic signed [SAMPLE_W+5:0] difference_q;

  assign difference_i = (SAMPLE_W+6)'($signed(sample_stage[2][11:0])) - (SAMPLE_W+6)'($signed(rounded_share_i));
  assign difference_q = (SAMPLE_W+6)'($signed(sample_stage[2][23:12])) - (SAMPLE_W+6)'($signed(rounded_share_q));

  always_ff @(posedge clk) begin
    if (canc_valid_stage[2] && !hold) begin
      err_sample <= {saturate_sample(difference_q), saturate_sample(difference_i)};
    end
  end

  assign err_valid = canc_valid_stage[3];
  assign err_last  = canc_last_stage[3];

  // r is copied for the update on the first row, because the next tone's
  // cancel pass may load the cancel copy before this tone's updates finish.
  always_ff @(posedge clk) begin
    if (canc_valid_stage[2] && canc_first_stage[2] && !hold) begin
      update_ref_i <= cancel_ref_i;
      update_ref_q <= cancel_ref_q;
    end
  end

  // Product e * conj(r)
  logic [PRODUCT_W-1:0]     gradient_i_s;
  logic [PRODUCT_W-1:0]     gradient_i_c;
  logic [PRODUCT_W-1:0]     gradient_q_s;
  logic [PRODUCT_W-1:0]     gradient_q_c;
  logic [PRODUCT_W-1:0]     gradient_i;
  logic [PRODUCT_W-1:0]     gradient_q;
  logic [SHIFTED_W-1:0]     scaled_i;
  logic [SHIFTED_W-1:0]     scaled_q;

  rfi_cmul #(
    .A_W    (SAMPLE_W),
    .B_W    (REF_W),
    .OUT_W  (PRODUCT_W),
    .CONJ_B (1'b1)
  ) u_update (
    .clk      (clk),
    .enable   (canc_valid_stage[3] && !hold),
    .a_i      (err_sample[11:0]),
    .a_q      (err_sample[23:12]),
    .b_i      (update_ref_i),
    .b_q      (update_ref_q),
    .re_sum   (gradient_i_s),
    .re_carry (gradient_i_c),
    .im_sum   (gradient_q_s),
    .im_carry (gradient_q_c)
  );

  assign gradient_i = gradient_i_s + gradient_i_c;
  assign gradient_q = gradient_q_s + gradient_q_c;

  // The shift stops one bit short of 7 + step. The last bit and the rounding
  // increment go into the coefficient adder below.
  always_ff @(posedge clk) begin
    if (canc_valid_stage[4] && !hold) begin
      scaled_i <= $signed(gradient_i[PRODUCT_W-1:6]) >>> step_stage[4];
      scaled_q <= $signed(gradient_q[PRODUCT_W-1:6]) >>> step_stage[4];
    end
  end

  // Updated coefficient
  logic signed [SHIFTED_W:0] doubled_i;
  logic signed [SHIFTED_W:0] doubled_q;

  assign doubled_i = (SHIFTED_W+1)'($signed({coef_stage[5][15:0], 1'b1})) + (SHIFTED_W+1)'($signed(scaled_i));
  assign doubled_q = (SHIFTED_W+1)'($signed({coef_stage[5][31:16], 1'b1})) + (SHIFTED_W+1)'($signed(scaled_q));

  always_ff @(posedge clk) begin
    if (canc_valid_stage[5] && !hold) begin
      upd_coef <= {saturate_coef(doubled_q[SHIFTED_W:1]), saturate_coef(doubled_i[SHIFTED_W:1])};
    end
  end

  assign upd_valid = canc_valid_stage[6];
  assign upd_last  = canc_last_stage[6];

  // Power of the updated coefficient's top 12 bits
  logic [SQUARE_W-1:0]      square_s;
  logic [SQUARE_W-1:0]      square_c;
  logic [SQUARE_W-1:0]      square;
  logic [SQUARE_W-2:0]      line_power;

  rfi_cmul #(
    .A_W    (C12_W),
    .B_W    (C12_W),
    .OUT_W  (SQUARE_W),
    .CONJ_A (1'b1),
    .IMAG   (1'b0)
  ) u_power (
    .clk      (clk),
    .enable   (canc_valid_stage[6] && !hold),
    .a_i      (upd_coef[15:4]),
    .a_q      (upd_coef[31:20]),
    .b_i      (upd_coef[15:4]),
    .b_q      (upd_coef[31:20]),
    .re_sum   (square_s),
    .re_carry (square_c),
    .im_sum   (),
    .im_carry ()
  );

  assign square = square_s + square_c;

  always_ff @(posedge clk) begin
    if (canc_valid_stage[7] && !hold) begin
      line_power <= square[SQUARE_W-2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pow_valid <= 1'b0;
    end else if (!hold) begin
      pow_valid <= canc_valid_stage[8] && canc_last_stage[8];
    end
  end

  always_ff @(posedge clk) begin
    if (canc_valid_stage[8] && !hold) begin
      pow_sum <= canc_first_stage[8] ? POWER_W'(line_power) : pow_sum + POWER_W'(line_power);
    end
  end

endmodule
