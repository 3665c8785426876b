module ftu_entry_sequencer #(
  parameter int DESCRIPTOR_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ready_block,

  input  logic        dma_len_valid,
  input  logic [15:0] dma_len_length,
  output logic        dma_len_ready,
  output logic        descriptor_push,
  output logic        list_push,
  input  logic        descriptor_room,
  input  logic        list_room,

  input  logic        first_valid,
  input  logic [22:0] first_descriptor,
  input  logic        second_valid,
  input  logic [22:0] second_descriptor,
  output logic [1:0]  descriptor_pop,

  input  logic [1:0]  list_start,
  input  logic        entry_credit_ok,
  output logic [1:0]  entry_take,
  output logic        list_entered,
  output logic        lists_waiting,

  output logic [1:0]  entry_valid,
  output logic [22:0] entry_first,
  output logic [22:0] entry_second
);

  // descriptors in, {last, feature, length}
  assign descriptor_push = dma_len_valid && dma_len_ready;
  assign list_push = descriptor_push && dma_len_length != '0;

  // Only the pin's reset register clears dma_len_ready, as for dma_ready.
  // Each queue tells whether it holds fewer than its depth after this cycle.
  always_ff @(posedge clk) begin
    if (ready_block) begin
      dma_len_ready <= 1'b0;
    end else begin
      dma_len_ready <= descriptor_room && list_room;
    end
  end

  // Lists started and not yet taken. A start reaches the count from the
  // decision register, one cycle after the decision.
  logic [5:0] started;
  logic [5:0] started_now;
  logic       first_is_list;
  logic       second_is_list;
  logic       take_first;
  logic       take_second;
  logic [1:0] lists_taken;

  assign started_now = started + 6'(list_start[0]) + 6'(list_start[1]);
  assign first_is_list = first_descriptor[15:0] != '0;
  assign second_is_list = second_descriptor[15:0] != '0;

  // empty lists go at once, lists with elements once started
  assign take_first = entry_credit_ok && first_valid && (!first_is_list || started_now != '0);
  assign take_second = take_first && second_valid
                       && (!second_is_list || started_now > 6'(first_is_list));
  assign lists_taken = 2'(take_first && first_is_list) + 2'(take_second && second_is_list);
  assign descriptor_pop = 2'(take_first) + 2'(take_second);

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= '0;
      list_entered <= 1'b0;
    end else begin
      started <= started_now - 6'(lists_taken);
      list_entered <= lists_taken != 2'd0;
    end
  end

  assign lists_waiting = started != '0 || list_start != 2'b00;

  // sequencer register, to the entry builder in the south band
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
    end else begin
      entry_valid <= {take_second, take_first};
    end
  end

  always_ff @(posedge clk) begin
    entry_first <= first_descriptor;
    entry_second <= second_descriptor;
  end

  assign entry_take = 2'(entry_valid[0]) + 2'(entry_valid[1]);

  // every list taken was started first
  taken_started: assert property (@(posedge clk) disable iff (rst !== 1'b0) 6'(lists_taken) <= started_now);
  started_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) started <= 6'(DESCRIPTOR_DEPTH));

endmodule
