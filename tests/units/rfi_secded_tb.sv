// SEC-DED encoder and decoder against the reference model, every single and double flip
module rfi_secded_tb;

  import rfi_model_pkg::*;

  logic [31:0] data;
  logic [38:0] code;
  logic [38:0] flipped;
  logic [31:0] decoded;
  logic        corrected;
  logic        uncorrectable;

  rfi_secded_enc u_encode (
    .data (data),
    .code (code)
  );

  logic [5:0] syndrome;
  logic       parity;

  rfi_secded_syndrome u_check (
    .code          (flipped),
    .syndrome      (syndrome),
    .parity        (parity),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  rfi_secded_dec u_decode (
    .data_in  (flipped[31:0]),
    .syndrome (syndrome),
    .parity   (parity),
    .data     (decoded)
  );

  int errors = 0;
  int words = 0;

  task automatic check();
    logic [31:0] model_data;
    bit          model_corrected;
    bit          model_uncorrectable;
    #1;
    secded_decode(flipped, model_data, model_corrected, model_uncorrectable);
    words++;
    if (corrected !== model_corrected || uncorrectable !== model_uncorrectable
        || (!uncorrectable && decoded !== model_data)) begin
      $error("word %h: data %h corrected %b uncorrectable %b, model %h %b %b", flipped, decoded,
             corrected, uncorrectable, model_data, model_corrected, model_uncorrectable);
      errors++;
    end
    if (!uncorrectable && decoded !== data) begin
      $error("word %h decoded to %h, written %h", flipped, decoded, data);
      errors++;
    end
  endtask

  initial begin
    for (int trial = 0; trial < 40; trial++) begin
      data = (trial == 0) ? 32'd0 : ((trial == 1) ? 32'hffff_ffff : $urandom);
      #1;
      if (code !== secded_encode(data)) begin
        $error("data %h encoded to %h, model %h", data, code, secded_encode(data));
        errors++;
      end
      flipped = code;
      check();
      for (int first = 0; first < 39; first++) begin
        flipped = code ^ (39'd1 << first);
        check();
        if (!corrected) begin
          $error("single flip at %0d not corrected", first);
          errors++;
        end
        for (int second = first + 1; second < 39; second++) begin
          flipped = code ^ (39'd1 << first) ^ (39'd1 << second);
          check();
          if (!uncorrectable) begin
            $error("double flip at %0d and %0d not flagged", first, second);
            errors++;
          end
        end
      end
    end
    $display("%0d words, %0d errors", words, errors);
    if (errors == 0) $display("SECDED PASS");
    else $display("SECDED FAIL");
    $finish;
  end

endmodule
