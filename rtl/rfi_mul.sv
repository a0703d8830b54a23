// Real multiplier with a registered carry-save result
module rfi_mul #(
  parameter int               A_W       = 12,
  parameter int               B_W       = 12,
  parameter int               OUT_W     = 28,
  parameter bit               NEGATE    = 1'b0,
  parameter logic [OUT_W-1:0] ADD_CONST = '0
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [A_W-1:0]   a,
  input  logic [B_W-1:0]   b,
  output logic [OUT_W-1:0] sum,
  output logic [OUT_W-1:0] carry
);

  // The result is ADD_CONST plus or minus a * b, both signed, modulo 2^OUT_W.
  // Unsigned operands are passed zero-extended by one bit.
  localparam int DIGITS = A_W / 2;
  localparam int FIELD  = 2 * DIGITS - 2;

  function automatic logic [OUT_W-1:0] row_constant();
    logic [OUT_W-1:0] total;
    total = ADD_CONST;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (OUT_W'(1) << (B_W + 2 * k));
    end
    return total;
  endfunction

  localparam logic [OUT_W-1:0] CONSTANT = row_constant();
  localparam bit               MERGED   = (CONSTANT[FIELD] == 1'b0);
  localparam int               ROWS     = DIGITS + (MERGED ? 1 : 2);

  logic [DIGITS-1:0][OUT_W-1:0] partial;
  logic                         neg_last;
  logic [ROWS-1:0][OUT_W-1:0]   rows;
  logic [OUT_W-1:0]             tree_sum;
  logic [OUT_W-1:0]             tree_carry;

  rfi_booth_pp #(.A_W(A_W), .B_W(B_W), .OUT_W(OUT_W), .NEGATE(NEGATE)) u_partial (
    .multiplier   (a),
    .multiplicand (b),
    .rows         (partial),
    .neg_last     (neg_last)
  );

  assign rows[DIGITS-1:0] = partial;

  if (MERGED) begin : merged
    assign rows[DIGITS] = CONSTANT | (OUT_W'(neg_last) << FIELD);
  end else begin : apart
    assign rows[DIGITS]   = CONSTANT;
    assign rows[DIGITS+1] = OUT_W'(neg_last) << FIELD;
  end

  rfi_csa_tree #(.ROWS(ROWS), .WIDTH(OUT_W)) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      sum   <= tree_sum;
      carry <= tree_carry;
    end
  end

endmodule
