// SEC-DED encoder: extended Hamming code over 38 positions plus overall parity
module rfi_secded_enc (
  input  logic [31:0] data,
  output logic [38:0] code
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

  logic [5:0] check;

  always_comb begin
    check = '0;
    for (int k = 0; k < 32; k++) begin
      for (int j = 0; j < 6; j++) begin
        if (((data_position(k) >> j) & 1) == 1) begin
          check[j] = check[j] ^ data[k];
        end
      end
    end
  end

  assign code = {^{check, data}, check, data};

endmodule
