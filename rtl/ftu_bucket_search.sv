module ftu_bucket_search (
  input  logic clk,
  input  logic test_mode,
  input  logic separator_write,
  input  logic boundary_write,
  input  logic [5:0] table_feature,
  input  logic [2:0] table_group,
  input  logic [255:0] table_data,
  input  logic first_read,
  input  logic [5:0] first_feature,
  input  logic [31:0] value_key,
  input  logic value_nan,
  input  logic second_read,
  input  logic [5:0] second_feature,
  output logic [5:0] bucket
);

  logic separator_enable;
  logic [5:0] separator_address;
  logic [255:0] separators;
  logic [7:0] first_flags;
  logic [7:0] first_flags_l6;
  logic [31:0] value_key_l6;
  logic value_nan_l6;

  logic [3:0] first_count;
  logic [2:0] group;
  logic even_enable;
  logic odd_enable;
  logic [7:0] boundary_address;
  logic [127:0] boundary_banks [0:3];
  logic [255:0] boundaries;
  logic [2:0] group_l7;
  logic [31:0] value_key_l7;
  logic value_nan_l7;

  logic [7:0] second_flags;
  logic [7:0] second_flags_l8;
  logic [2:0] group_l8;
  logic [3:0] second_count;
  logic [6:0] bucket_sum;

  // first level
  assign separator_enable = separator_write || first_read;
  assign separator_address = separator_write ? table_feature : first_feature;

  ftu_sram_64x256 u_separator (
    .clk(clk),
    .test_mode(test_mode),
    .ce(separator_enable),
    .we(separator_write),
    .addr(separator_address),
    .wdata(table_data),
    .rdata(separators)
  );

  for (genvar slot = 0; slot < 8; slot++) begin : g_first_compare
    ftu_fp_le u_compare (
      .boundary(separators[32 * slot +: 32]),
      .value_key(value_key),
      .value_nan(value_nan),
      .at_or_below(first_flags[slot])
    );
  end

  always_ff @(posedge clk) begin
    first_flags_l6 <= first_flags;
    value_key_l6 <= value_key;
    value_nan_l6 <= value_nan;
  end

  // group select and second-level read
  always_comb begin
    first_count = 4'd0;
    for (int slot = 0; slot < 8; slot++)
      first_count = first_count + 4'(first_flags_l6[slot]);
  end

  assign group = first_count[3] ? 3'd7 : first_count[2:0];

  // groups 2n and 2n+1 share a row, the even group in banks 0 and 1
  assign even_enable = boundary_write ? !table_group[0] : second_read && !group[0];
  assign odd_enable = boundary_write ? table_group[0] : second_read && group[0];
  assign boundary_address = boundary_write ? {table_feature, table_group[2:1]} : {second_feature, group[2:1]};

  for (genvar bank = 0; bank < 4; bank++) begin : g_boundary
    ftu_sram_256x128 u_boundary (
      .clk(clk),
      .test_mode(test_mode),
      .ce(bank < 2 ? even_enable : odd_enable),
      .we(boundary_write),
      .addr(boundary_address),
      .wdata(table_data[128 * (bank % 2) +: 128]),
      .rdata(boundary_banks[bank])
    );
  end

  always_ff @(posedge clk) begin
    group_l7 <= group;
    value_key_l7 <= value_key_l6;
    value_nan_l7 <= value_nan_l6;
  end

  // second level
  assign boundaries = group_l7[0] ? {boundary_banks[3], boundary_banks[2]} : {boundary_banks[1], boundary_banks[0]};

  for (genvar slot = 0; slot < 8; slot++) begin : g_second_compare
    ftu_fp_le u_compare (
      .boundary(boundaries[32 * slot +: 32]),
      .value_key(value_key_l7),
      .value_nan(value_nan_l7),
      .at_or_below(second_flags[slot])
    );
  end

  always_ff @(posedge clk) begin
    second_flags_l8 <= second_flags;
    group_l8 <= group_l7;
  end

  // bucket index
  always_comb begin
    second_count = 4'd0;
    for (int slot = 0; slot < 8; slot++)
      second_count = second_count + 4'(second_flags_l8[slot]);
  end

  assign bucket_sum = {1'b0, group_l8, 3'd0} + 7'(second_count);

  always_ff @(posedge clk) begin
    bucket <= bucket_sum[6] ? 6'd63 : bucket_sum[5:0];
  end

endmodule
