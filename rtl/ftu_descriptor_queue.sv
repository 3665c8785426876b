module ftu_descriptor_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ready_block,

  input  logic        dma_len_valid,
  input  logic [15:0] dma_len_length,
  input  logic [5:0]  dma_len_feature,
  input  logic        dma_len_last,
  output logic        dma_len_ready,

  input  logic [1:0]  pop,
  output logic        first_valid,
  output logic [15:0] first_length,
  output logic [5:0]  first_feature,
  output logic        first_last,
  output logic        second_valid,
  output logic [15:0] second_length,
  output logic [5:0]  second_feature,
  output logic        second_last
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [15:0] length;
    logic [5:0]  feature;
    logic        last;
  } descriptor_t;

  // Entries shift toward entry 0, so the two heads that the list tracker
  // reads come straight from flops.
  descriptor_t entry [DEPTH];
  descriptor_t incoming;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_kept;
  logic [COUNT_WIDTH-1:0] count_next;
  logic push;

  assign incoming.length = dma_len_length;
  assign incoming.feature = dma_len_feature;
  assign incoming.last = dma_len_last;

  assign push = dma_len_valid && dma_len_ready;
  assign count_kept = count - COUNT_WIDTH'(pop);
  assign count_next = count_kept + COUNT_WIDTH'(push);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_block) begin
      dma_len_ready <= 1'b0;
    end else begin
      dma_len_ready <= count_next < COUNT_WIDTH'(DEPTH);
    end
  end

  // The incoming descriptor is written into the first free entry whether it
  // is valid or not, so dma_len_valid only reaches the count. Each entry picks
  // its candidate by the count first and by the late pop last.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop == 2'd0) begin
        if (COUNT_WIDTH'(i) == count) begin
          entry[i] <= incoming;
        end
      end else if (pop == 2'd1) begin
        if (COUNT_WIDTH'(i + 1) == count || i + 1 >= DEPTH) begin
          entry[i] <= incoming;
        end else begin
          entry[i] <= entry[i+1];
        end
      end else begin
        if (COUNT_WIDTH'(i + 2) == count || i + 2 >= DEPTH) begin
          entry[i] <= incoming;
        end else begin
          entry[i] <= entry[i+2];
        end
      end
    end
  end

  assign first_valid = count != '0;
  assign first_length = entry[0].length;
  assign first_feature = entry[0].feature;
  assign first_last = entry[0].last;
  assign second_valid = count > COUNT_WIDTH'(1);
  assign second_length = entry[1].length;
  assign second_feature = entry[1].feature;
  assign second_last = entry[1].last;

  // no overflow, no pop beyond the entries held
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && count == COUNT_WIDTH'(DEPTH)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) COUNT_WIDTH'(pop) <= count);

endmodule
