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

  // Every count that one cycle can reach is formed from the register by a
  // constant step, and the net change only picks one, so no carry runs from
  // the take and the return through the whole count.
  localparam int MOST_GIVEN = 2 ** RETURN_WIDTH - 1;
  localparam int STEPS = MOST_GIVEN + 3;

  logic [WIDTH-1:0] credits_after [STEPS];
  logic [WIDTH-1:0] credits_next;

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    assign credits_after[step] = credits + WIDTH'(step) - WIDTH'(2);
  end

  always_comb begin
    credits_next = credits;
    for (int step = 0; step < STEPS; step++) begin
      if (int'(give_q) - int'(take) == step - 2) begin
        credits_next = credits_after[step];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      give_q <= '0;
      credits <= WIDTH'(CREDITS);
    end else begin
      give_q <= give;
      credits <= credits_next;
    end
  end

  assign ok = credits >= WIDTH'(4);

  // no underflow, no return beyond the capacity
  logic [WIDTH:0] credits_with_returns;

  assign credits_with_returns = (WIDTH+1)'(credits) + (WIDTH+1)'(give_q);

  assert property (@(posedge clk) disable iff (rst !== 1'b0) credits_with_returns >= (WIDTH+1)'(take));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) credits_with_returns <= (WIDTH+1)'(CREDITS) + (WIDTH+1)'(take));

endmodule
