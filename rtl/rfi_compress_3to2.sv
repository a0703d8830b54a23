// Row of full adders over a carry-save word
module rfi_compress_3to2 #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum      = in0 ^ in1 ^ in2;
  assign majority = (in0 & in1) | (in0 & in2) | (in1 & in2);
  assign carry    = {majority[WIDTH-2:0], 1'b0};

endmodule
