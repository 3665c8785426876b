module ftu_fp_le (
  input  logic [31:0] boundary,
  input  logic [31:0] value_key,
  input  logic value_nan,
  output logic at_or_below
);

  logic [31:0] boundary_key;
  logic boundary_nan;

  assign boundary_nan = boundary[30:23] == 8'hFF && boundary[22:0] != 23'd0;

  // negative zero keeps the key one below positive zero here. No value key
  // lies between the two, because value keys fold negative zero, so the
  // result is exact and the zero test stays off this SRAM read path.
  assign boundary_key = boundary[31] ? ~boundary : {1'b1, boundary[30:0]};

  assign at_or_below = !boundary_nan && (value_nan || boundary_key <= value_key);

endmodule
