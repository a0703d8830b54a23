// Unit testbench of rfi_reference against the model's reference, power and recip
module rfi_reference_tb;
  import rfi_pkg::*;
  import rfi_model_pkg::sample_t;
  import rfi_model_pkg::coef_t;
  import rfi_model_pkg::ref_t;
  import rfi_model_pkg::reference;
  import rfi_model_pkg::power;
  import rfi_model_pkg::recip;
  import rfi_model_pkg::halve;

  parameter int LANES = 4;
  parameter int TONES = 3000;

  localparam int ROWS = rows(LANES);

  typedef struct {
    int          tick;
    logic [29:0] value;
  } ref_item_t;

  typedef struct {
    int          tick;
    logic [15:0] value;
    logic [27:0] power;
  } scale_item_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hold = 1'b0;

  logic [LANES-1:0]               sum_valid;
  logic [LANES-1:0][SUM_W-1:0]    sum_i_s;
  logic [LANES-1:0][SUM_W-1:0]    sum_i_c;
  logic [LANES-1:0][SUM_W-1:0]    sum_q_s;
  logic [LANES-1:0][SUM_W-1:0]    sum_q_c;
  logic [SCALE_W-1:0]             scale_in;
  logic                           halved;
  logic                           ref_valid;
  logic [2*REF_W-1:0]             ref_out;
  logic [LANES-1:0]               pow_valid;
  logic [LANES-1:0][POWER_W-1:0]  pow_sum;
  logic                           scale_valid;
  logic [SCALE_W-1:0]             scale_out;

  rfi_reference #(.LANES(LANES)) u_reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .hold        (hold),
    .sum_valid   (sum_valid),
    .sum_i_s     (sum_i_s),
    .sum_i_c     (sum_i_c),
    .sum_q_s     (sum_q_s),
    .sum_q_c     (sum_q_c),
    .scale_in    (scale_in),
    .halved      (halved),
    .ref_valid   (ref_valid),
    .ref_out     (ref_out),
    .pow_valid   (pow_valid),
    .pow_sum     (pow_sum),
    .scale_valid (scale_valid),
    .scale_out   (scale_out)
  );

  always #5 clk = ~clk;

  ref_item_t   ref_expect [$];
  scale_item_t scale_expect [$];
  int          errors = 0;
  int          tick = 0;
  int          sums_sent = 0;
  int          powers_sent = 0;
  int          refs_checked = 0;
  int          scales_checked = 0;
  int          saturated = 0;
  int          sum_wait = 0;
  int          power_wait = 0;

  // Coefficients of a random size, so that r and the power cover their ranges
  function automatic coef_t random_coef(input int size);
    coef_t c;
    c.i = 16'($signed(16'($urandom)) >>> size);
    c.q = 16'($signed(16'($urandom)) >>> size);
    return c;
  endfunction

  function automatic sample_t random_sample(input int size);
    sample_t x;
    x.i = 12'($signed(12'($urandom)) >>> $urandom_range(0, size));
    x.q = 12'($signed(12'($urandom)) >>> $urandom_range(0, size));
    if ($urandom_range(0, 19) == 0) begin
      x.i = 12'h800;
      x.q = 12'h800;
    end
    return x;
  endfunction

  // One tone's lane sums in a random carry-save split, with its expected r
  task automatic send_sums();
    sample_t     x [16];
    coef_t       c [16];
    logic [15:0] scale;
    bit          halve_it;
    longint      lane_i [LANES];
    longint      lane_q [LANES];
    longint      a;
    longint      b;
    int          size;
    bit          small_shift;
    ref_item_t   item;

    // Small shifts need small sums to leave r unsaturated.
    small_shift = ($urandom_range(0, 7) == 0);
    size = small_shift ? $urandom_range(8, 12) : $urandom_range(0, 10);
    halve_it = ($urandom_range(0, 3) == 0);
    for (int l = 0; l < LINES; l++) begin
      x[l] = random_sample(small_shift ? 11 : 4);
      c[l] = random_coef(size);
      if ($urandom_range(0, 9) == 0) begin
        c[l].i = 16'h8000;
        c[l].q = 16'h8000;
      end
      if (halve_it) begin
        c[l] = halve(c[l]);
      end
    end
    if (small_shift) begin
      scale = {5'($urandom_range(0, 4)), 11'($urandom_range(0, 2047) >> $urandom_range(0, 10))};
    end else if ($urandom_range(0, 3) == 0) begin
      scale = 16'($urandom);
    end else begin
      scale = recip(power(c));
    end

    for (int i = 0; i < LANES; i++) begin
      lane_i[i] = 0;
      lane_q[i] = 0;
    end
    for (int l = 0; l < LINES; l++) begin
      a = longint'(c[l].i) >>> 4;
      b = longint'(c[l].q) >>> 4;
      lane_i[l % LANES] += a * longint'(x[l].i) + b * longint'(x[l].q);
      lane_q[l % LANES] += a * longint'(x[l].q) - b * longint'(x[l].i);
    end
    for (int i = 0; i < LANES; i++) begin
      sum_i_s[i] = SUM_W'($urandom);
      sum_i_c[i] = SUM_W'(lane_i[i]) - sum_i_s[i];
      sum_q_s[i] = SUM_W'($urandom);
      sum_q_c[i] = SUM_W'(lane_q[i]) - sum_q_s[i];
    end
    sum_valid = '1;
    scale_in = scale;
    halved = halve_it;

    item.value = reference(x, c, scale, halve_it);
    if (item.value[14:0] == 15'h3fff || item.value[14:0] == 15'h4000) begin
      saturated++;
    end
    ref_expect.push_back(item);
  endtask

  // One tone's lane powers, with the expected new scale
  task automatic send_powers();
    coef_t       c [16];
    coef_t       lane_c [16];
    scale_item_t item;
    int          size;

    size = $urandom_range(0, 15);
    for (int l = 0; l < LINES; l++) begin
      c[l] = random_coef(size);
      if ($urandom_range(0, 3) == 0) begin
        c[l] = '0;
      end
    end
    if ($urandom_range(0, 30) == 0) begin
      for (int l = 0; l < LINES; l++) begin
        c[l] = {16'h8000, 16'h8000};
      end
    end
    for (int i = 0; i < LANES; i++) begin
      for (int l = 0; l < LINES; l++) begin
        lane_c[l] = (l % LANES == i) ? c[l] : coef_t'(0);
      end
      pow_sum[i] = power(lane_c);
    end
    pow_valid = '1;
    item.power = power(c);
    item.value = recip(item.power);
    scale_expect.push_back(item);
  endtask

  task automatic drive_idle();
    sum_valid = '0;
    pow_valid = '0;
    sum_i_s = 'x;
    sum_i_c = 'x;
    sum_q_s = 'x;
    sum_q_c = 'x;
    scale_in = 'x;
    halved = 1'bx;
    pow_sum = 'x;
  endtask

  // Outputs and bookkeeping at an advancing edge
  always @(posedge clk) begin
    if (rst_n && !hold) begin
      tick++;
      if (ref_valid !== 1'b0) begin
        if (ref_expect.size() == 0 || ref_expect[0].tick != tick) begin
          $error("reference at the wrong time (tick %0d)", tick);
          errors++;
        end else begin
          ref_item_t item;
          item = ref_expect.pop_front();
          refs_checked++;
          if (ref_out !== item.value) begin
            $error("reference %h, expected %h", ref_out, item.value);
            errors++;
          end
        end
      end
      if (scale_valid !== 1'b0) begin
        if (scale_expect.size() == 0 || scale_expect[0].tick != tick) begin
          $error("new scale at the wrong time (tick %0d)", tick);
          errors++;
        end else begin
          scale_item_t item;
          item = scale_expect.pop_front();
          scales_checked++;
          if (scale_out !== item.value) begin
            $error("power %h: new scale %h, expected %h", item.power, scale_out, item.value);
            errors++;
          end
        end
      end
      if (sum_valid[0]) begin
        ref_expect[$].tick = tick + REF_LAT;
        sums_sent++;
        sum_wait = ROWS - 1 + (($urandom_range(0, 3) == 0) ? $urandom_range(1, 5) : 0);
      end else if (sum_wait > 0) begin
        sum_wait--;
      end
      if (pow_valid[0]) begin
        scale_expect[$].tick = tick + NEWSCALE_LAT;
        powers_sent++;
        power_wait = ROWS - 1 + (($urandom_range(0, 3) == 0) ? $urandom_range(1, 5) : 0);
      end else if (power_wait > 0) begin
        power_wait--;
      end
    end
  end

  // Tones are at least ROWS advancing cycles apart, as the lanes give them
  always @(negedge clk) begin
    if (rst_n) begin
      hold = ($urandom_range(0, 5) == 0);
      if (!hold) begin
        drive_idle();
        if (sums_sent < TONES && sum_wait == 0) begin
          send_sums();
        end
        if (powers_sent < TONES && power_wait == 0) begin
          send_powers();
        end
      end
    end
  end

  initial begin
    drive_idle();
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (sums_sent == TONES && powers_sent == TONES);
    repeat (60) @(posedge clk);
    if (ref_expect.size() != 0 || scale_expect.size() != 0) begin
      $error("%0d references and %0d scales never came out", ref_expect.size(), scale_expect.size());
      errors++;
    end
    $display("rfi_reference_tb LANES=%0d: %0d references (%0d saturated), %0d scales, %0d errors", LANES, refs_checked, saturated, scales_checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
