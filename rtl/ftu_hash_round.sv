module ftu_hash_round #(
  parameter logic [63:0] MULTIPLIER = 64'd1
) (
  input  logic clk,
  input  logic [63:0] value,
  output logic [63:0] result
);

  function automatic int significant_bits(logic [31:0] number);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (number[bit_index])
        count = bit_index + 1;
    end
    return count;
  endfunction

  localparam logic [31:0] MULTIPLIER_LOW = MULTIPLIER[31:0];
  localparam logic [31:0] MULTIPLIER_HIGH = MULTIPLIER[63:32];
  // the low product has no bits above those that the multiplier can reach
  localparam int LOW_WIDTH = 32 + significant_bits(MULTIPLIER_LOW);

  logic [LOW_WIDTH-1:0] low_product;
  logic [31:0] cross_product;
  logic [63:0] low_extended;
  logic [63:0] product;

  // the 64-bit product is split by 32-bit halves over two stages, and the
  // cross terms only reach the upper half
  always_ff @(posedge clk) begin
    low_product <= LOW_WIDTH'(value[31:0]) * LOW_WIDTH'(MULTIPLIER_LOW);
    cross_product <= value[63:32] * MULTIPLIER_LOW + value[31:0] * MULTIPLIER_HIGH;
  end

  assign low_extended = 64'(low_product);
  assign product = {low_extended[63:32] + cross_product, low_extended[31:0]};

  always_ff @(posedge clk) begin
    result <= product ^ (product >> 33);
  end

endmodule
