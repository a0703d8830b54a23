`timescale 1ns/1ps

// Scan shift through every chain of a netlist at 100 MHz on both clocks, then a capture case
module scan_shift_tb;

  logic        clk;
  logic        rst_n;
  logic        hclk;
  logic        hresetn;
  logic        in_valid;
  logic [95:0] in_data;
  logic [11:0] in_tone;
  logic        in_sym;
  wire         in_ready;
  wire         out_valid;
  wire  [95:0] out_data;
  wire  [11:0] out_tone;
  wire         out_sym;
  logic        out_ready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  rfi_canceller dut (.*);

  int cycles;
  logic [31:0] pattern [16];
  string load_file;
  int load_handle;
  logic [15:0] load_row;
  logic [15:0] load [$];

  // One edge on both clocks, returning 2 ns after the falling edge
  task automatic clock_edge();
    #2.5;
    clk = 1'b1;
    hclk = 1'b1;
    #5;
    clk = 1'b0;
    hclk = 1'b0;
    #2;
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan shift: no +cycles");
    end

    // Shift mode, functional inputs quiet
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    in_tone = '0;
    in_sym = 1'b0;
    out_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    clk = 1'b0;
    hclk = 1'b0;
    for (int chain = 0; chain < 16; chain++) begin
      pattern[chain] = 32'h1234_5679 * (chain + 1);
    end

    // One Galois LFSR a chain; scan_out is read just before the next rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < 16; chain++) begin
        pattern[chain] = (pattern[chain] >> 1) ^ (pattern[chain][0] ? 32'h8020_0003 : 32'h0);
        scan_in[chain] = pattern[chain][0];
      end
      clock_edge();
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #0.5;
    end
    $display("SHIFT END %0d", cycles);

    // Capture case: shift the pattern in, give one edge with scan_en low, and shift out
    if ($value$plusargs("capture=%s", load_file)) begin
      load_handle = $fopen(load_file, "r");
      if (load_handle == 0) begin
        $fatal(1, "scan capture: cannot open %s", load_file);
      end
      while ($fscanf(load_handle, "%b\n", load_row) == 1) begin
        load.push_back(load_row);
      end
      $fclose(load_handle);
      if (load.size() == 0) begin
        $fatal(1, "scan capture: no rows in %s", load_file);
      end

      // Load
      foreach (load[cycle]) begin
        scan_in = load[cycle];
        clock_edge();
        $display("LOAD %0d %b", cycle, scan_in);
        #0.5;
      end
      $display("LOAD END %0d", load.size());

      // Capture edge. scan_en changes only while both clocks are low, where the gates' latches
      // are open.
      scan_en = 1'b0;
      scan_in = '0;
      clock_edge();
      scan_en = 1'b1;

      // Unload, the first read showing the captured state
      for (int cycle = 0; cycle < load.size(); cycle++) begin
        if (cycle > 0) begin
          clock_edge();
        end
        $display("UNLOAD %0d %b", cycle, scan_out);
        #0.5;
      end
      $display("UNLOAD END %0d", load.size());
    end
    $finish;
  end

endmodule
