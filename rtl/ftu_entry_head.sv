module ftu_entry_head #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [1:0]       push,
  input  logic [WIDTH-1:0] push_first,
  input  logic [WIDTH-1:0] push_second,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic [2:0]       held
);

  // Output register and three spare entries in a ring. Every push is written
  // into the ring, even one that goes straight on to the output register, so
  // out_ready only reaches the output register and the read side.
  logic [WIDTH-1:0] spare [3];
  logic [WIDTH-1:0] spare_out;
  logic [1:0]       spare_count;
  logic [1:0]       write_slot;
  logic [1:0]       second_slot;
  logic [1:0]       read_slot;
  logic [1:0]       read_next;
  logic [1:0]       push_count;
  logic             pop;
  logic             load;
  logic             take;

  assign pop = out_valid && out_ready;
  assign load = pop || !out_valid;
  assign take = load && (spare_count != 2'd0 || push[0]);
  assign push_count = 2'(push[0]) + 2'(push[1]);
  assign held = 3'(out_valid) + 3'(spare_count);

  // ring positions, modulo 3
  assign second_slot = write_slot == 2'd2 ? 2'd0 : write_slot + 2'd1;
  assign read_next = read_slot == 2'd2 ? 2'd0 : read_slot + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_count <= '0;
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      if (load) begin
        out_valid <= take;
      end
      spare_count <= spare_count + push_count - 2'(take);
      if (push[1]) begin
        write_slot <= second_slot == 2'd2 ? 2'd0 : second_slot + 2'd1;
      end else if (push[0]) begin
        write_slot <= second_slot;
      end
      if (take) begin
        read_slot <= read_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (push[0] && write_slot == 2'(k)) begin
        spare[k] <= push_first;
      end else if (push[1] && second_slot == 2'(k)) begin
        spare[k] <= push_second;
      end
    end
  end

  always_comb begin
    case (read_slot)
      2'd0: spare_out = spare[0];
      2'd1: spare_out = spare[1];
      default: spare_out = spare[2];
    endcase
  end

  // the output register starts from zero, so the port's fields are never
  // unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= '0;
    end else if (take) begin
      out_data <= spare_count != 2'd0 ? spare_out : push_first;
    end
  end

  push_order: assert property (@(posedge clk) disable iff (rst !== 1'b0) !push[1] || push[0]);
  overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) 3'(spare_count) + 3'(push_count) <= 3'd3);
  spare_order: assert property (@(posedge clk) disable iff (rst !== 1'b0) spare_count == 2'd0 || out_valid);

endmodule
