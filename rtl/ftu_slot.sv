module ftu_slot #(
  parameter int SLOT = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [63:0] dma_element,
  input  logic        buffer_open,
  input  logic        write_pointer,
  input  logic        read_pointer,

  input  logic        issue_lane,
  input  logic        issue_in_open,
  input  logic        issue_in_first,
  input  logic [3:0]  issue_bound_open,
  input  logic [3:0]  issue_bound_first,
  input  logic [15:0] issue_position,
  input  logic [11:0] issue_position_high_next,
  input  logic [5:0]  issue_feature_open,
  input  logic [5:0]  issue_feature_first,
  input  logic [5:0]  issue_feature_second,

  output logic        lane_valid,
  output logic [63:0] lane_data,
  output logic [5:0]  lane_feature,
  output logic [15:0] lane_position
);

  localparam logic [3:0] INDEX = 4'(SLOT);

  // beat buffer and decision stage
  logic [63:0] element [2];
  logic [63:0] decided_element;

  always_ff @(posedge clk) begin
    if (buffer_open) begin
      element[write_pointer] <= dma_element;
    end
    decided_element <= element[read_pointer];
  end

  // tag by list: open list, first new list, second new list
  logic [15:0] open_position;
  logic [4:0]  open_position_low;
  logic [15:0] first_position;
  logic [15:0] second_position;

  // The upper bits come incremented from the decision register, so the add
  // here is four bits wide.
  assign open_position_low = 5'(issue_position[3:0]) + 5'(INDEX);
  assign open_position = {open_position_low[4] ? issue_position_high_next : issue_position[15:4], open_position_low[3:0]};
  assign first_position = 16'(INDEX - issue_bound_open);
  assign second_position = 16'(INDEX - issue_bound_first);

  // issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= issue_lane;
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= decided_element;
    if (issue_in_open) begin
      lane_feature <= issue_feature_open;
      lane_position <= open_position;
    end else if (issue_in_first) begin
      lane_feature <= issue_feature_first;
      lane_position <= first_position;
    end else begin
      lane_feature <= issue_feature_second;
      lane_position <= second_position;
    end
  end

endmodule
