package naics_arith_pkg;

  typedef logic signed [31:0] metric_set_t [25];
  typedef logic signed [27:0] group_sum_set_t [25];

  // intermediate values are kept exact in 64 bits
  typedef struct packed {
    longint in_phase;
    longint quadrature;
  } complex_t;

  typedef complex_t [1:0] complex_pair_t;

  typedef struct packed {
    longint inverse;
    longint shift;
  } reciprocal_t;

  typedef struct packed {
    longint g00;
    longint g11;
    longint real_g01;
    longint imag_g01;
  } gram_t;

  typedef struct packed {
    longint a;
    longint c;
    complex_t b;
  } rank_two_gram_t;

  typedef struct packed {
    longint gain;
    reciprocal_t gain_reciprocal;
  } rank_one_terms_t;

  typedef struct packed {
    rank_two_gram_t gram;
    reciprocal_t a_reciprocal;
    complex_t beta;
    longint e;
    reciprocal_t e_reciprocal;
  } rank_two_terms_t;

  typedef struct packed {
    rank_one_terms_t [3:0] rank_one;
    rank_two_terms_t [1:0] rank_two;
  } prb_terms_t;

  // clamps and fields
  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint saturate_unsigned(longint value, int bits);
    longint high;
    high = (longint'(1) <<< bits) - 1;
    if (value > high) begin
      return high;
    end
    if (value < 0) begin
      return 0;
    end
    return value;
  endfunction

  function automatic longint signed_field(logic [639:0] word, int low, int bits);
    logic [63:0] raw;
    raw = 64'(word >> low);
    raw = raw << (64 - bits);
    return $signed(raw) >>> (64 - bits);
  endfunction

  function automatic longint unsigned_field(logic [639:0] word, int low, int bits);
    logic [63:0] raw;
    raw = 64'(word >> low);
    raw = raw << (64 - bits);
    return longint'(raw >> (64 - bits));
  endfunction

  // inputs
  function automatic complex_t received_sample(logic [95:0] y, int antenna);
    complex_t sample;
    sample.in_phase = signed_field(640'(y), 24 * antenna, 12);
    sample.quadrature = signed_field(640'(y), 24 * antenna + 12, 12);
    return sample;
  endfunction

  function automatic complex_t serving_level(logic [15:0] xs, int layer);
    complex_t level;
    level.in_phase = 2 * unsigned_field(640'(xs), 8 * layer, 4) - 15;
    level.quadrature = 2 * unsigned_field(640'(xs), 8 * layer + 4, 4) - 15;
    return level;
  endfunction

  function automatic complex_t serving_channel(logic [191:0] hs, int antenna, int layer);
    complex_t entry;
    entry.in_phase = signed_field(640'(hs), 24 * (2 * antenna + layer), 12);
    entry.quadrature = signed_field(640'(hs), 24 * (2 * antenna + layer) + 12, 12);
    return entry;
  endfunction

  function automatic complex_t interferer_channel(logic [255:0] hi_row, int antenna, int port);
    complex_t entry;
    entry.in_phase = signed_field(640'(hi_row), 24 * (2 * antenna + port), 12);
    entry.quadrature = signed_field(640'(hi_row), 24 * (2 * antenna + port) + 12, 12);
    return entry;
  endfunction

  function automatic complex_t cancelled_sample(logic [119:0] yp, int antenna);
    complex_t sample;
    sample.in_phase = signed_field(640'(yp), 30 * antenna, 15);
    sample.quadrature = signed_field(640'(yp), 30 * antenna + 15, 15);
    return sample;
  endfunction

  // serving cancellation
  function automatic complex_t serving_product(logic [15:0] xs, logic [191:0] hs, int antenna);
    complex_t product;
    complex_t entry;
    complex_t level;
    product.in_phase = 0;
    product.quadrature = 0;
    for (int layer = 0; layer < 2; layer++) begin
      entry = serving_channel(hs, antenna, layer);
      level = serving_level(xs, layer);
      product.in_phase += entry.in_phase * level.in_phase - entry.quadrature * level.quadrature;
      product.quadrature += entry.in_phase * level.quadrature + entry.quadrature * level.in_phase;
    end
    return product;
  endfunction

  function automatic logic [119:0] serving_cancel(logic [95:0] y, logic [15:0] xs, logic [191:0] hs);
    logic [119:0] yp;
    complex_t sample;
    complex_t product;
    longint in_phase;
    longint quadrature;
    yp = '0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      sample = received_sample(y, antenna);
      product = serving_product(xs, hs, antenna);
      in_phase = sample.in_phase - (product.in_phase >>> 4);
      quadrature = sample.quadrature - (product.quadrature >>> 4);
      yp[30 * antenna +: 15] = in_phase[14:0];
      yp[30 * antenna + 15 +: 15] = quadrature[14:0];
    end
    return yp;
  endfunction

  // matched filter
  function automatic complex_pair_t matched_filter(logic [119:0] yp, logic [255:0] hi_row);
    complex_pair_t z;
    complex_t entry;
    complex_t sample;
    longint in_phase;
    longint quadrature;
    for (int port = 0; port < 2; port++) begin
      in_phase = 0;
      quadrature = 0;
      for (int antenna = 0; antenna < 4; antenna++) begin
        entry = interferer_channel(hi_row, antenna, port);
        sample = cancelled_sample(yp, antenna);
        in_phase += entry.in_phase * sample.in_phase + entry.quadrature * sample.quadrature;
        quadrature += entry.in_phase * sample.quadrature - entry.quadrature * sample.in_phase;
      end
      z[port].in_phase = saturate(in_phase >>> 10, 18);
      z[port].quadrature = saturate(quadrature >>> 10, 18);
    end
    return z;
  endfunction

  // gram terms
  function automatic gram_t gram_row(logic [255:0] hi_row);
    gram_t gram;
    gram.g00 = unsigned_field(640'(hi_row), 192, 16);
    gram.g11 = unsigned_field(640'(hi_row), 208, 16);
    gram.real_g01 = signed_field(640'(hi_row), 224, 16);
    gram.imag_g01 = signed_field(640'(hi_row), 240, 16);
    return gram;
  endfunction

  function automatic gram_t gram_compute(logic [255:0] hi_row);
    gram_t gram;
    complex_t first;
    complex_t second;
    longint g00;
    longint g11;
    longint real_g01;
    longint imag_g01;
    g00 = 0;
    g11 = 0;
    real_g01 = 0;
    imag_g01 = 0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      first = interferer_channel(hi_row, antenna, 0);
      second = interferer_channel(hi_row, antenna, 1);
      g00 += first.in_phase * first.in_phase + first.quadrature * first.quadrature;
      g11 += second.in_phase * second.in_phase + second.quadrature * second.quadrature;
      real_g01 += first.in_phase * second.in_phase + first.quadrature * second.quadrature;
      imag_g01 += first.in_phase * second.quadrature - first.quadrature * second.in_phase;
    end
    gram.g00 = saturate_unsigned(g00 >>> 10, 16);
    gram.g11 = saturate_unsigned(g11 >>> 10, 16);
    gram.real_g01 = saturate(real_g01 >>> 10, 16);
    gram.imag_g01 = saturate(imag_g01 >>> 10, 16);
    return gram;
  endfunction

  // precoded terms
  function automatic complex_t rank_one_filter(complex_pair_t z, int precoder);
    complex_t filtered;
    case (precoder)
      0: begin
        filtered.in_phase = z[0].in_phase + z[1].in_phase;
        filtered.quadrature = z[0].quadrature + z[1].quadrature;
      end
      1: begin
        filtered.in_phase = z[0].in_phase - z[1].in_phase;
        filtered.quadrature = z[0].quadrature - z[1].quadrature;
      end
      2: begin
        filtered.in_phase = z[0].in_phase + z[1].quadrature;
        filtered.quadrature = z[0].quadrature - z[1].in_phase;
      end
      default: begin
        filtered.in_phase = z[0].in_phase - z[1].quadrature;
        filtered.quadrature = z[0].quadrature + z[1].in_phase;
      end
    endcase
    return filtered;
  endfunction

  function automatic longint rank_one_gain(gram_t gram, int precoder);
    case (precoder)
      0: return gram.g00 + gram.g11 + 2 * gram.real_g01;
      1: return gram.g00 + gram.g11 - 2 * gram.real_g01;
      2: return gram.g00 + gram.g11 - 2 * gram.imag_g01;
      default: return gram.g00 + gram.g11 + 2 * gram.imag_g01;
    endcase
  endfunction

  function automatic rank_two_gram_t rank_two_gram(gram_t gram, int precoder);
    rank_two_gram_t folded;
    if (precoder == 0) begin
      folded.a = gram.g00;
      folded.c = gram.g11;
      folded.b.in_phase = gram.real_g01;
      folded.b.quadrature = gram.imag_g01;
    end else begin
      folded.a = (gram.g00 + gram.g11 - 2 * gram.imag_g01) >>> 1;
      folded.c = (gram.g00 + gram.g11 + 2 * gram.imag_g01) >>> 1;
      folded.b.in_phase = (gram.g00 - gram.g11) >>> 1;
      folded.b.quadrature = -gram.real_g01;
    end
    return folded;
  endfunction

  // 181 / 256 stands for the inverse square root of two
  function automatic complex_pair_t rank_two_filter(complex_pair_t z, int precoder);
    complex_pair_t filtered;
    if (precoder == 0) begin
      filtered = z;
    end else begin
      filtered[0].in_phase = ((z[0].in_phase + z[1].quadrature) * 181) >>> 8;
      filtered[0].quadrature = ((z[0].quadrature - z[1].in_phase) * 181) >>> 8;
      filtered[1].in_phase = ((z[0].in_phase - z[1].quadrature) * 181) >>> 8;
      filtered[1].quadrature = ((z[0].quadrature + z[1].in_phase) * 181) >>> 8;
    end
    return filtered;
  endfunction

  // modulation constants
  function automatic longint level_count(int modulation);
    case (modulation)
      0: return 2;
      1: return 4;
      2: return 8;
      default: return 16;
    endcase
  endfunction

  function automatic longint level_scale(int modulation);
    case (modulation)
      0: return 128;
      1: return 57;
      2: return 28;
      default: return 14;
    endcase
  endfunction

  function automatic longint slicer_gain(int modulation);
    case (modulation)
      0: return 256;
      1: return 575;
      2: return 1170;
      default: return 2341;
    endcase
  endfunction

  // slicer
  function automatic longint slice(longint value, int modulation);
    longint index;
    longint level;
    longint limit;
    index = (value * slicer_gain(modulation)) >>> 16;
    level = 2 * index + 1;
    limit = level_count(modulation) - 1;
    if (level > limit) begin
      level = limit;
    end
    if (level < -limit) begin
      level = -limit;
    end
    return level * level_scale(modulation);
  endfunction

  // reciprocal and quotient
  function automatic reciprocal_t reciprocal(longint value);
    reciprocal_t result;
    longint clipped;
    longint normalized;
    longint inverse;
    clipped = value < 1 ? 1 : value;
    result.shift = 0;
    for (int shift = 0; shift <= 17; shift++) begin
      if (((clipped <<< shift) >>> 17) == 1) begin
        result.shift = longint'(shift);
      end
    end
    normalized = (clipped <<< result.shift) >>> 2;
    inverse = (longint'(1) <<< 31) / normalized;
    result.inverse = inverse > 65535 ? 65535 : inverse;
    return result;
  endfunction

  function automatic longint divide(longint value, reciprocal_t divisor);
    return saturate((value * divisor.inverse) >>> (25 - divisor.shift), 16);
  endfunction

  // per-prb terms
  function automatic rank_two_terms_t rank_two_terms(gram_t gram, int precoder);
    rank_two_terms_t terms;
    terms.gram = rank_two_gram(gram, precoder);
    terms.a_reciprocal = reciprocal(terms.gram.a);
    terms.beta.in_phase = saturate((terms.gram.b.in_phase * terms.a_reciprocal.inverse) >>> (19 - terms.a_reciprocal.shift), 16);
    terms.beta.quadrature = saturate((terms.gram.b.quadrature * terms.a_reciprocal.inverse) >>> (19 - terms.a_reciprocal.shift), 16);
    terms.e = terms.gram.c - ((terms.beta.in_phase * terms.gram.b.in_phase + terms.beta.quadrature * terms.gram.b.quadrature) >>> 14);
    terms.e_reciprocal = reciprocal(terms.e);
    return terms;
  endfunction

  function automatic prb_terms_t prb_terms(logic [255:0] hi_row);
    prb_terms_t terms;
    gram_t gram;
    gram = gram_row(hi_row);
    for (int precoder = 0; precoder < 4; precoder++) begin
      terms.rank_one[precoder].gain = rank_one_gain(gram, precoder);
      terms.rank_one[precoder].gain_reciprocal = reciprocal(terms.rank_one[precoder].gain);
    end
    for (int precoder = 0; precoder < 2; precoder++) begin
      terms.rank_two[precoder] = rank_two_terms(gram, precoder);
    end
    return terms;
  endfunction

  // rank-one metric
  function automatic complex_t rank_one_symbol(complex_t filtered, reciprocal_t gain_reciprocal, int modulation);
    complex_t symbol;
    symbol.in_phase = slice(divide(filtered.in_phase, gain_reciprocal), modulation);
    symbol.quadrature = slice(divide(filtered.quadrature, gain_reciprocal), modulation);
    return symbol;
  endfunction

  function automatic longint rank_one_metric(complex_pair_t z, prb_terms_t terms, int precoder, int modulation);
    complex_t filtered;
    complex_t symbol;
    longint gain;
    longint mu;
    filtered = rank_one_filter(z, precoder);
    gain = terms.rank_one[precoder].gain;
    symbol = rank_one_symbol(filtered, terms.rank_one[precoder].gain_reciprocal, modulation);
    mu = gain * (symbol.in_phase * symbol.in_phase + symbol.quadrature * symbol.quadrature);
    mu -= 512 * (symbol.in_phase * filtered.in_phase + symbol.quadrature * filtered.quadrature);
    return (mu + 32768) >>> 16;
  endfunction

  // rank-two metric, layer 2 first
  function automatic complex_t rank_two_second_residual(complex_pair_t filtered, rank_two_terms_t terms);
    complex_t residual;
    residual.in_phase = filtered[1].in_phase - ((terms.beta.in_phase * filtered[0].in_phase + terms.beta.quadrature * filtered[0].quadrature) >>> 14);
    residual.quadrature = filtered[1].quadrature - ((terms.beta.in_phase * filtered[0].quadrature - terms.beta.quadrature * filtered[0].in_phase) >>> 14);
    return residual;
  endfunction

  function automatic complex_t rank_two_interference(rank_two_terms_t terms, complex_t second);
    complex_t interference;
    interference.in_phase = terms.gram.b.in_phase * second.in_phase - terms.gram.b.quadrature * second.quadrature;
    interference.quadrature = terms.gram.b.in_phase * second.quadrature + terms.gram.b.quadrature * second.in_phase;
    return interference;
  endfunction

  function automatic complex_t rank_two_first_residual(complex_pair_t filtered, complex_t interference);
    complex_t residual;
    residual.in_phase = filtered[0].in_phase - (interference.in_phase >>> 8);
    residual.quadrature = filtered[0].quadrature - (interference.quadrature >>> 8);
    return residual;
  endfunction

  function automatic complex_pair_t rank_two_symbols(complex_pair_t filtered, rank_two_terms_t terms, int modulation);
    complex_pair_t symbols;
    complex_t residual;
    residual = rank_two_second_residual(filtered, terms);
    symbols[1] = rank_one_symbol(residual, terms.e_reciprocal, modulation);
    residual = rank_two_first_residual(filtered, rank_two_interference(terms, symbols[1]));
    symbols[0] = rank_one_symbol(residual, terms.a_reciprocal, modulation);
    return symbols;
  endfunction

  function automatic longint rank_two_metric(complex_pair_t z, prb_terms_t terms, int precoder, int modulation);
    complex_pair_t filtered;
    complex_pair_t symbols;
    complex_t interference;
    rank_two_terms_t selected;
    longint mu;
    selected = terms.rank_two[precoder];
    filtered = rank_two_filter(z, precoder);
    symbols = rank_two_symbols(filtered, selected, modulation);
    interference = rank_two_interference(selected, symbols[1]);
    mu = selected.gram.a * (symbols[0].in_phase * symbols[0].in_phase + symbols[0].quadrature * symbols[0].quadrature);
    mu += selected.gram.c * (symbols[1].in_phase * symbols[1].in_phase + symbols[1].quadrature * symbols[1].quadrature);
    mu += 2 * (symbols[0].in_phase * interference.in_phase + symbols[0].quadrature * interference.quadrature);
    mu -= 512 * (symbols[0].in_phase * filtered[0].in_phase + symbols[0].quadrature * filtered[0].quadrature + symbols[1].in_phase * filtered[1].in_phase + symbols[1].quadrature * filtered[1].quadrature);
    return (mu + 32768) >>> 16;
  endfunction

  // hypotheses
  function automatic int penalty_weight(int hypothesis);
    if (hypothesis == 0) begin
      return 0;
    end
    if (hypothesis < 17) begin
      return (hypothesis - 1) % 4 + 1;
    end
    return 2 * ((hypothesis - 17) % 4 + 1);
  endfunction

  function automatic metric_set_t prb_metrics(complex_pair_t z, prb_terms_t terms);
    metric_set_t metrics;
    longint value;
    metrics[0] = 0;
    for (int hypothesis = 1; hypothesis < 25; hypothesis++) begin
      if (hypothesis < 17) begin
        value = rank_one_metric(z, terms, (hypothesis - 1) / 4, (hypothesis - 1) % 4);
      end else begin
        value = rank_two_metric(z, terms, (hypothesis - 17) / 4, (hypothesis - 17) % 4);
      end
      metrics[hypothesis] = value[31:0];
    end
    return metrics;
  endfunction

  function automatic metric_set_t hypothesis_metrics(logic [119:0] yp, logic [255:0] hi_row);
    return prb_metrics(matched_filter(yp, hi_row), prb_terms(hi_row));
  endfunction

  function automatic metric_set_t re_metrics(logic [119:0] yp, logic [255:0] hi_row, logic [15:0] noise);
    metric_set_t metrics;
    metric_set_t result;
    longint value;
    metrics = hypothesis_metrics(yp, hi_row);
    result[0] = 0;
    for (int hypothesis = 1; hypothesis < 25; hypothesis++) begin
      value = (longint'(metrics[hypothesis]) + ((longint'(penalty_weight(hypothesis)) * longint'(noise)) >>> 4) + 2) >>> 2;
      result[hypothesis] = value[31:0];
    end
    return result;
  endfunction

  // metric rows
  function automatic longint row_sum(logic [639:0] row, int hypothesis);
    return signed_field(row, 128 * (hypothesis / 5) + 24 * (hypothesis % 5), 24);
  endfunction

  function automatic logic [39:0] row_window(logic [639:0] row);
    logic [39:0] window;
    for (int j = 0; j < 5; j++) begin
      window[8 * j +: 8] = row[128 * j + 120 +: 8];
    end
    return window;
  endfunction

  function automatic logic [639:0] row_update(logic [639:0] old_row, metric_set_t sums, logic [39:0] window);
    logic [639:0] row;
    logic same;
    longint value;
    row = '0;
    same = row_window(old_row) == window;
    for (int hypothesis = 1; hypothesis < 25; hypothesis++) begin
      value = longint'(sums[hypothesis]);
      if (same) begin
        value += row_sum(old_row, hypothesis);
      end
      value = saturate(value, 24);
      row[128 * (hypothesis / 5) + 24 * (hypothesis % 5) +: 24] = value[23:0];
    end
    for (int j = 0; j < 5; j++) begin
      row[128 * j + 120 +: 8] = window[8 * j +: 8];
    end
    return row;
  endfunction

  // channel estimation
  function automatic complex_t pilot_estimate(logic [119:0] yp, logic [1:0] bits, int antenna);
    complex_t sample;
    complex_t estimate;
    longint sign_in_phase;
    longint sign_quadrature;
    sample = cancelled_sample(yp, antenna);
    sign_in_phase = bits[0] ? -1 : 1;
    sign_quadrature = bits[1] ? -1 : 1;
    estimate.in_phase = saturate(((sample.in_phase * sign_in_phase + sample.quadrature * sign_quadrature) * 181) >>> 8, 12);
    estimate.quadrature = saturate(((sample.quadrature * sign_in_phase - sample.in_phase * sign_quadrature) * 181) >>> 8, 12);
    return estimate;
  endfunction

  function automatic logic [255:0] estimator_update(logic [255:0] hi_row, logic [119:0] yp, logic port, logic [1:0] bits);
    logic [255:0] row;
    complex_t entry;
    complex_t estimate;
    gram_t gram;
    longint in_phase;
    longint quadrature;
    int offset;
    row = hi_row;
    for (int antenna = 0; antenna < 4; antenna++) begin
      offset = 24 * (2 * antenna + int'(port));
      entry = interferer_channel(row, antenna, int'(port));
      estimate = pilot_estimate(yp, bits, antenna);
      in_phase = (entry.in_phase + estimate.in_phase) >>> 1;
      quadrature = (entry.quadrature + estimate.quadrature) >>> 1;
      row[offset +: 12] = in_phase[11:0];
      row[offset + 12 +: 12] = quadrature[11:0];
    end
    gram = gram_compute(row);
    row[207:192] = gram.g00[15:0];
    row[223:208] = gram.g11[15:0];
    row[239:224] = gram.real_g01[15:0];
    row[255:240] = gram.imag_g01[15:0];
    return row;
  endfunction

  // pilot sequence
  function automatic logic [30:0] sequence_init(logic pilot_type, logic [15:0] nid, logic [7:0] slot, logic [3:0] symbol);
    longint identity;
    longint slot_number;
    longint symbol_number;
    longint value;
    identity = longint'(nid);
    if (pilot_type == 1'b0) begin
      slot_number = 2 * longint'(slot) + (symbol >= 7 ? 1 : 0);
      symbol_number = longint'(symbol) % 7;
      value = 1024 * (7 * (slot_number + 1) + symbol_number + 1) * (2 * identity + 1) + 2 * identity + 1;
    end else begin
      value = 131072 * (14 * longint'(slot) + longint'(symbol) + 1) * (2 * identity + 1) + 2 * identity;
    end
    return value[30:0];
  endfunction

  function automatic logic [1:0] gold_bits(logic pilot_type, logic [15:0] nid, logic [7:0] slot, logic [3:0] symbol, int unsigned m);
    logic [30:0] first;
    logic [30:0] second;
    first = 31'd1;
    second = sequence_init(pilot_type, nid, slot, symbol);
    for (int unsigned n = 0; n < 1600 + 2 * m; n++) begin
      first = {first[3] ^ first[0], first[30:1]};
      second = {second[3] ^ second[2] ^ second[1] ^ second[0], second[30:1]};
    end
    return {first[1] ^ second[1], first[0] ^ second[0]};
  endfunction

  function automatic int unsigned pilots_per_prb(logic pilot_type);
    return pilot_type ? 6 : 2;
  endfunction

  // the prb offset is taken modulo 1024, as the 10-bit prb field wraps
  function automatic int unsigned sequence_index(logic pilot_type, logic [9:0] prb, logic [9:0] base, logic [3:0] re_index);
    logic [9:0] offset;
    offset = prb - base;
    return pilots_per_prb(pilot_type) * int'(offset) + (int'(re_index) * pilots_per_prb(pilot_type)) / 12;
  endfunction

  // decision
  function automatic group_sum_set_t group_add(group_sum_set_t sums, logic [639:0] row);
    group_sum_set_t result;
    longint value;
    for (int hypothesis = 0; hypothesis < 25; hypothesis++) begin
      value = longint'(sums[hypothesis]) + row_sum(row, hypothesis);
      result[hypothesis] = value[27:0];
    end
    return result;
  endfunction

  function automatic int unsigned best_hypothesis(group_sum_set_t sums);
    int unsigned best;
    best = 0;
    for (int hypothesis = 1; hypothesis < 25; hypothesis++) begin
      if (sums[hypothesis] < sums[best]) begin
        best = hypothesis;
      end
    end
    return best;
  endfunction

endpackage
