// Scale memory, eight 16-bit scales a word. A new scale is written by a read-modify-write
// that takes two back-to-back SRAM cycles and has priority, so a tone's scale read that
// meets one waits up to two cycles in its pending register. The read result is held in a
// register with the tag of the slot that asked for it. Sweep writes fill whole words.
module rfi_scale_mem (
  input  logic        clk,
  input  logic        rst_n,

  // Read of an admitted tone
  input  logic        read_request,
  input  logic [10:0] read_address,
  input  logic [2:0]  read_tag,
  output logic        result_valid,
  output logic [15:0] result_scale,
  output logic [2:0]  result_tag,

  // New scale of an updated tone
  input  logic        update_request,
  input  logic [10:0] update_address,
  input  logic [15:0] update_scale,
  output logic        update_done,

  // Sweep
  input  logic        sweep_write,
  input  logic [7:0]  sweep_address,
  input  logic [15:0] sweep_scale,

  output logic        busy
);

  // Pending read
  logic        read_pending;
  logic [10:0] read_address_q;
  logic [2:0]  read_tag_q;

  // Pending read-modify-write
  logic        modify_pending;
  logic        modify_write;
  logic [10:0] modify_address;
  logic [15:0] modify_scale;

  // Operation of this cycle
  logic        issue_read;
  logic        issue_modify_read;
  logic        read_issued;

  assign issue_modify_read = modify_pending && !modify_write;
  assign issue_read = read_pending && !modify_pending;

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_address_q <= read_address;
      read_tag_q <= read_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (update_request) begin
      modify_address <= update_address;
      modify_scale <= update_scale;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      modify_pending <= 1'b0;
      modify_write <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      read_pending <= read_request || (read_pending && !issue_read);
      modify_pending <= update_request || (modify_pending && !modify_write);
      modify_write <= issue_modify_read;
      read_issued <= issue_read;
    end
  end

  // SRAM port
  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   sram_address;
  logic [127:0] write_word;
  logic [127:0] read_word;

  always_comb begin
    write_word = {8{sweep_scale}};
    if (modify_write) begin
      write_word = read_word;
      for (int slot = 0; slot < 8; slot++) begin
        if (modify_address[2:0] == 3'(slot)) begin
          write_word[16 * slot +: 16] = modify_scale;
        end
      end
    end
  end

  assign chip_enable = modify_pending || read_pending || sweep_write;
  assign write_enable = modify_write || (sweep_write && !modify_pending && !read_pending);

  always_comb begin
    if (modify_pending) begin
      sram_address = modify_address[10:3];
    end else if (read_pending) begin
      sram_address = read_address_q[10:3];
    end else begin
      sram_address = sweep_address;
    end
  end

  rfi_scale_sram_wrap u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (sram_address),
    .write_data   (write_word),
    .read_data    (read_word)
  );

  // Read result, held until the next read
  always_ff @(posedge clk) begin
    if (read_issued) begin
      result_scale <= read_word[16 * read_address_q[2:0] +: 16];
      result_tag <= read_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= read_issued;
    end
  end

  assign update_done = modify_write;
  assign busy = read_pending || modify_pending || read_issued || result_valid;

  // A read waits at most behind one read-modify-write, and sweeps run with no tone in flight
  always_ff @(posedge clk) begin
    if (rst_n && update_request && modify_pending) begin
      assert (1'b0) else $error("rfi_scale_mem: read-modify-write overrun");
    end
    if (rst_n && read_request && read_pending) begin
      assert (1'b0) else $error("rfi_scale_mem: read overrun");
    end
    if (rst_n && sweep_write && (read_pending || modify_pending)) begin
      assert (1'b0) else $error("rfi_scale_mem: sweep write against a tone");
    end
  end

endmodule
