// AHB-Lite register slave of the canceller, in the hclk domain. We decode a transfer in its
// address phase, so the response and read data come straight from registers in the data
// phase, and a write lands at the end of its data phase. A read that directly follows a write
// sees the written value. A count read holds the bus until the crossing returns a snapshot, or
// an ERROR when the core is or goes into reset.
module rfi_ahb_regs #(
  parameter int LANES = 4
) (
  input  logic             hclk,
  input  logic             hresetn,

  // AHB-Lite slave
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic [31:0]      hrdata,
  output logic             hreadyout,
  output logic             hresp,

  // Staged configuration and commit
  output logic [3:0]       staged_step,
  output logic [31:0]      staged_init,
  output logic [15:0]      staged_inject_banks,
  output logic [14:0]      staged_inject_bits,
  output logic [7:0][35:0] staged_windows,
  output logic             commit_load,
  output logic             commit_clear,
  output logic             commit_count_clear,
  input  logic             commit_pending,

  // Count snapshots
  output logic             count_req,
  input  logic             count_done,
  input  logic             count_error,
  input  logic [31:0]      counts,

  // Core status, already synchronized to hclk
  input  logic             core_in_reset,
  input  logic             sweep_running
);

  // Register words (byte offset / 4)
  localparam logic [9:0] WORD_ID           = 10'd0;
  localparam logic [9:0] WORD_STATUS       = 10'd1;
  localparam logic [9:0] WORD_COMMIT       = 10'd2;
  localparam logic [9:0] WORD_STEP         = 10'd3;
  localparam logic [9:0] WORD_INIT_COEF    = 10'd4;
  localparam logic [9:0] WORD_INJECT_BANKS = 10'd5;
  localparam logic [9:0] WORD_INJECT_BITS  = 10'd6;
  localparam logic [9:0] WORD_ECC_CORR     = 10'd8;
  localparam logic [9:0] WORD_ECC_UNCORR   = 10'd9;

  localparam logic [31:0] ID_VALUE = {24'h524649, 4'h2, 4'(LANES)};

  // Staged registers
  logic [3:0]       step;
  logic [31:0]      init_coef;
  logic [15:0]      inject_banks;
  logic [13:0]      inject_bits;
  logic [7:0][35:0] windows;

  logic [3:0]       step_next;
  logic [31:0]      init_next;
  logic [15:0]      banks_next;
  logic [13:0]      bits_next;
  logic [7:0][35:0] windows_next;

  // Data phase state
  logic             write_active;
  logic             count_wait;
  logic [4:0]       data_word;

  // Address phase decode
  logic             start;
  logic [9:0]       word;
  logic [2:0]       window;
  logic             window_word;
  logic             count_word;
  logic             mapped;
  logic             read_only;
  logic             staged_word;
  logic             commit_word;
  logic             bad_format;
  logic             pending;
  logic             refused;
  logic [31:0]      read_value;

  // hready is low in a wait state and in the first ERROR cycle, so no transfer starts there
  assign start = hsel && hready && htrans[1];

  assign word = haddr[11:2];
  assign window = word[3:1];
  assign window_word = word[9:4] == 6'd1;
  assign count_word = word == WORD_ECC_CORR || word == WORD_ECC_UNCORR;
  assign mapped = word <= WORD_INJECT_BITS || count_word || window_word;
  assign read_only = word <= WORD_STATUS || count_word;
  assign staged_word = (word >= WORD_STEP && word <= WORD_INJECT_BITS) || window_word;
  assign commit_word = word == WORD_COMMIT;
  assign bad_format = hsize != 3'b010 || haddr[1:0] != 2'b00;

  // A COMMIT in its data phase counts as pending for the transfer behind it
  assign commit_load = write_active && data_word == WORD_COMMIT[4:0] && hwdata[0];
  assign commit_clear = hwdata[1];
  assign commit_count_clear = hwdata[2];
  assign pending = commit_pending || commit_load;

  assign refused = bad_format
                || !mapped
                || (hwrite && read_only)
                || (hwrite && (staged_word || commit_word) && pending);

  assign count_req = start && !refused && !hwrite && count_word;

  // Staged values after the write in its data phase
  always_comb begin
    step_next = step;
    init_next = init_coef;
    banks_next = inject_banks;
    bits_next = inject_bits;
    windows_next = windows;
    if (write_active) begin
      case (data_word)
        WORD_STEP[4:0]:         step_next = hwdata[3:0];
        WORD_INIT_COEF[4:0]:    init_next = hwdata;
        WORD_INJECT_BANKS[4:0]: banks_next = hwdata[15:0];
        WORD_INJECT_BITS[4:0]:  bits_next = {hwdata[14:8], hwdata[6:0]};
        default: ;
      endcase
      if (data_word[4] && data_word[0]) begin
        windows_next[data_word[3:1]][35:24] = {hwdata[31], hwdata[10:0]};
      end
      if (data_word[4] && !data_word[0]) begin
        windows_next[data_word[3:1]][23:0] = {hwdata[27:16], hwdata[11:0]};
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      step <= 4'h4;
      init_coef <= 32'h0000_2000;
      inject_banks <= '0;
      inject_bits <= '0;
      windows <= '0;
    end else begin
      step <= step_next;
      init_coef <= init_next;
      inject_banks <= banks_next;
      inject_bits <= bits_next;
      windows <= windows_next;
    end
  end

  assign staged_step = step;
  assign staged_init = init_coef;
  assign staged_inject_banks = inject_banks;
  assign staged_inject_bits = {inject_bits[13:7], 1'b0, inject_bits[6:0]};
  assign staged_windows = windows;

  // Read multiplexer
  always_comb begin
    read_value = '0;
    case (word[4:0])
      WORD_ID[4:0]:           read_value = ID_VALUE;
      WORD_STATUS[4:0]:       read_value = {29'd0, sweep_running, core_in_reset, pending};
      WORD_STEP[4:0]:         read_value = {28'd0, step_next};
      WORD_INIT_COEF[4:0]:    read_value = init_next;
      WORD_INJECT_BANKS[4:0]: read_value = {16'd0, banks_next};
      WORD_INJECT_BITS[4:0]:  read_value = {17'd0, bits_next[13:7], 1'b0, bits_next[6:0]};
      default: ;
    endcase
    if (word[4] && word[0]) begin
      read_value = {windows_next[window][35], 20'd0, windows_next[window][34:24]};
    end
    if (word[4] && !word[0]) begin
      read_value = {4'd0, windows_next[window][23:12], 4'd0, windows_next[window][11:0]};
    end
  end

  // Response
  // An ERROR takes two cycles, and a count read holds hreadyout low until the snapshot or an
  // error comes back from the crossing.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      write_active <= 1'b0;
      count_wait <= 1'b0;
    end else if (count_wait) begin
      if (count_error) begin
        hresp <= 1'b1;
        count_wait <= 1'b0;
      end else if (count_done) begin
        hreadyout <= 1'b1;
        count_wait <= 1'b0;
      end
    end else if (hresp && !hreadyout) begin
      hreadyout <= 1'b1;
    end else begin
      hresp <= start && refused;
      hreadyout <= !(start && refused) && !count_req;
      write_active <= start && !refused && hwrite;
      count_wait <= count_req;
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      data_word <= word[4:0];
    end
  end

  // Read data
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (count_wait && count_done) begin
      hrdata <= {16'd0, data_word[0] ? counts[31:16] : counts[15:0]};
    end else if (start && !refused && !hwrite && !count_word) begin
      hrdata <= read_value;
    end
  end

endmodule
