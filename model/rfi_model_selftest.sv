// Random vectors through the model, printed for an independent check
module rfi_model_selftest;
  import rfi_model_pkg::*;

  longint unsigned state;

  // Random numbers (xorshift64)
  function automatic longint unsigned next();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int below(input int limit);
    return int'(next() % longint'(limit));
  endfunction

  function automatic logic [11:0] random_component12();
    case (below(8))
      0: return 12'h800;
      1: return 12'h7ff;
      2: return 12'(below(5) - 2);
      default: return 12'(next());
    endcase
  endfunction

  function automatic sample_t random_sample();
    sample_t s;
    s.i = random_component12();
    s.q = random_component12();
    return s;
  endfunction

  function automatic logic [15:0] random_component16();
    case (below(10))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h4000;
      3: return 16'h3fff;
      4: return 16'hc000;
      5: return 16'hbfff;
      6: return 16'(below(33) - 16);
      7: return 16'(below(8192) - 4096);
      default: return 16'(next());
    endcase
  endfunction

  function automatic coef_t random_coef();
    coef_t c;
    c.i = random_component16();
    c.q = random_component16();
    return c;
  endfunction

  function automatic coef_t moderate_coef();
    coef_t c;
    c.i = 16'(below(32768) - 16384);
    c.q = 16'(below(32768) - 16384);
    return c;
  endfunction

  function automatic ref_t random_ref();
    ref_t r;
    case (below(8))
      0: r = {15'h4000, 15'h3fff};
      1: r = {15'h3fff, 15'h4000};
      2, 3, 4: begin
        r.i = 15'(below(4096) - 2048);
        r.q = 15'(below(4096) - 2048);
      end
      default: r = 30'(next());
    endcase
    return r;
  endfunction

  function automatic window_t random_window();
    window_t w;
    w = 36'(next());
    w.enable = below(4) != 0;
    if (below(3) != 0) w.last = 12'(int'(w.first) + below(64));
    return w;
  endfunction

  // Record fields
  function automatic string samples_text(input sample_t x [16]);
    string text;
    text = "";
    for (int l = 0; l < 16; l++) text = {text, $sformatf(" %06h", x[l])};
    return text;
  endfunction

  function automatic string coefs_text(input coef_t c [16]);
    string text;
    text = "";
    for (int l = 0; l < 16; l++) text = {text, $sformatf(" %08h", c[l])};
    return text;
  endfunction

  function automatic string windows_text(input window_t [7:0] windows);
    string text;
    text = "";
    for (int w = 0; w < 8; w++) text = {text, $sformatf(" %09h", windows[w])};
    return text;
  endfunction

  // Reciprocal
  task automatic reciprocal_vectors();
    logic [27:0] p;
    int lead;

    for (int i = 0; i < 256; i++) $display("seed %02h %03h", 8'(i), seed(8'(i)));

    for (int n = 0; n < 3000; n++) begin
      case (n)
        0: p = 28'd0;
        1: p = 28'd1;
        2: p = 28'h8000000;
        3: p = 28'hfffffff;
        4: p = 28'h0400000;
        default: begin
          lead = below(28);
          p = 28'(next()) & ((28'd1 << lead) - 28'd1);
          if (below(5) != 0) p |= 28'd1 << lead;
        end
      endcase
      $display("recip %07h %04h", p, recip(p));
    end
  endtask

  // SEC-DED code
  task automatic code_vectors();
    logic [31:0] clean;
    logic [31:0] data;
    logic [38:0] word;
    bit corrected;
    bit uncorrectable;
    int first;
    int second;

    for (int n = 0; n < 2000; n++) begin
      clean = 32'(next());
      $display("enc %08h %010h", clean, secded_encode(clean));
    end

    for (int n = 0; n < 100; n++) begin
      clean = 32'(next());
      for (int position = 0; position < 39; position++) begin
        word = secded_encode(clean);
        word[position] = ~word[position];
        secded_decode(word, data, corrected, uncorrectable);
        $display("dec1 %08h %02h %010h %08h %0d %0d", clean, 6'(position), word, data, corrected, uncorrectable);
      end
    end

    for (int n = 0; n < 1000; n++) begin
      clean = 32'(next());
      first = below(39);
      second = (first + 1 + below(38)) % 39;
      word = secded_encode(clean);
      word[first] = ~word[first];
      word[second] = ~word[second];
      secded_decode(word, data, corrected, uncorrectable);
      $display("dec2 %08h %02h %02h %010h %08h %0d %0d", clean, 6'(first), 6'(second), word, data, corrected,
               uncorrectable);
    end

    for (int n = 0; n < 1000; n++) begin
      word = n < 200 ? secded_encode(32'(next())) : 39'(next());
      secded_decode(word, data, corrected, uncorrectable);
      $display("dec %010h %08h %0d %0d", word, data, corrected, uncorrectable);
    end
  endtask

  // Windows and renormalization
  task automatic window_vectors();
    window_t [7:0] windows;
    logic [11:0] tone;
    logic [2:0] window;
    logic [10:0] addr;
    bit hit;
    coef_t c [16];

    for (int n = 0; n < 1000; n++) begin
      for (int w = 0; w < 8; w++) windows[w] = random_window();
      window = 3'(below(8));
      tone = below(2) == 0 ? 12'(next()) : 12'(int'(windows[window].first) + below(8) - 2);
      hit = window_lookup(windows, tone, window, addr);
      $display("win%s %03h %0d %0d %03h", windows_text(windows), tone, hit, window, addr);
    end

    for (int n = 0; n < 1000; n++) begin
      c[0] = random_coef();
      $display("halve %08h %08h", c[0], halve(c[0]));
    end

    for (int n = 0; n < 500; n++) begin
      for (int l = 0; l < 16; l++) c[l] = below(8) == 0 ? random_coef() : moderate_coef();
      $display("needs%s %0d", coefs_text(c), needs_halving(c));
      $display("power%s %07h", coefs_text(c), power(c));
    end
  endtask

  // Reference, cancel and update
  task automatic tone_arithmetic_vectors();
    sample_t x [16];
    coef_t c [16];
    logic [15:0] scale;
    bit halved;
    sample_t e;
    coef_t one;
    ref_t r;
    logic [3:0] step;

    for (int n = 0; n < 3000; n++) begin
      for (int l = 0; l < 16; l++) begin
        x[l] = random_sample();
        c[l] = n % 2 == 0 ? random_coef() : moderate_coef();
      end
      scale = below(3) != 0 ? recip(power(c)) : 16'(next());
      halved = below(2) == 0;
      $display("ref%s%s %04h %0d %08h", samples_text(x), coefs_text(c), scale, halved,
               reference(x, c, scale, halved));
    end

    for (int n = 0; n < 3000; n++) begin
      x[0] = random_sample();
      one = random_coef();
      r = random_ref();
      $display("cancel %06h %08h %08h %06h", x[0], one, r, cancel(x[0], one, r));
    end

    for (int n = 0; n < 3000; n++) begin
      one = random_coef();
      e = random_sample();
      r = random_ref();
      step = 4'(next());
      $display("update %08h %06h %08h %01h %08h", one, e, r, step, update(one, e, r, step));
    end
  endtask

  // Memories, with injected errors and halving
  task automatic memory_vectors();
    config_t cfg;
    sample_t x [16];
    sample_t y [16];
    bit windowed;
    logic [11:0] tone;
    coef_t inits [4];

    inits[0] = {16'h0000, 16'h2000};
    inits[1] = {16'h0000, 16'h4000};
    inits[2] = {16'h8000, 16'h8000};
    inits[3] = {16'hc3a1, 16'h1f05};

    cfg = '0;
    cfg.windows[0] = {1'b1, 11'd0, 12'd40, 12'd10};
    cfg.windows[1] = {1'b1, 11'd100, 12'd60, 12'd30};
    cfg.windows[2] = {1'b1, 11'd300, 12'd70, 12'd80};
    cfg.windows[3] = {1'b1, 11'd2040, 12'd4095, 12'd4000};
    cfg.windows[4] = {1'b0, 11'd500, 12'd99, 12'd90};

    for (int phase = 0; phase < 4; phase++) begin
      cfg.init = inits[phase];
      if (phase == 0) begin
        model_reset();
        $display("reset");
      end
      cfg.inject_banks = 16'h0005 << phase;
      cfg.inject_bits = phase == 2 ? 15'h4685 : 15'h0043;
      arm_injection(cfg.inject_banks, cfg.inject_bits);
      $display("arm %04h %04h", cfg.inject_banks, cfg.inject_bits);
      sweep(cfg.init);
      $display("sweep %08h", cfg.init);

      for (int n = 0; n < 150; n++) begin
        cfg.step = 4'(below(3) == 0 ? below(16) : 2 + below(4));
        if (below(20) == 0) begin
          cfg.inject_banks = 16'(next());
          cfg.inject_bits = 15'(next());
          arm_injection(cfg.inject_banks, cfg.inject_bits);
          $display("arm %04h %04h", cfg.inject_banks, cfg.inject_bits);
        end
        tone = below(4) == 0 ? 12'(4000 + below(96)) : 12'(below(100));
        for (int l = 0; l < 16; l++) begin
          x[l] = random_sample();
          if (below(4) != 0) begin
            x[l].i = 12'(below(1024) - 512);
            x[l].q = 12'(below(1024) - 512);
          end
        end
        process_tone(cfg, tone, x, y, windowed);
        $display("tone%s %01h %08h %03h%s %0d%s %04h %04h", windows_text(cfg.windows), cfg.step, cfg.init, tone,
                 samples_text(x), windowed, samples_text(y), ecc_corrected, ecc_uncorrectable);
      end
    end
  endtask

  initial begin
    longint unsigned seed_value;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    state = 64'h2545_f491_4f6c_dd1d ^ (seed_value * 64'h9e37_79b9_7f4a_7c15);

    reciprocal_vectors();
    code_vectors();
    window_vectors();
    tone_arithmetic_vectors();
    memory_vectors();
    $display("done");
    $finish;
  end

endmodule
