module ftu_clock_mux (
  input  logic functional_clk,
  input  logic shift_clk,
  input  logic capture_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic scan_en_n;
  logic test_mode_n;
  logic test_clk_selected;

  INVx1_ASAP7_75t_R u_scan_en_inverter (
    .A (scan_en),
    .Y (scan_en_n)
  );

  INVx1_ASAP7_75t_R u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // staggered phase or aligned phase
  AO22x2_ASAP7_75t_R u_test_select (
    .A1 (scan_en),
    .A2 (shift_clk),
    .B1 (scan_en_n),
    .B2 (capture_clk),
    .Y  (test_clk_selected)
  );

  // test clock or functional clock
  AO22x2_ASAP7_75t_R u_mode_select (
    .A1 (test_mode),
    .A2 (test_clk_selected),
    .B1 (test_mode_n),
    .B2 (functional_clk),
    .Y  (clk_out)
  );

endmodule
