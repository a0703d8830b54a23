// SEC-DED correction of the data bits from a codeword's syndrome
module rfi_secded_dec (
  input  logic [31:0] data_in,
  input  logic [5:0]  syndrome,
  input  logic        parity,
  output logic [31:0] data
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

  // Single flip at the syndrome's position
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      data[k] = data_in[k] ^ (parity && (syndrome == 6'(data_position(k))));
    end
  end

endmodule
