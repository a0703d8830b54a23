// Coefficient bank of one line. A tone's read goes from the address register through the
// SRAM into the raw read register and is corrected a cycle later, with an uncorrectable word
// replaced by the tone's initial coefficient. Writes are encoded into a one-entry buffer that
// drains in the next cycle without a read, since reads have priority. An armed injection
// inverts chosen codeword bits of the next word written and then disarms.
module rfi_coef_bank (
  input  logic        clk,
  input  logic        rst_n,

  // Read of an admitted tone
  input  logic        read_load,
  input  logic [10:0] read_address,
  input  logic        read_request,
  input  logic [31:0] init_coef,
  output logic        read_valid,
  output logic [31:0] read_coef,
  output logic        read_corrected,
  output logic        read_uncorrectable,
  output logic        read_large,

  // Update and sweep writes
  input  logic        write_open,
  input  logic        write_valid,
  input  logic        write_sweep,
  input  logic [10:0] write_address,
  input  logic [31:0] update_coef,
  input  logic [31:0] sweep_coef,
  input  logic        inject_arm,
  input  logic [38:0] inject_mask,

  output logic        busy
);

  // Read address and request
  logic [10:0] read_address_q;
  logic        read_request_q;
  logic        read_issued;

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_address_q <= read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request_q <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      read_request_q <= read_request;
      read_issued <= read_request_q;
    end
  end

  // Write stage
  // A written coefficient is registered at the bank before it is encoded, so that the wires
  // from the lane or the sweep and the encoder fall in different cycles. The stage takes
  // whatever comes while writes may arrive, and stage_valid tells a real write.
  logic        stage_valid;
  logic [10:0] stage_address;
  logic [31:0] stage_data;
  logic [38:0] stage_flip;
  logic        armed;

  always_ff @(posedge clk) begin
    if (write_open) begin
      stage_address <= write_address;
      stage_data <= write_sweep ? sweep_coef : update_coef;
      stage_flip <= inject_mask & {39{armed || inject_arm}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      armed <= 1'b0;
    end else begin
      stage_valid <= write_valid;
      if (write_valid) begin
        armed <= 1'b0;
      end else if (inject_arm) begin
        armed <= 1'b1;
      end
    end
  end

  // Write buffer
  logic        buffer_valid;
  logic        buffer_valid_next;
  logic        buffer_load;
  logic [10:0] buffer_address;
  logic [38:0] buffer_code;
  logic [38:0] write_code;

  rfi_secded_enc u_encode (
    .data (stage_data),
    .code (write_code)
  );

  // The buffer takes the stage unless it holds a word behind a read. The load enable is
  // registered a cycle ahead, so that the read request does not reach the buffer's 50 flops.
  assign buffer_valid_next = stage_valid || (buffer_valid && read_request_q);

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer_address <= stage_address;
      buffer_code <= write_code ^ stage_flip;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_load <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      buffer_load <= write_open && !(buffer_valid_next && read_request);
    end
  end

  // SRAM port: the read goes first, the buffer waits
  logic        chip_enable;
  logic        write_enable;
  logic [10:0] sram_address;
  logic [38:0] sram_read_data;

  assign chip_enable = read_request_q || buffer_valid;
  assign write_enable = !read_request_q && buffer_valid;
  assign sram_address = read_request_q ? read_address_q : buffer_address;

  rfi_coef_sram_wrap u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (sram_address),
    .write_data   (buffer_code),
    .read_data    (sram_read_data)
  );

  // Raw read register, with the syndrome and the error class formed on the way in from the
  // SRAM, so that the replacement choice a cycle later starts from a register
  logic [31:0] raw_data;
  logic [5:0]  raw_syndrome;
  logic        raw_parity;
  logic        raw_corrected;
  logic        raw_uncorrectable;
  logic [5:0]  syndrome;
  logic        parity;
  logic        corrected;
  logic        uncorrectable;
  logic        raw_valid;

  rfi_secded_syndrome u_check (
    .code          (sram_read_data),
    .syndrome      (syndrome),
    .parity        (parity),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (read_issued) begin
      raw_data <= sram_read_data[31:0];
      raw_syndrome <= syndrome;
      raw_parity <= parity;
      raw_corrected <= corrected;
      raw_uncorrectable <= uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= read_issued;
    end
  end

  // Correction and replacement
  logic [31:0] decoded;
  logic [31:0] coef_q;
  logic        corrected_q;
  logic        uncorrectable_q;

  rfi_secded_dec u_decode (
    .data_in  (raw_data),
    .syndrome (raw_syndrome),
    .parity   (raw_parity),
    .data     (decoded)
  );

  logic large_q;
  logic decoded_large;
  logic init_large;

  // A component of magnitude one half or more has its top two bits different. Both
  // candidates are tested before the choice, which keeps the test off the late select.
  // A magnitude of one half or more: at or above 16384, or at or below -16384
  assign decoded_large = (decoded[15] ^ decoded[14]) || (decoded[15:0] == 16'hC000) || (decoded[31] ^ decoded[30]) || (decoded[31:16] == 16'hC000);
  assign init_large = (init_coef[15] ^ init_coef[14]) || (init_coef[15:0] == 16'hC000) || (init_coef[31] ^ init_coef[30]) || (init_coef[31:16] == 16'hC000);

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      coef_q <= raw_uncorrectable ? init_coef : decoded;
      corrected_q <= raw_corrected;
      uncorrectable_q <= raw_uncorrectable;
      large_q <= raw_uncorrectable ? init_large : decoded_large;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= raw_valid;
    end
  end

  assign read_coef = coef_q;
  assign read_corrected = read_valid && corrected_q;
  assign read_uncorrectable = read_valid && uncorrectable_q;

  assign read_large = large_q;

  assign busy = read_request_q || read_issued || raw_valid || read_valid || stage_valid || buffer_valid;

  // The buffer never holds a write that a new one would overwrite
  always_ff @(posedge clk) begin
    if (rst_n && stage_valid && buffer_valid && read_request_q) begin
      assert (1'b0) else $error("rfi_coef_bank: write buffer overrun");
    end
  end

endmodule
