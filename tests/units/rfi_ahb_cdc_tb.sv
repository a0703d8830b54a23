`timescale 1ns/1ps
// Random clock phases and reset times are delays known only at run time
// verilator lint_off ZERODLY

// Unit testbench of the AHB registers, the configuration and count crossing and the reset synchronizer
module rfi_ahb_cdc_tb;

  localparam int LANES = 4;

  // Clock half periods, so that clk is exactly 0.709 ns
  localparam realtime CLK_HIGH = 0.355;
  localparam realtime CLK_LOW = 0.354;
  localparam realtime CLK_PERIOD = CLK_HIGH + CLK_LOW;
  localparam realtime HCLK_HALF = 1.25;

  // Minimum reset lengths: 16 clk cycles (which is also more than 4 hclk cycles) and 2 hclk cycles
  localparam realtime CORE_RESET_LENGTH = 16 * CLK_PERIOD;
  localparam int FABRIC_RESET_CYCLES = 2;

  // Register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_STEP = 12'h00C;
  localparam logic [11:0] ADDR_INIT_COEF = 12'h010;
  localparam logic [11:0] ADDR_INJECT_BANKS = 12'h014;
  localparam logic [11:0] ADDR_INJECT_BITS = 12'h018;
  localparam logic [11:0] ADDR_ECC_CORR = 12'h020;
  localparam logic [11:0] ADDR_ECC_UNCORR = 12'h024;

  localparam int CONFIG_W = 8 * 36 + 4 + 32 + 16 + 15 + 1;
  typedef logic [CONFIG_W-1:0] config_t;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_n;

  // AHB-Lite
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        other_data = 1'b0;

  // A transfer to another slave gets a zero-wait OKAY from it
  assign hready = other_data ? 1'b1 : hreadyout;

  // Between the register slave and the crossing
  logic [3:0]       staged_step;
  logic [31:0]      staged_init;
  logic [15:0]      staged_inject_banks;
  logic [14:0]      staged_inject_bits;
  logic [7:0][35:0] staged_windows;
  logic             commit_load;
  logic             commit_clear;
  logic             commit_pending;
  logic             count_req;
  logic             count_done;
  logic             count_error;
  logic [31:0]      counts;
  logic             status_core_in_reset;
  logic             status_sweep_running;

  // Core side
  logic             cfg_avail;
  logic             cfg_take = 1'b0;
  logic [7:0][35:0] cfg_windows;
  logic [3:0]       cfg_step;
  logic [31:0]      cfg_init;
  logic [15:0]      cfg_inject_banks;
  logic [14:0]      cfg_inject_bits;
  logic             cfg_clear;
  logic [15:0]      ecc_corr = '0;
  logic [15:0]      ecc_uncorr = '0;
  logic             sweep_running = 1'b0;
  config_t          cfg_bus;

  assign cfg_bus = {cfg_windows, cfg_step, cfg_init, cfg_inject_banks, cfg_inject_bits, cfg_clear};

  rfi_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  rfi_ahb_regs #(.LANES(LANES)) u_ahb (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .staged_step         (staged_step),
    .staged_init         (staged_init),
    .staged_inject_banks (staged_inject_banks),
    .staged_inject_bits  (staged_inject_bits),
    .staged_windows      (staged_windows),
    .commit_load         (commit_load),
    .commit_clear        (commit_clear),
    .commit_pending      (commit_pending),
    .count_req           (count_req),
    .count_done          (count_done),
    .count_error         (count_error),
    .counts              (counts),
    .core_in_reset       (status_core_in_reset),
    .sweep_running       (status_sweep_running)
  );

  rfi_config_cdc u_config (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .commit_load          (commit_load),
    .commit_clear         (commit_clear),
    .staged_step          (staged_step),
    .staged_init          (staged_init),
    .staged_inject_banks  (staged_inject_banks),
    .staged_inject_bits   (staged_inject_bits),
    .staged_windows       (staged_windows),
    .commit_pending       (commit_pending),
    .count_req            (count_req),
    .count_done           (count_done),
    .count_error          (count_error),
    .counts               (counts),
    .status_core_in_reset (status_core_in_reset),
    .status_sweep_running (status_sweep_running),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .cfg_avail            (cfg_avail),
    .cfg_take             (cfg_take),
    .cfg_windows          (cfg_windows),
    .cfg_step             (cfg_step),
    .cfg_init             (cfg_init),
    .cfg_inject_banks     (cfg_inject_banks),
    .cfg_inject_bits      (cfg_inject_bits),
    .cfg_clear            (cfg_clear),
    .ecc_corr             (ecc_corr),
    .ecc_uncorr           (ecc_uncorr),
    .core_in_reset        (!core_rst_n),
    .sweep_running        (sweep_running)
  );

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // Clocks with random phases
  initial begin
    realtime clk_phase;
    realtime hclk_phase;
    clk_phase = $urandom_range(0, 708) / 1000.0;
    hclk_phase = $urandom_range(0, 2499) / 1000.0;
    $display("clk phase %0.3f ns, hclk phase %0.3f ns", clk_phase, hclk_phase);
    fork
      begin
        #(clk_phase);
        forever begin
          clk = 1'b1;
          #(CLK_HIGH);
          clk = 1'b0;
          #(CLK_LOW);
        end
      end
      begin
        #(hclk_phase);
        forever begin
          hclk = 1'b1;
          #(HCLK_HALF);
          hclk = 1'b0;
          #(HCLK_HALF);
        end
      end
    join
  end

  // Metastability model
  // When a synchronizer input changed less than 200 ps before the capturing edge, the first stage
  // takes the old value half of the time, as a real flop may resolve either way.
  localparam realtime SETUP_WINDOW = 0.2;
  int late_resolutions = 0;

  realtime commit_request_change = -1.0;
  realtime commit_ack_change = -1.0;
  realtime count_request_change = -1.0;
  realtime count_ack_change = -1.0;
  realtime core_in_reset_change = -1.0;
  realtime sweep_running_change = -1.0;

  always @(u_config.commit_request) commit_request_change = $realtime;
  always @(u_config.commit_ack) commit_ack_change = $realtime;
  always @(u_config.count_request) count_request_change = $realtime;
  always @(u_config.count_ack) count_ack_change = $realtime;
  always @(core_rst_n) core_in_reset_change = $realtime;
  always @(sweep_running) sweep_running_change = $realtime;

  function automatic bit resolves_late(input realtime change);
    return change >= 0.0 && $realtime - change < SETUP_WINDOW && $urandom_range(0, 1) == 1;
  endfunction

  always @(posedge clk) begin
    bit late_commit;
    bit late_count;
    late_commit = resolves_late(commit_request_change);
    late_count = resolves_late(count_request_change);
    if (late_commit || late_count) begin
      #0.001;
      if (late_commit) begin
        u_config.u_sync_commit_request.sync_stage1 = ~u_config.commit_request;
        late_resolutions++;
      end
      if (late_count) begin
        u_config.u_sync_count_request.sync_stage1 = ~u_config.count_request;
        late_resolutions++;
      end
    end
  end

  always @(posedge hclk) begin
    bit late_commit;
    bit late_count;
    bit late_reset;
    bit late_sweep;
    late_commit = resolves_late(commit_ack_change);
    late_count = resolves_late(count_ack_change);
    late_reset = resolves_late(core_in_reset_change);
    late_sweep = resolves_late(sweep_running_change);
    if (late_commit || late_count || late_reset || late_sweep) begin
      #0.001;
      if (late_commit) begin
        u_config.u_sync_commit_ack.sync_stage1 = ~u_config.commit_ack;
        late_resolutions++;
      end
      if (late_count) begin
        u_config.u_sync_count_ack.sync_stage1 = ~u_config.count_ack;
        late_resolutions++;
      end
      if (late_reset) begin
        u_config.u_sync_status.sync_stage1[0] = core_rst_n;
        late_resolutions++;
      end
      if (late_sweep) begin
        u_config.u_sync_status.sync_stage1[1] = ~sweep_running;
        late_resolutions++;
      end
    end
  end

  // Watchdog
  initial begin
    #(2ms);
    $display("FAIL: watchdog");
    $fatal(1, "watchdog expired");
  end

  // Configuration model
  function automatic config_t reset_config();
    return {288'd0, 4'h4, 32'h0000_2000, 16'd0, 15'd0, 1'b0};
  endfunction

  logic [31:0] expected [32];
  config_t candidates[$];

  function automatic logic [31:0] mask_of(input int word);
    if (word == 3) return 32'h0000_000F;
    if (word == 4) return 32'hFFFF_FFFF;
    if (word == 5) return 32'h0000_FFFF;
    if (word == 6) return 32'h0000_7F7F;
    if (word >= 16 && word < 32 && word % 2 == 0) return 32'h0FFF_0FFF;
    if (word >= 16 && word < 32) return 32'h8000_07FF;
    return 32'h0;
  endfunction

  function automatic bit staged_word(input int word);
    return (word >= 3 && word <= 6) || (word >= 16 && word < 32);
  endfunction

  function automatic void model_reset();
    foreach (expected[i]) begin
      expected[i] = '0;
    end
    expected[3] = 32'h4;
    expected[4] = 32'h0000_2000;
  endfunction

  function automatic config_t model_config(input bit clear);
    logic [7:0][35:0] windows;
    for (int w = 0; w < 8; w++) begin
      windows[w] = {expected[17 + 2 * w][31], expected[17 + 2 * w][10:0],
                    expected[16 + 2 * w][27:16], expected[16 + 2 * w][11:0]};
    end
    return {windows, expected[3][3:0], expected[4], expected[5][15:0], expected[6][14:0], clear};
  endfunction

  function automatic bit is_candidate(input config_t value);
    foreach (candidates[i]) begin
      if (candidates[i] === value) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Core-side responder
  // It takes a waiting commit after a random delay and checks that the held copy stays still
  // while the commit is offered.
  config_t active;
  config_t taken[$];
  int      takes = 0;
  int      max_take_delay = 12;
  int      take_countdown = -1;
  config_t offered;
  logic    offered_valid = 1'b0;

  // Nothing is judged before the core reset has acted once
  bit core_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n !== 1'b1) begin
      active <= reset_config();
      cfg_take <= 1'b0;
      take_countdown = -1;
      offered_valid = 1'b0;
      core_reset_seen = 1'b1;
    end else if (core_reset_seen) begin
      if (cfg_avail === 1'b1 && offered_valid) begin
        check(cfg_bus === offered, "held copy changed while the commit was offered");
      end
      if (cfg_avail === 1'b1) begin
        check(!$isunknown(cfg_bus), "held copy unknown while offered");
      end
      offered = cfg_bus;
      offered_valid = cfg_avail === 1'b1;

      if (cfg_take && cfg_avail === 1'b1) begin
        check(is_candidate(cfg_bus), "core took a configuration that was never committed");
        active <= cfg_bus;
        taken.push_back(cfg_bus);
        takes++;
      end

      cfg_take <= 1'b0;
      if (cfg_avail !== 1'b1) begin
        take_countdown = -1;
      end else if (!cfg_take) begin
        if (take_countdown < 0) begin
          take_countdown = $urandom_range(0, max_take_delay);
        end
        if (take_countdown == 0) begin
          cfg_take <= 1'b1;
          take_countdown = -1;
        end else begin
          take_countdown--;
        end
      end
    end
  end

  // ECC counters and their history
  typedef struct {
    realtime     time_ns;
    logic [15:0] corr;
    logic [15:0] uncorr;
  } count_entry_t;

  count_entry_t history[$];
  int count_odds = 4;

  function automatic logic [15:0] saturate(input int value);
    return value > 65535 ? 16'hFFFF : value[15:0];
  endfunction

  initial begin
    history.push_back('{0.0, 16'd0, 16'd0});
  end

  always @(posedge clk) begin
    logic [15:0] corr;
    logic [15:0] uncorr;
    corr = ecc_corr;
    uncorr = ecc_uncorr;
    if (core_rst_n !== 1'b1) begin
      corr = '0;
      uncorr = '0;
    end else if ($urandom_range(1, count_odds) == 1) begin
      corr = saturate(int'(corr) + $urandom_range(0, 16));
      uncorr = saturate(int'(uncorr) + $urandom_range(0, 16));
    end
    if (corr != ecc_corr || uncorr != ecc_uncorr) begin
      history.push_back('{$realtime, corr, uncorr});
    end
    while (history.size() > 2 && history[1].time_ns < $realtime - 3000.0) begin
      void'(history.pop_front());
    end
    ecc_corr <= corr;
    ecc_uncorr <= uncorr;
  end

  // Whether the core held a pair of counts (or one of the two, if only one is matched) at some
  // clk edge between two times
  function automatic bit count_seen(input logic [15:0] corr, input logic [15:0] uncorr,
                                    input bit match_corr, input bit match_uncorr,
                                    input realtime from_ns, input realtime to_ns);
    for (int i = 0; i < history.size(); i++) begin
      realtime start_ns;
      realtime stop_ns;
      start_ns = history[i].time_ns;
      stop_ns = i + 1 < history.size() ? history[i + 1].time_ns : $realtime;
      if (stop_ns < from_ns || start_ns > to_ns) continue;
      if ((!match_corr || history[i].corr === corr) && (!match_uncorr || history[i].uncorr === uncorr)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Snapshot monitor: both counts come from one core cycle inside the read
  realtime count_request_time = 0.0;
  int snapshots = 0;

  always @(posedge hclk) begin
    if (hresetn === 1'b1 && count_req === 1'b1) begin
      count_request_time = $realtime;
    end
    if (hresetn === 1'b1 && count_done === 1'b1) begin
      snapshots++;
      check(count_seen(counts[15:0], counts[31:16], 1'b1, 1'b1, count_request_time, $realtime),
            $sformatf("snapshot %h is not a pair of counts from one core cycle of the read", counts));
    end
  end

  // AHB response protocol
  logic fabric_was_running = 1'b0;
  logic first_error_cycle = 1'b0;

  always @(posedge hclk) begin
    if (fabric_was_running && hresetn === 1'b1) begin
      check(!$isunknown({hreadyout, hresp}), "hreadyout or hresp unknown");
      if (first_error_cycle) begin
        check(hresp && hreadyout, "ERROR response without its second cycle");
      end else if (hresp) begin
        check(!hreadyout, "ERROR response without its first cycle");
      end
    end
    first_error_cycle = hresp === 1'b1 && hreadyout === 1'b0;
    fabric_was_running = hresetn === 1'b1;
  end

  // AHB master
  // Transfers in the plan go out back to back (after their gap), pipelined as AHB allows. Inputs
  // change shortly after a rising hclk edge and outputs are sampled at the falling edge, so every
  // simulator sees the same order. A fabric reset ends the run and marks every transfer not yet
  // answered as lost.
  localparam realtime DRIVE_SKEW = 0.1;

  typedef struct packed {
    logic        sel;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [3:0]  gap;
  } transfer_t;

  typedef struct packed {
    logic        completed;
    logic        error;
    logic [31:0] rdata;
    logic [15:0] waits;
  } result_t;

  transfer_t plan[$];
  result_t   outcome[$];

  function automatic transfer_t make_transfer(input bit write, input logic [11:0] addr,
                                              input logic [31:0] wdata);
    return '{sel: 1'b1, write: write, addr: addr, size: 3'd2, wdata: wdata, gap: 4'd0};
  endfunction

  task automatic drive_idle();
    htrans = 2'b00;
    hsel = 1'($urandom_range(0, 1));
    haddr = 12'($urandom);
    hwrite = 1'($urandom_range(0, 1));
    hsize = 3'($urandom_range(0, 7));
  endtask

  task automatic run_bus(input bit release_reset);
    transfer_t   address_transfer;
    transfer_t   data_transfer;
    bit          address_busy;
    bit          data_busy;
    int          gap_count;
    int          waits;
    logic        sampled_reset;
    logic        sampled_ready;
    logic        sampled_readyout;
    logic        sampled_resp;
    logic [31:0] sampled_rdata;
    address_busy = 1'b0;
    data_busy = 1'b0;
    gap_count = -1;
    waits = 0;
    @(posedge hclk);
    #(DRIVE_SKEW);
    if (release_reset) begin
      hresetn = 1'b1;
    end
    forever begin
      // Next address phase
      if (!address_busy && plan.size() != 0) begin
        if (gap_count < 0) begin
          gap_count = int'(plan[0].gap);
        end
        if (gap_count == 0) begin
          address_transfer = plan.pop_front();
          address_busy = 1'b1;
          gap_count = -1;
          hsel = address_transfer.sel;
          haddr = address_transfer.addr;
          htrans = $urandom_range(0, 1) != 0 ? 2'b10 : 2'b11;
          hwrite = address_transfer.write;
          hsize = address_transfer.size;
        end else begin
          gap_count--;
        end
      end
      if (!address_busy) begin
        drive_idle();
      end
      if (!address_busy && !data_busy && plan.size() == 0) begin
        break;
      end

      @(negedge hclk);
      sampled_reset = hresetn;
      sampled_ready = hready;
      sampled_readyout = hreadyout;
      sampled_resp = hresp;
      sampled_rdata = hrdata;
      @(posedge hclk);
      #(DRIVE_SKEW);

      // Fabric reset: everything outstanding is lost
      if (sampled_reset !== 1'b1) begin
        if (data_busy) begin
          outcome.push_back('{1'b0, 1'b0, 32'h0, 16'h0});
        end
        if (address_busy) begin
          outcome.push_back('{1'b0, 1'b0, 32'h0, 16'h0});
        end
        foreach (plan[i]) begin
          outcome.push_back('{1'b0, 1'b0, 32'h0, 16'h0});
        end
        plan.delete();
        other_data = 1'b0;
        drive_idle();
        break;
      end

      if (sampled_ready === 1'b1) begin
        if (data_busy) begin
          outcome.push_back('{1'b1, data_transfer.sel ? sampled_resp : 1'b0, sampled_rdata, 16'(waits)});
          data_busy = 1'b0;
        end
        other_data = 1'b0;
        hwdata = $urandom;
        if (address_busy) begin
          data_transfer = address_transfer;
          data_busy = 1'b1;
          address_busy = 1'b0;
          waits = 0;
          other_data = !data_transfer.sel;
          if (data_transfer.write) begin
            hwdata = data_transfer.wdata;
          end
        end
      end else if (data_busy && !(sampled_resp === 1'b1 && sampled_readyout === 1'b0)) begin
        waits++;
      end
    end
  endtask

  task automatic single(input transfer_t transfer, output result_t result);
    plan.push_back(transfer);
    run_bus(1'b0);
    result = outcome.pop_front();
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] data, input bit expect_error,
                            input string what);
    result_t result;
    single(make_transfer(1'b1, addr, data), result);
    check(result.completed && result.error == expect_error,
          $sformatf("%s: write %h to %h got %s", what, data, addr, result.error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] data, output bit error);
    result_t result;
    single(make_transfer(1'b0, addr, 32'h0), result);
    data = result.rdata;
    error = result.error;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit          error;
    read_word(addr, data, error);
    check(!error && data === value, $sformatf("%s: read %h got %h (%s), expected %h", what, addr, data,
                                             error ? "ERROR" : "OKAY", value));
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic check_staged(input string what);
    for (int word = 0; word < 32; word++) begin
      if (staged_word(word)) begin
        expect_read(12'(4 * word), expected[word], what);
      end
    end
  endtask

  // Writes random values to some staged registers and returns with them in the model
  task automatic randomize_staged(input int count);
    repeat (count) begin
      int          word;
      logic [31:0] value;
      do begin
        word = $urandom_range(3, 31);
      end while (!staged_word(word));
      value = $urandom;
      write_word(12'(4 * word), value, 1'b0, "staged write");
      expected[word] = value & mask_of(word);
    end
  endtask

  task automatic wait_not_pending(input string what);
    logic [31:0] status;
    bit          error;
    int          polls;
    polls = 0;
    do begin
      read_word(ADDR_STATUS, status, error);
      polls++;
    end while (status[0] !== 1'b0 && polls < 200);
    check(status[0] === 1'b0 && !error, $sformatf("%s: commit still pending", what));
  endtask

  task automatic wait_core_running(input string what);
    logic [31:0] status;
    bit          error;
    int          polls;
    polls = 0;
    do begin
      read_word(ADDR_STATUS, status, error);
      polls++;
    end while (status[1] !== 1'b0 && polls < 200);
    check(status[1] === 1'b0 && !error, $sformatf("%s: core still in reset", what));
  endtask

  // Commits the model's staged values and waits until the core has them
  task automatic commit_and_check(input bit clear, input string what);
    config_t value;
    value = model_config(clear);
    candidates.push_back(value);
    write_word(ADDR_COMMIT, {30'd0, clear, 1'b1}, 1'b0, what);
    wait_not_pending(what);
    repeat (4) @(posedge clk);
    check(active === value, $sformatf("%s: core configuration is not the committed one", what));
  endtask

  // Count read, checked against the counter history; an ERROR is allowed only if asked
  task automatic count_read(input bit allow_error, input bit first_after_reset, output bit error,
                            input string what);
    result_t     result;
    realtime     start_ns;
    logic [11:0] addr;
    bit          uncorr;
    uncorr = 1'($urandom_range(0, 1));
    addr = uncorr ? ADDR_ECC_UNCORR : ADDR_ECC_CORR;
    start_ns = $realtime;
    plan.push_back(make_transfer(1'b0, addr, 32'h0));
    run_bus(first_after_reset);
    result = outcome.pop_front();
    error = result.error;
    check(result.completed, $sformatf("%s: count read lost", what));
    if (result.error) begin
      check(allow_error, $sformatf("%s: count read got ERROR", what));
    end else begin
      check(result.rdata[31:16] === 16'd0 &&
            count_seen(result.rdata[15:0], result.rdata[15:0], !uncorr, uncorr, start_ns, $realtime),
            $sformatf("%s: count read returned %h, not a count of the read's time", what, result.rdata));
      check(result.waits > 0, $sformatf("%s: count read without wait states", what));
    end
  endtask

  // hresetn asserted on the edge after the given number of hclk edges, for the minimum length;
  // returns on the last edge that sees it low, so that run_bus(1) releases it with a transfer
  task automatic fabric_reset_assert(input int edges);
    idle_cycles(edges);
    #(DRIVE_SKEW);
    hresetn = 1'b0;
    idle_cycles(FABRIC_RESET_CYCLES - 1);
  endtask

  bit core_reset_busy = 1'b0;

  task automatic core_reset_pulse(input realtime delay_ns);
    #(delay_ns);
    rst_n = 1'b0;
    #(CORE_RESET_LENGTH);
    rst_n = 1'b1;
  endtask

  // Tests

  task automatic test_reset_values();
    logic [31:0] data;
    bit          error;
    expect_read(ADDR_ID, {24'h524649, 4'h1, 4'(LANES)}, "ID");
    expect_read(ADDR_STATUS, 32'h0, "STATUS after reset");
    expect_read(ADDR_COMMIT, 32'h0, "COMMIT reads 0");
    check_staged("reset value");
    read_word(ADDR_ECC_CORR, data, error);
    check(!error && data[31:16] == 0, "ECC_CORR read after reset");
    read_word(ADDR_ECC_UNCORR, data, error);
    check(!error && data[31:16] == 0, "ECC_UNCORR read after reset");
  endtask

  // Every staged register, written and read back, often with the read right behind the write
  task automatic test_registers();
    for (int round = 0; round < 3; round++) begin
      for (int word = 0; word < 32; word++) begin
        if (staged_word(word)) begin
          logic [31:0] value;
          value = round == 0 ? 32'hFFFF_FFFF : $urandom;
          plan.push_back(make_transfer(1'b1, 12'(4 * word), value));
          plan.push_back(make_transfer(1'b0, 12'(4 * word), 32'h0));
          run_bus(1'b0);
          expected[word] = value & mask_of(word);
          begin
            result_t written;
            result_t read;
            written = outcome.pop_front();
            read = outcome.pop_front();
            check(written.completed && !written.error, $sformatf("write word %0d", word));
            check(read.completed && !read.error && read.rdata === expected[word],
                  $sformatf("read behind write, word %0d: got %h, expected %h", word, read.rdata, expected[word]));
          end
        end
      end
    end
    check_staged("staged registers");
  endtask

  // Random traffic, back to back, with gaps, other slaves and refused transfers
  task automatic test_traffic();
    logic [31:0] model [32];
    transfer_t   sent[$];
    model = expected;
    for (int n = 0; n < 400; n++) begin
      transfer_t transfer;
      int        word;
      int        pick;
      pick = $urandom_range(0, 9);
      word = $urandom_range(0, 31);
      if (word == 2 || word == 8 || word == 9) begin
        word = 3;
      end
      transfer = make_transfer(1'($urandom_range(0, 1)), 12'(4 * word), $urandom);
      transfer.gap = $urandom_range(0, 3) == 0 ? 4'($urandom_range(1, 3)) : 4'd0;
      if (pick == 0) begin
        transfer.sel = 1'b0;
      end else if (pick == 1) begin
        transfer.size = 3'($urandom_range(0, 1));
      end else if (pick == 2) begin
        transfer.addr = 12'($urandom_range(32, 1023) * 4 + ($urandom_range(0, 1) != 0 ? 0 : $urandom_range(1, 3)));
        if (transfer.addr == ADDR_ECC_CORR || transfer.addr == ADDR_ECC_UNCORR) begin
          transfer.addr = 12'h01C;
        end
      end
      plan.push_back(transfer);
      sent.push_back(transfer);
    end
    run_bus(1'b0);
    foreach (sent[i]) begin
      result_t result;
      int      word;
      bit      refused;
      result = outcome.pop_front();
      word = int'(sent[i].addr[11:2]);
      refused = sent[i].size != 3'd2 || sent[i].addr[1:0] != 2'b00
             || !(word <= 6 || word == 8 || word == 9 || (word >= 16 && word < 32))
             || (sent[i].write && (word <= 1 || word == 8 || word == 9));
      if (!sent[i].sel) begin
        check(result.completed && !result.error, "transfer to another slave");
      end else if (refused) begin
        check(result.completed && result.error, $sformatf("refused transfer %h got OKAY", sent[i].addr));
      end else if (sent[i].write) begin
        check(result.completed && !result.error, $sformatf("write %h got ERROR", sent[i].addr));
        if (staged_word(word)) begin
          model[word] = sent[i].wdata & mask_of(word);
        end
      end else begin
        logic [31:0] value;
        value = word == 0 ? {24'h524649, 4'h1, 4'(LANES)} : word == 1 ? 32'h0 : model[word];
        check(result.completed && !result.error && result.rdata === value,
              $sformatf("traffic read %h got %h, expected %h", sent[i].addr, result.rdata, value));
      end
    end
    expected = model;
    check_staged("after traffic");
  endtask

  // Refused transfers change nothing
  task automatic test_errors();
    logic [11:0] unmapped [8] = '{12'h01C, 12'h028, 12'h02C, 12'h030, 12'h03C, 12'h080, 12'h100, 12'hFFC};
    logic [11:0] read_only [4] = '{ADDR_ID, ADDR_STATUS, ADDR_ECC_CORR, ADDR_ECC_UNCORR};
    result_t     result;
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        transfer_t transfer;
        transfer = make_transfer(1'b1, ADDR_STEP, 32'hA);
        transfer.size = 3'(size);
        single(transfer, result);
        check(result.error, $sformatf("write of size %0d", size));
        transfer = make_transfer(1'b0, ADDR_ID, 32'h0);
        transfer.size = 3'(size);
        single(transfer, result);
        check(result.error, $sformatf("read of size %0d", size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      write_word(ADDR_INIT_COEF + 12'(offset), 32'h1234_5678, 1'b1, "misaligned write");
      single(make_transfer(1'b0, ADDR_INIT_COEF + 12'(offset), 32'h0), result);
      check(result.error, "misaligned read");
    end
    foreach (unmapped[i]) begin
      write_word(unmapped[i], 32'hFFFF_FFFF, 1'b1, "unmapped write");
      single(make_transfer(1'b0, unmapped[i], 32'h0), result);
      check(result.error, $sformatf("unmapped read %h", unmapped[i]));
    end
    foreach (read_only[i]) begin
      write_word(read_only[i], 32'hFFFF_FFFF, 1'b1, "read-only write");
    end
    write_word(ADDR_COMMIT, 32'h0, 1'b0, "COMMIT without bit 0");
    idle_cycles(20);
    expect_read(ADDR_STATUS, 32'h0, "COMMIT without bit 0 leaves no commit pending");
    check_staged("after refused transfers");
  endtask

  // Commits against the responder, with refused writes while pending
  task automatic test_commits();
    for (int n = 0; n < 24; n++) begin
      config_t value;
      bit      clear;
      int      takes_before;
      int      word;
      logic [31:0] status;
      bit      error;
      max_take_delay = n < 12 ? 12 : 40;
      randomize_staged($urandom_range(1, 6));
      clear = 1'($urandom_range(0, 1));
      value = model_config(clear);
      candidates.push_back(value);
      takes_before = takes;
      do begin
        word = $urandom_range(3, 31);
      end while (!staged_word(word));

      // COMMIT, then at once a STATUS read, a staged write, another COMMIT and a staged read
      plan.push_back(make_transfer(1'b1, ADDR_COMMIT, {30'd0, clear, 1'b1}));
      plan.push_back(make_transfer(1'b0, ADDR_STATUS, 32'h0));
      plan.push_back(make_transfer(1'b1, 12'(4 * word), $urandom));
      plan.push_back(make_transfer(1'b1, ADDR_COMMIT, 32'h1));
      plan.push_back(make_transfer(1'b0, 12'(4 * word), 32'h0));
      run_bus(1'b0);
      begin
        result_t commit;
        result_t state;
        result_t staged;
        result_t second;
        result_t read;
        commit = outcome.pop_front();
        state = outcome.pop_front();
        staged = outcome.pop_front();
        second = outcome.pop_front();
        read = outcome.pop_front();
        check(!commit.error, "COMMIT refused");
        check(!state.error && state.rdata[0] === 1'b1, "STATUS right behind COMMIT shows no commit pending");
        check(staged.error, "staged write while a commit is pending got OKAY");
        check(second.error, "COMMIT while a commit is pending got OKAY");
        check(!read.error && read.rdata === expected[word], "staged read while a commit is pending");
      end
      wait_not_pending("commit");
      repeat (4) @(posedge clk);
      check(active === value, "core configuration is not the committed one");
      check(takes == takes_before + 1, $sformatf("commit taken %0d times", takes - takes_before));

      // A new commit as soon as STATUS shows none pending
      if (n % 3 == 2) begin
        randomize_staged(1);
        commit_and_check(1'b0, "commit straight after the last");
      end
    end
    max_take_delay = 12;
  endtask

  // COMMIT and staged writes back to back while commits are pending, so that some COMMIT
  // lands while the previous handshake is still returning to idle; every accepted COMMIT must
  // reach the core once, in order, with the staged values of its own time
  int deferred_cycles = 0;

  always @(posedge hclk) begin
    if (u_config.commit_waiting === 1'b1) begin
      deferred_cycles++;
    end
  end

  task automatic test_commit_chain();
    for (int round = 0; round < 16; round++) begin
      logic [31:0] steps [12];
      logic [31:0] original;
      config_t     committed[$];
      wait_not_pending("before a commit chain");
      randomize_staged(2);
      original = expected[3];
      foreach (steps[i]) begin
        steps[i] = $urandom_range(0, 15);
      end
      for (int i = -1; i < 12; i++) begin
        expected[3] = i < 0 ? original : steps[i];
        candidates.push_back(model_config(1'b0));
        candidates.push_back(model_config(1'b1));
      end
      expected[3] = original;
      max_take_delay = $urandom_range(0, 6);
      taken.delete();

      plan.push_back(make_transfer(1'b1, ADDR_COMMIT, 32'h1));
      for (int i = 0; i < 12; i++) begin
        if ((round + i) % 2 == 0) begin
          plan.push_back(make_transfer(1'b1, ADDR_COMMIT, 32'h3));
          plan.push_back(make_transfer(1'b1, ADDR_STEP, steps[i]));
        end else begin
          plan.push_back(make_transfer(1'b1, ADDR_STEP, steps[i]));
          plan.push_back(make_transfer(1'b1, ADDR_COMMIT, 32'h3));
        end
      end
      run_bus(1'b0);

      begin
        result_t result;
        result = outcome.pop_front();
        check(!result.error, "first COMMIT of a chain refused");
        committed.push_back(model_config(1'b0));
      end
      for (int i = 0; i < 12; i++) begin
        for (int j = 0; j < 2; j++) begin
          result_t result;
          bit      is_commit;
          result = outcome.pop_front();
          is_commit = ((round + i) % 2 == 0) == (j == 0);
          if (!result.error && is_commit) begin
            committed.push_back(model_config(1'b1));
          end
          if (!result.error && !is_commit) begin
            expected[3] = steps[i];
          end
        end
      end
      wait_not_pending("commit chain");
      repeat (4) @(posedge clk);
      check(taken.size() == committed.size(),
            $sformatf("commit chain: %0d commits accepted, %0d taken", committed.size(), taken.size()));
      foreach (taken[i]) begin
        if (i < committed.size()) begin
          check(taken[i] === committed[i], $sformatf("commit chain: take %0d is not its commit", i));
        end
      end
    end
    max_take_delay = 12;
    $display("commit chain: a COMMIT waited for the handshake in %0d hclk cycles", deferred_cycles);
  endtask

  task automatic test_counts();
    bit error;
    for (int n = 0; n < 40; n++) begin
      count_read(1'b0, 1'b0, error, "count read");
    end
    // Count reads back to back with other transfers
    for (int n = 0; n < 10; n++) begin
      realtime start_ns;
      start_ns = $realtime;
      plan.push_back(make_transfer(1'b1, ADDR_STEP, 32'h3));
      plan.push_back(make_transfer(1'b0, ADDR_ECC_CORR, 32'h0));
      plan.push_back(make_transfer(1'b0, ADDR_STEP, 32'h0));
      plan.push_back(make_transfer(1'b0, ADDR_ECC_UNCORR, 32'h0));
      run_bus(1'b0);
      expected[3] = 32'h3;
      begin
        result_t written;
        result_t corr;
        result_t step;
        result_t uncorr;
        written = outcome.pop_front();
        corr = outcome.pop_front();
        step = outcome.pop_front();
        uncorr = outcome.pop_front();
        check(!written.error && !corr.error && !step.error && !uncorr.error, "mixed count reads refused");
        check(step.rdata === 32'h3, "STEP read between count reads");
        check(count_seen(corr.rdata[15:0], 16'h0, 1'b1, 1'b0, start_ns, $realtime), "ECC_CORR among other reads");
        check(count_seen(16'h0, uncorr.rdata[15:0], 1'b0, 1'b1, start_ns, $realtime), "ECC_UNCORR among other reads");
      end
    end
  endtask

  // STATUS bits from the core, and count reads while the core is in reset
  task automatic test_status();
    logic [31:0] status;
    bit          error;
    sweep_running = 1'b1;
    idle_cycles(4);
    read_word(ADDR_STATUS, status, error);
    check(!error && status === 32'h4, "STATUS shows the sweep");
    sweep_running = 1'b0;
    idle_cycles(4);
    read_word(ADDR_STATUS, status, error);
    check(!error && status === 32'h0, "STATUS shows the sweep ended");

    rst_n = 1'b0;
    #(CORE_RESET_LENGTH);
    read_word(ADDR_STATUS, status, error);
    check(!error && status === 32'h2, "STATUS shows the core in reset");
    read_word(ADDR_ECC_CORR, status, error);
    check(error, "ECC_CORR read while the core is in reset got OKAY");
    read_word(ADDR_ECC_UNCORR, status, error);
    check(error, "ECC_UNCORR read while the core is in reset got OKAY");
    rst_n = 1'b1;
    wait_core_running("core reset released");
    count_read(1'b0, 1'b0, error, "count read after the core reset");
  endtask

  // A core reset at every point of a count read
  int core_reset_errors = 0;

  task automatic test_core_reset_in_count_read();
    for (int offset = 0; offset < 56; offset++) begin
      bit error;
      fork
        count_read(1'b1, 1'b0, error, $sformatf("count read with core reset at %0d", offset));
        core_reset_pulse(offset * CLK_PERIOD + $urandom_range(0, 708) / 1000.0);
      join
      core_reset_errors += error;
      if (offset % 4 == 0) begin
        // A count read in the first hclk cycle after rst_n rises
        count_read(1'b1, 1'b0, error, "count read as the core reset ends");
      end
      wait_core_running("core reset in a count read");
      count_read(1'b0, 1'b0, error, "count read after a core reset in a count read");
    end
    $display("core reset in a count read: %0d of 56 reads got ERROR", core_reset_errors);
  endtask

  // hresetn at every hclk cycle of a count read, then a count read in the first cycle after it
  task automatic test_fabric_reset_in_count_read();
    // The counts step every cycle here, so a snapshot taken before the read shows
    count_odds = 1;
    for (int n = 0; n < 400; n++) begin
      int      offset;
      bit      error;
      result_t result;
      offset = n < 24 ? n : $urandom_range(0, 3);
      // A random pause moves the phase of clk against hclk
      idle_cycles($urandom_range(0, 18));
      fork
        begin
          plan.push_back(make_transfer(1'b0, ADDR_ECC_CORR, 32'h0));
          run_bus(1'b0);
          result = outcome.pop_front();
        end
        fabric_reset_assert(offset);
      join
      check(!result.completed || !result.error, "count read refused before the fabric reset");
      count_read(1'b0, 1'b1, error, $sformatf("count read first after a fabric reset at %0d", offset));
      model_reset();
    end
    count_odds = 4;
    check_staged("after fabric resets in count reads");
  endtask

  // hresetn at every hclk cycle of a commit, alone or with a core reset somewhere in it; the
  // core must end with a whole configuration, old or new (or the reset one after a core reset)
  task automatic test_fabric_reset_in_commit(input bit with_core_reset);
    for (int offset = 0; offset < 30; offset++) begin
      config_t     previous;
      config_t     held;
      result_t     commit_result;
      config_t     value;
      bit          clear;
      logic [31:0] step;
      wait_not_pending("before a fabric reset");
      idle_cycles($urandom_range(0, 7));
      randomize_staged($urandom_range(2, 8));
      clear = 1'($urandom_range(0, 1));
      value = model_config(clear);
      candidates.push_back(value);
      max_take_delay = $urandom_range(0, 20);
      previous = active;
      held = cfg_bus;
      if (with_core_reset) begin
        core_reset_busy = 1'b1;
        fork
          begin
            core_reset_pulse($urandom_range(0, 30000) / 1000.0);
            core_reset_busy = 1'b0;
          end
        join_none
      end
      fork
        begin
          plan.push_back(make_transfer(1'b1, ADDR_COMMIT, {30'd0, clear, 1'b1}));
          run_bus(1'b0);
          commit_result = outcome.pop_front();
        end
        fabric_reset_assert(offset);
      join

      // A COMMIT cut off by the reset leaves the held copy as it was
      if (!commit_result.completed) begin
        check(cfg_bus === held, $sformatf("fabric reset at %0d changed the held copy", offset));
      end

      // A write in the first cycle after the release
      step = $urandom_range(0, 15);
      plan.push_back(make_transfer(1'b1, ADDR_STEP, step));
      run_bus(1'b1);
      begin
        result_t result;
        result = outcome.pop_front();
        check(result.completed && !result.error, "write in the first cycle after the fabric reset");
      end
      model_reset();
      expected[3] = step;
      begin
        logic [31:0] status;
        bit          error;
        read_word(ADDR_STATUS, status, error);
        check(!error && status[0] === 1'b0 && status[31:2] === '0 && (with_core_reset || status[1] === 1'b0),
              $sformatf("STATUS %h after a fabric reset in a commit", status));
      end
      check_staged("after a fabric reset in a commit");

      idle_cycles(40);
      if (with_core_reset) begin
        wait (core_reset_busy == 1'b0);
        wait_core_running("both resets");
        idle_cycles(10);
        check(active === reset_config() || active === value,
              $sformatf("both resets at %0d: core configuration neither reset nor new", offset));
      end else begin
        check(active === previous || active === value,
              $sformatf("fabric reset at %0d: core configuration neither old nor new", offset));
      end

      // The next commit goes through
      randomize_staged(2);
      commit_and_check(1'($urandom_range(0, 1)), "commit after a fabric reset");
    end
    max_take_delay = 12;
  endtask

  // A core reset at random points of a commit; the core ends with the reset or the new configuration
  task automatic test_core_reset_in_commit();
    for (int n = 0; n < 30; n++) begin
      config_t value;
      bit      clear;
      wait_not_pending("before a core reset");
      randomize_staged($urandom_range(1, 4));
      clear = 1'($urandom_range(0, 1));
      value = model_config(clear);
      candidates.push_back(value);
      max_take_delay = $urandom_range(0, 20);
      fork
        write_word(ADDR_COMMIT, {30'd0, clear, 1'b1}, 1'b0, "COMMIT against a core reset");
        core_reset_pulse($urandom_range(0, 25000) / 1000.0);
      join
      wait_core_running("core reset in a commit");
      wait_not_pending("core reset in a commit");
      repeat (4) @(posedge clk);
      check(active === reset_config() || active === value,
            $sformatf("core reset in a commit %0d: configuration neither reset nor new", n));
    end
    max_take_delay = 12;
  endtask

  // Test mode holds the core out of reset
  task automatic test_test_mode();
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    check(core_rst_n === 1'b0, "core reset not asserted three cycles after rst_n");
    test_mode = 1'b1;
    #0.001;
    check(core_rst_n === 1'b1, "test_mode does not hold the core out of reset");
    test_mode = 1'b0;
    #0.001;
    check(core_rst_n === 1'b0, "core reset not back after test_mode");
    #(DRIVE_SKEW);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #0.001;
    check(core_rst_n === 1'b0, "core reset released before three clk edges");
    @(posedge clk);
    #0.001;
    check(core_rst_n === 1'b1, "core reset not released after three clk edges");
  endtask

  initial begin
    model_reset();
    candidates.push_back(reset_config());

    // Both resets from the start, each at its minimum length
    fork
      begin
        #(CORE_RESET_LENGTH + $urandom_range(0, 708) / 1000.0);
        rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #(DRIVE_SKEW);
        hresetn = 1'b1;
      end
    join
    repeat (8) @(posedge hclk);

    test_reset_values();
    test_registers();
    test_traffic();
    test_errors();
    test_commits();
    test_commit_chain();
    test_counts();
    test_status();
    test_core_reset_in_count_read();
    test_fabric_reset_in_count_read();
    test_fabric_reset_in_commit(1'b0);
    test_fabric_reset_in_commit(1'b1);
    test_core_reset_in_commit();
    test_test_mode();

    $display("%0d commits taken, %0d snapshots, %0d late synchronizer resolutions", takes, snapshots,
             late_resolutions);
    $display("rfi_ahb_cdc_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
