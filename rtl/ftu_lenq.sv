module ftu_lenq (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic [1:0]   ent_valid,
  input  logic [109:0] ent_data,

  output logic [15:0]  lkp_len_length,
  output logic [31:0]  lkp_len_offset,
  output logic [5:0]   lkp_len_feature,
  output logic         lkp_len_last,
  output logic         lkp_len_valid,
  input  logic         lkp_len_ready,

  output logic         entry_sent
);

  localparam int ENTRY_BITS = 55;
  localparam int DEPTH = 512;

  // input registers
  logic [1:0]            in_valid;
  logic [ENTRY_BITS-1:0] in_entry [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
    end else begin
      in_valid <= ent_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_entry[0] <= ent_data[ENTRY_BITS-1:0];
    in_entry[1] <= ent_data[2*ENTRY_BITS-1:ENTRY_BITS];
  end

  // Entries alternate between the even and odd bank by sequence number, so
  // the two entries of a cycle always land in different banks.
  logic [9:0]            write_sequence;
  logic [9:0]            read_sequence;
  logic [9:0]            stored;
  logic                  filled;
  logic [7:0]            second_address;
  logic [1:0]            bank_write;
  logic [7:0]            bank_address [2];
  logic [63:0]           bank_write_data [2];
  logic [63:0]           bank_read_data [2];
  logic                  read_bank;
  logic                  read_go;
  logic                  read_pending;
  logic                  read_pending_bank;
  logic                  head_two;
  logic                  head_full;
  logic [1:0]            written;

  assign second_address = write_sequence[8:1] + {7'b0, write_sequence[0]};
  assign read_bank = read_sequence[0];
  assign written = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};
  assign stored = write_sequence - read_sequence;
  assign filled = write_sequence != read_sequence;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_sequence[0] == 1'(bank)) begin
        bank_write[bank] = in_valid[0];
        bank_write_data[bank] = {9'b0, in_entry[0]};
        bank_address[bank] = bank_write[bank] ? write_sequence[8:1] : read_sequence[8:1];
      end else begin
        bank_write[bank] = in_valid[1];
        bank_write_data[bank] = {9'b0, in_entry[1]};
        bank_address[bank] = bank_write[bank] ? second_address : read_sequence[8:1];
      end
    end
  end

  // writes first, reads from a bank not written this cycle
  assign read_go = filled && !bank_write[read_bank] && !head_full && !(read_pending && head_two);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_sequence <= '0;
      read_sequence <= '0;
      read_pending <= 1'b0;
    end else begin
      write_sequence <= write_sequence + {8'b0, written};
      read_pending <= read_go;
      if (read_go) begin
        read_sequence <= read_sequence + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_pending_bank <= read_bank;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    ftu_sram_256x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (bank_write[bank] || (read_go && read_bank == 1'(bank))),
      .we        (bank_write[bank]),
      .addr      (bank_address[bank]),
      .wdata     (bank_write_data[bank]),
      .rdata     (bank_read_data[bank])
    );
  end

  // output entries
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] read_entry;

  assign read_entry = read_pending_bank ? bank_read_data[1][ENTRY_BITS-1:0] : bank_read_data[0][ENTRY_BITS-1:0];

  ftu_head_fifo #(
    .WIDTH (ENTRY_BITS)
  ) u_head (
    .clk       (clk),
    .rst       (rst),
    .push      (read_pending),
    .push_data (read_entry),
    .out_valid (lkp_len_valid),
    .out_data  (head_entry),
    .out_ready (lkp_len_ready),
    .two_held  (head_two),
    .full      (head_full)
  );

  assign lkp_len_feature = head_entry[5:0];
  assign lkp_len_length = head_entry[21:6];
  assign lkp_len_offset = head_entry[53:22];
  assign lkp_len_last = head_entry[54];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_sent <= 1'b0;
    end else begin
      entry_sent <= lkp_len_valid && lkp_len_ready;
    end
  end

  queue_overflow: assert property (@(posedge clk) disable iff (rst) stored <= 10'(DEPTH));
  entry_order: assert property (@(posedge clk) disable iff (rst) !in_valid[1] || in_valid[0]);

endmodule
