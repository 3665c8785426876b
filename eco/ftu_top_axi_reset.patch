diff --git a/rtl/ftu_axi_slave.sv b/rtl/ftu_axi_slave.sv
index 0ca80f3..35cd23d 100644
--- a/rtl/ftu_axi_slave.sv
+++ b/rtl/ftu_axi_slave.sv
@@ -3,6 +3,7 @@ module ftu_axi_slave
 (
   input  logic         clk,
   input  logic         rst,
+  input  logic         rst_pin,
 
   input  logic [15:0]  s_axi_awaddr,
   input  logic         s_axi_awvalid,
@@ -117,7 +118,6 @@ module ftu_axi_slave
     if (rst) begin
       write_pending <= 1'b0;
       commit_request <= 1'b0;
-      s_axi_bvalid <= 1'b0;
       write_error <= 1'b0;
       commit_counted <= 1'b0;
       commits_low <= '0;
@@ -136,13 +136,9 @@ module ftu_axi_slave
       end
 
       if (write_pending && !write_commits) begin
-        s_axi_bvalid <= 1'b1;
         write_error <= !write_to_table;
       end else if (commit_complete) begin
-        s_axi_bvalid <= 1'b1;
         write_error <= 1'b0;
-      end else if (s_axi_bready) begin
-        s_axi_bvalid <= 1'b0;
       end
 
       // The count follows a cycle after the response, before any read that
@@ -157,6 +153,20 @@ module ftu_axi_slave
     end
   end
 
+  // The response valids also clear from the reset pin itself, so that they
+  // are low from the first edge that samples the reset, as AXI requires.
+  always_ff @(posedge clk) begin
+    if (rst || rst_pin) begin
+      s_axi_bvalid <= 1'b0;
+    end else if (write_pending && !write_commits) begin
+      s_axi_bvalid <= 1'b1;
+    end else if (commit_complete) begin
+      s_axi_bvalid <= 1'b1;
+    end else if (s_axi_bready) begin
+      s_axi_bvalid <= 1'b0;
+    end
+  end
+
   // OKAY or SLVERR, so the low bit is always 0
   assign s_axi_bresp = {write_error, 1'b0};
 
@@ -202,11 +212,9 @@ module ftu_axi_slave
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      s_axi_rvalid <= 1'b0;
       read_error <= 1'b0;
       s_axi_rdata <= '0;
     end else if (read_pending) begin
-      s_axi_rvalid <= 1'b1;
       if (read_registers && read_word == ID_WORD) begin
         read_error <= 1'b0;
         s_axi_rdata <= ID_VALUE;
@@ -220,6 +228,14 @@ module ftu_axi_slave
         read_error <= 1'b1;
         s_axi_rdata <= '0;
       end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || rst_pin) begin
+      s_axi_rvalid <= 1'b0;
+    end else if (read_pending) begin
+      s_axi_rvalid <= 1'b1;
     end else if (s_axi_rready) begin
       s_axi_rvalid <= 1'b0;
     end
diff --git a/rtl/ftu_top.sv b/rtl/ftu_top.sv
index d8f753d..578c7db 100644
--- a/rtl/ftu_top.sv
+++ b/rtl/ftu_top.sv
@@ -798,6 +798,7 @@ module ftu_top
   ftu_axi_slave u_axi_slave (
     .clk            (axi_clk),
     .rst            (axi_reset),
+    .rst_pin        (!s_axi_aresetn),
     .s_axi_awaddr   (s_axi_awaddr),
     .s_axi_awvalid  (s_axi_awvalid),
     .s_axi_awready  (s_axi_awready),
diff --git a/tb/ftu_tb.sv b/tb/ftu_tb.sv
index 31fd8a1..8290111 100644
--- a/tb/ftu_tb.sv
+++ b/tb/ftu_tb.sv
@@ -209,6 +209,12 @@ module ftu_tb;
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
       error($sformatf("AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b", s_axi_awready,
                       s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
+
+    // The response valids are low from the first edge that samples the reset, one edge ahead of the readies,
+    // so that a response still waiting then is never sent.
+    if (axi_judged && axi_reset_now && !axi_reset_before && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
+      error($sformatf("AXI reset: bvalid %b rvalid %b after the first edge that samples s_axi_aresetn low",
+                      s_axi_bvalid, s_axi_rvalid));
     if (axi_judged && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
       error("unknown value on an AXI handshake output");
   endfunction
@@ -1033,10 +1039,10 @@ module ftu_tb;
       error("s_axi_rvalid with no read accepted");
 
     // responses stay until taken
-    if (response_waiting && !axi_reset_before &&
+    if (response_waiting && !axi_reset_now && !axi_reset_before &&
         (s_axi_bvalid !== 1'b1 || s_axi_bresp !== response_seen_value))
       error("B channel changed while a response was offered and not taken");
-    if (read_data_waiting && !axi_reset_before &&
+    if (read_data_waiting && !axi_reset_now && !axi_reset_before &&
         (s_axi_rvalid !== 1'b1 || s_axi_rdata !== read_data_seen || s_axi_rresp !== read_response_seen))
       error("R channel changed while a response was offered and not taken");
   endfunction
@@ -2794,6 +2800,9 @@ module ftu_tb;
 
     // then resets in every cycle of a commit's hand-off
     test_commit_resets();
+
+    // an AXI reset while a B and an R response wait
+    test_held_responses();
   endtask
 
   // resets placed in every cycle of the hand-off of a commit to the core
@@ -2940,6 +2949,85 @@ module ftu_tb;
       earlier_resets_reached++;
   endtask
 
+  // Counting axi_clk edges from the one that accepts a write to ID, which answers SLVERR, a read of ID is
+  // accepted on edge 1 and s_axi_aresetn falls after edge 3, while both readies are low. Neither response may
+  // be sent, also with both readies high from edge 5, and a read queued in the reset goes out in the first
+  // cycle after it.
+  int held_rounds = 0;
+
+  task automatic next_axi_edge();
+    longint last;
+    last = axi_previous_edge;
+    while (axi_previous_edge == last)
+      @(posedge clk);
+  endtask
+
+  task automatic held_responses_reset(bit ready_in_reset);
+    int ready_pct;
+    bit held;
+    longint writes_before;
+    longint reads_before;
+
+    wait_axi_idle();
+    wait_cycles(20);
+    ready_pct = response_ready_pct;
+    response_ready_pct = 0;
+    write_address_delay = 0;
+    write_data_delay = 0;
+    read_address_delay = 0;
+
+    // write on edge 0, read on edge 1
+    write_word(ID_ADDRESS, 32'(random64()), 4'hf);
+    next_axi_edge();
+    read_word(ID_ADDRESS);
+    next_axi_edge();
+    next_axi_edge();
+    held = writes.size() == 1 && writes[0].accepted && read_address_next == 0;
+    next_axi_edge();
+    held &= s_axi_bvalid === 1'b1 && s_axi_bresp === SLVERR && read_address_next == 1;
+    next_axi_edge();
+    held &= s_axi_rvalid === 1'b1;
+    axi_reset_left = AXI_RESET_CYCLES;
+
+    // both still waiting on edge 3, as the reset is driven
+    next_axi_edge();
+    held &= s_axi_bvalid === 1'b1 && s_axi_bresp === SLVERR && s_axi_rvalid === 1'b1 &&
+            s_axi_rdata === ID_VALUE && s_axi_rresp === OKAY && !s_axi_aresetn;
+    if (!held)
+      error($sformatf("bench: responses not held when the AXI reset starts (bvalid %b rvalid %b)", s_axi_bvalid,
+                      s_axi_rvalid));
+    writes_before = writes_done;
+    reads_before = reads_done;
+    if (ready_in_reset)
+      response_ready_pct = 100;
+
+    while (!(axi_reset_now && axi_reset_before))
+      @(posedge clk);
+    read_word(ID_ADDRESS);
+    while (axi_reset_left > 0 || axi_reset_now || !s_axi_aresetn)
+      @(posedge clk);
+    if (writes_done != writes_before || reads_done != reads_before)
+      error($sformatf("AXI reset with responses held: %0d B and %0d R transfers in the reset",
+                      writes_done - writes_before, reads_done - reads_before));
+
+    // the port answers again
+    reads_before = reads_done;
+    response_ready_pct = ready_pct;
+    wait_axi_idle();
+    if (reads_done != reads_before + 1)
+      error("read of ID after the AXI reset with responses held did not complete");
+    held_rounds++;
+  endtask
+
+  task automatic test_held_responses();
+    cycle_limit = cycle + 4000;
+    axi_delay_max = 0;
+    for (int round = 0; round < 6; round++)
+      held_responses_reset(round % 2);
+    $display("AXI resets with a B and an R response held: %0d rounds, every second one with both readies high in the reset",
+             held_rounds);
+  endtask
+
   // A group row keeps its boundaries between the two separators that select it, so that the feature's
   // values reach them.
   function automatic row_t group_row_within(int feature, int group);
