// Scale memory: reads against read-modify-writes at every relative offset
module rfi_scale_mem_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        read_request = 1'b0;
  logic [10:0] read_address = '0;
  logic [2:0]  read_tag = '0;
  logic        result_valid;
  logic [15:0] result_scale;
  logic [2:0]  result_tag;
  logic        update_request = 1'b0;
  logic [10:0] update_address = '0;
  logic [15:0] update_scale = '0;
  logic        update_done;
  logic        sweep_write = 1'b0;
  logic [7:0]  sweep_address = '0;
  logic [15:0] sweep_scale = '0;
  logic        busy;

  always #354ps clk = !clk;

  rfi_scale_mem dut (.*);

  // Reference contents and the reads still to return
  logic [15:0] contents [2048];
  logic [15:0] pending_value [$];
  logic [2:0]  pending_tag [$];
  int          errors = 0;
  int          reads = 0;
  int          waits [3];
  longint      cycle = 0;
  longint      asked [$];

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (result_valid) begin
      if (pending_value.size() == 0) begin
        $error("result with no read");
        errors++;
      end else begin
        longint delay;
        delay = cycle - asked.pop_front() - 3;
        if (delay < 0 || delay > 2) begin
          $error("read waited %0d cycles", delay);
          errors++;
        end else begin
          waits[delay]++;
        end
        if (result_scale !== pending_value[0] || result_tag !== pending_tag[0]) begin
          $error("read returned %h tag %0d, expected %h tag %0d", result_scale, result_tag,
                 pending_value[0], pending_tag[0]);
          errors++;
        end
        void'(pending_value.pop_front());
        void'(pending_tag.pop_front());
        reads++;
      end
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Sweep every word
    for (int word = 0; word < 256; word++) begin
      sweep_write = 1'b1;
      sweep_address = 8'(word);
      sweep_scale = 16'h1234;
      @(negedge clk);
    end
    sweep_write = 1'b0;
    for (int address = 0; address < 2048; address++) contents[address] = 16'h1234;
    @(negedge clk);

    // Reads and updates every four cycles, at each phase between them, and blocks without
    // updates. A read returns every update asked for up to its own cycle.
    for (int step = 0; step < 16000; step++) begin
      int phase;
      phase = (step / 2000) % 8;
      update_request = (phase < 4) && (step % 4 == phase);
      if (update_request) begin
        update_address = 11'($urandom_range(0, 63));
        update_scale = 16'($urandom);
        contents[update_address] = update_scale;
      end
      read_request = (step % 4 == 0);
      if (read_request) begin
        read_address = 11'($urandom_range(0, 63));
        read_tag = 3'(step / 4);
        asked.push_back(cycle);
        pending_value.push_back(contents[read_address]);
        pending_tag.push_back(read_tag);
      end
      @(negedge clk);
    end
    read_request = 1'b0;
    update_request = 1'b0;
    repeat (10) @(negedge clk);
    $display("%0d reads, waits of 0/1/2 cycles: %0d/%0d/%0d, %0d errors", reads, waits[0], waits[1],
             waits[2], errors);
    if (errors == 0 && reads == 4000) $display("SCALE PASS");
    else $display("SCALE FAIL");
    $finish;
  end

endmodule
