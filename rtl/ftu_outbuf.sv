module ftu_outbuf #(
  parameter int ISSUE_TO_PACKER = 16,
  parameter int PAUSE_DELAY = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [3:0]   beat_count,

  output logic [511:0] lkp_data,
  output logic [3:0]   lkp_count,
  output logic         lkp_valid,
  input  logic         lkp_ready,

  output logic         beat_sent,
  output logic         issue_pause
);

  localparam int WORD_BITS = 260;
  localparam int DEPTH = 256;
  localparam int PACKER_STAGES = 3;

  // REFILL_CYCLES runs from issue_pause falling to the first new beat in the
  // input register. Beats issued before a pause can arrive for a few cycles
  // longer than that, because a partial beat flushed by age leaves the packer
  // up to three cycles after its last elements merge.
  localparam int REFILL_CYCLES = PAUSE_DELAY + ISSUE_TO_PACKER + PACKER_STAGES + 1;
  localparam int SETTLE_CYCLES = REFILL_CYCLES + 4;
  localparam int WAIT_BITS = $clog2(SETTLE_CYCLES + 1);

  // buffer state
  logic [8:0]           sram_count;
  logic                 sram_empty;
  logic [7:0]           write_pointer;
  logic [7:0]           read_pointer;
  logic [7:0]           write_pointer_step;
  logic [7:0]           read_pointer_step;
  logic                 last_held;
  logic                 read_pending;
  logic                 head_two;
  logic                 head_full;
  logic                 bypass;
  logic                 write_go;
  logic                 read_go;
  logic                 sram_busy_next;

  // Input register. Beat credits keep a place in the SRAMs for every beat
  // that arrives, so the packer is never held.
  logic                 in_valid;
  logic [255:0]         in_data;
  logic [3:0]           in_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= beat_data;
    in_count <= beat_count;
  end

  assign last_held = sram_count == 9'd1;
  assign write_pointer_step = write_pointer + 8'd1;
  assign read_pointer_step = read_pointer + 8'd1;

  // Beats enter the flops only while nothing older is in the SRAM or on its
  // read port, so order is kept. A write always wins the single SRAM port.
  assign bypass = in_valid && sram_empty && !read_pending && !head_full;
  assign write_go = in_valid && (!sram_empty || read_pending || head_full);
  assign read_go = !write_go && !sram_empty && !head_full && !(read_pending && head_two);
  assign sram_busy_next = write_go || !(sram_empty || (last_held && read_go));

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_count <= '0;
      sram_empty <= 1'b1;
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_go;
      if (write_go) begin
        sram_count <= sram_count + 9'd1;
        sram_empty <= 1'b0;
        write_pointer <= write_pointer_step;
      end
      if (read_go) begin
        sram_count <= sram_count - 9'd1;
        sram_empty <= last_held;
        read_pointer <= read_pointer_step;
      end
    end
  end

  // four SRAMs side by side, two 64-bit slots each
  logic [7:0]           sram_address;
  logic [127:0]         sram_write_data [4];
  logic [127:0]         sram_read_data [4];

  assign sram_address = write_go ? write_pointer : read_pointer;

  // the count rides in the spare upper half of slot 0
  assign sram_write_data[0] = {32'b0, in_data[63:32], 28'b0, in_count, in_data[31:0]};
  assign sram_write_data[1] = {32'b0, in_data[127:96], 32'b0, in_data[95:64]};
  assign sram_write_data[2] = {32'b0, in_data[191:160], 32'b0, in_data[159:128]};
  assign sram_write_data[3] = {32'b0, in_data[255:224], 32'b0, in_data[223:192]};

  for (genvar bank = 0; bank < 4; bank++) begin : g_sram
    ftu_sram_256x128 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (write_go || read_go),
      .we        (write_go),
      .addr      (sram_address),
      .wdata     (sram_write_data[bank]),
      .rdata     (sram_read_data[bank])
    );
  end

  // flop head and tail
  logic [WORD_BITS-1:0] in_word;
  logic [WORD_BITS-1:0] sram_word;
  logic [WORD_BITS-1:0] head_word;

  assign in_word = {in_count, in_data};
  assign sram_word = {sram_read_data[0][35:32],
                      sram_read_data[3][95:64], sram_read_data[3][31:0],
                      sram_read_data[2][95:64], sram_read_data[2][31:0],
                      sram_read_data[1][95:64], sram_read_data[1][31:0],
                      sram_read_data[0][95:64], sram_read_data[0][31:0]};

  ftu_head_fifo #(
    .WIDTH (WORD_BITS)
  ) u_head (
    .clk       (clk),
    .rst       (rst),
    .push      (bypass || read_pending),
    .push_data (read_pending ? sram_word : in_word),
    .out_valid (lkp_valid),
    .out_data  (head_word),
    .out_ready (lkp_ready),
    .two_held  (head_two),
    .full      (head_full)
  );

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    assign lkp_data[64*slot +: 32] = head_word[32*slot +: 32];
    assign lkp_data[64*slot+32 +: 32] = 32'b0;
  end
  assign lkp_count = head_word[259:256];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_sent <= 1'b0;
    end else begin
      beat_sent <= lkp_valid && lkp_ready;
    end
  end

  // issue pause
  typedef enum logic [1:0] {
    PASS,
    DRAIN,
    RESTART
  } pause_state_t;

  pause_state_t         pause_state;
  pause_state_t         pause_state_next;
  logic [WAIT_BITS-1:0] wait_count;
  logic [WAIT_BITS-1:0] wait_count_next;
  logic [WAIT_BITS-1:0] wait_count_down;
  logic [9:0]           drain_load;
  logic                 drain_ready;

  // Reads only get the cycles without writes, so each beat still expected
  // from before the pause counts twice against the refill time. The sum is
  // formed before this cycle's access, and the access picks the compare.
  assign wait_count_down = wait_count == '0 ? '0 : wait_count - 1'b1;
  assign drain_load = 10'(sram_count) + 10'({wait_count_down, 1'b0});

  always_comb begin
    if (write_go) begin
      drain_ready = drain_load < 10'(REFILL_CYCLES - 1);
    end else if (read_go) begin
      drain_ready = drain_load < 10'(REFILL_CYCLES + 1);
    end else begin
      drain_ready = drain_load < 10'(REFILL_CYCLES);
    end
  end

  // A low lkp_ready always returns to PASS, which lets the stall go on while
  // credits last. The step for a high lkp_ready is formed without it, so the
  // port only makes the last choice.
  pause_state_t         ready_state;
  logic [WAIT_BITS-1:0] ready_wait;

  always_comb begin
    ready_state = pause_state;
    ready_wait = wait_count_down;
    case (pause_state)
      PASS: begin
        if (sram_busy_next) begin
          ready_state = DRAIN;
          ready_wait = WAIT_BITS'(SETTLE_CYCLES);
        end
      end
      DRAIN: begin
        if (drain_ready) begin
          ready_state = RESTART;
          ready_wait = WAIT_BITS'(REFILL_CYCLES);
        end
      end
      default: begin
        if (!sram_busy_next) begin
          ready_state = PASS;
        end else if (wait_count == '0) begin
          ready_state = DRAIN;
          ready_wait = WAIT_BITS'(SETTLE_CYCLES);
        end
      end
    endcase
  end

  assign pause_state_next = lkp_ready ? ready_state : PASS;
  assign wait_count_next = lkp_ready ? ready_wait : wait_count_down;

  always_ff @(posedge clk) begin
    if (rst) begin
      pause_state <= PASS;
      wait_count <= '0;
      issue_pause <= 1'b0;
    end else begin
      pause_state <= pause_state_next;
      wait_count <= wait_count_next;
      issue_pause <= pause_state_next == DRAIN;
    end
  end

  sram_overflow: assert property (@(posedge clk) disable iff (rst) sram_count <= 9'(DEPTH));
  beat_lost: assert property (@(posedge clk) disable iff (rst) !in_valid || bypass || write_go);
  read_empty: assert property (@(posedge clk) disable iff (rst) !(read_go && sram_empty));

endmodule
