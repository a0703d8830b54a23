// rfi_canceller whose in_ready comes from a flop that no reset reaches
module rfi_canceller (clk, rst_n, hclk, hresetn, in_valid, in_data, in_tone, in_sym, in_ready,
  out_valid, out_data, out_tone, out_sym, out_ready, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite,
  ahb_hsize, ahb_hwdata, ahb_hready, ahb_hrdata, ahb_hreadyout, ahb_hresp, scan_en, test_mode,
  scan_in, scan_out);
 input clk, rst_n, hclk, hresetn, in_valid, in_sym, out_ready, ahb_hsel, ahb_hwrite, ahb_hready;
 input scan_en, test_mode;
 input [95:0] in_data;
 input [11:0] in_tone, ahb_haddr;
 input [1:0] ahb_htrans;
 input [2:0] ahb_hsize;
 input [31:0] ahb_hwdata;
 input [15:0] scan_in;
 output in_ready, out_valid, out_sym, ahb_hreadyout, ahb_hresp;
 output [95:0] out_data;
 output [11:0] out_tone;
 output [31:0] ahb_hrdata;
 output [15:0] scan_out;
 wire held, low, high;
 TIELOx1_ASAP7_75t_L tie_low (.L(low));
 TIEHIx1_ASAP7_75t_L tie_high (.H(high));
 DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk), .D(held), .QN(held));
 INVx1_ASAP7_75t_L ready_out (.A(held), .Y(in_ready));
 BUFx2_ASAP7_75t_L valid_out (.A(low), .Y(out_valid));
 BUFx2_ASAP7_75t_L hreadyout_out (.A(high), .Y(ahb_hreadyout));
 BUFx2_ASAP7_75t_L hresp_out (.A(low), .Y(ahb_hresp));
endmodule
