module ftu_lane
  import ftu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic in_valid,
  input  logic [63:0] in_data,
  input  logic [5:0] in_feature,
  input  logic [15:0] in_position,
  output logic out_valid,
  output logic out_keep,
  output logic [31:0] out_index,
  input  logic table_write,
  input  logic [1:0] table_select,
  input  logic [5:0] table_feature,
  input  logic [2:0] table_group,
  input  logic [255:0] table_data
);

  logic [11:0] valid;
  logic [5:0] feature [0:6];
  logic [63:0] data [0:1];
  logic [15:0] position [0:1];
  logic [10:2] bucket_operation;
  logic [11:2] keep;

  logic config_write;
  logic separator_write;
  logic boundary_write;
  logic config_enable;
  logic [5:0] config_address;
  logic [255:0] config_row;

  logic [1:0] operation;
  logic [15:0] scale;
  logic [31:0] clamp_low;
  logic [31:0] clamp_high;
  logic [63:0] salt;
  logic [31:0] table_size;
  logic [15:0] max_length;

  logic [31:0] value_key;
  logic value_nan;
  logic [5:0] bucket;
  logic [5:0] bucket_l10;
  logic [31:0] hash_index;

  // table writes
  assign config_write = table_write && table_select == TABLE_CONFIG;
  assign separator_write = table_write && table_select == TABLE_SEPARATOR;
  assign boundary_write = table_write && table_select == TABLE_BOUNDARY;

  // input register and element pipeline
  always_ff @(posedge clk) begin
    if (reset)
      valid <= 12'd0;
    else
      valid <= {valid[10:0], in_valid};
  end

  always_ff @(posedge clk) begin
    data[0] <= in_data;
    data[1] <= data[0];
    position[0] <= in_position;
    position[1] <= position[0];
    feature[0] <= in_feature;
    for (int stage = 1; stage <= 6; stage++)
      feature[stage] <= feature[stage - 1];
  end

  // configuration read
  assign config_enable = config_write || valid[0];
  assign config_address = config_write ? table_feature : feature[0];

  ftu_sram_64x256 u_config (
    .clk(clk),
    .test_mode(test_mode),
    .ce(config_enable),
    .we(config_write),
    .addr(config_address),
    .wdata(table_data),
    .rdata(config_row)
  );

  assign operation = config_row[CFG_OP_LSB +: 2];
  assign scale = config_row[CFG_SCALE_LSB +: 16];
  assign clamp_low = config_row[CFG_CLAMP_LO_LSB +: 32];
  assign clamp_high = config_row[CFG_CLAMP_HI_LSB +: 32];
  assign salt = config_row[CFG_SALT_LSB +: 64];
  assign table_size = config_row[CFG_TABLE_SIZE_LSB +: 32];
  assign max_length = config_row[CFG_MAX_LENGTH_LSB +: 16];

  always_ff @(posedge clk) begin
    keep[2] <= position[1] < max_length && table_size != 32'd0;
    bucket_operation[2] <= !operation[1];
    for (int stage = 3; stage <= 11; stage++)
      keep[stage] <= keep[stage - 1];
    for (int stage = 3; stage <= 10; stage++)
      bucket_operation[stage] <= bucket_operation[stage - 1];
  end

  // dense path
  ftu_normalize u_normalize (
    .clk(clk),
    .value(data[1][31:0]),
    .logarithm(operation == OP_LOG_BUCKET),
    .scale(scale),
    .clamp_low(clamp_low),
    .clamp_high(clamp_high),
    .value_key(value_key),
    .value_nan(value_nan)
  );

  ftu_bucket_search u_bucket_search (
    .clk(clk),
    .test_mode(test_mode),
    .separator_write(separator_write),
    .boundary_write(boundary_write),
    .table_feature(table_feature),
    .table_group(table_group),
    .table_data(table_data),
    .first_read(valid[4] && bucket_operation[4]),
    .first_feature(feature[4]),
    .value_key(value_key),
    .value_nan(value_nan),
    .second_read(valid[6] && bucket_operation[6]),
    .second_feature(feature[6]),
    .bucket(bucket)
  );

  always_ff @(posedge clk) begin
    bucket_l10 <= bucket;
  end

  // sparse path
  ftu_hash u_hash (
    .clk(clk),
    .identifier(data[1]),
    .salt(salt),
    .table_size(table_size),
    .index(hash_index)
  );

  // output register
  always_ff @(posedge clk) begin
    if (bucket_operation[10])
      out_index <= {26'd0, bucket_l10};
    else
      out_index <= hash_index;
  end

  assign out_valid = valid[11];
  assign out_keep = keep[11];

endmodule
