// Configuration and ECC count crossing between hclk and clk. A commit loads the held copy,
// which has no reset, on the cycle that raises a four-phase request, and the core answers
// when it takes the copy. A count read raises a second request, and the core captures both
// counts into a snapshot register that stays still while its acknowledge is high.
module rfi_config_cdc (
  // Fabric side
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             commit_load,
  input  logic             commit_clear,
  input  logic             commit_count_clear,
  input  logic [3:0]       staged_step,
  input  logic [31:0]      staged_init,
  input  logic [15:0]      staged_inject_banks,
  input  logic [14:0]      staged_inject_bits,
  input  logic [7:0][35:0] staged_windows,
  output logic             commit_pending,
  input  logic             count_req,
  output logic             count_done,
  output logic             count_error,
  output logic [31:0]      counts,
  output logic             status_core_in_reset,
  output logic             status_sweep_running,

  // Core side
  input  logic             clk,
  input  logic             rst_n,
  output logic             cfg_avail,
  input  logic             cfg_take,
  output logic [7:0][35:0] cfg_windows,
  output logic [3:0]       cfg_step,
  output logic [31:0]      cfg_init,
  output logic [15:0]      cfg_inject_banks,
  output logic [14:0]      cfg_inject_bits,
  output logic             cfg_clear,
  output logic             cfg_count_clear,
  input  logic [15:0]      ecc_corr,
  input  logic [15:0]      ecc_uncorr,
  input  logic             core_in_reset,
  input  logic             sweep_running
);

  // Handshake signals and their synchronized copies
  logic commit_request;
  logic commit_request_core;
  logic commit_ack;
  logic commit_ack_fabric;
  logic count_request;
  logic count_request_core;
  logic count_ack;
  logic count_ack_fabric;

  rfi_sync #(.STAGES(3), .WIDTH(1)) u_sync_commit_request (
    .clk (clk),
    .d   (commit_request),
    .q   (commit_request_core)
  );

  rfi_sync #(.STAGES(2), .WIDTH(1)) u_sync_commit_ack (
    .clk (hclk),
    .d   (commit_ack),
    .q   (commit_ack_fabric)
  );

  rfi_sync #(.STAGES(3), .WIDTH(1)) u_sync_count_request (
    .clk (clk),
    .d   (count_request),
    .q   (count_request_core)
  );

  rfi_sync #(.STAGES(2), .WIDTH(1)) u_sync_count_ack (
    .clk (hclk),
    .d   (count_ack),
    .q   (count_ack_fabric)
  );

  rfi_sync #(.STAGES(2), .WIDTH(2)) u_sync_status (
    .clk (hclk),
    .d   ({sweep_running, core_in_reset}),
    .q   ({status_sweep_running, status_core_in_reset})
  );

  // Fabric side enable
  // After hresetn the core may still be finishing an acknowledge that the fabric reset cut
  // short, and its pulse can reach the ack synchronizer one cycle after the release. No count
  // request is raised in that first cycle, so such a pulse is never taken as an answer. A
  // commit cannot start before the second cycle, because its data phase comes first.
  logic handshake_enable;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      handshake_enable <= 1'b0;
    end else begin
      handshake_enable <= 1'b1;
    end
  end

  // Commit request
  // A commit accepted while the previous handshake is still returning to idle waits in
  // commit_waiting. The staged registers cannot change meanwhile, because the bus refuses
  // staged writes while a commit is pending.
  logic commit_waiting;
  logic clear_waiting;
  logic count_clear_waiting;
  logic commit_start;

  assign commit_start = hresetn
                     && (commit_load || commit_waiting)
                     && !commit_request
                     && !commit_ack_fabric;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_waiting <= 1'b0;
      commit_request <= 1'b0;
    end else begin
      commit_waiting <= (commit_load || commit_waiting) && !commit_start;
      if (commit_start) begin
        commit_request <= 1'b1;
      end else if (commit_ack_fabric) begin
        commit_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (commit_load) begin
      clear_waiting <= commit_clear;
      count_clear_waiting <= commit_count_clear;
    end
  end

  assign commit_pending = commit_waiting || (commit_request && !commit_ack_fabric);

  // Held copy, no reset
  logic [7:0][35:0] held_windows;
  logic [3:0]       held_step;
  logic [31:0]      held_init;
  logic [15:0]      held_inject_banks;
  logic [13:0]      held_inject_bits;
  logic             held_clear;
  logic             held_count_clear;

  always_ff @(posedge hclk) begin
    if (commit_start) begin
      held_windows <= staged_windows;
      held_step <= staged_step;
      held_init <= staged_init;
      held_inject_banks <= staged_inject_banks;
      held_inject_bits <= {staged_inject_bits[14:8], staged_inject_bits[6:0]};
      held_clear <= commit_load ? commit_clear : clear_waiting;
      held_count_clear <= commit_load ? commit_count_clear : count_clear_waiting;
    end
  end

  assign cfg_windows = held_windows;
  assign cfg_step = held_step;
  assign cfg_init = held_init;
  assign cfg_inject_banks = held_inject_banks;
  assign cfg_inject_bits = {held_inject_bits[13:7], 1'b0, held_inject_bits[6:0]};
  assign cfg_clear = held_clear;
  assign cfg_count_clear = held_count_clear;

  // Commit acknowledge, core side
  assign cfg_avail = commit_request_core && !commit_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
    end else if (cfg_avail && cfg_take) begin
      commit_ack <= 1'b1;
    end else if (!commit_request_core) begin
      commit_ack <= 1'b0;
    end
  end

  // Count request
  // A read that ends in ERROR leaves its request to finish the four phases on its own
  // (count_orphan), and the next read waits for that before it raises its own.
  logic count_waiting;
  logic count_orphan;
  logic count_start;

  assign count_start = handshake_enable
                    && (count_req || count_waiting)
                    && !status_core_in_reset
                    && !count_request
                    && !count_ack_fabric;

  assign count_error = count_waiting && status_core_in_reset;
  assign count_done = count_waiting
                   && count_request
                   && !count_orphan
                   && count_ack_fabric;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      count_waiting <= 1'b0;
      count_request <= 1'b0;
      count_orphan <= 1'b0;
    end else begin
      if (count_done || count_error) begin
        count_waiting <= 1'b0;
      end else if (count_req) begin
        count_waiting <= 1'b1;
      end
      if (count_start) begin
        count_request <= 1'b1;
      end else if (count_ack_fabric) begin
        count_request <= 1'b0;
      end
      count_orphan <= count_request && !count_ack_fabric && (count_orphan || count_error);
    end
  end

  // Count snapshot, core side
  // The snapshot has no reset. It is loaded only outside the core reset, so a reset cannot
  // change it under a fabric that still sees the acknowledge from before.
  logic [31:0] snapshot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_ack <= 1'b0;
    end else begin
      count_ack <= count_request_core;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && count_request_core && !count_ack) begin
      snapshot <= {ecc_uncorr, ecc_corr};
    end
  end

  assign counts = snapshot;

endmodule
