module ftu_sram_64x256 (
  input  logic clk,
  input  logic test_mode,
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // the array stays idle during scan shift and capture
  logic chip_enable;
  assign chip_enable = ce && !test_mode;

  fakeram7_64x256 u_ram (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
