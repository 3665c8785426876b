module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] memory [0:255];

  // a write replaces the word and leaves the read data as it was
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
