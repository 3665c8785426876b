module ftu_normalize (
  input  logic clk,
  input  logic [31:0] value,
  input  logic logarithm,
  input  logic [15:0] scale,
  input  logic [31:0] clamp_low,
  input  logic [31:0] clamp_high,
  output logic [31:0] value_key,
  output logic value_nan
);

  logic [7:0] exponent;
  logic is_nan;
  logic is_infinite;
  logic is_small;
  logic below_one;
  logic [7:0] unbiased;
  logic [29:0] magnitude;
  logic bypass;
  logic [31:0] bypass_value;

  logic [29:0] magnitude_l2;
  logic negative_l2;
  logic [15:0] scale_l2;
  logic bypass_l2;
  logic [31:0] bypass_value_l2;
  logic clamp_enable_l2;
  logic [31:0] clamp_low_l2;
  logic [31:0] clamp_high_l2;

  logic [45:0] product;
  logic [45:0] product_l3;
  logic negative_l3;
  logic bypass_l3;
  logic [31:0] bypass_value_l3;
  logic clamp_enable_l3;
  logic [31:0] clamp_low_l3;
  logic [31:0] clamp_high_l3;

  logic [5:0] leading_zeros;
  logic [45:0] normalized;
  logic [31:0] converted;
  logic [31:0] result;
  logic [31:0] result_l4;
  logic clamp_enable_l4;
  logic [31:0] clamp_low_l4;
  logic [31:0] clamp_high_l4;

  logic [31:0] result_key;
  logic result_nan;
  logic [31:0] low_key;
  logic low_nan;
  logic [31:0] high_key;
  logic high_nan;
  logic below_low;
  logic above_high;

  // operand class and log2 in fixed point
  assign exponent = value[30:23];
  assign is_nan = exponent == 8'hFF && value[22:0] != 23'd0;
  assign is_infinite = exponent == 8'hFF && value[22:0] == 23'd0;
  assign is_small = exponent == 8'd0;
  assign below_one = exponent < 8'd127;
  assign unbiased = exponent - 8'd127;

  // a negative logarithm is kept as its ones' complement, and the missing
  // one is added back as one more scale term in the product
  assign magnitude = {unbiased[6:0], value[22:0]} ^ {30{below_one}};

  // results that skip the product
  assign bypass = !logarithm || is_nan || is_infinite || is_small;

  always_comb begin
    if (!logarithm)
      bypass_value = value;
    else if (is_nan)
      bypass_value = 32'h7FC0_0000;
    else if (is_infinite)
      bypass_value = 32'h7F80_0000;
    else
      bypass_value = 32'hFF80_0000;
  end

  always_ff @(posedge clk) begin
    magnitude_l2 <= magnitude;
    negative_l2 <= below_one;
    scale_l2 <= scale;
    bypass_l2 <= bypass;
    bypass_value_l2 <= bypass_value;
    clamp_enable_l2 <= logarithm && !is_nan;
    clamp_low_l2 <= clamp_low;
    clamp_high_l2 <= clamp_high;
  end

  // scaled logarithm, as a magnitude
  assign product = 46'(magnitude_l2) * 46'(scale_l2) + (negative_l2 ? 46'(scale_l2) : 46'd0);

  always_ff @(posedge clk) begin
    product_l3 <= product;
    negative_l3 <= negative_l2;
    bypass_l3 <= bypass_l2;
    bypass_value_l3 <= bypass_value_l2;
    clamp_enable_l3 <= clamp_enable_l2;
    clamp_low_l3 <= clamp_low_l2;
    clamp_high_l3 <= clamp_high_l2;
  end

  // conversion to FP32 by truncation
  always_comb begin
    leading_zeros = 6'd0;
    for (int bit_index = 0; bit_index < 46; bit_index++) begin
      if (product_l3[bit_index])
        leading_zeros = 6'(45 - bit_index);
    end
  end

  assign normalized = product_l3 << leading_zeros;
  assign converted = product_l3 == 46'd0 ? 32'd0 : {negative_l3, 8'd137 - 8'(leading_zeros), normalized[44:22]};
  assign result = bypass_l3 ? bypass_value_l3 : converted;

  always_ff @(posedge clk) begin
    result_l4 <= result;
    clamp_enable_l4 <= clamp_enable_l3;
    clamp_low_l4 <= clamp_low_l3;
    clamp_high_l4 <= clamp_high_l3;
  end

  // clamp, in the order of the keys
  ftu_fp_key u_result_key (
    .value(result_l4),
    .key(result_key),
    .nan(result_nan)
  );

  ftu_fp_key u_low_key (
    .value(clamp_low_l4),
    .key(low_key),
    .nan(low_nan)
  );

  ftu_fp_key u_high_key (
    .value(clamp_high_l4),
    .key(high_key),
    .nan(high_nan)
  );

  assign below_low = clamp_enable_l4 && !low_nan && result_key < low_key;
  assign above_high = clamp_enable_l4 && !high_nan && result_key > high_key;

  always_ff @(posedge clk) begin
    if (below_low)
      value_key <= low_key;
    else if (above_high)
      value_key <= high_key;
    else
      value_key <= result_key;
  end

  always_ff @(posedge clk) begin
    value_nan <= result_nan;
  end

endmodule
