module ftu_head_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             two_held,
  output logic             full
);

  logic [WIDTH-1:0] spare [2];
  logic [1:0]       spare_valid;
  logic             write_slot;
  logic             read_slot;
  logic             pop;
  logic             load;
  logic             take;

  // Every push is written into the spare entries, even one that goes
  // straight on to the output register, so out_ready only reaches the output
  // register and the pointers.
  assign pop = out_valid && out_ready;
  assign load = pop || !out_valid;
  assign take = load && (spare_valid[0] || push);

  // spare entries fill only behind a valid output register
  assign two_held = spare_valid[0];
  assign full = spare_valid[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= take;
      end
      if (push && !take) begin
        spare_valid <= {spare_valid[0], 1'b1};
      end else if (take && !push) begin
        spare_valid <= {1'b0, spare_valid[1]};
      end
      if (push) begin
        write_slot <= !write_slot;
      end
      if (take) begin
        read_slot <= !read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      spare[write_slot] <= push_data;
    end
  end

  // the output register loads only a real entry and starts from zero, so the
  // port's control fields are never unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= '0;
    end else if (take) begin
      out_data <= spare_valid[0] ? spare[read_slot] : push_data;
    end
  end

  overflow: assert property (@(posedge clk) disable iff (rst) !(push && full && !pop));
  spare_order: assert property (@(posedge clk) disable iff (rst) !spare_valid[0] || out_valid);

endmodule
