`timescale 1ns/1ps

module ir_trace;

  ftu_tb bench();

  string file = "trace.vcd";
  longint from_ps = 0;
  longint to_ps = 0;
  int slice = -1;

  initial begin
    void'($value$plusargs("ir_vcd=%s", file));
    void'($value$plusargs("ir_from_ps=%d", from_ps));
    void'($value$plusargs("ir_to_ps=%d", to_ps));
    void'($value$plusargs("ir_slice=%d", slice));
    #(from_ps / 1000.0);
    $dumpfile(file);

    // A netlist run dumps only the nets of the top and of one slice. Its
    // cells' own signals and the other slices would take gigabytes.
    if (slice < 0) begin
      $dumpvars(0, bench.dut);
    end else begin
      $dumpvars(1, bench.dut);
      case (slice)
        0: $dumpvars(1, bench.dut.u_slice0);
        1: $dumpvars(1, bench.dut.u_slice1);
        2: $dumpvars(1, bench.dut.u_slice2);
        3: $dumpvars(1, bench.dut.u_slice3);
        default: $fatal(1, "no slice %0d", slice);
      endcase
    end

    if (to_ps > from_ps) begin
      #((to_ps - from_ps) / 1000.0);
      $dumpoff;
    end
  end

endmodule
