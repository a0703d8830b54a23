// Reference model of the canceller's arithmetic and memories, tone by tone in admission order
package rfi_model_pkg;

  typedef logic signed [11:0] s12_t;
  typedef struct packed { logic signed [11:0] q; logic signed [11:0] i; } sample_t;
  typedef struct packed { logic signed [15:0] q; logic signed [15:0] i; } coef_t;
  typedef struct packed { logic signed [14:0] q; logic signed [14:0] i; } ref_t;
  typedef struct packed { logic enable; logic [10:0] base; logic [11:0] last; logic [11:0] first; } window_t;
  typedef struct packed {
    window_t [7:0] windows;
    logic [3:0] step;
    coef_t init;
    logic [15:0] inject_banks;
    logic [14:0] inject_bits;
  } config_t;

  localparam int LINES = 16;
  localparam int DEPTH = 2048;
  localparam int COUNT_MAX = 65535;
  localparam int HALF = 16384;

  // Memories and counts
  logic [38:0] bank_word [16][2048];
  logic [15:0] scale_word [2048];
  int unsigned ecc_corrected;
  int unsigned ecc_uncorrectable;
  logic [15:0] armed_inject;
  logic [14:0] inject_bits_armed;

  // Integer helpers
  function automatic longint saturate(input longint value, input int bits); /*verilator no_inline_task*/
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic longint round_shift(input longint value, input int shift); /*verilator no_inline_task*/
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint top12(input logic signed [15:0] component); /*verilator no_inline_task*/
    return longint'(component) >>> 4;
  endfunction

  // Reciprocal
  function automatic logic [11:0] seed(input logic [7:0] index); /*verilator no_inline_task*/
    longint denominator;
    denominator = 513 + 2 * longint'(index);
    return 12'((2 * 2097152 + denominator) / (2 * denominator));
  endfunction

  function automatic logic [15:0] recip(input logic [27:0] power); /*verilator no_inline_task*/
    longint value;
    longint norm;
    longint y0;
    longint t;
    longint d;
    longint mantissa;
    int lead;

    if (power == '0) return {5'd0, 11'd2047};

    lead = 0;
    for (int b = 0; b < 28; b++) begin
      if (power[b]) lead = b;
    end
    value = longint'(power);
    norm = (value << (27 - lead)) >> 12;

    y0 = longint'(seed(8'(norm >> 7)));
    t = norm * y0;
    d = ((longint'(1) << 28) - t) >>> 12;
    mantissa = (y0 * d + (longint'(1) << 15)) >>> 16;
    if (mantissa > 2047) mantissa = 2047;
    return {5'(lead), 11'(mantissa)};
  endfunction

  // SEC-DED code
  function automatic logic [38:0] secded_encode(input logic [31:0] data); /*verilator no_inline_task*/
    logic [5:0] check;
    int index;

    check = '0;
    index = 0;
    for (int position = 1; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[index]) check ^= 6'(position);
        index++;
      end
    end
    return {^{check, data}, check, data};
  endfunction

  function automatic void secded_decode(input logic [38:0] word, output logic [31:0] data,
                                        output bit corrected, output bit uncorrectable); /*verilator no_inline_task*/
    logic [5:0] syndrome;
    int index;

    syndrome = '0;
    index = 0;
    for (int position = 1; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (word[index]) syndrome ^= 6'(position);
        index++;
      end
    end
    for (int j = 0; j < 6; j++) begin
      if (word[32 + j]) syndrome ^= 6'(1 << j);
    end

    data = word[31:0];
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (^word == 1'b0) begin
      uncorrectable = syndrome != '0;
    end else if (syndrome > 38) begin
      uncorrectable = 1'b1;
    end else begin
      corrected = 1'b1;
      index = 0;
      for (int position = 1; position <= 38; position++) begin
        if ((position & (position - 1)) != 0) begin
          if (position == int'(syndrome)) data[index] = ~data[index];
          index++;
        end
      end
    end
  endfunction

  function automatic logic [38:0] injection_mask(input logic [14:0] bits); /*verilator no_inline_task*/
    logic [38:0] mask;
    mask = '0;
    if (bits[6] && bits[5:0] <= 38) mask[bits[5:0]] = 1'b1;
    if (bits[14] && bits[13:8] <= 38) mask[bits[13:8]] = 1'b1;
    return mask;
  endfunction

  // Windows
  function automatic bit window_lookup(input window_t [7:0] windows, input logic [11:0] tone,
                                       output logic [2:0] window, output logic [10:0] addr); /*verilator no_inline_task*/
    window = '0;
    addr = '0;
    for (int w = 0; w < 8; w++) begin
      if (windows[w].enable && windows[w].first <= tone && tone <= windows[w].last) begin
        window = 3'(w);
        addr = 11'(int'(windows[w].base) + int'(tone) - int'(windows[w].first));
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Renormalization
  function automatic bit needs_halving(input coef_t c [16]); /*verilator no_inline_task*/
    for (int l = 0; l < LINES; l++) begin
      if (int'(c[l].i) >= HALF || int'(c[l].i) <= -HALF) return 1'b1;
      if (int'(c[l].q) >= HALF || int'(c[l].q) <= -HALF) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The sum is formed at full width, so 32767 halves to 16384 rather than wrapping.
  function automatic coef_t halve(input coef_t c); /*verilator no_inline_task*/
    coef_t h;
    h.i = 16'((int'(c.i) + 1) >>> 1);
    h.q = 16'((int'(c.q) + 1) >>> 1);
    return h;
  endfunction

  // Combine and scale multiply
  function automatic ref_t reference(input sample_t x [16], input coef_t c [16], input logic [15:0] scale,
                                     input bit halved); /*verilator no_inline_task*/
    longint sum_i;
    longint sum_q;
    longint a;
    longint b;
    longint mantissa;
    int shift;
    ref_t r;

    sum_i = 0;
    sum_q = 0;
    for (int l = 0; l < LINES; l++) begin
      a = top12(c[l].i);
      b = top12(c[l].q);
      sum_i += a * longint'(x[l].i) + b * longint'(x[l].q);
      sum_q += a * longint'(x[l].q) - b * longint'(x[l].i);
    end

    shift = int'(scale[15:11]);
    mantissa = longint'(scale[10:0]);
    if (halved) shift = shift >= 2 ? shift - 2 : 0;
    r.i = 15'(saturate(round_shift(sum_i * mantissa, shift), 15));
    r.q = 15'(saturate(round_shift(sum_q * mantissa, shift), 15));
    return r;
  endfunction

  function automatic sample_t cancel(input sample_t x, input coef_t c, input ref_t r); /*verilator no_inline_task*/
    longint a;
    longint b;
    longint y_i;
    longint y_q;
    sample_t e;

    a = top12(c.i);
    b = top12(c.q);
    y_i = a * longint'(r.i) - b * longint'(r.q);
    y_q = a * longint'(r.q) + b * longint'(r.i);
    e.i = 12'(saturate(longint'(x.i) - round_shift(y_i, 11), 12));
    e.q = 12'(saturate(longint'(x.q) - round_shift(y_q, 11), 12));
    return e;
  endfunction

  function automatic coef_t update(input coef_t c, input sample_t e, input ref_t r, input logic [3:0] step); /*verilator no_inline_task*/
    longint z_i;
    longint z_q;
    int shift;
    coef_t n;

    z_i = longint'(e.i) * longint'(r.i) + longint'(e.q) * longint'(r.q);
    z_q = longint'(e.q) * longint'(r.i) - longint'(e.i) * longint'(r.q);
    shift = 7 + int'(step);
    n.i = 16'(saturate(longint'(c.i) + round_shift(z_i, shift), 16));
    n.q = 16'(saturate(longint'(c.q) + round_shift(z_q, shift), 16));
    return n;
  endfunction

  function automatic logic [27:0] power(input coef_t c [16]); /*verilator no_inline_task*/
    longint sum;
    sum = 0;
    for (int l = 0; l < LINES; l++) begin
      sum += top12(c[l].i) * top12(c[l].i) + top12(c[l].q) * top12(c[l].q);
    end
    return 28'(sum);
  endfunction

  // Memory writes and counts
  function automatic void write_bank(input int bank, input logic [10:0] addr, input coef_t c);
    logic [38:0] word;
    word = secded_encode(c);
    if (armed_inject[bank]) begin
      word ^= injection_mask(inject_bits_armed);
      armed_inject[bank] = 1'b0;
    end
    bank_word[bank][addr] = word;
  endfunction

  function automatic int unsigned count_add(input int unsigned count, input int unsigned words); /*verilator no_inline_task*/
    return count + words > COUNT_MAX ? COUNT_MAX : count + words;
  endfunction

  function automatic void model_reset();
    ecc_corrected = 0;
    ecc_uncorrectable = 0;
    armed_inject = '0;
    inject_bits_armed = '0;
  endfunction

  // Every commit copies the bit positions, and only banks named in it arm.
  function automatic void arm_injection(input logic [15:0] banks, input logic [14:0] bits);
    armed_inject |= banks;
    inject_bits_armed = bits;
  endfunction

  // Addresses are swept upwards, so an armed bank takes its error at address 0.
  function automatic void sweep(input coef_t init);
    logic [15:0] scale;
    longint a;
    longint b;

    for (int addr = 0; addr < DEPTH; addr++) begin
      for (int bank = 0; bank < LINES; bank++) write_bank(bank, 11'(addr), init);
    end

    a = top12(init.i);
    b = top12(init.q);
    scale = recip(28'(16 * (a * a + b * b)));
    for (int addr = 0; addr < DEPTH; addr++) scale_word[addr] = scale;
  endfunction

  // One tone
  function automatic void process_tone(input config_t cfg_of_tone, input logic [11:0] tone, input sample_t x [16],
                                       output sample_t y [16], output bit windowed);
    logic [2:0] window;
    logic [10:0] addr;
    logic [31:0] data;
    bit corrected;
    bit uncorrectable;
    bit halved;
    int unsigned corrected_words;
    int unsigned uncorrectable_words;
    coef_t c [16];
    coef_t updated [16];
    ref_t r;

    windowed = window_lookup(cfg_of_tone.windows, tone, window, addr);
    if (!windowed) begin
      y = x;
      return;
    end

    // Read and correct
    corrected_words = 0;
    uncorrectable_words = 0;
    for (int l = 0; l < LINES; l++) begin
      secded_decode(bank_word[l][addr], data, corrected, uncorrectable);
      corrected_words += corrected;
      uncorrectable_words += uncorrectable;
      c[l] = uncorrectable ? cfg_of_tone.init : coef_t'(data);
    end
    ecc_corrected = count_add(ecc_corrected, corrected_words);
    ecc_uncorrectable = count_add(ecc_uncorrectable, uncorrectable_words);

    // Renormalize
    halved = needs_halving(c);
    if (halved) begin
      for (int l = 0; l < LINES; l++) c[l] = halve(c[l]);
    end

    // Reference, cancel and update
    r = reference(x, c, scale_word[addr], halved);
    for (int l = 0; l < LINES; l++) begin
      y[l] = cancel(x[l], c[l], r);
      updated[l] = update(c[l], y[l], r, cfg_of_tone.step);
    end

    // Write back
    for (int l = 0; l < LINES; l++) write_bank(l, addr, updated[l]);
    scale_word[addr] = recip(power(updated));
  endfunction

endpackage
