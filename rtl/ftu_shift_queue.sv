module ftu_shift_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic [1:0]             pop,
  output logic [COUNT_WIDTH-1:0] count_next,

  output logic                   first_valid,
  output logic [WIDTH-1:0]       first_data,
  output logic                   second_valid,
  output logic [WIDTH-1:0]       second_data
);

  // Entries shift toward entry 0, so the two heads come straight from flops.
  logic [WIDTH-1:0]       entry [DEPTH];
  logic [COUNT_WIDTH-1:0] count;

  assign count_next = count - COUNT_WIDTH'(pop) + COUNT_WIDTH'(push);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // The incoming word is written into the first free entry whether it is
  // pushed or not, so push only reaches the count. Each entry picks its
  // candidate by the count first and by the late pop last.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop == 2'd0) begin
        if (COUNT_WIDTH'(i) == count) begin
          entry[i] <= push_data;
        end
      end else if (pop == 2'd1) begin
        if (COUNT_WIDTH'(i + 1) == count || i + 1 >= DEPTH) begin
          entry[i] <= push_data;
        end else begin
          entry[i] <= entry[i+1];
        end
      end else begin
        if (COUNT_WIDTH'(i + 2) == count || i + 2 >= DEPTH) begin
          entry[i] <= push_data;
        end else begin
          entry[i] <= entry[i+2];
        end
      end
    end
  end

  assign first_valid = count != '0;
  assign first_data = entry[0];
  assign second_valid = count > COUNT_WIDTH'(1);
  assign second_data = entry[1];

  // no overflow, no pop beyond the entries held
  overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && count == COUNT_WIDTH'(DEPTH)));
  underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) COUNT_WIDTH'(pop) <= count);

endmodule
