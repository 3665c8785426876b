module ftu_table_loader
  import ftu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         commit_request,
  input  logic [1:0]   commit_table,
  input  logic [5:0]   commit_feature,
  input  logic [2:0]   commit_group,
  input  logic [255:0] staging,
  output logic         commit_done,
  output logic         commit_busy,

  output logic         commit_hold,
  input  logic         commit_boundary,
  input  logic         drained,

  output logic         tbl_write,
  output logic [1:0]   tbl_table,
  output logic [5:0]   tbl_feature,
  output logic [2:0]   tbl_group,
  output logic [255:0] tbl_data,

  output logic         limits_write,
  output logic [5:0]   limits_feature,
  output logic [15:0]  limits_max_length,
  output logic         limits_enabled
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    LOAD,
    SETUP,
    WRITE,
    SETTLE,
    DONE
  } state_t;

  state_t state;
  logic   settle_count;
  logic   capture;

  assign capture = state == DRAIN && commit_request && commit_boundary && drained;

  // A request withdrawn by an AXI reset before it is taken is dropped. Once taken
  // the row is held here, so the write completes whatever the AXI side does.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      settle_count <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (commit_request) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (capture) begin
            state <= LOAD;
          end else if (!commit_request) begin
            state <= IDLE;
          end
        end
        LOAD: begin
          state <= SETUP;
        end
        SETUP: begin
          state <= WRITE;
        end
        WRITE: begin
          state <= SETTLE;
          settle_count <= 1'b0;
        end
        SETTLE: begin
          settle_count <= 1'b1;
          if (settle_count) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (!commit_request) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign commit_hold = state != IDLE && state != DONE;
  assign commit_done = state == DONE;
  assign commit_busy = state != IDLE;

  // row and write strobe
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_write <= 1'b0;
      limits_write <= 1'b0;
    end else begin
      tbl_write <= state == SETUP;
      limits_write <= state == LOAD && tbl_table == TABLE_CONFIG;
    end
  end

  // The row is copied on the edge that takes the commit, before an AXI reset
  // on that same edge can clear the staging register. tbl_data is then held
  // until the next commit, so its paths to the lane SRAMs are timed over two
  // cycles.
  always_ff @(posedge clk) begin
    if (capture) begin
      tbl_table <= commit_table;
      tbl_feature <= commit_feature;
      tbl_group <= commit_group;
      tbl_data <= staging;
      limits_feature <= commit_feature;
      limits_max_length <= staging[CFG_MAX_LENGTH_LSB +: 16];
      limits_enabled <= staging[CFG_TABLE_SIZE_LSB +: 32] != '0;
    end
  end

endmodule
