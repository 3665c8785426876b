module ftu_phase_generator (
  input  logic       test_clk,
  input  logic       test_mode,
  output logic [3:0] shift_clk
);

  logic [1:0] phase;

  // These two flops stay out of the scan chains because they make the shift
  // clocks. The counter is cleared by running test_clk with test_mode low.
  always_ff @(posedge test_clk) begin
    if (!test_mode) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_phase
    logic phase_enable;

    assign phase_enable = phase == 2'(k);

    ftu_clock_gate u_gate (
      .clk         (test_clk),
      .enable      (phase_enable),
      .test_enable (1'b0),
      .gated_clk   (shift_clk[k])
    );
  end

endmodule
