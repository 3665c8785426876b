module ftu_packer #(
  parameter int FLUSH_AGE = 24
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [4:0]   now,

  input  logic [7:0]   res_valid,
  input  logic [7:0]   res_keep,
  input  logic [255:0] res_index,
  input  logic         tag_valid,
  input  logic [4:0]   tag_stamp,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [3:0]   beat_count,

  output logic         spare_credit
);

  // keep flags and partial counts
  logic [7:0]  kept;
  logic [1:0]  pair_sum [4];
  logic [2:0]  quad_sum [2];

  assign kept = res_valid & res_keep & {8{tag_valid}};

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] = {1'b0, kept[2*pair]} + {1'b0, kept[2*pair+1]};
    end
    quad_sum[0] = {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
    quad_sum[1] = {1'b0, pair_sum[2]} + {1'b0, pair_sum[3]};
  end

  logic         s1_valid;
  logic [4:0]   s1_stamp;
  logic [7:0]   s1_kept;
  logic [1:0]   s1_pair_sum [4];
  logic [2:0]   s1_quad_sum [2];
  logic [31:0]  s1_index [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_stamp <= tag_stamp;
    s1_kept <= kept;
    s1_pair_sum <= pair_sum;
    s1_quad_sum <= quad_sum;
    for (int slot = 0; slot < 8; slot++) begin
      s1_index[slot] <= res_index[32*slot +: 32];
    end
  end

  // slot positions and compaction
  logic [3:0]   position [9];
  logic [31:0]  dense [8];

  assign position[0] = 4'd0;
  assign position[1] = {3'b0, s1_kept[0]};
  assign position[2] = {2'b0, s1_pair_sum[0]};
  assign position[3] = {2'b0, s1_pair_sum[0]} + {3'b0, s1_kept[2]};
  assign position[4] = {1'b0, s1_quad_sum[0]};
  assign position[5] = {1'b0, s1_quad_sum[0]} + {3'b0, s1_kept[4]};
  assign position[6] = {1'b0, s1_quad_sum[0]} + {2'b0, s1_pair_sum[2]};
  assign position[7] = {1'b0, s1_quad_sum[0]} + {2'b0, s1_pair_sum[2]} + {3'b0, s1_kept[6]};
  assign position[8] = {1'b0, s1_quad_sum[0]} + {1'b0, s1_quad_sum[1]};

  always_comb begin
    for (int target = 0; target < 8; target++) begin
      dense[target] = '0;
      for (int slot = target; slot < 8; slot++) begin
        if (s1_kept[slot] && position[slot] == 4'(target)) begin
          dense[target] = dense[target] | s1_index[slot];
        end
      end
    end
  end

  logic         s2_valid;
  logic [4:0]   s2_stamp;
  logic [3:0]   s2_total;
  logic [31:0]  s2_dense [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_stamp <= s1_stamp;
    s2_total <= position[8];
    s2_dense <= dense;
  end

  // merge into the pending indices
  logic [3:0]   pending_count;
  logic [4:0]   pending_stamp;
  logic [31:0]  pending_data [8];

  logic [3:0]   arrived;
  logic [3:0]   fill;
  logic [15:0]  below_fill;
  logic [31:0]  rotated [8];
  logic [31:0]  merged [8];
  logic [31:0]  overflow [8];

  assign arrived = s2_valid ? s2_total : 4'd0;
  assign fill = pending_count + arrived;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      below_fill[slot] = 4'(slot) < fill;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      rotated[slot] = s2_dense[3'(slot) - pending_count[2:0]];
    end
  end

  // the eight oldest, and what a full beat leaves over
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      if (4'(slot) < pending_count) begin
        merged[slot] = pending_data[slot];
      end else if (below_fill[slot]) begin
        merged[slot] = rotated[slot];
      end else begin
        merged[slot] = '0;
      end
      overflow[slot] = below_fill[slot+8] ? rotated[slot] : '0;
    end
  end

  // full beat or age flush
  logic [4:0]   oldest_stamp;
  logic [4:0]   age;
  logic [4:0]   arrival_age;
  logic         full;
  logic         aged;
  logic         make;
  logic [3:0]   pending_count_next;

  assign oldest_stamp = pending_count != 4'd0 ? pending_stamp : s2_stamp;
  assign age = now - oldest_stamp;
  assign arrival_age = now - s2_stamp;
  assign full = fill >= 4'd8;
  assign aged = fill != 4'd0 && age >= 5'(FLUSH_AGE);
  assign make = full || aged;

  always_comb begin
    if (full) begin
      pending_count_next = fill - 4'd8;
    end else if (aged) begin
      pending_count_next = 4'd0;
    end else begin
      pending_count_next = fill;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_count <= '0;
    end else begin
      pending_count <= pending_count_next;
    end
  end

  // Indices left over by a full beat all came with this cycle's tag.
  always_ff @(posedge clk) begin
    if (full) begin
      pending_data <= overflow;
      pending_stamp <= s2_stamp;
    end else begin
      pending_data <= merged;
      if (pending_count == 4'd0) begin
        pending_stamp <= s2_stamp;
      end
    end
  end

  // outgoing beat
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= make;
    end
  end

  always_ff @(posedge clk) begin
    if (make) begin
      for (int slot = 0; slot < 8; slot++) begin
        beat_data[32*slot +: 32] <= merged[slot];
      end
      beat_count <= full ? 4'd8 : fill;
    end
  end

  // An issued cycle brings one credit and a pending partial beat keeps one.
  // A beat made here uses one, and the rest goes back.
  logic [1:0]   credits_in;
  logic [1:0]   credits_used;

  assign credits_in = 2'(s2_valid) + 2'(pending_count != 4'd0);
  assign credits_used = 2'(make) + 2'(pending_count_next != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_credit <= 1'b0;
    end else begin
      spare_credit <= credits_in != credits_used;
    end
  end

  credit_return: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                  credits_used <= credits_in && credits_in - credits_used <= 2'd1);
  merge_age: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                              s2_valid |-> arrival_age >= 5'd21 && arrival_age <= 5'(FLUSH_AGE));
  pending_age: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                pending_count != 4'd0 |-> age <= 5'(FLUSH_AGE));
  beat_size: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                              beat_valid |-> beat_count != 4'd0 && beat_count <= 4'd8);

endmodule
