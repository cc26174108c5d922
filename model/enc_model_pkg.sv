// ---------------------------------------------------------------------------
// enc_model_pkg.sv : reference model of the encoder
// ---------------------------------------------------------------------------
package enc_model_pkg;

  // The table header is guarded, and the RTL modules that include it may come first.
`undef ENC_CODE_VH
`include "enc_code.vh"
`undef ENC_CODE_VH

  typedef bit [127:0] circ_t;
  typedef bit [383:0] term_t;
  typedef bit [511:0] word_t;
  typedef bit [639:0] tx_t;

  typedef struct {
    bit  valid;
    bit  sof;
    tx_t data;
  } out_t;

  typedef struct {
    bit     synced;
    int     n;
    int     k;
    int     c;
    int     p;
    longint v;
    bit     overrun;
    bit     underrun;
    bit     sof_err;
    bit     term_err;
    bit     capture;
    bit     insert;
  } step_info_t;

  // Code tables
  function automatic int shift(int k, int l, int i);
    return int'(SPARSE_SHIFT[7 * (k * 16 + l * 4 + i) +: 7]);
  endfunction

  function automatic circ_t rot(circ_t x, int s);
    s = s % 128;
    if (s == 0)
      return x;
    return (x << s) | (x >> (128 - s));
  endfunction

  function automatic circ_t dense(circ_t x);
    circ_t result;
    for (int b = 0; b < 128; b++)
      result[b] = ^(DENSE_ROWS[128 * b +: 128] & x);
    return result;
  endfunction

  function automatic bit [15:0] saturating_increment(bit [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  // =========================================================================
  // Encoder model, stepped once per input cycle
  // =========================================================================
  class enc_model;

    // Matrix SRAMs as loaded over AXI
    circ_t      sram [6][256];

    // Schedule
    bit         synced;
    int         n;
    longint     since;

    // Window contents by chain, position and word
    word_t      info [16][64][4];

    // Slot accumulation and parity of the last eight slots
    circ_t      acc [4];
    circ_t      parity [8][4];

    // Termination engine
    bit         term_en_last;
    bit         result_valid;
    int         result_chain;
    term_t      result_bits;

    // Counters
    bit [15:0]  overrun_count;
    bit [15:0]  underrun_count;
    bit [15:0]  sof_err_count;
    bit [15:0]  term_err_count;

    // Terminations inserted with a result, by chain
    int         terminated [16];

    step_info_t info_last;

    function new();
      core_reset();
      term_en_last = 0;
      foreach (terminated[c])
        terminated[c] = 0;
    endfunction

    function void core_reset();
      synced         = 0;
      n              = 0;
      since          = 0;
      result_valid   = 0;
      overrun_count  = 0;
      underrun_count = 0;
      sof_err_count  = 0;
      term_err_count = 0;
    endfunction

    // Column j of M, with the quasi-cyclic completion of the upper half of each group
    function term_t column(int j);
      int    q;
      int    i;
      int    a;
      int    g;
      term_t stored;
      q = j / 128;
      i = j % 128;
      if (i >= 64)
        i = i - 64;
      a = 64 * q + i / 2;
      g = i % 2;
      stored = {sram[3 * g + 2][a], sram[3 * g + 1][a], sram[3 * g][a]};
      if (j % 128 < 64)
        return stored;
      return {rot(stored[383:256], 64), rot(stored[255:128], 64), rot(stored[127:0], 64)};
    endfunction

    function term_t term_product(word_t s);
      term_t t = '0;
      for (int j = 0; j < 512; j++)
        if (s[j])
          t ^= column(j);
      return t;
    endfunction

    // Lag word as seen on the window bus
    function word_t lag_word(int c, int p, int l, int k, word_t current);
      if (l == 0)
        return current;
      if (p - l < 0 || since / 64 < l)
        return '0;
      return info[c][p - l][k];
    endfunction

    function out_t step(bit in_reset, bit sof, bit valid, word_t data, bit term_en);
      out_t  out;
      word_t word;
      word_t lag;
      int    k;
      int    c;
      int    p;
      int    slot;
      word_t s;

      out = '{valid: 0, sof: 0, data: '0};
      info_last = '{default: 0};

      if (in_reset) begin
        core_reset();
        term_en_last = term_en;
        return out;
      end

      // Engine enable change
      if (term_en != term_en_last)
        result_valid = 0;
      term_en_last = term_en;

      // Synchronization
      if (sof) begin
        if (!synced) begin
          synced = 1;
          n      = 0;
          since  = 0;
        end else if (n != 0) begin
          sof_err_count    = saturating_increment(sof_err_count);
          info_last.sof_err = 1;
          n                = 0;
          since            = 0;
          result_valid     = 0;
        end
      end
      if (!synced)
        return out;

      k = n % 4;
      c = (n / 4) % 16;
      p = ((n / 64) - 4 * c + 64) % 64;
      slot = int'((since / 4) % 8);

      info_last.synced = 1;
      info_last.n      = n;
      info_last.k      = k;
      info_last.c      = c;
      info_last.p      = p;
      info_last.v      = since / 4;

      // Information word
      word = '0;
      if (p <= 60) begin
        if (valid)
          word = data;
        else begin
          underrun_count    = saturating_increment(underrun_count);
          info_last.underrun = 1;
        end
      end else begin
        if (valid) begin
          overrun_count    = saturating_increment(overrun_count);
          info_last.overrun = 1;
        end
        if (p == 63 && k == 3) begin
          info_last.insert = 1;
          if (result_valid && result_chain == c) begin
            word[383:0] = result_bits;
            terminated[c]++;
          end else begin
            term_err_count    = saturating_increment(term_err_count);
            info_last.term_err = 1;
          end
        end
      end
      info[c][p][k] = word;

      // Sparse products
      if (k == 0)
        foreach (acc[j])
          acc[j] = '0;
      for (int l = 0; l < 4; l++) begin
        lag = lag_word(c, p, l, k, word);
        for (int j = 0; j < 4; j++)
          for (int i = 0; i < 4; i++)
            acc[j] ^= rot(lag[128 * ((i + j) % 4) +: 128], shift(k, l, i));
      end

      // Position complete
      if (k == 3) begin
        for (int j = 0; j < 4; j++) begin
          parity[slot][j] = dense(acc[j]);
        end
        if (p == 60) begin
          info_last.capture = 1;
          if (term_en) begin
            for (int q = 0; q < 4; q++)
              s[128 * q +: 128] = acc[q];
            result_bits  = term_product(s);
            result_chain = c;
            result_valid = 1;
          end
        end
      end

      // Output word
      out.valid = 1;
      out.sof   = (n == 0);
      out.data[511:0] = word;
      if (since / 4 >= 3)
        out.data[639:512] = parity[(slot + 5) % 8][k];

      n     = (n + 1) % 4096;
      since = since + 1;
      return out;
    endfunction

  endclass

endpackage
