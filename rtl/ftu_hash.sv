module ftu_hash (
  input  logic clk,
  input  logic [63:0] identifier,
  input  logic [63:0] salt,
  input  logic [31:0] table_size,
  output logic [31:0] index
);

  logic [63:0] salted;
  logic [63:0] mixed_l2;
  logic [63:0] mixed_l4;
  logic [63:0] mixed_l6;
  logic [31:0] table_size_delay [2:6];

  assign salted = identifier ^ salt;

  always_ff @(posedge clk) begin
    mixed_l2 <= salted ^ (salted >> 33);
  end

  ftu_hash_round #(
    .MULTIPLIER(ftu_pkg::MIX_MULTIPLIER_1)
  ) u_round_1 (
    .clk(clk),
    .value(mixed_l2),
    .result(mixed_l4)
  );

  ftu_hash_round #(
    .MULTIPLIER(ftu_pkg::MIX_MULTIPLIER_2)
  ) u_round_2 (
    .clk(clk),
    .value(mixed_l4),
    .result(mixed_l6)
  );

  always_ff @(posedge clk) begin
    table_size_delay[2] <= table_size;
    for (int stage = 3; stage <= 6; stage++)
      table_size_delay[stage] <= table_size_delay[stage - 1];
  end

  ftu_hash_reduce u_reduce (
    .clk(clk),
    .hash(mixed_l6),
    .table_size(table_size_delay[6]),
    .index(index)
  );

endmodule
