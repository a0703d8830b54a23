// Write gate openings and stored rows of register file slices at LANES = 2 and 4, edge by edge
//
// Seen failing with slot 1's sample gates decoding beat_slot with bits 0 and 1 swapped ("slot 1
// beat 0 sample gate: 0 openings, expected 1"), slot 3 beat 1's enable a register late (the same
// for slot 3 beat 1) and beat_write left out of the sample enables ("slot 5 beat 2 sample gate:
// 1 openings, expected 0"), each time BENCH FAIL.
`timescale 1ns/1ps

module rfi_regfile_write_tb;

  localparam int SLOTS = 8;
  localparam int CONFIGS = 6;
  localparam int PRINT_LIMIT = 20;

  // Clock, at +period_ns when the sign-off gives it
  logic clk = 1'b0;

  initial begin : clock
    realtime period;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.709;
    forever begin
      #(period / 2.0);
      clk = !clk;
    end
  end

  // Port values for the next edge, loaded into the ports on each rising edge as the front's
  // registers would load them
  typedef struct packed {
    logic                 rst_n;
    logic                 hold;
    logic                 scan_en;
    logic                 beat_write;
    logic [2:0]           beat_slot;
    logic [1:0]           beat_index;
    logic [95:0]          beat_data;
    logic                 coef_next;
    logic [2:0]           coef_slot;
    logic                 halve;
    logic [15:0][31:0]    coef_in;
    logic                 comb_load;
    logic [2:0]           comb_slot;
    logic [2:0]           comb_row;
    logic                 canc_load;
    logic [2:0]           canc_slot;
    logic [2:0]           canc_row;
  } drive_t;

  drive_t plan;
  drive_t ports;

  initial ports = '0;

  always @(posedge clk) begin
    ports <= plan;
  end

  bit checking = 1'b0;
  int cycle = 0;
  int printed = 0;
  int openings_checked = 0;
  int rows_compared = 0;
  int slice_errors [CONFIGS];
  int slice_unknown [CONFIGS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [15:0] halved(input logic [15:0] value);
    int wide;
    wide = int'(signed'(value));
    return 16'((wide + 1) >>> 1);
  endfunction

  function automatic logic [31:0] written_coef(input logic [31:0] value, input logic halve);
    return halve ? {halved(value[31:16]), halved(value[15:0])} : value;
  endfunction

  // Slices: both lanes at LANES = 2 and all four at LANES = 4
  for (genvar index = 0; index < CONFIGS; index++) begin : g_slice
    localparam int LANES = (index < 2) ? 2 : 4;
    localparam int LANE = (index < 2) ? index : index - 2;
    localparam int ROWS = (16 - LANE + LANES - 1) / LANES;

    logic [23:0]      comb_sample;
    logic [31:0]      comb_coef;
    logic [23:0]      canc_sample;
    logic [31:0]      canc_coef;
    logic [3:0][23:0] pass_sample;

    rfi_regfile #(
      .LANES (LANES),
      .LANE  (LANE)
    ) dut (
      .clk         (clk),
      .rst_n       (ports.rst_n),
      .hold        (ports.hold),
      .scan_en     (ports.scan_en),
      .beat_write  (ports.beat_write),
      .beat_slot   (ports.beat_slot),
      .beat_index  (ports.beat_index),
      .beat_data   (ports.beat_data),
      .coef_next   (ports.coef_next),
      .coef_slot   (ports.coef_slot),
      .halve       (ports.halve),
      .coef_in     (ports.coef_in),
      .comb_load   (ports.comb_load),
      .comb_slot   (ports.comb_slot),
      .comb_row    (ports.comb_row),
      .comb_sample (comb_sample),
      .comb_coef   (comb_coef),
      .canc_load   (ports.canc_load),
      .canc_slot   (ports.canc_slot),
      .canc_row    (ports.canc_row),
      .canc_sample (canc_sample),
      .canc_coef   (canc_coef),
      .pass_load   (1'b0),
      .pass_slot   (3'd0),
      .pass_beat   (2'd0),
      .pass_sample (pass_sample)
    );

    // Internal taps
    logic [SLOTS-1:0][3:0] sample_gclk;
    logic [SLOTS-1:0]      coef_gclk;
    logic [23:0]           stored_sample [SLOTS][ROWS];
    logic [31:0]           stored_coef [SLOTS][ROWS];

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_tap_slot
      for (genvar beat = 0; beat < 4; beat++) begin : g_tap_beat
        assign sample_gclk[slot][beat] = dut.g_write_gate[slot].g_beat[beat].u_sample_gate.gated_clock;
      end
      assign coef_gclk[slot] = dut.g_write_gate[slot].u_coef_gate.gated_clock;
      for (genvar row = 0; row < ROWS; row++) begin : g_tap_row
        assign stored_sample[slot][row] = dut.g_slot[slot].g_row[row].sample_row;
        assign stored_coef[slot][row] = dut.g_slot[slot].g_row[row].coef_row;
      end
    end

    // Openings, counted on each gated clock's rising edges
    int sample_openings [SLOTS][4];
    int coef_openings [SLOTS];

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_count_slot
      for (genvar beat = 0; beat < 4; beat++) begin : g_count_beat
        initial sample_openings[slot][beat] = 0;
        always @(posedge sample_gclk[slot][beat]) begin
          sample_openings[slot][beat] = sample_openings[slot][beat] + 1;
        end
      end
      initial coef_openings[slot] = 0;
      always @(posedge coef_gclk[slot]) begin
        coef_openings[slot] = coef_openings[slot] + 1;
      end
    end

    // Reference
    // Writes never look at hold, which stops only the back.
    bit [SLOTS-1:0][3:0] sample_due;
    bit [SLOTS-1:0]      coef_due;
    bit [SLOTS-1:0]      coef_write;
    logic [23:0]         model_sample [SLOTS][ROWS];
    logic [31:0]         model_coef [SLOTS][ROWS];
    bit                  sample_known [SLOTS][ROWS];
    bit                  coef_known [SLOTS][ROWS];
    logic [5:0]          comb_address;
    logic [5:0]          canc_address;
    bit                  comb_known;
    bit                  canc_known;

    initial begin
      coef_write = '0;
      comb_known = 1'b0;
      canc_known = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int row = 0; row < ROWS; row++) begin
          sample_known[slot][row] = 1'b0;
          coef_known[slot][row] = 1'b0;
        end
      end
    end

    always @(posedge clk) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int beat = 0; beat < 4; beat++) begin
          sample_due[slot][beat] = ports.scan_en
                                || (ports.beat_write && ports.beat_slot == 3'(slot) && ports.beat_index == 2'(beat));
        end
        coef_due[slot] = ports.scan_en || coef_write[slot];
      end

      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int row = 0; row < ROWS; row++) begin
          int line;
          line = row * LANES + LANE;
          if (sample_due[slot][line / 4]) begin
            model_sample[slot][row] = ports.beat_data[24 * (line % 4) +: 24];
            sample_known[slot][row] = 1'b1;
          end
          if (coef_due[slot]) begin
            model_coef[slot][row] = written_coef(ports.coef_in[line], ports.halve);
            coef_known[slot][row] = 1'b1;
          end
        end
      end

      for (int slot = 0; slot < SLOTS; slot++) begin
        coef_write[slot] = ports.rst_n && ports.coef_next && ports.coef_slot == 3'(slot);
      end

      if (ports.comb_load) begin
        comb_address = {ports.comb_slot, ports.comb_row};
        comb_known = 1'b1;
      end
      if (ports.canc_load) begin
        canc_address = {ports.canc_slot, ports.canc_row};
        canc_known = 1'b1;
      end
    end

    // Comparison, half a cycle after each edge
    int errors = 0;
    int sample_seen [SLOTS][4];
    int coef_seen [SLOTS];

    initial begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        coef_seen[slot] = 0;
        for (int beat = 0; beat < 4; beat++) sample_seen[slot][beat] = 0;
      end
    end

    function automatic void fail(string message);
      errors++;
      if (printed < PRINT_LIMIT) begin
        $display("ERROR cycle %0d LANES=%0d LANE=%0d: %s", cycle, LANES, LANE, message);
      end
      printed++;
    endfunction

    function automatic void check_read(string port, logic [5:0] address, logic [23:0] sample, logic [31:0] coef);
      int slot;
      int row;
      slot = int'(address[5:3]);
      row = int'(address[2:0]);
      if (row >= ROWS) begin
        if (sample !== '0 || coef !== '0) fail($sformatf("%s read of slot %0d row %0d gave %h %h, expected zeros",
                                                         port, slot, row, sample, coef));
      end else begin
        if (sample_known[slot][row] && sample !== model_sample[slot][row])
          fail($sformatf("%s read of slot %0d row %0d: sample %h, expected %h", port, slot, row, sample, model_sample[slot][row]));
        if (coef_known[slot][row] && coef !== model_coef[slot][row])
          fail($sformatf("%s read of slot %0d row %0d: coefficient %h, expected %h", port, slot, row, coef, model_coef[slot][row]));
      end
    endfunction

    always @(negedge clk) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int beat = 0; beat < 4; beat++) begin
          int opened;
          opened = sample_openings[slot][beat] - sample_seen[slot][beat];
          sample_seen[slot][beat] = sample_openings[slot][beat];
          openings_checked += int'(checking) * opened;
          if (checking && opened != int'(sample_due[slot][beat]))
            fail($sformatf("slot %0d beat %0d sample gate: %0d openings, expected %0d", slot, beat, opened, sample_due[slot][beat]));
        end
        begin
          int opened;
          opened = coef_openings[slot] - coef_seen[slot];
          coef_seen[slot] = coef_openings[slot];
          openings_checked += int'(checking) * opened;
          if (checking && opened != int'(coef_due[slot]))
            fail($sformatf("slot %0d coefficient gate: %0d openings, expected %0d", slot, opened, coef_due[slot]));
        end
      end

      if (checking) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          for (int row = 0; row < ROWS; row++) begin
            rows_compared += int'(sample_known[slot][row]) + int'(coef_known[slot][row]);
            if (sample_known[slot][row] && stored_sample[slot][row] !== model_sample[slot][row])
              fail($sformatf("slot %0d row %0d (line %0d) sample %h, expected %h", slot, row, row * LANES + LANE,
                             stored_sample[slot][row], model_sample[slot][row]));
            if (coef_known[slot][row] && stored_coef[slot][row] !== model_coef[slot][row])
              fail($sformatf("slot %0d row %0d (line %0d) coefficient %h, expected %h", slot, row, row * LANES + LANE,
                             stored_coef[slot][row], model_coef[slot][row]));
          end
        end
        if (comb_known) check_read("combine", comb_address, comb_sample, comb_coef);
        if (canc_known) check_read("cancel", canc_address, canc_sample, canc_coef);
      end
    end

    function automatic int unknown_rows();
      int count = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int row = 0; row < ROWS; row++) begin
          count += (sample_known[slot][row] ? 0 : 1) + (coef_known[slot][row] ? 0 : 1);
        end
      end
      return count;
    endfunction

    always @(negedge clk) begin
      slice_errors[index] = errors;
      slice_unknown[index] = unknown_rows();
    end
  end

  // Coverage, from the values that each edge takes
  int  beats_written [SLOTS][4];
  int  coefs_written [SLOTS];
  int  discarded;
  int  hold_writes;
  int  halve_on;
  int  halve_off;
  int  beats_back_to_back;
  int  coefs_back_to_back;
  int  reset_coef_next;
  int  scan_cycles;
  bit  coef_pending;
  bit  [2:0] coef_pending_slot;
  bit  beat_before;
  bit  coef_before;

  initial begin
    discarded = 0;
    hold_writes = 0;
    halve_on = 0;
    halve_off = 0;
    beats_back_to_back = 0;
    coefs_back_to_back = 0;
    reset_coef_next = 0;
    scan_cycles = 0;
    coef_pending = 1'b0;
    beat_before = 1'b0;
    coef_before = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      coefs_written[slot] = 0;
      for (int beat = 0; beat < 4; beat++) beats_written[slot][beat] = 0;
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      if (ports.scan_en) begin
        scan_cycles++;
      end else begin
        if (ports.beat_write) beats_written[ports.beat_slot][ports.beat_index]++;
        else discarded++;
        if (coef_pending) begin
          coefs_written[coef_pending_slot]++;
          if (ports.halve) halve_on++;
          else halve_off++;
        end
        if (ports.hold && (ports.beat_write || coef_pending)) hold_writes++;
        if (ports.beat_write && beat_before) beats_back_to_back++;
        if (coef_pending && coef_before) coefs_back_to_back++;
        if (!ports.rst_n && ports.coef_next) reset_coef_next++;
      end
    end
    beat_before = ports.beat_write && !ports.scan_en;
    coef_before = coef_pending && !ports.scan_en;
    coef_pending = ports.rst_n && ports.coef_next;
    coef_pending_slot = ports.coef_slot;
  end

  function automatic int holes();
    int count = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (coefs_written[slot] == 0) begin
        $display("ERROR coverage: no coefficient write of slot %0d", slot);
        count++;
      end
      for (int beat = 0; beat < 4; beat++) begin
        if (beats_written[slot][beat] == 0) begin
          $display("ERROR coverage: no write of slot %0d beat %0d", slot, beat);
          count++;
        end
      end
    end
    if (discarded == 0)          begin $display("ERROR coverage: no discarded beat");                count++; end
    if (hold_writes == 0)        begin $display("ERROR coverage: no write under hold");              count++; end
    if (halve_on == 0)           begin $display("ERROR coverage: no halved coefficient write");      count++; end
    if (halve_off == 0)          begin $display("ERROR coverage: no plain coefficient write");       count++; end
    if (beats_back_to_back == 0) begin $display("ERROR coverage: no back-to-back beats");            count++; end
    if (coefs_back_to_back == 0) begin $display("ERROR coverage: no back-to-back coefficient writes"); count++; end
    if (reset_coef_next == 0)    begin $display("ERROR coverage: no coef_next under reset");         count++; end
    if (scan_cycles == 0)        begin $display("ERROR coverage: no scan_en cycle");                 count++; end
    return count;
  endfunction

  // Stimulus
  function automatic logic [15:0] coef_half();
    logic [15:0] corners [6] = '{16'h7fff, 16'h8000, 16'hffff, 16'h0000, 16'h0001, 16'hfffe};
    return ($urandom_range(3) == 0) ? corners[$urandom_range(5)] : 16'($urandom);
  endfunction

  function automatic void random_data();
    for (int word = 0; word < 3; word++) plan.beat_data[32 * word +: 32] = $urandom;
    for (int line = 0; line < 16; line++) plan.coef_in[line] = {coef_half(), coef_half()};
  endfunction

  function automatic void random_reads();
    plan.comb_load = $urandom_range(1);
    plan.comb_slot = 3'($urandom);
    plan.comb_row = 3'($urandom);
    plan.canc_load = $urandom_range(1);
    plan.canc_slot = 3'($urandom);
    plan.canc_row = 3'($urandom);
  endfunction

  function automatic void random_cycle();
    random_data();
    random_reads();
    plan.beat_write = ($urandom_range(99) < 50);
    plan.beat_slot = 3'($urandom);
    plan.beat_index = 2'($urandom);
    plan.coef_next = ($urandom_range(99) < 35);
    plan.coef_slot = 3'($urandom);
    plan.halve = $urandom_range(1);
    if ($urandom_range(9) == 0) plan.hold = !plan.hold;
  endfunction

  task automatic edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin : main
    int seed;
    int errors;
    int missing;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("register file write gates, seed %0d, LANES 2 (lanes 0-1) and 4 (lanes 0-3)", seed);

    // Reset, with coefficient writes announced and beats discarded
    plan = '0;
    random_data();
    edges(1);
    repeat (4) begin
      random_cycle();
      plan.rst_n = 1'b0;
      plan.beat_write = 1'b0;
      plan.coef_next = 1'b1;
      edges(1);
    end
    checking = 1'b1;

    // Four beats back to back into every slot, with its coefficients on the last beat's edge
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int beat = 0; beat < 4; beat++) begin
        random_cycle();
        plan.rst_n = 1'b1;
        plan.scan_en = 1'b0;
        plan.beat_write = 1'b1;
        plan.beat_slot = 3'(slot);
        plan.beat_index = 2'(beat);
        plan.coef_next = (beat == 2);
        plan.coef_slot = 3'(slot);
        plan.halve = slot[0];
        edges(1);
      end
    end

    // Random traffic with short core resets, in which the input stage sends no beat
    for (int step = 0; step < 3000; step++) begin
      random_cycle();
      plan.rst_n = ($urandom_range(99) != 0);
      if (!plan.rst_n) plan.beat_write = 1'b0;
      edges(1);
    end

    // Scan shift, in which every write gate passes every edge
    plan.rst_n = 1'b1;
    plan.scan_en = 1'b1;
    for (int step = 0; step < 16; step++) begin
      random_cycle();
      edges(1);
    end
    plan.scan_en = 1'b0;
    for (int step = 0; step < 200; step++) begin
      random_cycle();
      edges(1);
    end
    plan.beat_write = 1'b0;
    plan.coef_next = 1'b0;
    edges(3);

    errors = 0;
    missing = holes();
    for (int index = 0; index < CONFIGS; index++) begin
      errors += slice_errors[index];
      if (slice_unknown[index] != 0) begin
        $display("ERROR coverage: %0d rows of slice %0d never written", slice_unknown[index], index);
        missing++;
      end
    end
    $display("%0d cycles, %0d beats discarded, %0d writes under hold, %0d halved and %0d plain coefficient writes, %0d scan cycles",
             cycle, discarded, hold_writes, halve_on, halve_off, scan_cycles);
    $display("%0d gate openings and %0d stored rows compared", openings_checked, rows_compared);
    $display("%0d errors, %0d empty coverage bins", errors, missing);
    if (errors == 0 && missing == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors, %0d empty coverage bins", errors, missing);
    end
    $finish;
  end

  // Watchdog at 10,000 cycles, three times the run
  initial begin : watchdog
    realtime period;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.709;
    #(10000.0 * period);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
