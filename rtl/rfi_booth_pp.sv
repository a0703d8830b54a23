// Radix-4 Booth partial products of one signed product
module rfi_booth_pp #(
  parameter int A_W    = 12,
  parameter int B_W    = 12,
  parameter int OUT_W  = 28,
  parameter bit NEGATE = 1'b0
) (
  input  logic [A_W-1:0]                multiplier,
  input  logic [B_W-1:0]                multiplicand,
  output logic [A_W/2-1:0][OUT_W-1:0]   rows,
  output logic                          neg_last
);

  // Recoding follows "A Study on the IC Implementation of High Speed
  // Multiplier for Real Time Digital Signal Processing", section III-1, with
  // digit k taken from multiplier bits 2k+1, 2k and 2k-1. Each row has its
  // sign bit inverted, and the caller adds the matching constant of minus
  // 2^(B_W+2k) per row, so no row is sign-extended. The two's complement
  // increment of a negative row k-1 sits in the empty bit 2k-2 of row k, and
  // the last one is returned in neg_last for the caller to place.
  localparam int DIGITS = A_W / 2;
  localparam int PP_W   = B_W + 1;

  logic [A_W:0]            window;
  logic [PP_W-1:0]         single;
  logic [PP_W-1:0]         double;
  logic [DIGITS-1:0]       one;
  logic [DIGITS-1:0]       two;
  logic [DIGITS-1:0]       neg;
  logic [DIGITS-1:0][PP_W-1:0] partial;

  assign window = {multiplier, 1'b0};
  assign single = {multiplicand[B_W-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  // Digit select and sign
  for (genvar k = 0; k < DIGITS; k++) begin : digit
    assign one[k]     = window[2*k+1] ^ window[2*k];
    assign two[k]     = (window[2*k+2] & ~window[2*k+1] & ~window[2*k]) | (~window[2*k+2] & window[2*k+1] & window[2*k]);
    assign neg[k]     = window[2*k+2] ^ NEGATE;
    assign partial[k] = (({PP_W{one[k]}} & single) | ({PP_W{two[k]}} & double)) ^ {PP_W{neg[k]}};
  end

  // Row placement
  always_comb begin
    rows = '0;
    for (int k = 0; k < DIGITS; k++) begin
      for (int j = 0; j < PP_W - 1; j++) begin
        if (2 * k + j < OUT_W) begin
          rows[k][2*k+j] = partial[k][j];
        end
      end
      if (2 * k + PP_W - 1 < OUT_W) begin
        rows[k][2*k+PP_W-1] = ~partial[k][PP_W-1];
      end
      if (k > 0) begin
        rows[k][2*k-2] = neg[k-1];
      end
    end
  end

  assign neg_last = neg[DIGITS-1];

endmodule
