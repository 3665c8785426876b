module ftu_distributor
  import ftu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        ready_block,
  input  logic [4:0]  stamp_now,

  input  logic        dma_valid,
  input  logic [3:0]  dma_count,
  output logic        dma_ready,

  output logic        buffer_open,
  output logic        write_pointer,
  output logic        read_pointer,

  input  logic        first_valid,
  input  logic [15:0] first_length,
  input  logic [5:0]  first_feature,
  input  logic        second_valid,
  input  logic [15:0] second_length,
  input  logic [5:0]  second_feature,
  output logic [1:0]  list_pop,

  input  logic        issue_pause,
  input  logic        beat_credit_ok,
  input  logic        commit_hold,
  output logic        commit_boundary,
  input  logic        list_entered,
  input  logic        lists_waiting,
  output logic        drained,

  output logic        issue_valid,
  output logic [7:0]  issue_lanes,
  output logic [7:0]  issue_in_open,
  output logic [7:0]  issue_in_first,
  output logic [3:0]  issue_bound_open,
  output logic [3:0]  issue_bound_first,
  output logic [15:0] issue_position,
  output logic [11:0] issue_position_high_next,
  output logic [5:0]  issue_feature_open,
  output logic [5:0]  issue_feature_first,
  output logic [5:0]  issue_feature_second,
  output logic [4:0]  issue_stamp,
  output logic [1:0]  issue_start,
  output logic [1:0]  beat_take
);

  // Lanes are empty this many cycles after the last issue: decision and issue
  // registers, feed stages and the lane itself, plus two spare cycles. The
  // count also restarts when the entry of a started list is made, which has
  // passed the limits copy long before it ends.
  localparam int DRAIN_CYCLES = LANE_STAGES + 6;
  localparam int DRAIN_WIDTH = $clog2(DRAIN_CYCLES + 1);

  // beat buffer, two entries addressed by pointer
  logic [1:0] beat_count;
  logic [1:0] beat_count_next;
  logic [3:0] head_count;
  logic [3:0] head_base;
  logic [3:0] head_avail;
  logic [3:0] entry_slots [2];
  logic [4:0] entry_stamp [2];
  logic [2:0] entry_wait [2];
  logic [1:0] entry_held;
  logic       head_valid;
  logic [3:0] dma_slots;
  logic       buffer_write;

  // The free entry takes the pins in every cycle, so dma_valid only reaches
  // the pointers and counts.
  assign head_valid = beat_count != 2'd0;
  assign dma_slots = dma_count[3] ? 4'd8 : dma_count;
  assign buffer_open = beat_count != 2'd2;
  assign buffer_write = dma_valid && dma_ready;

  always_ff @(posedge clk) begin
    if (buffer_open) begin
      entry_slots[write_pointer] <= dma_slots;
      entry_stamp[write_pointer] <= stamp_now;
    end
  end

  // Cycles since acceptance, stopping at 5. The stamp clamp is decided on
  // this count, because the 5-bit stamps wrap and cannot show a long wait.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (buffer_open && write_pointer == 1'(k)) begin
        entry_wait[k] <= 3'd1;
      end else if (entry_wait[k] != 3'd5) begin
        entry_wait[k] <= entry_wait[k] + 3'd1;
      end
    end
  end

  // Beats taken while a commit is held are marked, and the marks go when the
  // commit ends. Lists whose first element came before the commit still start
  // during the hold, so they see the old row, as their acceptance time says.
  logic head_before_commit;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (buffer_open && write_pointer == 1'(k)) begin
        entry_held[k] <= commit_hold;
      end else if (!commit_hold) begin
        entry_held[k] <= 1'b0;
      end
    end
  end

  assign head_before_commit = head_valid && !entry_held[read_pointer];

  // open list
  logic [15:0] open_remaining;
  logic [15:0] open_position;
  logic [5:0]  open_feature;
  logic        open_active;

  assign open_active = open_remaining != '0;

  // issue permission
  logic issue_pause_q;
  logic enable;

  assign enable = !issue_pause_q && beat_credit_ok;

  // Lists are fitted into the head beat by 4-bit sums of their lengths,
  // formed side by side, so no test waits for another. The end slot of each
  // list and whether it empties the beat are ready before the list starts
  // are known, which then only choose among them.
  logic [4:0] sum_first;
  logic [5:0] sum_second;
  logic       fits_open;
  logic       fits_first;
  logic       fits_second;
  logic [3:0] room_open;
  logic [3:0] room_first;
  logic [3:0] room_second;
  logic [3:0] end_open;
  logic [3:0] end_first;
  logic [3:0] end_second;
  logic       done_open;
  logic       done_first;
  logic       done_second;

  assign sum_first = 5'(open_remaining[3:0]) + 5'(first_length[3:0]);
  assign sum_second = 6'(open_remaining[3:0]) + 6'(first_length[3:0]) + 6'(second_length[3:0]);
  assign fits_open = open_remaining[15:4] == '0 && open_remaining[3:0] <= head_avail;
  assign fits_first = fits_open && first_length[15:4] == '0 && sum_first <= 5'(head_avail);
  assign fits_second = fits_first && second_length[15:4] == '0 && sum_second <= 6'(head_avail);
  assign room_open = head_avail - open_remaining[3:0];
  assign room_first = head_avail - sum_first[3:0];
  assign room_second = head_avail - sum_second[3:0];

  assign end_open = fits_open ? head_base + open_remaining[3:0] : head_count;
  assign end_first = fits_first ? head_base + sum_first[3:0] : head_count;
  assign end_second = fits_second ? head_base + sum_second[3:0] : head_count;
  assign done_open = !fits_open || open_remaining[3:0] == head_avail;
  assign done_first = !fits_first || sum_first == 5'(head_avail);
  assign done_second = !fits_second || sum_second == 6'(head_avail);

  // At most two list starts. The list queue holds only lists with elements,
  // and a list starts only when at least one of them is issued with it.
  logic start_first;
  logic start_second;

  assign start_first = enable && (!commit_hold || head_before_commit) && first_valid && fits_open
                       && !done_open;
  assign start_second = start_first && second_valid && fits_first && !done_first;

  // slots issued
  logic [3:0] end_last;
  logic [3:0] room_last;
  logic       done_last;
  logic       issue_cycle;

  always_comb begin
    if (start_second) begin
      end_last = end_second;
      room_last = room_second;
      done_last = done_second;
    end else if (start_first) begin
      end_last = end_first;
      room_last = room_first;
      done_last = done_first;
    end else begin
      end_last = end_open;
      room_last = room_open;
      done_last = done_open;
    end
  end

  assign issue_cycle = enable && ((open_active && head_avail != 4'd0) || start_first);

  // beat buffer pointers
  logic head_done;
  logic head_changes;

  assign head_done = head_valid && (enable ? done_last : head_avail == 4'd0);
  assign head_changes = head_done ? beat_count == 2'd2 || buffer_write : beat_count == 2'd0 && buffer_write;
  assign beat_count_next = beat_count + 2'(buffer_write) - 2'(head_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      head_count <= 4'd0;
      head_avail <= 4'd0;
      head_base <= 4'd0;
    end else begin
      beat_count <= beat_count_next;
      write_pointer <= write_pointer ^ buffer_write;
      read_pointer <= read_pointer ^ head_done;
      if (head_done && beat_count == 2'd2) begin
        head_count <= entry_slots[!read_pointer];
        head_avail <= entry_slots[!read_pointer];
        head_base <= 4'd0;
      end else if (head_done || beat_count == 2'd0) begin
        head_count <= buffer_write ? dma_slots : 4'd0;
        head_avail <= buffer_write ? dma_slots : 4'd0;
        head_base <= 4'd0;
      end else if (enable) begin
        head_avail <= room_last;
        head_base <= end_last;
      end
    end
  end

  // A partial beat is flushed in the merge cycle in which its oldest element
  // is 24 cycles past its stamp, and reaches lkp_* 3 cycles later. The
  // straight path to the merge takes 21, which leaves 3 cycles of issue
  // delay, and a beat issued over four cycles needs all of them for itself.
  // A beat is therefore taken only when it can be issued in the cycle after
  // acceptance: into an empty buffer, or behind a fresh head that the open
  // list and the next two lists show to leave in one issued cycle. The fresh
  // head is counted as eight elements. The covered reach is below 32, so any
  // length of 32 or more passes it, and only the low five bits are summed.
  logic [4:0] covered_reach;
  logic       open_long;
  logic       first_long;
  logic       second_long;
  logic [5:0] reach_first;
  logic [6:0] reach_second;
  logic       next_head_single;

  assign covered_reach = 5'(head_avail) + 5'd8;
  assign open_long = open_remaining[15:5] != '0;
  assign first_long = first_length[15:5] != '0;
  assign second_long = second_length[15:5] != '0;
  assign reach_first = 6'(open_remaining[4:0]) + 6'(first_length[4:0]);
  assign reach_second = 7'(reach_first) + 7'(second_length[4:0]);
  assign next_head_single = open_long || open_remaining[4:0] > covered_reach
                            || (first_valid && (first_long || reach_first > 6'(covered_reach)))
                            || (second_valid && (first_long || second_long || reach_second > 7'(covered_reach)));

  // Only the pin's reset register clears dma_ready, because the group reset
  // leaves on the edge at which the first transfer can complete.
  always_ff @(posedge clk) begin
    if (ready_block) begin
      dma_ready <= 1'b0;
    end else begin
      dma_ready <= !(commit_hold && commit_boundary)
                   && !issue_pause_q
                   && beat_credit_ok
                   && (beat_count_next == 2'd0
                       || (beat_count_next == 2'd1 && head_changes && next_head_single));
    end
  end

  // Lengths are split at bit 4, so each 16-bit step waits only for a 4-bit
  // borrow or carry. The upper bits plus or minus one come from registers.
  logic [4:0]  open_low_left;
  logic [4:0]  first_low_left;
  logic [4:0]  second_low_left;
  logic [4:0]  position_low_step;
  logic [15:0] open_left;
  logic [15:0] first_left;
  logic [15:0] second_left;
  logic [15:0] position_step;

  assign open_low_left = 5'(open_remaining[3:0]) - 5'(head_avail);
  assign first_low_left = 5'(first_length[3:0]) - 5'(room_open);
  assign second_low_left = 5'(second_length[3:0]) - 5'(room_first);
  assign position_low_step = 5'(open_position[3:0]) + 5'(head_avail);

  assign open_left[3:0] = open_low_left[3:0];
  assign open_left[15:4] = open_low_left[4] ? open_remaining[15:4] - 12'd1 : open_remaining[15:4];
  assign first_left[3:0] = first_low_left[3:0];
  assign first_left[15:4] = first_low_left[4] ? first_length[15:4] - 12'd1 : first_length[15:4];
  assign second_left[3:0] = second_low_left[3:0];
  assign second_left[15:4] = second_low_left[4] ? second_length[15:4] - 12'd1 : second_length[15:4];
  assign position_step[3:0] = position_low_step[3:0];
  assign position_step[15:4] = position_low_step[4] ? open_position[15:4] + 12'd1 : open_position[15:4];

  // open list tracking
  always_ff @(posedge clk) begin
    if (rst) begin
      open_remaining <= '0;
    end else if (start_second) begin
      open_remaining <= fits_second ? '0 : second_left;
    end else if (start_first) begin
      open_remaining <= fits_first ? '0 : first_left;
    end else if (enable) begin
      open_remaining <= fits_open ? '0 : open_left;
    end
  end

  always_ff @(posedge clk) begin
    if (start_second) begin
      open_position <= 16'(room_first);
      open_feature <= second_feature;
    end else if (start_first) begin
      open_position <= 16'(room_open);
      open_feature <= first_feature;
    end else if (enable) begin
      open_position <= position_step;
    end
  end

  assign list_pop = {start_second, start_first && !start_second};
  assign commit_boundary = !open_active && !head_before_commit;

  // issue control, and the drain that a commit waits for
  logic [DRAIN_WIDTH-1:0] drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_pause_q <= 1'b0;
      drain <= '0;
    end else begin
      issue_pause_q <= issue_pause;
      if (issue_cycle || list_entered) begin
        drain <= DRAIN_WIDTH'(DRAIN_CYCLES);
      end else if (drain != '0) begin
        drain <= drain - 1'b1;
      end
    end
  end

  assign drained = drain == '0 && !lists_waiting;

  // decision register
  logic [3:0] end_started;

  assign end_started = start_first ? end_first : end_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_lanes <= '0;
      issue_start <= 2'b00;
    end else begin
      issue_valid <= issue_cycle;
      for (int i = 0; i < 8; i++) begin
        issue_lanes[i] <= issue_cycle && 4'(i) >= head_base && 4'(i) < end_last;
      end
      issue_start <= {start_second, start_first};
    end
  end

  // The tag carries the beat's stamp, or the stamp counter less 4 for a beat
  // that was accepted more than four cycles before this decision.
  logic [4:0] stamp_clamped;

  assign stamp_clamped = stamp_now - 5'd4;

  // Split like the list lengths: the upper bits and their increment come
  // from the register, the low bits give the borrow.
  logic [4:0] position_low_origin;

  assign position_low_origin = 5'(open_position[3:0]) - 5'(head_base);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      issue_in_open[i] <= 4'(i) < end_open;
      issue_in_first[i] <= 4'(i) < end_started;
    end
    issue_bound_open <= end_open;
    issue_bound_first <= end_started;
    issue_position[3:0] <= position_low_origin[3:0];
    if (position_low_origin[4]) begin
      issue_position[15:4] <= open_position[15:4] - 12'd1;
      issue_position_high_next <= open_position[15:4];
    end else begin
      issue_position[15:4] <= open_position[15:4];
      issue_position_high_next <= open_position[15:4] + 12'd1;
    end
    issue_feature_open <= open_feature;
    issue_feature_first <= first_feature;
    issue_feature_second <= second_feature;
    if (entry_wait[read_pointer] == 3'd5) begin
      issue_stamp <= stamp_clamped;
    end else begin
      issue_stamp <= entry_stamp[read_pointer];
    end
  end

  assign beat_take = 2'(issue_valid);

  // no buffer overflow, lists end inside the head beat, an accepted beat is
  // the head one cycle later unless issue was held
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(buffer_write && beat_count == 2'd2));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) head_base + head_avail == head_count);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   buffer_write && !commit_hold && !issue_pause_q && beat_credit_ok
                   |=> beat_count == 2'd1);

endmodule
