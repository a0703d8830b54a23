// Queenstown-RFI canceller: removes the ingress common to 16 G.fast lines on the tones of
// up to eight windows and passes every other tone, four complex samples a beat.
module rfi_canceller #(
  parameter int LANES = 2
) (
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // Input stream
  input  logic        in_valid,
  input  logic [95:0] in_data,
  input  logic [11:0] in_tone,
  input  logic        in_sym,
  output logic        in_ready,

  // Output stream
  output logic        out_valid,
  output logic [95:0] out_data,
  output logic [11:0] out_tone,
  output logic        out_sym,
  input  logic        out_ready,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import rfi_pkg::*;

  // The chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------------------
  // Core reset
  logic core_rst_n;

  rfi_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  // ---------------------------------------------------------------------------------------
  // AHB registers and the crossing
  logic [3:0]       staged_step;
  logic [31:0]      staged_init;
  logic [15:0]      staged_inject_banks;
  logic [14:0]      staged_inject_bits;
  logic [7:0][35:0] staged_windows;
  logic             commit_load;
  logic             commit_clear;
  logic             commit_count_clear;
  logic             commit_pending;
  logic             count_req;
  logic             count_done;
  logic             count_error;
  logic [31:0]      counts;
  logic             status_core_in_reset;
  logic             status_sweep_running;

  logic             cfg_avail;
  logic             cfg_take;
  logic [7:0][35:0] cfg_windows;
  logic [3:0]       cfg_step;
  logic [31:0]      cfg_init;
  logic [15:0]      cfg_inject_banks;
  logic [14:0]      cfg_inject_bits;
  logic             cfg_clear;
  logic             cfg_count_clear;
  logic [15:0]      ecc_corr;
  logic [15:0]      ecc_uncorr;
  logic             sweep_running;

  rfi_ahb_regs #(
    .LANES (LANES)
  ) u_ahb (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (ahb_hsel),
    .haddr               (ahb_haddr),
    .htrans              (ahb_htrans),
    .hwrite              (ahb_hwrite),
    .hsize               (ahb_hsize),
    .hwdata              (ahb_hwdata),
    .hready              (ahb_hready),
    .hrdata              (ahb_hrdata),
    .hreadyout           (ahb_hreadyout),
    .hresp               (ahb_hresp),
    .staged_step         (staged_step),
    .staged_init         (staged_init),
    .staged_inject_banks (staged_inject_banks),
    .staged_inject_bits  (staged_inject_bits),
    .staged_windows      (staged_windows),
    .commit_load         (commit_load),
    .commit_clear        (commit_clear),
    .commit_count_clear  (commit_count_clear),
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
    .commit_count_clear   (commit_count_clear),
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
    .cfg_count_clear      (cfg_count_clear),
    .ecc_corr             (ecc_corr),
    .ecc_uncorr           (ecc_uncorr),
    .core_in_reset        (!core_rst_n),
    .sweep_running        (sweep_running)
  );

  // ---------------------------------------------------------------------------------------
  // Signals between the units
  logic        hold;
  logic [31:0] active_init;
  logic        sweep_busy;
  logic        slot_free;
  logic [2:0]  free_slot;
  logic        proceed;
  logic        bank_read;

  logic        beat_valid;
  logic        beat_first;
  logic [2:0]  beat_slot;
  logic [1:0]  beat_index;
  logic [95:0] beat_data;

  logic        match_valid;
  logic        match_hit;
  logic [10:0] match_address;
  logic [2:0]  match_slot;
  logic [11:0] match_tone;
  logic        match_sym;
  logic [3:0]  match_step;

  logic [6:3]  front_valid;
  logic        front_windowed;
  logic [2:0]  front_slot;
  logic [31:0] front_init;

  logic        comb_load;
  logic [2:0]  comb_slot;
  logic [2:0]  comb_row;
  logic        canc_load;
  logic [2:0]  canc_slot;
  logic [2:0]  canc_row;
  logic        pass_load;
  logic [2:0]  pass_slot;
  logic [1:0]  pass_beat;
  logic        pass_read;
  logic        comb_valid;
  logic        comb_first;
  logic        comb_last;
  logic        canc_valid;
  logic        canc_first;
  logic        canc_last;
  logic [3:0]  canc_step;
  logic [15:0] ref_scale;
  logic        ref_halved;

  logic              bank_write_open;
  logic [15:0]       bank_write;
  logic              bank_write_sweep;
  logic [10:0]       bank_write_address;
  logic [31:0]       sweep_coef;
  logic [15:0]       inject_arm;
  logic [38:0]       inject_mask;
  logic [15:0]       bank_busy;
  logic [15:0]       read_valid;
  logic [15:0][31:0] read_coef;
  logic [15:0]       read_corrected;
  logic [15:0]       read_uncorrectable;
  logic [15:0]       read_large;
  logic              halve;

  logic        scale_result_valid;
  logic [15:0] scale_result;
  logic [2:0]  scale_result_tag;
  logic [10:0] scale_update_address;
  logic        scale_update_done;
  logic        sweep_scale_write;
  logic [7:0]  sweep_scale_address;
  logic [15:0] sweep_scale;
  logic        scale_busy;

  logic        tone_push;
  logic [11:0] tone_index;
  logic        tone_sym;
  logic        tone_windowed;

  logic        input_busy;
  logic        input_gate_enable;
  logic        control_busy;
  logic        back_busy;
  logic        datapath_busy;
  logic        output_busy;

  logic [LANES-1:0]              sum_valid;
  logic [LANES-1:0][SUM_W-1:0]   sum_i_s;
  logic [LANES-1:0][SUM_W-1:0]   sum_i_c;
  logic [LANES-1:0][SUM_W-1:0]   sum_q_s;
  logic [LANES-1:0][SUM_W-1:0]   sum_q_c;
  logic [LANES-1:0]              err_valid;
  logic [LANES-1:0]              err_last;
  logic [LANES-1:0][23:0]        err_sample;
  logic [LANES-1:0]              upd_valid;
  logic [LANES-1:0]              upd_last;
  logic [LANES-1:0][31:0]        upd_coef;
  logic [LANES-1:0]              pow_valid;
  logic [LANES-1:0][POWER_W-1:0] pow_sum;
  logic [LANES-1:0][3:0][23:0]   pass_sample;
  logic [3:0][23:0]              pass_beat_data;
  logic                          ref_valid;
  logic [29:0]                   ref_out;
  logic                          scale_valid;
  logic [15:0]                   scale_out;

  // ---------------------------------------------------------------------------------------
  // Unit clock gates, open while a unit has work and throughout the core reset
  // The input stage's gate serves only the registers whose loads follow its own registers.
  // Its port samples and admitted tone stay on clk: in_valid would have to reach a gate's
  // enable in the cycle a beat arrives, and the port budget, counted from the mean register
  // clock, leaves no room for that at a gate near the clock root.
  logic clk_input;
  logic clk_control;
  logic clk_reference;
  logic clk_scale;
  logic clk_output;
  logic enable_input;
  logic enable_control;
  logic enable_datapath;
  logic enable_scale;
  logic enable_output;

  assign enable_input = !core_rst_n || input_gate_enable;
  assign enable_control = !core_rst_n || input_busy || control_busy;
  assign enable_datapath = !core_rst_n || datapath_busy;
  assign enable_scale = !core_rst_n || scale_busy || bank_read || sweep_scale_write
                     || (scale_valid && !hold);
  assign enable_output = !core_rst_n || output_busy || back_busy || datapath_busy || tone_push;

  rfi_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (enable_input),
    .test_enable (test_mode),
    .gated_clock (clk_input)
  );

  rfi_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (enable_control),
    .test_enable (test_mode),
    .gated_clock (clk_control)
  );

  rfi_clock_gate u_gate_reference (
    .clk         (clk),
    .enable      (enable_datapath),
    .test_enable (test_mode),
    .gated_clock (clk_reference)
  );

  rfi_clock_gate u_gate_scale (
    .clk         (clk),
    .enable      (enable_scale),
    .test_enable (test_mode),
    .gated_clock (clk_scale)
  );

  rfi_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (enable_output),
    .test_enable (test_mode),
    .gated_clock (clk_output)
  );

  // ---------------------------------------------------------------------------------------
  // Input stage
  rfi_input #(
    .LANES (LANES)
  ) u_input (
    .clk            (clk),
    .clk_gated      (clk_input),
    .rst_n          (core_rst_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_tone        (in_tone),
    .in_sym         (in_sym),
    .in_ready       (in_ready),
    .cfg_avail      (cfg_avail),
    .cfg_windows    (cfg_windows),
    .cfg_step       (cfg_step),
    .cfg_init       (cfg_init),
    .cfg_take       (cfg_take),
    .active_init    (active_init),
    .sweep_busy     (sweep_busy),
    .slot_free      (slot_free),
    .free_slot      (free_slot),
    .hold           (hold),
    .proceed        (proceed),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_slot      (beat_slot),
    .beat_index     (beat_index),
    .beat_data      (beat_data),
    .match_valid    (match_valid),
    .match_hit      (match_hit),
    .match_address  (match_address),
    .match_slot     (match_slot),
    .match_tone     (match_tone),
    .match_sym      (match_sym),
    .match_step     (match_step),
    .front_valid    (front_valid),
    .front_windowed (front_windowed),
    .front_slot     (front_slot),
    .front_init     (front_init),
    .busy           (input_busy),
    .gate_enable    (input_gate_enable)
  );

  // ---------------------------------------------------------------------------------------
  // Tone control
  rfi_control #(
    .LANES (LANES)
  ) u_control (
    .clk                  (clk_control),
    .rst_n                (core_rst_n),
    .hold                 (hold),
    .take                 (cfg_take),
    .cfg_clear            (cfg_clear),
    .cfg_count_clear      (cfg_count_clear),
    .cfg_inject_banks     (cfg_inject_banks),
    .cfg_inject_bits      (cfg_inject_bits),
    .active_init          (active_init),
    .sweep_busy           (sweep_busy),
    .sweep_running        (sweep_running),
    .slot_free            (slot_free),
    .free_slot            (free_slot),
    .beat_valid           (beat_valid),
    .beat_first           (beat_first),
    .beat_slot            (beat_slot),
    .beat_index           (beat_index),
    .match_valid          (match_valid),
    .match_hit            (match_hit),
    .match_address        (match_address),
    .match_slot           (match_slot),
    .match_tone           (match_tone),
    .match_sym            (match_sym),
    .match_step           (match_step),
    .proceed              (proceed),
    .bank_read            (bank_read),
    .front_next           (front_valid[5]),
    .front_complete       (front_valid[6]),
    .front_windowed       (front_windowed),
    .front_slot           (front_slot),
    .halve                (halve),
    .read_corrected       (read_corrected),
    .read_uncorrectable   (read_uncorrectable),
    .scale_result_valid   (scale_result_valid),
    .scale_result         (scale_result),
    .scale_result_tag     (scale_result_tag),
    .scale_update_address (scale_update_address),
    .scale_update_done    (scale_update_done),
    .sweep_scale_write    (sweep_scale_write),
    .sweep_scale_address  (sweep_scale_address),
    .sweep_scale          (sweep_scale),
    .comb_load            (comb_load),
    .comb_slot            (comb_slot),
    .comb_row             (comb_row),
    .canc_load            (canc_load),
    .canc_slot            (canc_slot),
    .canc_row             (canc_row),
    .pass_load            (pass_load),
    .pass_slot            (pass_slot),
    .pass_beat            (pass_beat),
    .pass_read            (pass_read),
    .comb_valid           (comb_valid),
    .comb_first           (comb_first),
    .comb_last            (comb_last),
    .canc_valid           (canc_valid),
    .canc_first           (canc_first),
    .canc_last            (canc_last),
    .canc_step            (canc_step),
    .ref_scale            (ref_scale),
    .ref_halved           (ref_halved),
    .upd_valid            (upd_valid[0]),
    .upd_last             (upd_last[0]),
    .bank_write_open      (bank_write_open),
    .bank_write           (bank_write),
    .bank_write_sweep     (bank_write_sweep),
    .bank_write_address   (bank_write_address),
    .sweep_coef           (sweep_coef),
    .inject_arm           (inject_arm),
    .inject_mask          (inject_mask),
    .tone_push            (tone_push),
    .tone_index           (tone_index),
    .tone_sym             (tone_sym),
    .tone_windowed        (tone_windowed),
    .ecc_corr             (ecc_corr),
    .ecc_uncorr           (ecc_uncorr),
    .busy                 (control_busy),
    .back_busy            (back_busy),
    .datapath_busy        (datapath_busy)
  );

  // ---------------------------------------------------------------------------------------
  // Lanes and their register file slices
  // Their clock gates stay outside the lane hierarchy, so that they are placed near the
  // clock root rather than in the lane regions.
  logic [LANES-1:0] clk_slice;
  logic [LANES-1:0] clk_datapath;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    rfi_clock_gate u_gate_slice (
      .clk         (clk),
      .enable      (enable_control || output_busy),
      .test_enable (test_mode),
      .gated_clock (clk_slice[lane])
    );

    rfi_clock_gate u_gate_datapath (
      .clk         (clk),
      .enable      (enable_datapath),
      .test_enable (test_mode),
      .gated_clock (clk_datapath[lane])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    logic [23:0] comb_sample;
    logic [31:0] comb_coef;
    logic [23:0] canc_sample;
    logic [31:0] canc_coef;

    rfi_regfile #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_slice (
      .clk         (clk_slice[lane]),
      .rst_n       (core_rst_n),
      .hold        (hold),
      .scan_en     (scan_en),
      .beat_write  (beat_valid),
      .beat_slot   (beat_slot),
      .beat_index  (beat_index),
      .beat_data   (beat_data),
      .coef_next   (front_valid[5] && front_windowed),
      .coef_slot   (front_slot),
      .halve       (halve),
      .coef_in     (read_coef),
      .comb_load   (comb_load),
      .comb_slot   (comb_slot),
      .comb_row    (comb_row),
      .comb_sample (comb_sample),
      .comb_coef   (comb_coef),
      .canc_load   (canc_load),
      .canc_slot   (canc_slot),
      .canc_row    (canc_row),
      .canc_sample (canc_sample),
      .canc_coef   (canc_coef),
      .pass_load   (pass_load),
      .pass_slot   (pass_slot),
      .pass_beat   (pass_beat),
      .pass_sample (pass_sample[lane])
    );

    rfi_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_datapath (
      .clk         (clk_datapath[lane]),
      .rst_n       (core_rst_n),
      .hold        (hold),
      .comb_valid  (comb_valid),
      .comb_first  (comb_first),
      .comb_last   (comb_last),
      .comb_sample (comb_sample),
      .comb_coef   (comb_coef),
      .sum_valid   (sum_valid[lane]),
      .sum_i_s     (sum_i_s[lane]),
      .sum_i_c     (sum_i_c[lane]),
      .sum_q_s     (sum_q_s[lane]),
      .sum_q_c     (sum_q_c[lane]),
      .canc_valid  (canc_valid),
      .canc_first  (canc_first),
      .canc_last   (canc_last),
      .canc_sample (canc_sample),
      .canc_coef   (canc_coef),
      .ref_in      (ref_out),
      .step_in     (canc_step),
      .err_valid   (err_valid[lane]),
      .err_last    (err_last[lane]),
      .err_sample  (err_sample[lane]),
      .upd_valid   (upd_valid[lane]),
      .upd_last    (upd_last[lane]),
      .upd_coef    (upd_coef[lane]),
      .pow_valid   (pow_valid[lane]),
      .pow_sum     (pow_sum[lane])
    );
  end

  // Passed beats, each line from the slice that holds it
  always_comb begin
    pass_beat_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pass_beat_data = pass_beat_data | pass_sample[lane];
    end
  end

  // ---------------------------------------------------------------------------------------
  // Reference
  rfi_reference #(
    .LANES (LANES)
  ) u_reference (
    .clk         (clk_reference),
    .rst_n       (core_rst_n),
    .hold        (hold),
    .sum_valid   (sum_valid),
    .sum_i_s     (sum_i_s),
    .sum_i_c     (sum_i_c),
    .sum_q_s     (sum_q_s),
    .sum_q_c     (sum_q_c),
    .scale_in    (ref_scale),
    .halved      (ref_halved),
    .ref_valid   (ref_valid),
    .ref_out     (ref_out),
    .pow_valid   (pow_valid),
    .pow_sum     (pow_sum),
    .scale_valid (scale_valid),
    .scale_out   (scale_out)
  );

  // ---------------------------------------------------------------------------------------
  // Coefficient banks
  logic [15:0] clk_bank;

  for (genvar line = 0; line < 16; line++) begin : g_bank_clock
    rfi_clock_gate u_gate (
      .clk         (clk),
      .enable      (!core_rst_n || bank_busy[line] || match_valid || bank_write[line] || inject_arm[line]),
      .test_enable (test_mode),
      .gated_clock (clk_bank[line])
    );
  end

  for (genvar line = 0; line < 16; line++) begin : u_bank
    rfi_coef_bank u_logic (
      .clk                (clk_bank[line]),
      .rst_n              (core_rst_n),
      .read_load          (match_valid),
      .read_address       (match_address),
      .read_request       (bank_read),
      .init_coef          (front_init),
      .read_valid         (read_valid[line]),
      .read_coef          (read_coef[line]),
      .read_corrected     (read_corrected[line]),
      .read_uncorrectable (read_uncorrectable[line]),
      .read_large         (read_large[line]),
      .write_open         (bank_write_open),
      .write_valid        (bank_write[line]),
      .write_sweep        (bank_write_sweep),
      .write_address      (bank_write_address),
      .update_coef        (upd_coef[line % LANES]),
      .sweep_coef         (sweep_coef),
      .inject_arm         (inject_arm[line]),
      .inject_mask        (inject_mask),
      .busy               (bank_busy[line])
    );
  end

  // Renormalization of the tone whose coefficients are being written to its slot
  assign halve = |read_large;

  // ---------------------------------------------------------------------------------------
  // Scale memory
  rfi_scale_mem u_scale (
    .clk            (clk_scale),
    .rst_n          (core_rst_n),
    .read_request   (bank_read),
    .read_address   (match_address),
    .read_tag       (match_slot),
    .result_valid   (scale_result_valid),
    .result_scale   (scale_result),
    .result_tag     (scale_result_tag),
    .update_request (scale_valid && !hold),
    .update_address (scale_update_address),
    .update_scale   (scale_out),
    .update_done    (scale_update_done),
    .sweep_write    (sweep_scale_write),
    .sweep_address  (sweep_scale_address),
    .sweep_scale    (sweep_scale),
    .busy           (scale_busy)
  );

  // ---------------------------------------------------------------------------------------
  // Output stage
  rfi_output #(
    .LANES (LANES)
  ) u_output (
    .clk           (clk_output),
    .rst_n         (core_rst_n),
    .tone_push     (tone_push),
    .tone_index    (tone_index),
    .tone_sym      (tone_sym),
    .tone_windowed (tone_windowed),
    .err_valid     (err_valid[0]),
    .err_last      (err_last[0]),
    .err_sample    (err_sample),
    .pass_read     (pass_read),
    .pass_sample   (pass_beat_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_tone      (out_tone),
    .out_sym       (out_sym),
    .out_ready     (out_ready),
    .hold          (hold),
    .busy          (output_busy)
  );

endmodule
