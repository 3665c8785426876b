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
  logic [7:0]            second_address;
  logic [1:0]            bank_write;
  logic [7:0]            bank_address [2];
  logic [63:0]           bank_write_data [2];
  logic [63:0]           bank_read_data [2];
  logic [1:0]            written;

  assign second_address = write_sequence[8:1] + {7'b0, write_sequence[0]};
  assign written = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};

  // The next entry and the one after it sit in different banks. Each is read
  // when its bank is not written, in order, and only into free head places.
  logic                  first_bank;
  logic [7:0]            second_read_address;
  logic [2:0]            held;
  logic [2:0]            head_room;
  logic                  read_first;
  logic                  read_second;
  logic [1:0]            bank_read;
  logic [1:0]            read_pending;
  logic                  read_pending_bank;

  assign first_bank = read_sequence[0];
  assign second_read_address = read_sequence[8:1] + {7'b0, read_sequence[0]};
  assign head_room = 3'd4 - held - 3'(read_pending[0]) - 3'(read_pending[1]);
  assign read_first = stored != '0 && !bank_write[first_bank] && head_room != 3'd0;
  assign read_second = read_first && stored != 10'd1 && !bank_write[!first_bank] && head_room > 3'd1;

  // The counts after zero, one and two reads are formed from the registers,
  // and the reads, which are decided late, only choose among them.
  logic [9:0] stored_after [3];
  logic [9:0] read_sequence_after [3];

  for (genvar reads = 0; reads < 3; reads++) begin : g_after
    assign stored_after[reads] = stored + 10'(written) - 10'(reads);
    assign read_sequence_after[reads] = read_sequence + 10'(reads);
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read[bank] = first_bank == 1'(bank) ? read_first : read_second;
      if (write_sequence[0] == 1'(bank)) begin
        bank_write[bank] = in_valid[0];
        bank_write_data[bank] = {9'b0, in_entry[0]};
      end else begin
        bank_write[bank] = in_valid[1];
        bank_write_data[bank] = {9'b0, in_entry[1]};
      end
      if (bank_write[bank]) begin
        bank_address[bank] = write_sequence[0] == 1'(bank) ? write_sequence[8:1] : second_address;
      end else begin
        bank_address[bank] = first_bank == 1'(bank) ? read_sequence[8:1] : second_read_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_sequence <= '0;
      read_sequence <= '0;
      stored <= '0;
      read_pending <= '0;
    end else begin
      write_sequence <= write_sequence + {8'b0, written};
      if (read_second) begin
        read_sequence <= read_sequence_after[2];
        stored <= stored_after[2];
      end else if (read_first) begin
        read_sequence <= read_sequence_after[1];
        stored <= stored_after[1];
      end else begin
        read_sequence <= read_sequence_after[0];
        stored <= stored_after[0];
      end
      read_pending <= {read_second, read_first};
    end
  end

  always_ff @(posedge clk) begin
    read_pending_bank <= first_bank;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    ftu_sram_256x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (bank_write[bank] || bank_read[bank]),
      .we        (bank_write[bank]),
      .addr      (bank_address[bank]),
      .wdata     (bank_write_data[bank]),
      .rdata     (bank_read_data[bank])
    );
  end

  // output entries
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] read_entry [2];

  assign read_entry[0] = bank_read_data[read_pending_bank][ENTRY_BITS-1:0];
  assign read_entry[1] = bank_read_data[!read_pending_bank][ENTRY_BITS-1:0];

  ftu_entry_head #(
    .WIDTH (ENTRY_BITS)
  ) u_head (
    .clk         (clk),
    .rst         (rst),
    .push        (read_pending),
    .push_first  (read_entry[0]),
    .push_second (read_entry[1]),
    .out_valid   (lkp_len_valid),
    .out_data    (head_entry),
    .out_ready   (lkp_len_ready),
    .held        (held)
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
