// Row of 4:2 compressors over a carry-save word
module rfi_compress_4to2 #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Cell equations from "High-Performance Multiplier Using m-GDI Compressors",
  // section III.1. The lateral carry does not depend on the incoming one, so
  // the row has no ripple path. Carries out of the top bit are dropped, which
  // keeps the pair exact modulo 2^WIDTH.
  logic [WIDTH-1:0] pair;
  logic [WIDTH-1:0] quad;
  logic [WIDTH:0]   lateral;
  logic [WIDTH-1:0] upper;

  assign lateral[0] = 1'b0;

  for (genvar i = 0; i < WIDTH; i++) begin : bit_slice
    assign pair[i]        = in0[i] ^ in1[i];
    assign quad[i]        = pair[i] ^ in2[i] ^ in3[i];
    assign lateral[i + 1] = pair[i] ? in2[i] : in0[i];
    assign sum[i]         = quad[i] ^ lateral[i];
    assign upper[i]       = quad[i] ? lateral[i] : in3[i];
  end

  assign carry = {upper[WIDTH-2:0], 1'b0};

endmodule
