module ftu_cycle_counter (
  input  logic       clk,
  input  logic       rst,
  output logic [4:0] count
);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + 5'd1;
    end
  end

endmodule
