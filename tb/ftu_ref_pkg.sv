package ftu_ref_pkg;

  typedef logic [255:0] row_t;
  typedef logic [2047:0] groups_t;

  // configuration row fields
  function automatic logic [1:0] config_op(row_t config_row);
    return config_row[1:0];
  endfunction

  function automatic logic [15:0] config_scale(row_t config_row);
    return config_row[31:16];
  endfunction

  function automatic logic [31:0] config_clamp_low(row_t config_row);
    return config_row[63:32];
  endfunction

  function automatic logic [31:0] config_clamp_high(row_t config_row);
    return config_row[95:64];
  endfunction

  function automatic logic [63:0] config_salt(row_t config_row);
    return config_row[159:96];
  endfunction

  function automatic logic [31:0] config_table_size(row_t config_row);
    return config_row[191:160];
  endfunction

  function automatic logic [15:0] config_max_length(row_t config_row);
    return config_row[207:192];
  endfunction

  function automatic row_t make_config(logic [1:0] op, logic [15:0] scale, logic [31:0] clamp_low,
                                       logic [31:0] clamp_high, logic [63:0] salt,
                                       logic [31:0] table_size, logic [15:0] max_length);
    row_t config_row = '0;
    config_row[1:0] = op;
    config_row[31:16] = scale;
    config_row[63:32] = clamp_low;
    config_row[95:64] = clamp_high;
    config_row[159:96] = salt;
    config_row[191:160] = table_size;
    config_row[207:192] = max_length;
    return config_row;
  endfunction

  // fp32 order
  function automatic bit is_nan(logic [31:0] x);
    return x[30:23] == 8'hff && x[22:0] != 23'd0;
  endfunction

  function automatic logic [31:0] order_key(logic [31:0] x);
    logic [31:0] value;
    value = (x == 32'h8000_0000) ? 32'd0 : x;
    return value[31] ? ~value : value ^ 32'h8000_0000;
  endfunction

  function automatic logic [31:0] value_of_key(logic [31:0] key);
    return key[31] ? key ^ 32'h8000_0000 : ~key;
  endfunction

  function automatic bit at_or_below(logic [31:0] boundary, logic [31:0] value);
    if (is_nan(boundary))
      return 0;
    if (is_nan(value))
      return 1;
    return order_key(boundary) <= order_key(value);
  endfunction

  // log and clamp normalization
  function automatic logic [31:0] normalize(logic [31:0] x, row_t config_row);
    logic [31:0] magnitude;
    logic [31:0] y;
    logic [31:0] low;
    logic [31:0] high;
    longint log2_fixed;
    longint product;
    longint unsigned mantissa_source;
    int msb;

    magnitude = x & 32'h7fff_ffff;
    if (magnitude > 32'h7f80_0000)
      y = 32'h7fc0_0000;
    else if (magnitude == 32'h7f80_0000)
      y = 32'h7f80_0000;
    else if (magnitude < 32'h0080_0000)
      y = 32'hff80_0000;
    else begin
      log2_fixed = longint'(magnitude) - longint'(32'h3f80_0000);
      product = log2_fixed * longint'(config_scale(config_row));
      if (product == 0)
        y = 32'd0;
      else begin
        mantissa_source = (product < 0) ? longint'(-product) : longint'(product);
        msb = 0;
        for (int bit_index = 0; bit_index < 48; bit_index++)
          if (mantissa_source[bit_index])
            msb = bit_index;
        y[31] = product < 0;
        y[30:23] = 8'(msb - 35 + 127);
        if (msb >= 23)
          y[22:0] = 23'(mantissa_source >> (msb - 23));
        else
          y[22:0] = 23'(mantissa_source << (23 - msb));
      end
    end

    // clamp
    low = config_clamp_low(config_row);
    high = config_clamp_high(config_row);
    if (!is_nan(y)) begin
      if (!is_nan(low) && order_key(y) < order_key(low))
        y = low;
      else if (!is_nan(high) && order_key(y) > order_key(high))
        y = high;
    end
    return y;
  endfunction

  // two-level bucket search
  function automatic logic [5:0] bucket(logic [31:0] value, row_t separators, groups_t groups);
    int first_count;
    int second_count;
    int group;
    int result;
    row_t boundaries;

    first_count = 0;
    for (int j = 0; j < 8; j++)
      if (at_or_below(separators[32*j +: 32], value))
        first_count++;
    group = (first_count > 7) ? 7 : first_count;

    boundaries = groups[256*group +: 256];
    second_count = 0;
    for (int i = 0; i < 8; i++)
      if (at_or_below(boundaries[32*i +: 32], value))
        second_count++;

    result = 8 * group + second_count;
    return 6'((result > 63) ? 63 : result);
  endfunction

  // salted hash reduced by multiply-high
  function automatic logic [31:0] hash_index(logic [63:0] id, logic [63:0] salt, logic [31:0] table_size);
    logic [63:0] h;
    logic [127:0] wide;
    h = id ^ salt;
    h = h ^ (h >> 33);
    h = h * 64'hff51_afd7_ed55_8ccd;
    h = h ^ (h >> 33);
    h = h * 64'hc4ce_b9fe_1a85_ec53;
    h = h ^ (h >> 33);
    wide = {64'd0, h} * {96'd0, table_size};
    return wide[95:64];
  endfunction

  // one element through a lane
  function automatic logic [31:0] lane_index(logic [63:0] data, row_t config_row, row_t separators,
                                             groups_t groups);
    logic [31:0] value;
    if (config_op(config_row)[1])
      return hash_index(data, config_salt(config_row), config_table_size(config_row));
    value = data[31:0];
    if (config_op(config_row) == 2'd1)
      value = normalize(value, config_row);
    return {26'd0, bucket(value, separators, groups)};
  endfunction

  function automatic bit lane_keep(int position, row_t config_row);
    return position < int'(config_max_length(config_row)) && config_table_size(config_row) != 0;
  endfunction

  function automatic int kept_length(int length, row_t config_row);
    int max_length;
    if (config_table_size(config_row) == 0)
      return 0;
    max_length = int'(config_max_length(config_row));
    return (length < max_length) ? length : max_length;
  endfunction

endpackage
