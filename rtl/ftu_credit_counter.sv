module ftu_credit_counter #(
  parameter int CREDITS = 256,
  parameter int RETURN_WIDTH = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [1:0]              take,
  input  logic [RETURN_WIDTH-1:0] give,
  output logic                    ok
);

  localparam int WIDTH = $clog2(CREDITS + 1);

  // Returns come from the far side of the die, so they are registered first.
  // Takes arrive a cycle after the issue that spent them, which is why issue
  // needs four credits in hand although one cycle takes at most two.
  logic [RETURN_WIDTH-1:0] give_q;
  logic [WIDTH-1:0] credits;

  always_ff @(posedge clk) begin
    if (rst) begin
      give_q <= '0;
      credits <= WIDTH'(CREDITS);
    end else begin
      give_q <= give;
      credits <= credits - WIDTH'(take) + WIDTH'(give_q);
    end
  end

  assign ok = credits >= WIDTH'(4);

  // no underflow, no return beyond the capacity
  logic [WIDTH:0] credits_with_returns;

  assign credits_with_returns = (WIDTH+1)'(credits) + (WIDTH+1)'(give_q);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) credits_with_returns >= (WIDTH+1)'(take));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) credits_with_returns <= (WIDTH+1)'(CREDITS) + (WIDTH+1)'(take));

endmodule
