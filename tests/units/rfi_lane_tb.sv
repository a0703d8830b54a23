// Unit testbench of rfi_lane: all lanes of one LANES setting against the model
module rfi_lane_tb;
  import rfi_pkg::*;
  import rfi_model_pkg::sample_t;
  import rfi_model_pkg::coef_t;
  import rfi_model_pkg::ref_t;
  import rfi_model_pkg::cancel;
  import rfi_model_pkg::update;
  import rfi_model_pkg::power;

  parameter int LANES = 4;
  parameter int TONES = 400;

  localparam int ROWS = rows(LANES);

  typedef struct {
    sample_t    x [16];
    coef_t      c [16];
    ref_t       r;
    logic [3:0] step;
  } tone_t;

  typedef struct {
    int          tick;
    logic [28:0] sum_i;
    logic [28:0] sum_q;
  } sum_item_t;

  typedef struct {
    int          tick;
    bit          last;
    sample_t     e;
    coef_t       c;
  } row_item_t;

  typedef struct {
    int          tick;
    logic [27:0] power;
  } power_item_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hold = 1'b0;

  logic        comb_valid;
  logic        comb_first;
  logic        comb_last;
  logic [23:0] comb_sample [LANES];
  logic [31:0] comb_coef [LANES];
  logic        canc_valid;
  logic        canc_first;
  logic        canc_last;
  logic [23:0] canc_sample [LANES];
  logic [31:0] canc_coef [LANES];
  logic [29:0] ref_in;
  logic [3:0]  step_in;

  logic              sum_valid [LANES];
  logic [SUM_W-1:0]  sum_i_s [LANES];
  logic [SUM_W-1:0]  sum_i_c [LANES];
  logic [SUM_W-1:0]  sum_q_s [LANES];
  logic [SUM_W-1:0]  sum_q_c [LANES];
  logic              err_valid [LANES];
  logic              err_last [LANES];
  logic [23:0]       err_sample [LANES];
  logic              upd_valid [LANES];
  logic              upd_last [LANES];
  logic [31:0]       upd_coef [LANES];
  logic              pow_valid [LANES];
  logic [POWER_W-1:0] pow_sum [LANES];

  for (genvar i = 0; i < LANES; i++) begin : u_lane
    rfi_lane #(.LANES(LANES), .LANE(i)) u_datapath (
      .clk         (clk),
      .rst_n       (rst_n),
      .hold        (hold),
      .comb_valid  (comb_valid),
      .comb_first  (comb_first),
      .comb_last   (comb_last),
      .comb_sample (comb_sample[i]),
      .comb_coef   (comb_coef[i]),
      .sum_valid   (sum_valid[i]),
      .sum_i_s     (sum_i_s[i]),
      .sum_i_c     (sum_i_c[i]),
      .sum_q_s     (sum_q_s[i]),
      .sum_q_c     (sum_q_c[i]),
      .canc_valid  (canc_valid),
      .canc_first  (canc_first),
      .canc_last   (canc_last),
      .canc_sample (canc_sample[i]),
      .canc_coef   (canc_coef[i]),
      .ref_in      (ref_in),
      .step_in     (step_in),
      .err_valid   (err_valid[i]),
      .err_last    (err_last[i]),
      .err_sample  (err_sample[i]),
      .upd_valid   (upd_valid[i]),
      .upd_last    (upd_last[i]),
      .upd_coef    (upd_coef[i]),
      .pow_valid   (pow_valid[i]),
      .pow_sum     (pow_sum[i])
    );
  end

  always #5 clk = ~clk;

  // Stimulus
  tone_t       tones [TONES];
  // Queues are kept for four lanes at every LANES, because Verilator 5.046
  // mixes up the queues of an array whose size is not a power of two.
  sum_item_t   sum_expect [4][$];
  row_item_t   err_expect [4][$];
  row_item_t   upd_expect [4][$];
  power_item_t power_expect [4][$];
  int          errors = 0;
  int          tick = 0;
  int          checked_sums = 0;
  int          checked_rows = 0;
  int          checked_powers = 0;
  int          hold_cycles = 0;

  function automatic logic [11:0] random_component();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) return 12'h800;
    if (pick == 1) return 12'h7ff;
    if (pick < 5) return 12'($signed(12'($urandom)) >>> $urandom_range(0, 6));
    return 12'($urandom);
  endfunction

  function automatic logic [15:0] random_coef_part();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) return 16'h8000;
    if (pick == 1) return 16'h7fff;
    if (pick < 4) return 16'($signed(16'($urandom)) >>> $urandom_range(1, 8));
    return 16'($urandom);
  endfunction

  function automatic logic [14:0] random_ref_part();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) return 15'h4000;
    if (pick == 1) return 15'h3fff;
    if (pick < 6) return 15'($signed(15'($urandom)) >>> $urandom_range(0, 8));
    return 15'($urandom);
  endfunction

  function automatic void make_tones();
    for (int t = 0; t < TONES; t++) begin
      for (int l = 0; l < LINES; l++) begin
        tones[t].x[l].i = random_component();
        tones[t].x[l].q = random_component();
        tones[t].c[l].i = random_coef_part();
        tones[t].c[l].q = random_coef_part();
      end
      tones[t].r.i = random_ref_part();
      tones[t].r.q = random_ref_part();
      tones[t].step = 4'($urandom);
    end
  endfunction

  function automatic int line_of(input int row, input int lane);
    return row * LANES + lane;
  endfunction

  // Combine pass of one tone, lane by lane
  function automatic void expect_sums(input int t, input int tick_issued);
    sum_item_t item;
    longint    sum_i;
    longint    sum_q;
    longint    a;
    longint    b;
    int        l;
    for (int i = 0; i < LANES; i++) begin
      sum_i = 0;
      sum_q = 0;
      for (int j = 0; j < ROWS; j++) begin
        l = line_of(j, i);
        if (l < LINES) begin
          a = longint'(tones[t].c[l].i) >>> 4;
          b = longint'(tones[t].c[l].q) >>> 4;
          sum_i += a * longint'(tones[t].x[l].i) + b * longint'(tones[t].x[l].q);
          sum_q += a * longint'(tones[t].x[l].q) - b * longint'(tones[t].x[l].i);
        end
      end
      item.tick = tick_issued + LANE_SUM_LAT + 1;
      item.sum_i = 29'(sum_i);
      item.sum_q = 29'(sum_q);
      sum_expect[i].push_back(item);
    end
  endfunction

  // Cancel pass rows and the tone's power, lane by lane
  function automatic void expect_row(input int t, input int j, input int tick_issued);
    row_item_t   item;
    power_item_t power_item;
    coef_t       updated [16];
    int          l;
    for (int i = 0; i < LANES; i++) begin
      l = line_of(j, i);
      item.tick = tick_issued;
      item.last = (j == ROWS - 1);
      if (l < LINES) begin
        item.e = cancel(tones[t].x[l], tones[t].c[l], tones[t].r);
        item.c = update(tones[t].c[l], item.e, tones[t].r, tones[t].step);
      end else begin
        item.e = '0;
        item.c = '0;
      end
      err_expect[i].push_back(item);
      upd_expect[i].push_back(item);
      if (j == ROWS - 1) begin
        for (int m = 0; m < LINES; m++) begin
          updated[m] = '0;
          if (m % LANES == i) begin
            updated[m] = update(tones[t].c[m], cancel(tones[t].x[m], tones[t].c[m], tones[t].r), tones[t].r, tones[t].step);
          end
        end
        power_item.tick = tick_issued + POWER_LAT + 1;
        power_item.power = power(updated);
        power_expect[i].push_back(power_item);
      end
    end
  endfunction

  // Drivers: rows of a pass on consecutive advancing cycles, random gaps
  // between passes, and the cancel pass of a tone only after its combine pass
  int comb_tone = 0;
  int comb_row = 0;
  int canc_tone = 0;
  int canc_row = 0;
  int comb_gap = 0;
  int canc_gap = 0;

  task automatic drive_idle();
    comb_valid = 1'b0;
    comb_first = 1'bx;
    comb_last  = 1'bx;
    canc_valid = 1'b0;
    canc_first = 1'bx;
    canc_last  = 1'bx;
    ref_in     = 'x;
    step_in    = 'x;
    for (int i = 0; i < LANES; i++) begin
      comb_sample[i] = 'x;
      comb_coef[i]   = 'x;
      canc_sample[i] = 'x;
      canc_coef[i]   = 'x;
    end
  endtask

  task automatic drive_rows();
    int l;
    drive_idle();
    if (comb_tone < TONES && comb_gap == 0) begin
      comb_valid = 1'b1;
      comb_first = (comb_row == 0);
      comb_last  = (comb_row == ROWS - 1);
      for (int i = 0; i < LANES; i++) begin
        l = line_of(comb_row, i);
        comb_sample[i] = (l < LINES) ? tones[comb_tone].x[l] : 24'($urandom);
        comb_coef[i]   = (l < LINES) ? tones[comb_tone].c[l] : 32'($urandom);
      end
    end
    if (canc_tone < comb_tone && canc_gap == 0) begin
      canc_valid = 1'b1;
      canc_first = (canc_row == 0);
      canc_last  = (canc_row == ROWS - 1);
      if (canc_row == 0) begin
        ref_in  = tones[canc_tone].r;
        step_in = tones[canc_tone].step;
      end
      for (int i = 0; i < LANES; i++) begin
        l = line_of(canc_row, i);
        canc_sample[i] = (l < LINES) ? tones[canc_tone].x[l] : 24'($urandom);
        canc_coef[i]   = (l < LINES) ? tones[canc_tone].c[l] : 32'($urandom);
      end
    end
  endtask

  // Bookkeeping at an advancing edge for the rows presented before it
  task automatic take_rows();
    if (comb_valid) begin
      if (comb_row == ROWS - 1) begin
        expect_sums(comb_tone, tick);
        comb_row = 0;
        comb_tone++;
        comb_gap = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0;
      end else begin
        comb_row++;
      end
    end else if (comb_gap > 0) begin
      comb_gap--;
    end
    if (canc_valid) begin
      expect_row(canc_tone, canc_row, tick);
      if (canc_row == ROWS - 1) begin
        canc_row = 0;
        canc_tone++;
        canc_gap = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 4) : 0;
      end else begin
        canc_row++;
      end
    end else if (canc_gap > 0) begin
      canc_gap--;
    end
  endtask

  // Output checks at an advancing edge
  task automatic check_outputs();
    sum_item_t   sum_item;
    row_item_t   row_item;
    power_item_t power_item;
    for (int i = 0; i < LANES; i++) begin
      if (sum_valid[i] !== 1'b0) begin
        if (sum_expect[i].size() == 0) begin
          $error("lane %0d: unexpected lane sum", i);
          errors++;
        end else begin
          sum_item = sum_expect[i].pop_front();
          checked_sums++;
          if (sum_item.tick != tick || 29'(sum_i_s[i] + sum_i_c[i]) !== sum_item.sum_i || 29'(sum_q_s[i] + sum_q_c[i]) !== sum_item.sum_q) begin
            $error("lane %0d: sum %h %h at tick %0d, expected %h %h at tick %0d", i, 29'(sum_i_s[i] + sum_i_c[i]), 29'(sum_q_s[i] + sum_q_c[i]), tick, sum_item.sum_i, sum_item.sum_q, sum_item.tick);
            errors++;
          end
        end
      end
      if (err_valid[i] !== 1'b0) begin
        if (err_expect[i].size() == 0 || err_expect[i][0].tick + CANCEL_LAT + 1 != tick) begin
          $error("lane %0d: cancelled sample at the wrong time (tick %0d)", i, tick);
          errors++;
        end else begin
          row_item = err_expect[i].pop_front();
          if (err_sample[i] !== row_item.e || err_last[i] !== row_item.last) begin
            $error("lane %0d: cancelled sample %h last %b, expected %h %b", i, err_sample[i], err_last[i], row_item.e, row_item.last);
            errors++;
          end
        end
      end
      if (upd_valid[i] !== 1'b0) begin
        if (upd_expect[i].size() == 0 || upd_expect[i][0].tick + UPDATE_LAT + 1 != tick) begin
          $error("lane %0d: updated coefficient at the wrong time (tick %0d)", i, tick);
          errors++;
        end else begin
          row_item = upd_expect[i].pop_front();
          checked_rows++;
          if (upd_coef[i] !== row_item.c || upd_last[i] !== row_item.last) begin
            $error("lane %0d: updated coefficient %h last %b, expected %h %b", i, upd_coef[i], upd_last[i], row_item.c, row_item.last);
            errors++;
          end
        end
      end
      if (pow_valid[i] !== 1'b0) begin
        if (power_expect[i].size() == 0) begin
          $error("lane %0d: unexpected power", i);
          errors++;
        end else begin
          power_item = power_expect[i].pop_front();
          checked_powers++;
          if (power_item.tick != tick || pow_sum[i] !== power_item.power) begin
            $error("lane %0d: power %h at tick %0d, expected %h at tick %0d", i, pow_sum[i], tick, power_item.power, power_item.tick);
            errors++;
          end
        end
      end
    end
  endtask

  // An output registered LAT ticks after its row is taken at the next tick
  always @(posedge clk) begin
    if (rst_n) begin
      if (hold) begin
        hold_cycles++;
      end else begin
        tick++;
        check_outputs();
        take_rows();
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if ($urandom_range(0, 6) == 0) begin
        hold = 1'b1;
      end else if (hold && $urandom_range(0, 2) != 0) begin
        hold = 1'b1;
      end else begin
        hold = 1'b0;
      end
      if (!hold) begin
        drive_rows();
      end
    end
  end

  initial begin
    make_tones();
    drive_idle();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (canc_tone == TONES);
    repeat (40) @(posedge clk);
    for (int i = 0; i < LANES; i++) begin
      if (sum_expect[i].size() != 0 || err_expect[i].size() != 0 || upd_expect[i].size() != 0 || power_expect[i].size() != 0) begin
        $error("lane %0d: %0d sums, %0d samples, %0d coefficients and %0d powers never came out", i, sum_expect[i].size(), err_expect[i].size(), upd_expect[i].size(), power_expect[i].size());
        errors++;
      end
    end
    $display("rfi_lane_tb LANES=%0d: %0d tones, %0d sums, %0d rows, %0d powers, %0d hold cycles, %0d errors", LANES, TONES, checked_sums, checked_rows, checked_powers, hold_cycles, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
