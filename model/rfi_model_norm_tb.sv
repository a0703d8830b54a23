// Long model run of one tone under strong ingress: renormalization bounds the coefficient norm
module rfi_model_norm_tb;
  import rfi_model_pkg::*;

  localparam int TONE = 100;
  localparam real FULL_SCALE = 2048.0;
  localparam real INGRESS = 0.6;
  localparam real NOISE = 0.02;
  localparam real PI = 3.14159265358979;

  longint unsigned state;
  config_t cfg;

  // Random numbers (xorshift64)
  function automatic longint unsigned next();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic real uniform();
    return (real'(next() >> 11) + 1.0) / 9007199254740992.0;
  endfunction

  function automatic real gaussian();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(2.0 * PI * uniform());
  endfunction

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int larger(input int a, input int b);
    return a > b ? a : b;
  endfunction

  function automatic logic signed [11:0] quantize(input real value);
    int code;
    code = int'(value * FULL_SCALE);
    if (code > 2047) code = 2047;
    if (code < -2048) code = -2048;
    return 12'(code);
  endfunction

  // The read side of process_tone, repeated so the bench can see the reference
  function automatic void observe(input sample_t x [16], output bit halved, output ref_t r,
                                  output int largest, output real norm);
    coef_t c [16];
    logic [31:0] data;
    bit corrected;
    bit uncorrectable;

    largest = 0;
    norm = 0.0;
    for (int l = 0; l < 16; l++) begin
      secded_decode(bank_word[l][0], data, corrected, uncorrectable);
      c[l] = coef_t'(data);
      largest = larger(largest, magnitude(int'(c[l].i)));
      largest = larger(largest, magnitude(int'(c[l].q)));
      norm += (real'(c[l].i) ** 2 + real'(c[l].q) ** 2) / 1073741824.0;
    end
    halved = needs_halving(c);
    if (halved) begin
      for (int l = 0; l < 16; l++) c[l] = halve(c[l]);
    end
    r = reference(x, c, scale_word[0], halved);
  endfunction

  function automatic real residual(input sample_t y [16]);
    real sum;
    sum = 0.0;
    for (int l = 0; l < 16; l++) sum += real'(y[l].i) ** 2 + real'(y[l].q) ** 2;
    return sum / 16.0;
  endfunction

  initial begin
    int iterations;
    sample_t x [16];
    sample_t y [16];
    bit windowed;
    bit halved;
    ref_t r;
    int largest;
    real norm;
    real phase [16];
    real gain [16];
    real angle;
    int halvings;
    int largest_run;
    int largest_ref;
    real norm_low;
    real norm_high;
    real early_residual;
    real late_residual;
    real noise_power;
    real ingress_power;
    int failures;
    int worst_error;

    if (!$value$plusargs("iterations=%d", iterations)) iterations = 200000;
    state = 64'h5851_f42d_4c95_7f2d;

    cfg = '0;
    cfg.windows[0] = {1'b1, 11'd0, 12'(TONE), 12'(TONE)};
    cfg.step = 4'd4;
    cfg.init = {16'h0000, 16'h2000};

    // Strong real ingress against coefficients at one half
    model_reset();
    sweep({16'h0000, 16'h4000});
    for (int l = 0; l < 16; l++) begin
      x[l].i = quantize(INGRESS);
      x[l].q = '0;
    end
    observe(x, halved, r, largest, norm);
    process_tone(cfg, 12'(TONE), x, y, windowed);

    worst_error = 0;
    for (int l = 0; l < 16; l++) begin
      worst_error = larger(worst_error, magnitude(int'(y[l].i)));
      worst_error = larger(worst_error, magnitude(int'(y[l].q)));
    end
    $display("strong ingress: x %0d, halved %0d, r %0d, %0d (%.4f), worst residual %0d LSB", x[0].i, halved, r.i,
             r.q, real'(r.i) / FULL_SCALE, worst_error);
    failures = 0;
    if (!windowed || !halved) begin
      $error("strong ingress: tone not windowed or not halved");
      failures++;
    end
    if (r.i < 4890 || r.i > 4940 || r.q != 0) begin
      $error("strong ingress: reference %0d, %0d is not 2.4", r.i, r.q);
      failures++;
    end
    if (worst_error > 2) begin
      $error("strong ingress: residual of %0d LSB", worst_error);
      failures++;
    end

    // Long run from there, with a random source phase each symbol
    for (int l = 0; l < 16; l++) begin
      phase[l] = 2.0 * PI * uniform();
      gain[l] = 0.7 + 0.3 * uniform();
    end
    halvings = 0;
    largest_run = 0;
    largest_ref = 0;
    norm_low = 1.0e9;
    norm_high = 0.0;
    early_residual = 0.0;
    late_residual = 0.0;
    ingress_power = 0.0;

    for (int n = 0; n < iterations; n++) begin
      angle = 2.0 * PI * uniform();
      for (int l = 0; l < 16; l++) begin
        x[l].i = quantize(INGRESS * gain[l] * $cos(angle + phase[l]) + NOISE * gaussian());
        x[l].q = quantize(INGRESS * gain[l] * $sin(angle + phase[l]) + NOISE * gaussian());
      end

      observe(x, halved, r, largest, norm);
      process_tone(cfg, 12'(TONE), x, y, windowed);

      halvings += halved;
      largest_run = larger(largest_run, largest);
      largest_ref = larger(largest_ref, magnitude(int'(r.i)));
      largest_ref = larger(largest_ref, magnitude(int'(r.q)));
      norm_low = norm < norm_low ? norm : norm_low;
      norm_high = norm > norm_high ? norm : norm_high;
      if (n < 10) early_residual += residual(y) / 10.0;
      if (n >= iterations - 10000) begin
        ingress_power += residual(x) / 10000.0;
        late_residual += residual(y) / 10000.0;
      end
    end

    // Summary
    noise_power = 2.0 * (NOISE * FULL_SCALE) ** 2;
    $display("long run: %0d symbols, step %0d, ingress %.2f, noise %.3f of full scale", iterations, cfg.step,
             INGRESS, NOISE);
    $display("  halvings %0d, largest component read %0d (%.3f), largest |r| %0d (%.3f)", halvings, largest_run,
             real'(largest_run) / 32768.0, largest_ref, real'(largest_ref) / FULL_SCALE);
    $display("  norm squared from %.3f to %.3f, %.3g without renormalization", norm_low, norm_high,
             norm * 4.0 ** halvings);
    $display("  residual power per line %.0f in the first 10 symbols, %.0f in the last 10,000 (noise %.0f)",
             early_residual, late_residual, noise_power);
    $display("  cancellation %.1f dB, ECC counts %0d and %0d", 10.0 * $log10(ingress_power / late_residual), ecc_corrected, ecc_uncorrectable);

    if (halvings < 3) begin
      $error("long run: only %0d halvings, the norm did not grow", halvings);
      failures++;
    end
    if (largest_run > 17000) begin
      $error("long run: a component reached %0d", largest_run);
      failures++;
    end
    if (largest_ref >= 16383) begin
      $error("long run: the reference saturated");
      failures++;
    end
    if (late_residual > 1.25 * noise_power) begin
      $error("long run: residual %.0f above the noise", late_residual);
      failures++;
    end
    if (ecc_corrected != 0 || ecc_uncorrectable != 0) begin
      $error("long run: unexpected ECC events");
      failures++;
    end

    if (failures == 0) $display("PASS rfi_model_norm_tb");
    else $display("FAIL rfi_model_norm_tb: %0d checks failed", failures);
    $finish;
  end

endmodule
