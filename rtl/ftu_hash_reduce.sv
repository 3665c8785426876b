module ftu_hash_reduce (
  input  logic clk,
  input  logic [63:0] hash,
  input  logic [31:0] table_size,
  output logic [31:0] index
);

  logic [31:0] low_partial;
  logic [47:0] low_upper_partial;
  logic [31:0] hash_high_l7;
  logic [31:0] table_size_l7;
  logic [48:0] low_sum;
  logic [31:0] low_carry;
  logic [31:0] hash_high_l8;
  logic [31:0] table_size_l8;
  logic [48:0] high_lower;
  logic [32:0] high_partial;
  logic [47:0] high_upper_partial;
  logic [48:0] high_sum;

  // the index is bits 95:64 of hash * table_size. It is built from four
  // 32x16 products, and each partial sum drops the low bits that can no
  // longer carry into the index.
  always_ff @(posedge clk) begin
    low_partial <= 32'((48'(hash[31:0]) * 48'(table_size[15:0])) >> 16);
    low_upper_partial <= 48'(hash[31:0]) * 48'(table_size[31:16]);
    hash_high_l7 <= hash[63:32];
    table_size_l7 <= table_size;
  end

  assign low_sum = 49'(low_partial) + 49'(low_upper_partial);

  always_ff @(posedge clk) begin
    low_carry <= low_sum[47:16];
    hash_high_l8 <= hash_high_l7;
    table_size_l8 <= table_size_l7;
  end

  assign high_lower = 49'(hash_high_l8) * 49'(table_size_l8[15:0]) + 49'(low_carry);

  always_ff @(posedge clk) begin
    high_partial <= high_lower[48:16];
    high_upper_partial <= 48'(hash_high_l8) * 48'(table_size_l8[31:16]);
  end

  assign high_sum = 49'(high_partial) + 49'(high_upper_partial);

  always_ff @(posedge clk) begin
    index <= high_sum[47:16];
  end

endmodule
