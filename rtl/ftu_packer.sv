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
  input  logic         tag_batch_end,
  input  logic [3:0]   tag_split,
  input  logic [4:0]   tag_stamp,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [3:0]   beat_count,
  output logic         beat_last,
  input  logic         beat_ready,

  output logic [1:0]   spare_credits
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
  logic         s1_batch_end;
  logic         s1_split_inside;
  logic [2:0]   s1_split;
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
    s1_batch_end <= tag_batch_end;
    s1_split_inside <= tag_batch_end && tag_split < 4'd8;
    s1_split <= tag_split[2:0];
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
  logic [3:0]   kept_ending;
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
  assign kept_ending = s1_split_inside ? position[{1'b0, s1_split}] : position[8];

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
  logic         s2_batch_end;
  logic [4:0]   s2_stamp;
  logic [3:0]   s2_total;
  logic [3:0]   s2_ending;
  logic [31:0]  s2_dense [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_batch_end <= s1_batch_end;
    s2_stamp <= s1_stamp;
    s2_total <= position[8];
    s2_ending <= kept_ending;
    s2_dense <= dense;
  end

  // merge into the pending beat
  logic [3:0]   pending_count;
  logic [4:0]   pending_stamp;
  logic [31:0]  pending_data [8];

  logic         batch_end;
  logic [3:0]   arrived;
  logic [3:0]   ending;
  logic [3:0]   fill;
  logic [15:0]  below_fill;
  logic [31:0]  rotated [8];
  logic [31:0]  shifted [8];
  logic [31:0]  low_beat [8];
  logic [31:0]  high_beat [8];
  logic [4:0]   oldest_stamp;
  logic [4:0]   age;
  logic         aged;

  assign batch_end = s2_valid && s2_batch_end;
  assign arrived = s2_valid ? s2_total : 4'd0;
  assign ending = s2_valid ? s2_ending : 4'd0;
  assign fill = pending_count + ending;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      below_fill[slot] = 4'(slot) < fill;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      rotated[slot] = s2_dense[3'(slot) - pending_count[2:0]];
      shifted[slot] = 4'(slot) + ending < 4'd8 ? s2_dense[3'(4'(slot) + ending)] : '0;
    end
  end

  // Elements past a batch end are masked out of both beats. They reach the
  // pending beat through the shifted copy instead.
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      if (4'(slot) < pending_count) begin
        low_beat[slot] = pending_data[slot];
      end else if (below_fill[slot]) begin
        low_beat[slot] = rotated[slot];
      end else begin
        low_beat[slot] = '0;
      end
      high_beat[slot] = below_fill[slot+8] ? rotated[slot] : '0;
    end
  end

  // age flush
  assign oldest_stamp = pending_count != 4'd0 ? pending_stamp : s2_stamp;
  assign age = now - oldest_stamp;
  assign aged = fill != 4'd0 && age >= 5'(FLUSH_AGE);

  // beats made this cycle
  logic         first_valid;
  logic [3:0]   first_count;
  logic         first_last;
  logic         second_valid;
  logic [3:0]   second_count;
  logic [3:0]   pending_count_next;
  logic [1:0]   made;

  // A batch end makes the last beat of the ending batch and, when that batch
  // overflows, one more before it. A new batch that fills all eight slots
  // stays pending as a full beat, which leaves in the following cycle
  // because nothing is issued right after a batch end.
  always_comb begin
    first_valid = 1'b0;
    first_count = fill;
    first_last = 1'b0;
    second_valid = 1'b0;
    second_count = fill - 4'd8;
    pending_count_next = {1'b0, fill[2:0]};
    if (batch_end) begin
      first_valid = 1'b1;
      first_last = fill <= 4'd8;
      second_valid = fill > 4'd8;
      pending_count_next = arrived - ending;
      if (fill >= 4'd8) begin
        first_count = 4'd8;
      end
    end else if (fill >= 4'd8) begin
      first_valid = 1'b1;
      first_count = 4'd8;
    end else if (aged) begin
      first_valid = 1'b1;
      pending_count_next = 4'd0;
    end
  end

  assign made = {1'b0, first_valid} + {1'b0, second_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_count <= '0;
    end else begin
      pending_count <= pending_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_end) begin
      pending_data <= shifted;
      pending_stamp <= s2_stamp;
    end else if (fill >= 4'd8) begin
      pending_data <= high_beat;
      pending_stamp <= s2_stamp;
    end else begin
      pending_data <= low_beat;
      if (pending_count == 4'd0) begin
        pending_stamp <= s2_stamp;
      end
    end
  end

  // An issued cycle brings one credit, two with a batch end, and a pending
  // partial beat keeps one. Each beat made here uses one and the rest go back.
  logic [2:0]   credits_in;
  logic [2:0]   credits_used;

  assign credits_in = (s2_valid ? (s2_batch_end ? 3'd2 : 3'd1) : 3'd0) + {2'b0, pending_count != 4'd0};
  assign credits_used = {1'b0, made} + {2'b0, pending_count_next != 4'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_credits <= '0;
    end else begin
      spare_credits <= 2'(credits_in - credits_used);
    end
  end

  // two-beat tail
  logic [1:0]   tail_valid;
  logic [1:0]   tail_count;
  logic [1:0]   tail_after_pop;
  logic [1:0]   tail_count_next;
  logic         pop;
  logic [255:0] first_data;
  logic [255:0] second_data;
  logic [255:0] tail_data;
  logic [3:0]   tail_beat_count;
  logic         tail_last;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      first_data[32*slot +: 32] = low_beat[slot];
      second_data[32*slot +: 32] = high_beat[slot];
    end
  end

  assign pop = tail_valid[0] && beat_ready;
  assign tail_count = {1'b0, tail_valid[0]} + {1'b0, tail_valid[1]};
  assign tail_after_pop = tail_count - {1'b0, pop};
  assign tail_count_next = tail_after_pop + made;
  assign beat_valid = tail_valid[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid <= '0;
    end else begin
      tail_valid[0] <= tail_count_next != 2'd0;
      tail_valid[1] <= tail_count_next == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !tail_valid[0]) begin
      beat_data <= tail_valid[1] ? tail_data : first_data;
      beat_count <= tail_valid[1] ? tail_beat_count : first_count;
      beat_last <= tail_valid[1] ? tail_last : first_last;
    end
    if (pop || !tail_valid[1]) begin
      if (tail_after_pop == 2'd1) begin
        tail_data <= first_data;
        tail_beat_count <= first_count;
        tail_last <= first_last;
      end else begin
        tail_data <= second_data;
        tail_beat_count <= second_count;
        tail_last <= 1'b1;
      end
    end
  end

  tail_overflow: assert property (@(posedge clk) disable iff (rst) 3'(tail_after_pop) + 3'(made) <= 3'd2);
  credit_underflow: assert property (@(posedge clk) disable iff (rst) credits_in >= credits_used);
  quiet_after_end: assert property (@(posedge clk) disable iff (rst) tag_valid && tag_batch_end |=> !tag_valid);
  beat_size: assert property (@(posedge clk) disable iff (rst) !beat_valid || beat_count <= 4'd8);

endmodule
