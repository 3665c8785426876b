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

  // The two oldest entries sit in head registers and the rest in a body read
  // at a pointer. The pushed word reaches only the heads and one body entry,
  // and pop only the heads, the read pointer and the count, so neither fans
  // out over the whole queue.
  logic [WIDTH-1:0]         body [BODY];
  logic [POINTER_WIDTH-1:0] read_pointer;

  // The count register leaves out the last cycle's push, which waits in its
  // own flop, so push reaches no adder in the cycle in which it comes.
  logic [COUNT_WIDTH-1:0] count_before;
  logic                   pushed;
  logic [COUNT_WIDTH-1:0] count;

  assign count = count_before + COUNT_WIDTH'(pushed);

  // count decodes
  logic held_one;
  logic held_two;
  logic held_three;
  logic held_four;
  logic full;
  logic below_last;
  logic at_last;

  assign held_one = count != '0;
  assign held_two = count >= COUNT_WIDTH'(2);
  assign held_three = count >= COUNT_WIDTH'(3);
  assign held_four = count >= COUNT_WIDTH'(4);
  assign full = count == COUNT_WIDTH'(DEPTH);
  assign below_last = count < COUNT_WIDTH'(DEPTH - 1);
  assign at_last = count == COUNT_WIDTH'(DEPTH - 1);

  // After any pop there is room, and without one the push must not fill the
  // last place.
  logic pop_one;
  logic pop_two;

  assign pop_one = pop == 2'd1;
  assign pop_two = pop[1];
  assign room_next = pop != 2'd0 || below_last || (at_last && !push);

  // count less the pops
  logic [COUNT_WIDTH-1:0] count_minus_one;
  logic [COUNT_WIDTH-1:0] count_minus_two;

  assign count_minus_one = count - COUNT_WIDTH'(1);
  assign count_minus_two = count - COUNT_WIDTH'(2);

  // Heads, the entries at positions pop and pop + 1. The pushed word lands in
  // one of them when the entries left after the pop do not fill both, and a
  // head that takes it takes it whether it is pushed or not.
  logic [WIDTH-1:0] body_first;
  logic [WIDTH-1:0] body_second;
  logic [WIDTH-1:0] kept_first;
  logic [WIDTH-1:0] kept_second;
  logic             first_takes_push;
  logic             second_takes_push;

  always_comb begin
    if (pop_two) begin
      kept_first = body_first;
      kept_second = body_second;
      first_takes_push = !held_three;
      second_takes_push = !held_four;
    end else if (pop_one) begin
      kept_first = second_data;
      kept_second = body_first;
      first_takes_push = !held_two;
      second_takes_push = !held_three;
    end else begin
      kept_first = first_data;
      kept_second = second_data;
      first_takes_push = !held_one;
      second_takes_push = !held_two;
    end
  end

  always_ff @(posedge clk) begin
    first_data <= first_takes_push ? push_data : kept_first;
    second_data <= second_takes_push ? push_data : kept_second;
  end

  // body read
  logic [POINTER_WIDTH-1:0] read_pointer_one;
  logic [POINTER_WIDTH-1:0] read_pointer_two;
  logic [1:0]               body_taken;

  assign read_pointer_one = read_pointer == POINTER_WIDTH'(BODY - 1) ? '0 : read_pointer + 1'b1;
  assign read_pointer_two = read_pointer_one == POINTER_WIDTH'(BODY - 1) ? '0 : read_pointer_one + 1'b1;
  // The pointers never pass the body, but a read by index would leave those
  // codes unknown, and the equivalence check of the netlist then fails. Every
  // code reads a defined entry here.
  always_comb begin
    body_first = body[0];
    body_second = body[0];
    for (int i = 1; i < BODY; i++) begin
      if (read_pointer == POINTER_WIDTH'(i)) begin
        body_first = body[i];
      end
      if (read_pointer_one == POINTER_WIDTH'(i)) begin
        body_second = body[i];
      end
    end
  end
  assign body_taken = pop_two ? 2'(held_three) + 2'(held_four) : 2'(pop_one && held_three);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_before <= '0;
      pushed <= 1'b0;
      read_pointer <= '0;
    end else begin
      if (pop_two) begin
        count_before <= count_minus_two;
      end else if (pop_one) begin
        count_before <= count_minus_one;
      end else begin
        count_before <= count;
      end
      pushed <= push;
      case (body_taken)
        2'd0: read_pointer <= read_pointer;
        2'd1: read_pointer <= read_pointer_one;
        default: read_pointer <= read_pointer_two;
      endcase
    end
  end

  // Body write. A word that goes to the body goes to the first free entry
  // after those held, whatever the pop, since every entry that the pop takes
  // from the body is replaced by one behind it. That entry is written in
  // every cycle but a full one, and holds nothing until the count covers it.
  logic [COUNT_WIDTH-1:0]   body_held;
  logic [POINTER_WIDTH:0]   write_sum;
  logic [POINTER_WIDTH-1:0] write_slot;

  assign body_held = held_two ? count_minus_two : '0;
  assign write_sum = (POINTER_WIDTH+1)'(read_pointer) + (POINTER_WIDTH+1)'(body_held);
  assign write_slot = write_sum >= (POINTER_WIDTH+1)'(BODY) ? POINTER_WIDTH'(write_sum - (POINTER_WIDTH+1)'(BODY))
                                                            : POINTER_WIDTH'(write_sum);

  always_ff @(posedge clk) begin
    for (int i = 0; i < BODY; i++) begin
      if (!full && write_slot == POINTER_WIDTH'(i)) begin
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
