// Complex multiplier with a registered carry-save result
module rfi_cmul #(
  parameter int               A_W       = 12,
  parameter int               B_W       = 12,
  parameter int               OUT_W     = 29,
  parameter bit               CONJ_A    = 1'b0,
  parameter bit               CONJ_B    = 1'b0,
  parameter bit               IMAG      = 1'b1,
  parameter logic [OUT_W-1:0] ADD_CONST = '0
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [A_W-1:0]   a_i,
  input  logic [A_W-1:0]   a_q,
  input  logic [B_W-1:0]   b_i,
  input  logic [B_W-1:0]   b_q,
  output logic [OUT_W-1:0] re_sum,
  output logic [OUT_W-1:0] re_carry,
  output logic [OUT_W-1:0] im_sum,
  output logic [OUT_W-1:0] im_carry
);

  // Operand a is Booth recoded and b is the multiplicand. Each part is the
  // sum of two products reduced in one 4:2 tree and kept in carry-save form,
  // exact modulo 2^OUT_W. ADD_CONST is added to both parts for free, since it
  // joins the sign-extension constant row.
  localparam int DIGITS = A_W / 2;
  localparam int FIELD  = 2 * DIGITS - 2;

  function automatic logic [OUT_W-1:0] part_constant();
    logic [OUT_W-1:0] total;
    total = ADD_CONST;
    // one sign constant per row, two products per part
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (OUT_W'(2) << (B_W + 2 * k));
    end
    return total;
  endfunction

  localparam logic [OUT_W-1:0] CONSTANT = part_constant();
  localparam bit               MERGED   = (CONSTANT[FIELD+1:FIELD] == 2'b00);
  localparam int               ROWS     = 2 * DIGITS + (MERGED ? 1 : 2);

  // Real part: a_i b_i and a_q b_q
  logic [DIGITS-1:0][OUT_W-1:0] re_first;
  logic [DIGITS-1:0][OUT_W-1:0] re_second;
  logic                         re_first_neg;
  logic                         re_second_neg;
  logic [ROWS-1:0][OUT_W-1:0]   re_rows;
  logic [OUT_W-1:0]             re_tree_sum;
  logic [OUT_W-1:0]             re_tree_carry;

  rfi_booth_pp #(.A_W(A_W), .B_W(B_W), .OUT_W(OUT_W), .NEGATE(1'b0)) u_re_first (
    .multiplier   (a_i),
    .multiplicand (b_i),
    .rows         (re_first),
    .neg_last     (re_first_neg)
  );

  rfi_booth_pp #(.A_W(A_W), .B_W(B_W), .OUT_W(OUT_W), .NEGATE(!(CONJ_A ^ CONJ_B))) u_re_second (
    .multiplier   (a_q),
    .multiplicand (b_q),
    .rows         (re_second),
    .neg_last     (re_second_neg)
  );

  assign re_rows[DIGITS-1:0]        = re_first;
  assign re_rows[2*DIGITS-1:DIGITS] = re_second;

  if (MERGED) begin : re_merged
    assign re_rows[2*DIGITS] = CONSTANT | (OUT_W'({re_first_neg & re_second_neg, re_first_neg ^ re_second_neg}) << FIELD);
  end else begin : re_apart
    assign re_rows[2*DIGITS]   = CONSTANT;
    assign re_rows[2*DIGITS+1] = OUT_W'({re_first_neg & re_second_neg, re_first_neg ^ re_second_neg}) << FIELD;
  end

  rfi_csa_tree #(.ROWS(ROWS), .WIDTH(OUT_W)) u_re_tree (
    .rows  (re_rows),
    .sum   (re_tree_sum),
    .carry (re_tree_carry)
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      re_sum   <= re_tree_sum;
      re_carry <= re_tree_carry;
    end
  end

  // Imaginary part: a_i b_q and a_q b_i
  if (IMAG) begin : imaginary
    logic [DIGITS-1:0][OUT_W-1:0] im_first;
    logic [DIGITS-1:0][OUT_W-1:0] im_second;
    logic                         im_first_neg;
    logic                         im_second_neg;
    logic [ROWS-1:0][OUT_W-1:0]   im_rows;
    logic [OUT_W-1:0]             im_tree_sum;
    logic [OUT_W-1:0]             im_tree_carry;

    rfi_booth_pp #(.A_W(A_W), .B_W(B_W), .OUT_W(OUT_W), .NEGATE(CONJ_B)) u_im_first (
      .multiplier   (a_i),
      .multiplicand (b_q),
      .rows         (im_first),
      .neg_last     (im_first_neg)
    );

    rfi_booth_pp #(.A_W(A_W), .B_W(B_W), .OUT_W(OUT_W), .NEGATE(CONJ_A)) u_im_second (
      .multiplier   (a_q),
      .multiplicand (b_i),
      .rows         (im_second),
      .neg_last     (im_second_neg)
    );

    assign im_rows[DIGITS-1:0]        = im_first;
    assign im_rows[2*DIGITS-1:DIGITS] = im_second;

    if (MERGED) begin : im_merged
      assign im_rows[2*DIGITS] = CONSTANT | (OUT_W'({im_first_neg & im_second_neg, im_first_neg ^ im_second_neg}) << FIELD);
    end else begin : im_apart
      assign im_rows[2*DIGITS]   = CONSTANT;
      assign im_rows[2*DIGITS+1] = OUT_W'({im_first_neg & im_second_neg, im_first_neg ^ im_second_neg}) << FIELD;
    end

    rfi_csa_tree #(.ROWS(ROWS), .WIDTH(OUT_W)) u_im_tree (
      .rows  (im_rows),
      .sum   (im_tree_sum),
      .carry (im_tree_carry)
    );

    always_ff @(posedge clk) begin
      if (enable) begin
        im_sum   <= im_tree_sum;
        im_carry <= im_tree_carry;
      end
    end
  end else begin : real_only
    assign im_sum   = '0;
    assign im_carry = '0;
  end

endmodule
