module ftu_entry_builder (
  input  logic         clk,
  input  logic         rst,

  input  logic [1:0]   start,
  input  logic [5:0]   first_feature,
  input  logic [15:0]  first_length,
  input  logic         first_last,
  input  logic [5:0]   second_feature,
  input  logic [15:0]  second_length,
  input  logic         second_last,

  input  logic         limits_write,
  input  logic [5:0]   limits_feature,
  input  logic [15:0]  limits_max_length,
  input  logic         limits_enabled,

  output logic [1:0]   ent_valid,
  output logic [109:0] ent_data
);

  // Copy of every feature's max_length and table_size != 0. Like the lane
  // tables it has no reset and survives a core reset.
  logic [15:0] max_length [64];
  logic        enabled [64];

  always_ff @(posedge clk) begin
    if (limits_write) begin
      max_length[limits_feature] <= limits_max_length;
      enabled[limits_feature] <= limits_enabled;
    end
  end

  // list starts, registered after the trip from the distributor
  logic [1:0]  received_start;
  logic [5:0]  received_feature [2];
  logic [15:0] received_length [2];
  logic        received_last [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      received_start <= 2'b00;
    end else begin
      received_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    received_feature[0] <= first_feature;
    received_length[0] <= first_length;
    received_last[0] <= first_last;
    received_feature[1] <= second_feature;
    received_length[1] <= second_length;
    received_last[1] <= second_last;
  end

  // The limits are read in a stage of their own, since the 64-way read and
  // the length compare do not fit in one cycle together.
  logic [1:0]  fetched_start;
  logic [5:0]  fetched_feature [2];
  logic [15:0] fetched_length [2];
  logic        fetched_last [2];
  logic [15:0] fetched_limit [2];
  logic        fetched_kept [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched_start <= 2'b00;
    end else begin
      fetched_start <= received_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      fetched_feature[e] <= received_feature[e];
      fetched_length[e] <= received_length[e];
      fetched_last[e] <= received_last[e];
      fetched_limit[e] <= max_length[received_feature[e]];
      fetched_kept[e] <= enabled[received_feature[e]];
    end
  end

  // truncated length
  logic [1:0]  truncated_start;
  logic [5:0]  truncated_feature [2];
  logic [15:0] truncated_length [2];
  logic        truncated_last [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      truncated_start <= 2'b00;
    end else begin
      truncated_start <= fetched_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      truncated_feature[e] <= fetched_feature[e];
      truncated_last[e] <= fetched_last[e];
      if (!fetched_kept[e]) begin
        truncated_length[e] <= '0;
      end else if (fetched_length[e] > fetched_limit[e]) begin
        truncated_length[e] <= fetched_limit[e];
      end else begin
        truncated_length[e] <= fetched_length[e];
      end
    end
  end

  // Both entries' share of the running offset is summed a stage ahead, so
  // the loop holds one adder.
  logic [1:0]  summed_start;
  logic [5:0]  summed_feature [2];
  logic [15:0] summed_length [2];
  logic        summed_last [2];
  logic [16:0] summed_step;
  logic        summed_restart;
  logic        summed_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      summed_start <= 2'b00;
    end else begin
      summed_start <= truncated_start;
    end
  end

  always_ff @(posedge clk) begin
    summed_feature <= truncated_feature;
    summed_length <= truncated_length;
    summed_last <= truncated_last;
    if (truncated_start[1] && truncated_last[0]) begin
      summed_step <= 17'(truncated_length[1]);
    end else if (truncated_start[1]) begin
      summed_step <= 17'(truncated_length[0]) + 17'(truncated_length[1]);
    end else begin
      summed_step <= 17'(truncated_length[0]);
    end
    summed_restart <= truncated_start[1] && truncated_last[0];
    summed_clear <= truncated_start[1] ? truncated_last[1] : truncated_last[0];
  end

  // running offset within the batch
  logic [31:0] running_offset;
  logic [31:0] step_base;
  logic [16:0] second_low;
  logic [31:0] second_offset;

  assign step_base = summed_restart ? '0 : running_offset;

  // split at bit 16, the upper half and its increment come from the register
  assign second_low = 17'(running_offset[15:0]) + 17'(summed_length[0]);
  assign second_offset[15:0] = summed_last[0] ? '0 : second_low[15:0];
  assign second_offset[31:16] = summed_last[0] ? '0 : second_low[16] ? running_offset[31:16] + 16'd1 : running_offset[31:16];

  always_ff @(posedge clk) begin
    if (rst) begin
      running_offset <= '0;
      ent_valid <= 2'b00;
    end else begin
      ent_valid <= summed_start;
      if (summed_start[0] && summed_clear) begin
        running_offset <= '0;
      end else if (summed_start[0]) begin
        running_offset <= step_base + 32'(summed_step);
      end
    end
  end

  // entry word: feature, length, offset, last
  always_ff @(posedge clk) begin
    ent_data[54:0] <= {summed_last[0], running_offset, summed_length[0], summed_feature[0]};
    ent_data[109:55] <= {summed_last[1], second_offset, summed_length[1], summed_feature[1]};
  end

endmodule
