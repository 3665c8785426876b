module ftu_prefetch_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic [1:0]       pop,
  output logic             room_next,

  output logic             first_valid,
  output logic [WIDTH-1:0] first_data,
  output logic             second_valid,
  output logic [WIDTH-1:0] second_data
);

  localparam int BODY = DEPTH - 2;
  localparam int POINTER_WIDTH = $clog2(BODY);

  // The two oldest entries sit in head registers and the rest in a body
  // addressed by pointers. The pushed word reaches only the heads and the
  // body entry at the write pointer, and pop only the heads, the pointers and
  // the count, so neither fans out over the whole queue.
  logic [WIDTH-1:0]         body [BODY];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;

  // count decodes, from the register
  logic held_one;
  logic held_two;
  logic held_three;
  logic held_four;
  logic full;
  logic almost_full;

  assign held_one = count != '0;
  assign held_two = count >= COUNT_WIDTH'(2);
  assign held_three = count >= COUNT_WIDTH'(3);
  assign held_four = count >= COUNT_WIDTH'(4);
  assign full = count == COUNT_WIDTH'(DEPTH);
  assign almost_full = count == COUNT_WIDTH'(DEPTH - 1);

  // pointer steps, wrapping at the body size
  logic [POINTER_WIDTH-1:0] read_pointer_one;
  logic [POINTER_WIDTH-1:0] read_pointer_two;
  logic [POINTER_WIDTH-1:0] write_pointer_one;

  assign read_pointer_one = read_pointer == POINTER_WIDTH'(BODY - 1) ? '0 : read_pointer + 1'b1;
  assign read_pointer_two = read_pointer_one == POINTER_WIDTH'(BODY - 1) ? '0 : read_pointer_one + 1'b1;
  assign write_pointer_one = write_pointer == POINTER_WIDTH'(BODY - 1) ? '0 : write_pointer + 1'b1;

  // The next counts are formed from the register, and push and pop, which
  // come late, only choose among them.
  logic                   pop_one;
  logic                   pop_two;
  logic [COUNT_WIDTH-1:0] count_plus_one;
  logic [COUNT_WIDTH-1:0] count_minus_one;
  logic [COUNT_WIDTH-1:0] count_minus_two;
  logic [COUNT_WIDTH-1:0] count_next;

  assign pop_one = pop == 2'd1;
  assign pop_two = pop[1];
  assign count_plus_one = count + 1'b1;
  assign count_minus_one = count - 1'b1;
  assign count_minus_two = count - COUNT_WIDTH'(2);

  always_comb begin
    if (pop_two) begin
      count_next = push ? count_minus_one : count_minus_two;
    end else if (pop_one) begin
      count_next = push ? count : count_minus_one;
    end else begin
      count_next = push ? count_plus_one : count;
    end
  end

  always_comb begin
    if (pop_two) begin
      room_next = 1'b1;
    end else if (pop_one) begin
      room_next = !(push && full);
    end else begin
      room_next = push ? !(full || almost_full) : !full;
    end
  end

  // heads: the entries at positions pop and pop + 1
  logic [WIDTH-1:0] body_first;
  logic [WIDTH-1:0] body_second;
  logic [WIDTH-1:0] first_next;
  logic [WIDTH-1:0] second_next;

  assign body_first = body[read_pointer];
  assign body_second = body[read_pointer_one];

  always_comb begin
    if (pop_two) begin
      first_next = held_three ? body_first : push_data;
      second_next = held_four ? body_second : push_data;
    end else if (pop_one) begin
      first_next = held_two ? second_data : push_data;
      second_next = held_three ? body_first : push_data;
    end else begin
      first_next = held_one ? first_data : push_data;
      second_next = held_two ? second_data : push_data;
    end
  end

  always_ff @(posedge clk) begin
    first_data <= first_next;
    second_data <= second_next;
  end

  // body pointers
  logic into_body;
  logic [1:0] body_taken;

  always_comb begin
    if (pop_two) begin
      into_body = push && held_four;
      body_taken = 2'(held_three) + 2'(held_four);
    end else if (pop_one) begin
      into_body = push && held_three;
      body_taken = 2'(held_three);
    end else begin
      into_body = push && held_two;
      body_taken = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= count_next;
      if (into_body) begin
        write_pointer <= write_pointer_one;
      end
      case (body_taken)
        2'd0: read_pointer <= read_pointer;
        2'd1: read_pointer <= read_pointer_one;
        default: read_pointer <= read_pointer_two;
      endcase
    end
  end

  // The word at the write pointer is written whether it is pushed or not,
  // so push only reaches the pointer. That entry is free unless the queue is
  // full.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BODY; i++) begin
      if (!full && write_pointer == POINTER_WIDTH'(i)) begin
        body[i] <= push_data;
      end
    end
  end

  assign first_valid = held_one;
  assign second_valid = held_two;

  // no overflow, no pop beyond the entries held
  overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && full));
  underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) COUNT_WIDTH'(pop) <= count);

endmodule
