`timescale 1ns/1ps

// Control outputs known after both resets, from an unknown start with idle inputs
module reset_x_tb;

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

  // Core clock 0.709 ns, bus clock 2.5 ns on an unrelated phase
  initial begin
    clk = 1'b0;
    forever begin
      #0.354 clk = 1'b1;
      #0.355 clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.917;
    forever begin
      #1.25 hclk = 1'b1;
      #1.25 hclk = 1'b0;
    end
  end

  // Idle inputs: data without valid, and bus signals without select, are unknown
  initial begin
    in_valid = 1'b0;
    in_data = 'x;
    in_tone = 'x;
    in_sym = 1'bx;
    out_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
  end

  // Both resets at their minimum lengths: rst_n 16 clk cycles (more than 4 hclk cycles),
  // hresetn 2 hclk cycles and released just after a rising hclk edge
  logic checking = 1'b0;

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #0.1 hresetn = 1'b1;
  end

  initial begin
    #(16 * 0.709);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
  end

  // Samples between edges
  int core_cycles = 0;
  int unknown = 0;
  int ready_cycle = -1;

  task automatic judge(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown < 10) begin
        $display("reset: %s unknown at %0.3f ns", name, $realtime);
      end
      unknown++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      judge("in_ready", in_ready);
      judge("out_valid", out_valid);
      if (in_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = core_cycles;
      end
      core_cycles++;
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      judge("ahb_hreadyout", ahb_hreadyout);
      judge("ahb_hresp", ahb_hresp);
    end
  end

  // Past the initialization sweep, with a watchdog
  initial begin
    #20000;
    $fatal(1, "FAIL reset: watchdog, %0d core cycles checked", core_cycles);
  end

  initial begin
    wait (checking);
    wait (core_cycles == 2600);
    $display("reset: in_ready first high %0d core cycles after rst_n rose", ready_cycle);
    $display("FIGURE reset_unknown_control_samples %0d", unknown);
    if (unknown == 0) begin
      $display("PASS reset: in_ready, out_valid, ahb_hreadyout and ahb_hresp known after both resets");
    end else begin
      $error("FAIL reset: %0d samples of a control output unknown after both resets", unknown);
    end
    $finish;
  end

endmodule
