// Register map, bus transfers and stimulus helpers of the canceller testbench
package rfi_tb_pkg;

  // Register offsets
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_COMMIT       = 12'h008;
  localparam logic [11:0] REG_STEP         = 12'h00C;
  localparam logic [11:0] REG_INIT_COEF    = 12'h010;
  localparam logic [11:0] REG_INJECT_BANKS = 12'h014;
  localparam logic [11:0] REG_INJECT_BITS  = 12'h018;
  localparam logic [11:0] REG_ECC_CORR     = 12'h020;
  localparam logic [11:0] REG_ECC_UNCORR   = 12'h024;
  localparam logic [11:0] REG_WIN_RANGE    = 12'h040;
  localparam logic [11:0] REG_WIN_BASE     = 12'h044;

  // ID[31:4]: 0x524649 and version 2
  localparam logic [27:0] ID_TOP           = 28'h524_6492;

  localparam logic [31:0] STEP_MASK        = 32'h0000_000F;
  localparam logic [31:0] INIT_MASK        = 32'hFFFF_FFFF;
  localparam logic [31:0] BANKS_MASK       = 32'h0000_FFFF;
  localparam logic [31:0] BITS_MASK        = 32'h0000_7F7F;
  localparam logic [31:0] RANGE_MASK       = 32'h0FFF_0FFF;
  localparam logic [31:0] BASE_MASK        = 32'h8000_07FF;

  localparam logic [31:0] STEP_RESET       = 32'h0000_0004;
  localparam logic [31:0] INIT_RESET       = 32'h0000_2000;

  // Transfer types
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] rdata;
    bit          error;
    int          waits;
    realtime     sampled;    // hclk edge that took the address phase
    realtime     completed;  // hclk edge that ended the data phase
  } transfer_t;

  typedef struct {
    logic [95:0] data;
    logic [11:0] tone;
    bit          sym;
    int          idle_before;
  } beat_t;

  // Staged configuration as the registers hold it
  typedef struct {
    logic [31:0] step;
    logic [31:0] init;
    logic [31:0] inject_banks;
    logic [31:0] inject_bits;
    logic [31:0] range [8];
    logic [31:0] base [8];
  } registers_t;

  function automatic transfer_t make_transfer(bit write, logic [11:0] addr, logic [31:0] wdata = 0,
                                              logic [2:0] size = 3'd2, logic [1:0] trans = HTRANS_NONSEQ);
    transfer_t t;
    t.write = write;
    t.addr = addr;
    t.wdata = wdata;
    t.size = size;
    t.trans = trans;
    t.rdata = 0;
    t.error = 0;
    t.waits = 0;
    t.sampled = 0;
    t.completed = 0;
    return t;
  endfunction

  function automatic registers_t reset_registers();
    registers_t r;
    r.step = STEP_RESET;
    r.init = INIT_RESET;
    r.inject_banks = 0;
    r.inject_bits = 0;
    for (int w = 0; w < 8; w++) begin
      r.range[w] = 0;
      r.base[w] = 0;
    end
    return r;
  endfunction

  function automatic logic [31:0] range_word(int first, int last);
    return {4'd0, 12'(last), 4'd0, 12'(first)};
  endfunction

  function automatic logic [31:0] base_word(int base, bit enable);
    return {enable, 20'd0, 11'(base)};
  endfunction

  // Pseudo-random numbers
  // Each process keeps its own generator state, so that a seed gives the same stimulus in every simulator.
  function automatic longint unsigned random_seed(int unsigned seed, int unsigned stream);
    longint unsigned state;
    state = 64'h9E37_79B9_7F4A_7C15 ^ ({32'(stream), 32'(seed)} * 64'hBF58_476D_1CE4_E5B9);
    if (state == 0) state = 1;
    return state;
  endfunction

  function automatic int unsigned next_random(inout longint unsigned state);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  // Hash for per-tone couplings that stay the same from symbol to symbol
  function automatic int unsigned mix(int unsigned a, int unsigned b);
    longint unsigned z;
    z = {32'(a), 32'(b)} + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return 32'(z);
  endfunction

  function automatic int saturate12(longint value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return int'(value);
  endfunction

  // Idle clock-gate check. The bench raises idle_window over the workload's idle stretch.
  // tb/rfi_gate_probe.sv, which tb/run.sh adds to its RTL build, binds one probe to every
  // clock gating cell; each counts itself in gate_probes and the clk edges of the window on
  // which its enable was not low. The sign-off's builds hold no probe, so gate_probes stays 0.
  bit          idle_window = 0;
  int          gate_probes = 0;
  int          gate_open_edges = 0;
  int          gates_open = 0;
  string       first_open_gate = "";

  // Write gate openings while the bench holds write_window high, by slice and beat index
  bit          write_window = 0;
  int          sample_gate_probes = 0;
  int          coef_gate_probes = 0;
  int          write_gates_unplaced = 0;
  int          sample_gate_edges [4][4];
  int          coef_gate_edges [4];

  localparam int UNIT_GATE   = 0;
  localparam int SAMPLE_GATE = 1;
  localparam int COEF_GATE   = 2;

  // The probe's path helpers stay out of line. A larger probe keeps the simulator from
  // flattening the 105 clock gates, and every run then takes about a quarter longer.
  function automatic int find(string path, string key); /*verilator no_inline_task*/
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) return i;
    return -1;
  endfunction

  // Decimal index that follows key in the path, or -1
  function automatic int index_after(string path, string key); /*verilator no_inline_task*/
    int position;
    int value;
    position = find(path, key);
    if (position < 0) return -1;
    position += key.len();
    value = -1;
    while (position < path.len() && path.getc(position) >= "0" && path.getc(position) <= "9") begin
      value = (value < 0 ? 0 : 10 * value) + int'(path.getc(position) - "0");
      position++;
    end
    return value;
  endfunction

  // Counts a probe and returns the class of its gate. Write gates are told apart by instance
  // name, which the flattened netlists keep.
  function automatic int register_gate(string path, output int slice, output int beat);
    int kind;
    gate_probes++;
    kind = UNIT_GATE;
    slice = index_after(path, "u_lane[");
    beat = index_after(path, "g_beat[");
    if (find(path, "u_sample_gate") >= 0) begin
      kind = SAMPLE_GATE;
      sample_gate_probes++;
    end else if (find(path, "u_coef_gate") >= 0) begin
      kind = COEF_GATE;
      coef_gate_probes++;
    end
    if (kind != UNIT_GATE && (slice < 0 || slice > 3 || (kind == SAMPLE_GATE && (beat < 0 || beat > 3)))) begin
      write_gates_unplaced++;
      $display("write gate %s: no slice or beat index in its path", path);
      kind = UNIT_GATE;
    end
    return kind;
  endfunction

endpackage
