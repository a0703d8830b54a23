// Unit testbench of rfi_recip against the model's recip
module rfi_recip_tb;
  import rfi_pkg::*;
  import rfi_model_pkg::recip;

  parameter int VALUES = 20000;

  localparam int RECIP_LAT = 8;

  typedef struct {
    int           tick;
    logic [15:0]  scale;
    logic [27:0]  power;
  } item_t;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               hold = 1'b0;
  logic               in_valid = 1'b0;
  logic [POWER_W-1:0] power = 'x;
  logic               out_valid;
  logic [SCALE_W-1:0] scale;

  rfi_recip u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (hold),
    .in_valid  (in_valid),
    .power     (power),
    .out_valid (out_valid),
    .scale     (scale)
  );

  always #5 clk = ~clk;

  item_t expect_queue [$];
  int    errors = 0;
  int    tick = 0;
  int    sent = 0;
  int    checked = 0;

  // Every leading-one position, each seed index, and the extremes
  function automatic logic [27:0] next_power(input int n);
    int lead;
    logic [27:0] value;
    if (n == 0) return '0;
    if (n == 1) return 28'hfff_ffff;
    if (n == 2) return 28'h800_0000;
    if (n == 3) return 28'd1;
    if (n < 4 + 256) begin
      return {1'b1, 8'(n - 4), 19'($urandom)};
    end
    lead = $urandom_range(0, 27);
    value = 28'($urandom) & ((28'd1 << lead) - 1);
    return value | (28'd1 << lead);
  endfunction

  always @(posedge clk) begin
    if (rst_n && !hold) begin
      tick++;
      if (out_valid !== 1'b0) begin
        if (expect_queue.size() == 0) begin
          $error("unexpected output");
          errors++;
        end else begin
          item_t item;
          item = expect_queue.pop_front();
          checked++;
          if (item.tick != tick || scale !== item.scale) begin
            $error("power %h: scale %h at tick %0d, expected %h at tick %0d", item.power, scale, tick, item.scale, item.tick);
            errors++;
          end
        end
      end
      if (in_valid) begin
        item_t item;
        item.tick = tick + RECIP_LAT;
        item.scale = recip(power);
        item.power = power;
        expect_queue.push_back(item);
        sent++;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      hold = ($urandom_range(0, 5) == 0);
      if (!hold) begin
        in_valid = (sent < VALUES) && ($urandom_range(0, 3) != 0);
        power = in_valid ? next_power(sent) : 'x;
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (sent == VALUES);
    repeat (40) @(posedge clk);
    if (expect_queue.size() != 0) begin
      $error("%0d results never came out", expect_queue.size());
      errors++;
    end
    $display("rfi_recip_tb: %0d values, %0d checked, %0d errors", VALUES, checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
