diff --git a/rtl/ftu_distributor.sv b/rtl/ftu_distributor.sv
index 6b6299f..bdfe194 100644
--- a/rtl/ftu_distributor.sv
+++ b/rtl/ftu_distributor.sv
@@ -26,9 +26,6 @@ module ftu_distributor
   input  logic        beat_credit_ok,
   input  logic        commit_hold,
   output logic        commit_boundary,
-  input  logic        list_entered,
-  input  logic        lists_waiting,
-  output logic        drained,
 
   output logic        issue_valid,
   output logic [7:0]  issue_lanes,
@@ -46,13 +43,6 @@ module ftu_distributor
   output logic [1:0]  beat_take
 );
 
-  // Lanes are empty this many cycles after the last issue: decision and issue
-  // registers, feed stages and the lane itself, plus two spare cycles. The
-  // count also restarts when the entry of a started list is made, which has
-  // passed the limits copy long before it ends.
-  localparam int DRAIN_CYCLES = LANE_STAGES + 6;
-  localparam int DRAIN_WIDTH = $clog2(DRAIN_CYCLES + 1);
-
   // beat buffer, two entries addressed by pointer
   logic [1:0] beat_count;
   logic [1:0] beat_count_next;
@@ -93,9 +83,9 @@ module ftu_distributor
     end
   end
 
-  // Beats taken while a commit is held are marked, and the marks go when the
-  // commit ends. Lists whose first element came before the commit still start
-  // during the hold, so they see the old row, as their acceptance time says.
+  // Beats taken while a commit waits are marked, and the marks go once it is
+  // taken. Lists whose first element came before the commit start first, so
+  // they see the old row, as their acceptance time says.
   logic head_before_commit;
 
   always_ff @(posedge clk) begin
@@ -161,12 +151,18 @@ module ftu_distributor
 
   // At most two list starts. The list queue holds only lists with elements,
   // and a list starts only when at least one of them is issued with it.
+  // While a commit waits in a marked head, a list starts beside the end of
+  // the open list only if it also ends in the head, so that the next
+  // decision finds no open list and the commit is taken there.
   logic start_first;
   logic start_second;
+  logic free_first;
+  logic free_second;
 
-  assign start_first = enable && (!commit_hold || head_before_commit) && first_valid && fits_open
-                       && !done_open;
-  assign start_second = start_first && second_valid && fits_first && !done_first;
+  assign free_first = !commit_hold || head_before_commit || (open_active && fits_first);
+  assign free_second = !commit_hold || head_before_commit || fits_second;
+  assign start_first = enable && free_first && first_valid && fits_open && !done_open;
+  assign start_second = start_first && free_second && second_valid && fits_first && !done_first;
 
   // slots issued
   logic [3:0] end_last;
@@ -260,8 +256,7 @@ module ftu_distributor
     if (ready_block) begin
       dma_ready <= 1'b0;
     end else begin
-      dma_ready <= !(commit_hold && commit_boundary)
-                   && !issue_pause_q
+      dma_ready <= !issue_pause_q
                    && beat_credit_ok
                    && (beat_count_next == 2'd0
                        || (beat_count_next == 2'd1 && head_changes && next_head_single));
@@ -319,27 +314,21 @@ module ftu_distributor
   end
 
   assign list_pop = {start_second, start_first && !start_second};
-  assign commit_boundary = !open_active && !head_before_commit;
 
-  // issue control, and the drain that a commit waits for
-  logic [DRAIN_WIDTH-1:0] drain;
+  // A waiting commit is taken in a decision that finds no open list and no
+  // unmarked head. That decision issues nothing, and its empty slot passes
+  // every lane stage between the elements of the old row and those of the new.
+  assign commit_boundary = !open_active && !head_before_commit;
 
+  // issue control
   always_ff @(posedge clk) begin
     if (rst) begin
       issue_pause_q <= 1'b0;
-      drain <= '0;
     end else begin
       issue_pause_q <= issue_pause;
-      if (issue_cycle || list_entered) begin
-        drain <= DRAIN_WIDTH'(DRAIN_CYCLES);
-      end else if (drain != '0) begin
-        drain <= drain - 1'b1;
-      end
     end
   end
 
-  assign drained = drain == '0 && !lists_waiting;
-
   // decision register
   logic [3:0] end_started;
 
diff --git a/rtl/ftu_entry_builder.sv b/rtl/ftu_entry_builder.sv
index 31864be..30401f4 100644
--- a/rtl/ftu_entry_builder.sv
+++ b/rtl/ftu_entry_builder.sv
@@ -3,6 +3,8 @@ module ftu_entry_builder (
   input  logic         rst,
 
   input  logic [1:0]   start,
+  input  logic [1:0]   earlier,
+  input  logic [1:0]   later,
   input  logic [5:0]   first_feature,
   input  logic [15:0]  first_length,
   input  logic         first_last,
@@ -20,19 +22,43 @@ module ftu_entry_builder (
 );
 
   // Copy of every feature's max_length and table_size != 0. Like the lane
-  // tables it has no reset and survives a core reset.
+  // tables it has no reset and survives a core reset. The strobe is
+  // registered here without reset, as tbl_write is in the slices, so the copy
+  // and the configuration SRAMs are written on the same edge.
   logic [15:0] max_length [64];
   logic        enabled [64];
+  logic        limits_apply;
 
   always_ff @(posedge clk) begin
-    if (limits_write) begin
+    limits_apply <= limits_write;
+  end
+
+  always_ff @(posedge clk) begin
+    if (limits_apply) begin
       max_length[limits_feature] <= limits_max_length;
       enabled[limits_feature] <= limits_enabled;
     end
   end
 
+  // The row that the last write replaced, for the marked entries of lists
+  // that started before it. Marked entries of later lists that read before
+  // the write take the new row from the loader.
+  logic [5:0]  replaced_feature;
+  logic [15:0] replaced_max_length;
+  logic        replaced_enabled;
+
+  always_ff @(posedge clk) begin
+    if (limits_apply) begin
+      replaced_feature <= limits_feature;
+      replaced_max_length <= max_length[limits_feature];
+      replaced_enabled <= enabled[limits_feature];
+    end
+  end
+
   // list starts, registered after the trip from the distributor
   logic [1:0]  received_start;
+  logic [1:0]  received_earlier;
+  logic [1:0]  received_later;
   logic [5:0]  received_feature [2];
   logic [15:0] received_length [2];
   logic        received_last [2];
@@ -40,8 +66,12 @@ module ftu_entry_builder (
   always_ff @(posedge clk) begin
     if (rst) begin
       received_start <= 2'b00;
+      received_earlier <= 2'b00;
+      received_later <= 2'b00;
     end else begin
       received_start <= start;
+      received_earlier <= earlier;
+      received_later <= later;
     end
   end
 
@@ -76,8 +106,16 @@ module ftu_entry_builder (
       fetched_feature[e] <= received_feature[e];
       fetched_length[e] <= received_length[e];
       fetched_last[e] <= received_last[e];
-      fetched_limit[e] <= max_length[received_feature[e]];
-      fetched_kept[e] <= enabled[received_feature[e]];
+      if (received_earlier[e] && received_feature[e] == replaced_feature) begin
+        fetched_limit[e] <= replaced_max_length;
+        fetched_kept[e] <= replaced_enabled;
+      end else if (received_later[e] && received_feature[e] == limits_feature) begin
+        fetched_limit[e] <= limits_max_length;
+        fetched_kept[e] <= limits_enabled;
+      end else begin
+        fetched_limit[e] <= max_length[received_feature[e]];
+        fetched_kept[e] <= enabled[received_feature[e]];
+      end
     end
   end
 
diff --git a/rtl/ftu_entry_sequencer.sv b/rtl/ftu_entry_sequencer.sv
index ed4c2cc..0beff7a 100644
--- a/rtl/ftu_entry_sequencer.sv
+++ b/rtl/ftu_entry_sequencer.sv
@@ -22,10 +22,13 @@ module ftu_entry_sequencer #(
   input  logic [1:0]  list_start,
   input  logic        entry_credit_ok,
   output logic [1:0]  entry_take,
-  output logic        list_entered,
-  output logic        lists_waiting,
+
+  input  logic        limits_taken,
+  output logic        limits_pending,
 
   output logic [1:0]  entry_valid,
+  output logic [1:0]  entry_earlier,
+  output logic [1:0]  entry_later,
   output logic [22:0] entry_first,
   output logic [22:0] entry_second
 );
@@ -58,31 +61,64 @@ module ftu_entry_sequencer #(
   assign first_is_list = first_descriptor[15:0] != '0;
   assign second_is_list = second_descriptor[15:0] != '0;
 
+  // Lists started before a configuration commit was taken read the old
+  // limits, and later lists the new ones. limits_taken comes one cycle after
+  // the decision that took the commit, which started nothing, so every list
+  // counted then is an earlier one. An entry reads the builder's copy two
+  // cycles after it is taken, and the copy is written five cycles after that
+  // decision. Earlier lists taken after the three-cycle window and later
+  // lists taken within it are marked, and the builder gives them the replaced
+  // or the new row's limits.
+  logic [5:0] earlier_left;
+  logic [5:0] earlier_now;
+  logic [1:0] window;
+  logic       window_open;
+  logic [1:0] earlier_taken;
+  logic       first_earlier;
+  logic       second_earlier;
+
+  assign window_open = limits_taken || window != 2'd0;
+  assign earlier_now = limits_taken ? started_now : earlier_left;
+  assign first_earlier = first_is_list && earlier_now != '0;
+  assign second_earlier = second_is_list && earlier_now > 6'(first_is_list);
+
   // empty lists go at once, lists with elements once started
   assign take_first = entry_credit_ok && first_valid && (!first_is_list || started_now != '0);
   assign take_second = take_first && second_valid
                        && (!second_is_list || started_now > 6'(first_is_list));
   assign lists_taken = 2'(take_first && first_is_list) + 2'(take_second && second_is_list);
+  assign earlier_taken = 2'(take_first && first_earlier) + 2'(take_second && second_earlier);
   assign descriptor_pop = 2'(take_first) + 2'(take_second);
 
   always_ff @(posedge clk) begin
     if (rst) begin
       started <= '0;
-      list_entered <= 1'b0;
+      earlier_left <= '0;
+      window <= 2'd0;
+      limits_pending <= 1'b0;
     end else begin
       started <= started_now - 6'(lists_taken);
-      list_entered <= lists_taken != 2'd0;
+      earlier_left <= earlier_now - 6'(earlier_taken);
+      if (limits_taken) begin
+        window <= 2'd2;
+      end else if (window != 2'd0) begin
+        window <= window - 2'd1;
+      end
+      limits_pending <= limits_taken || window > 2'd1 || earlier_now != 6'(earlier_taken);
     end
   end
 
-  assign lists_waiting = started != '0 || list_start != 2'b00;
-
   // sequencer register, to the entry builder in the south band
   always_ff @(posedge clk) begin
     if (rst) begin
       entry_valid <= 2'b00;
+      entry_earlier <= 2'b00;
+      entry_later <= 2'b00;
     end else begin
       entry_valid <= {take_second, take_first};
+      entry_earlier <= {take_second && second_earlier && !window_open, take_first && first_earlier && !window_open};
+      entry_later <= {take_second && second_is_list && !second_earlier && window_open,
+                      take_first && first_is_list && !first_earlier && window_open};
     end
   end
 
@@ -93,8 +129,11 @@ module ftu_entry_sequencer #(
 
   assign entry_take = 2'(entry_valid[0]) + 2'(entry_valid[1]);
 
-  // every list taken was started first
+  // every list taken was started first, and the lists of an earlier commit
+  // are all taken before the next one
   taken_started: assert property (@(posedge clk) disable iff (rst !== 1'b0) 6'(lists_taken) <= started_now);
+  earlier_started: assert property (@(posedge clk) disable iff (rst !== 1'b0) earlier_now <= started_now);
+  earlier_first: assert property (@(posedge clk) disable iff (rst !== 1'b0) limits_taken |-> earlier_left == '0);
   started_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) started <= 6'(DESCRIPTOR_DEPTH));
 
 endmodule
diff --git a/rtl/ftu_table_loader.sv b/rtl/ftu_table_loader.sv
index 0d66e34..e85a5d5 100644
--- a/rtl/ftu_table_loader.sv
+++ b/rtl/ftu_table_loader.sv
@@ -1,6 +1,8 @@
 module ftu_table_loader
   import ftu_pkg::*;
-(
+#(
+  parameter int WRITE_CYCLES = 12
+) (
   input  logic         clk,
   input  logic         rst,
 
@@ -14,7 +16,8 @@ module ftu_table_loader
 
   output logic         commit_hold,
   input  logic         commit_boundary,
-  input  logic         drained,
+  output logic         limits_taken,
+  input  logic         limits_pending,
 
   output logic         tbl_write,
   output logic [1:0]   tbl_table,
@@ -28,55 +31,58 @@ module ftu_table_loader
   output logic         limits_enabled
 );
 
-  typedef enum logic [2:0] {
+  typedef enum logic [1:0] {
     IDLE,
-    DRAIN,
-    LOAD,
-    SETUP,
+    WAIT,
     WRITE,
-    SETTLE,
     DONE
   } state_t;
 
-  state_t state;
-  logic   settle_count;
-  logic   capture;
+  state_t     state;
+  logic [3:0] since;
+  logic [3:0] write_at;
+  logic       capture;
 
-  assign capture = state == DRAIN && commit_request && commit_boundary && drained;
+  assign capture = state == WAIT && commit_request && commit_boundary;
+
+  // The capture cycle issues nothing, and that empty slot reaches lane stage
+  // L0 five cycles later. The slice registers tbl_write once, so the strobe
+  // leaves here when the slot is one cycle short of the stage that reads the
+  // table: L0 for configuration, L4 for separators, L6 for boundary groups.
+  always_comb begin
+    case (tbl_table)
+      TABLE_SEPARATOR: write_at = 4'd7;
+      TABLE_BOUNDARY: write_at = 4'd9;
+      default: write_at = 4'd3;
+    endcase
+  end
 
   // A request withdrawn by an AXI reset before it is taken is dropped. Once taken
   // the row is held here, so the write completes whatever the AXI side does.
   always_ff @(posedge clk) begin
     if (rst) begin
       state <= IDLE;
-      settle_count <= 1'b0;
+      since <= 4'd0;
     end else begin
       case (state)
         IDLE: begin
           if (commit_request) begin
-            state <= DRAIN;
+            state <= WAIT;
           end
         end
-        DRAIN: begin
+        WAIT: begin
           if (capture) begin
-            state <= LOAD;
+            state <= WRITE;
+            since <= 4'd1;
           end else if (!commit_request) begin
             state <= IDLE;
           end
         end
-        LOAD: begin
-          state <= SETUP;
-        end
-        SETUP: begin
-          state <= WRITE;
-        end
         WRITE: begin
-          state <= SETTLE;
-          settle_count <= 1'b0;
-        end
-        SETTLE: begin
-          settle_count <= 1'b1;
-          if (settle_count) begin
+          if (since != 4'd15) begin
+            since <= since + 4'd1;
+          end
+          if (since >= WRITE_CYCLES && !limits_pending) begin
             state <= DONE;
           end
         end
@@ -92,18 +98,22 @@ module ftu_table_loader
     end
   end
 
-  assign commit_hold = state != IDLE && state != DONE;
+  assign commit_hold = state == WAIT;
   assign commit_done = state == DONE;
   assign commit_busy = state != IDLE;
 
-  // row and write strobe
+  // Write strobes. The copy of the limits is written on the same edge as the
+  // configuration SRAMs, through a register without reset in the entry builder
+  // that matches the slice's, so no reset can apply one without the other.
   always_ff @(posedge clk) begin
     if (rst) begin
       tbl_write <= 1'b0;
       limits_write <= 1'b0;
+      limits_taken <= 1'b0;
     end else begin
-      tbl_write <= state == SETUP;
-      limits_write <= state == LOAD && tbl_table == TABLE_CONFIG;
+      tbl_write <= state == WRITE && since == write_at;
+      limits_write <= state == WRITE && since == write_at && tbl_table == TABLE_CONFIG;
+      limits_taken <= capture && commit_table == TABLE_CONFIG;
     end
   end
 
diff --git a/rtl/ftu_top.sv b/rtl/ftu_top.sv
index cfe0c74..d8f753d 100644
--- a/rtl/ftu_top.sv
+++ b/rtl/ftu_top.sv
@@ -215,9 +215,11 @@ module ftu_top
   logic [1:0]  issue_start;
   logic        entry_credit_ok;
   logic [1:0]  entry_take;
-  logic        list_entered;
-  logic        lists_waiting;
+  logic        limits_taken;
+  logic        limits_pending;
   logic [1:0]  sequenced_valid;
+  logic [1:0]  sequenced_earlier;
+  logic [1:0]  sequenced_later;
   logic [22:0] sequenced_first;
   logic [22:0] sequenced_second;
 
@@ -242,9 +244,11 @@ module ftu_top
     .list_start        (issue_start),
     .entry_credit_ok   (entry_credit_ok),
     .entry_take        (entry_take),
-    .list_entered      (list_entered),
-    .lists_waiting     (lists_waiting),
+    .limits_taken      (limits_taken),
+    .limits_pending    (limits_pending),
     .entry_valid       (sequenced_valid),
+    .entry_earlier     (sequenced_earlier),
+    .entry_later       (sequenced_later),
     .entry_first       (sequenced_first),
     .entry_second      (sequenced_second)
   );
@@ -257,7 +261,6 @@ module ftu_top
   logic        beat_credit_ok;
   logic        commit_hold;
   logic        commit_boundary;
-  logic        drained;
   logic        issue_valid;
   logic [7:0]  issue_lanes;
   logic [7:0]  issue_in_open;
@@ -298,9 +301,6 @@ module ftu_top
     .beat_credit_ok           (beat_credit_ok),
     .commit_hold              (commit_hold),
     .commit_boundary          (commit_boundary),
-    .list_entered             (list_entered),
-    .lists_waiting            (lists_waiting),
-    .drained                  (drained),
     .issue_valid              (issue_valid),
     .issue_lanes              (issue_lanes),
     .issue_in_open            (issue_in_open),
@@ -755,6 +755,8 @@ module ftu_top
     .clk               (group_clk[3]),
     .rst               (reset_core[3]),
     .start             (sequenced_valid),
+    .earlier           (sequenced_earlier),
+    .later             (sequenced_later),
     .first_feature     (sequenced_first[21:16]),
     .first_length      (sequenced_first[15:0]),
     .first_last        (sequenced_first[22]),
@@ -835,7 +837,8 @@ module ftu_top
     .commit_busy       (commit_busy),
     .commit_hold       (commit_hold),
     .commit_boundary   (commit_boundary),
-    .drained           (drained),
+    .limits_taken      (limits_taken),
+    .limits_pending    (limits_pending),
     .tbl_write         (tbl_write),
     .tbl_table         (tbl_table),
     .tbl_feature       (tbl_feature),
@@ -847,6 +850,21 @@ module ftu_top
     .limits_enabled    (limits_enabled)
   );
 
+  // A table write meets the empty slot of its commit at the stage that reads
+  // the table: L0, L4 or L6 of the cycle after the strobe, which took the
+  // slice inputs 0, 4 or 6 cycles before it.
+  write_meets_slot: assert property (@(posedge clk) disable iff (reset_core[1] !== 1'b0 || test_mode !== 1'b0)
+                                     tbl_write |->
+                                     (tbl_table == TABLE_CONFIG
+                                      && {slice_in_valid[3], slice_in_valid[2], slice_in_valid[1], slice_in_valid[0]} == '0)
+                                     || (tbl_table == TABLE_SEPARATOR
+                                         && $past({slice_in_valid[3], slice_in_valid[2], slice_in_valid[1],
+                                                   slice_in_valid[0]}, 4) == '0)
+                                     || (tbl_table == TABLE_BOUNDARY
+                                         && $past({slice_in_valid[3], slice_in_valid[2], slice_in_valid[1],
+                                                   slice_in_valid[0]}, 6) == '0)
+                                     || tbl_table == 2'd3);
+
   // pass-through, no reset so that it keeps moving while the unit is reset
   logic [529:0] pool_middle;
 
diff --git a/tb/ftu_tb.sv b/tb/ftu_tb.sv
index 1f634b7..31fd8a1 100644
--- a/tb/ftu_tb.sv
+++ b/tb/ftu_tb.sv
@@ -624,7 +624,7 @@ module ftu_tb;
   function automatic void lookup_drive(bit in_reset);
     if (in_reset) begin
       lkp_ready = chance(50);
-      lkp_len_ready = chance(50);
+      lkp_len_ready = chance(50) && entry_stall_left == 0;
       release_ready = 1;
       return;
     end
@@ -2815,7 +2815,6 @@ module ftu_tb;
     row_t row;
     int group;
     int generation;
-    bit written_again;
     write_new_row(target, table_id, 0, (table_id == TABLE_CONFIG) ? random_range(2, 9) : -1, group, row);
     wait_axi_idle();
     generation = scoreboard.generation[target];
@@ -2840,23 +2839,12 @@ module ftu_tb;
     read_word(COMMITS_ADDRESS);
     wait_axi_idle();
 
-    // Release 1.0 writes the copy of the limits a cycle before the configuration SRAMs, and both resets
-    // between the two leave them apart. Its row is therefore written again before lists check it.
-    written_again = kind == 2 && table_id == TABLE_CONFIG;
-    if (written_again) begin
-      scoreboard.commit_lost();
-      write_row(table_id, target, group, row);
-      wait_axi_idle();
-    end
-
     for (int k = 0; k < 4; k++)
       add_list(target, random_range(4, 12), k == 3);
     add_list(0, random_range(1, 12), 1);
     quiet(30);
     scoreboard.commit_settle();
-    if (written_again)
-      rows_written_again++;
-    else if (scoreboard.generation[target] > generation)
+    if (scoreboard.generation[target] > generation)
       rows_kept_new++;
     else if (row_known(target, table_id, group))
       rows_kept_old++;
@@ -2896,6 +2884,60 @@ module ftu_tb;
           commit_with_reset(targets[t], tables[t], kind, offset);
     $display("commits with resets from the committing write to the B response: %0d kept the new row, %0d the old row, %0d written again",
              rows_kept_new, rows_kept_old, rows_written_again);
+
+    for (int axi_first = 0; axi_first < 2; axi_first++)
+      reset_with_earlier_entry(20, axi_first);
+    $display("commit case both resets while an earlier entry waits behind a full length queue: reached %0d times",
+             earlier_resets_reached);
+  endtask
+
+  // A configuration commit is taken while the entry of a list started before it waits for a place in the
+  // full length queue, so the commit waits too, and both resets end it with the row written. Every list
+  // behind the resets must then take its length entry from the new row, like its indices.
+  int earlier_resets_reached = 0;
+
+  task automatic reset_with_earlier_entry(int feature, bit axi_first);
+    row_t row;
+    int first;
+    int generation;
+    row = random_config(2, (config_max_length(scoreboard.config_row[feature]) == 16'd5) ? 9 : 5, 32'd1000);
+    stage_row(TABLE_CONFIG, feature, 0, row);
+    generation = scoreboard.generation[feature];
+
+    // fill the length queue, then start a list
+    entry_stall_left = 4000;
+    for (int k = 0; k < 520; k++)
+      add_list(feature, 0, k == 519);
+    first = lists_added;
+    add_list(feature, 6, 1);
+    while (!scoreboard.lists[first].descriptor_accepted)
+      @(posedge clk);
+    wait_cycles(20);
+    write_word(row_address(TABLE_CONFIG, feature, 0, 7), row[32*7 +: 32], 4'hf);
+    while (!commit_outstanding)
+      @(posedge clk);
+    wait_cycles(40);
+    if (!commit_outstanding || response_seen)
+      error("B response of a configuration commit while the entry of a list started before it is held");
+
+    // entries stay held until the core reset has dropped them
+    if (!axi_first)
+      core_reset_left = CORE_RESET_CYCLES;
+    axi_reset();
+    if (axi_first)
+      core_reset_left = CORE_RESET_CYCLES;
+    while (core_reset_left > 0 || core_reset_now)
+      @(posedge clk);
+    entry_stall_left = 0;
+    wait_axi_idle();
+
+    for (int k = 0; k < 4; k++)
+      add_list(feature, 12, k == 3);
+    add_list(0, random_range(1, 12), 1);
+    quiet(30);
+    scoreboard.commit_settle();
+    if (scoreboard.generation[feature] > generation)
+      earlier_resets_reached++;
   endtask
 
   // A group row keeps its boundaries between the two separators that select it, so that the feature's
