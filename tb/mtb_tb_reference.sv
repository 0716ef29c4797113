package mtb_tb_reference;

  typedef logic [15:0][30:0] state_t;
  typedef logic [7:0][30:0] digest_t;
  typedef logic [255:0] beat_t;

  localparam longint MODULUS = 64'h7fff_ffff;
  localparam longint INVERSE_EXPONENT = 64'd1717986917;

  function automatic longint reduce_word(logic [31:0] word);
    longint value;
    value = longint'({32'd0, word});
    return value % MODULUS;
  endfunction

  function automatic bit is_canonical(logic [31:0] word);
    return (word[31] == 1'b0) && (word != 32'h7fff_ffff);
  endfunction

  // the reference sits in a class so that each function is compiled once
  class model;

    // constants as loaded into the engine
    static longint alpha;
    static longint beta;
    static longint round_constant [9][16];

    static function automatic longint field_add(longint a, longint b);
      return (a + b) % MODULUS;
    endfunction

    static function automatic longint field_mul(longint a, longint b);
      return (a * b) % MODULUS;
    endfunction

    // square and multiply from bit 30 down, since every exponent used is below 2^31
    static function automatic longint field_power(longint base, longint exponent);
      longint result;
      result = 1;
      for (int position = 30; position >= 0; position--) begin
        result = field_mul(result, result);
        if (exponent[position]) begin
          result = field_mul(result, base);
        end
      end
      return result;
    endfunction

    // a 32-bit lane read as an unsigned integer and reduced
    static function automatic void load_constants(logic [31:0] image [256]);
      for (int r = 0; r < 9; r++) begin
        for (int w = 0; w < 16; w++) begin
          round_constant[r][w] = reduce_word(image[16 * r + w]);
        end
      end
      alpha = reduce_word(image[144]);
      beta = reduce_word(image[145]);
    endfunction

    // circ(2 M4, M4, M4, M4) written out entry by entry
    static function automatic longint matrix_entry(int row, int column);
      int block [4][4];
      longint entry;
      block = '{'{5, 7, 1, 3}, '{4, 6, 1, 1}, '{1, 3, 5, 7}, '{1, 1, 4, 6}};
      entry = block[row % 4][column % 4];
      if (row / 4 == column / 4) begin
        entry = 2 * entry;
      end
      return entry;
    endfunction

    static function automatic state_t linear_layer(state_t x);
      state_t y;
      longint sum;
      for (int row = 0; row < 16; row++) begin
        sum = 0;
        for (int column = 0; column < 16; column++) begin
          sum = sum + matrix_entry(row, column) * longint'(x[column]);
        end
        y[row] = 31'(sum % MODULUS);
      end
      return y;
    endfunction

    static function automatic state_t nonlinear_layer(state_t x);
      state_t y;
      longint y0;
      longint y1;
      longint term;
      longint coupling;
      longint factor;
      longint alpha_i;
      longint beta_i;
      y0 = field_power(longint'(x[0]), INVERSE_EXPONENT);
      y1 = field_power(longint'(x[1]), 5);
      y[0] = 31'(y0);
      y[1] = 31'(y1);
      for (int i = 2; i < 16; i++) begin
        term = (i == 2) ? 0 : longint'(x[i - 1]);
        coupling = (longint'(i - 1) * y0 + y1 + term) % MODULUS;
        alpha_i = field_mul(longint'(i - 1), alpha);
        beta_i = field_mul(longint'((i - 1) * (i - 1)), beta);
        factor = field_add(field_add(field_mul(coupling, coupling), field_mul(alpha_i, coupling)), beta_i);
        y[i] = 31'(field_mul(longint'(x[i]), factor));
      end
      return y;
    endfunction

    static function automatic state_t permutation(state_t input_state);
      state_t x;
      x = linear_layer(input_state);
      for (int r = 0; r < 10; r++) begin
        x = linear_layer(nonlinear_layer(x));
        if (r < 9) begin
          for (int w = 0; w < 16; w++) begin
            x[w] = 31'(field_add(longint'(x[w]), round_constant[r][w]));
          end
        end
      end
      return x;
    endfunction

    static function automatic digest_t compress(digest_t left, digest_t right);
      state_t x;
      state_t permuted;
      digest_t digest;
      for (int j = 0; j < 8; j++) begin
        x[j] = left[j];
        x[j + 8] = right[j];
      end
      permuted = permutation(x);
      for (int j = 0; j < 8; j++) begin
        digest[j] = 31'((longint'(permuted[j]) + longint'(x[j]) + longint'(permuted[j + 8])
                         + longint'(x[j + 8])) % MODULUS);
      end
      return digest;
    endfunction

  endclass

  // leaf beat as the walker sees it
  function automatic digest_t leaf_digest(beat_t data);
    digest_t digest;
    for (int w = 0; w < 8; w++) begin
      digest[w] = 31'(reduce_word(data[32 * w +: 32]));
    end
    return digest;
  endfunction

  function automatic bit beat_is_canonical(beat_t data);
    for (int w = 0; w < 8; w++) begin
      if (!is_canonical(data[32 * w +: 32])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic beat_t node_beat(digest_t digest);
    beat_t data;
    for (int w = 0; w < 8; w++) begin
      data[32 * w +: 32] = {1'b0, digest[w]};
    end
    return data;
  endfunction

  // node numbering inside a subtree: level 1 at 0..127, level 8 (root) at 254
  function automatic int node_base(int level);
    return 256 - (512 >> level);
  endfunction

  function automatic int level_width(int level);
    return 256 >> level;
  endfunction

  // first leaf after the node's span
  function automatic int span_end(int level, int index);
    return (index + 1) << level;
  endfunction

endpackage
