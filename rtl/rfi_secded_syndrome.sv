// SEC-DED syndrome of a codeword, and whether it holds one correctable or two flipped bits
module rfi_secded_syndrome (
  input  logic [38:0] code,
  output logic [5:0]  syndrome,
  output logic        parity,
  output logic        corrected,
  output logic        uncorrectable
);

  // Data bit k sits at the k-th position from 3 up that is not a power of two
  function automatic int data_position(input int index);
    int position;
    int count;
    position = 2;
    count = -1;
    while (count < index) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        count++;
      end
    end
    return position;
  endfunction

  always_comb begin
    syndrome = code[37:32];
    for (int k = 0; k < 32; k++) begin
      for (int j = 0; j < 6; j++) begin
        if (((data_position(k) >> j) & 1) == 1) begin
          syndrome[j] = syndrome[j] ^ code[k];
        end
      end
    end
  end

  assign parity = ^code;

  // A syndrome of 0 with odd parity is a flipped parity bit
  assign corrected = parity && (syndrome <= 6'd38);
  assign uncorrectable = (parity && (syndrome > 6'd38)) || (!parity && (syndrome != 6'd0));

endmodule
