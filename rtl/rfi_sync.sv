// Level synchronizer, one independent chain a bit
module rfi_sync #(
  parameter int STAGES = 2,  // 2 or 3
  parameter int WIDTH  = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The crossing constraints find the chain by these register names
  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    sync_stage2 <= sync_stage1;
  end

  if (STAGES == 2) begin : g_two_stages
    assign q = sync_stage2;
  end else begin : g_three_stages
    logic [WIDTH-1:0] sync_stage3;

    always_ff @(posedge clk) begin
      sync_stage3 <= sync_stage2;
    end

    assign q = sync_stage3;
  end

endmodule
