module ftu_fp_key (
  input  logic [31:0] value,
  output logic [31:0] key,
  output logic nan
);

  logic negative;

  assign nan = value[30:23] == 8'hFF && value[22:0] != 23'd0;

  // negative zero takes the key of positive zero
  assign negative = value[31] && value[30:0] != 31'd0;
  assign key = negative ? ~value : {1'b1, value[30:0]};

endmodule
