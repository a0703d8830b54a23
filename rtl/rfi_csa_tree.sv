// Carry-save reduction of ROWS words to a sum and carry pair
module rfi_csa_tree #(
  parameter int ROWS  = 8,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Each level takes groups of four through 4:2 compressors, a leftover
  // three through full adders, and passes one or two leftover rows on.
  function automatic int next_count(input int count);
    int remainder;
    remainder = count % 4;
    return 2 * (count / 4) + ((remainder == 3) ? 2 : remainder);
  endfunction

  function automatic int count_at(input int depth);
    int count;
    count = ROWS;
    for (int l = 0; l < depth; l++) begin
      count = next_count(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = next_count(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] node;

  assign node[0] = rows;

  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int COUNT  = count_at(l);
    localparam int GROUPS = COUNT / 4;
    localparam int LEFT   = COUNT % 4;
    localparam int FILLED = next_count(COUNT);

    for (genvar g = 0; g < GROUPS; g++) begin : quad
      rfi_compress_4to2 #(.WIDTH(WIDTH)) u_compress (
        .in0   (node[l][4*g]),
        .in1   (node[l][4*g+1]),
        .in2   (node[l][4*g+2]),
        .in3   (node[l][4*g+3]),
        .sum   (node[l+1][2*g]),
        .carry (node[l+1][2*g+1])
      );
    end

    if (LEFT == 3) begin : triple
      rfi_compress_3to2 #(.WIDTH(WIDTH)) u_compress (
        .in0   (node[l][4*GROUPS]),
        .in1   (node[l][4*GROUPS+1]),
        .in2   (node[l][4*GROUPS+2]),
        .sum   (node[l+1][2*GROUPS]),
        .carry (node[l+1][2*GROUPS+1])
      );
    end else begin : pass
      for (genvar p = 0; p < LEFT; p++) begin : row
        assign node[l+1][2*GROUPS+p] = node[l][4*GROUPS+p];
      end
    end

    for (genvar u = FILLED; u < ROWS; u++) begin : unused
      assign node[l+1][u] = '0;
    end
  end

  assign sum = node[LEVELS][0];

  if (ROWS > 1) begin : two_rows
    assign carry = node[LEVELS][1];
  end else begin : one_row
    assign carry = '0;
  end

endmodule
