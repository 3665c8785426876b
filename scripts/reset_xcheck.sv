`timescale 1ps / 100fs

module reset_xcheck;

  import ftu_pkg::*;

  localparam realtime CLK_HALF_PERIOD = 370.35;
  localparam realtime TEST_CLK_HALF_PERIOD = 500.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int CONTROLS = 13;

  logic                       clk = 1'b0;
  logic                       test_clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       s_axi_aresetn = 1'b0;
  logic                       axi_phase = 1'b0;

  logic [511:0]               dma_data;
  logic [3:0]                 dma_count;
  logic                       dma_valid = 1'b0;
  logic                       dma_ready;
  logic [15:0]                dma_len_length;
  logic [5:0]                 dma_len_feature;
  logic                       dma_len_last;
  logic                       dma_len_valid = 1'b0;
  logic                       dma_len_ready;

  logic [511:0]               lkp_data;
  logic [3:0]                 lkp_count;
  logic                       lkp_valid;
  logic                       lkp_ready = 1'b1;
  logic [15:0]                lkp_len_length;
  logic [31:0]                lkp_len_offset;
  logic [5:0]                 lkp_len_feature;
  logic                       lkp_len_last;
  logic                       lkp_len_valid;
  logic                       lkp_len_ready = 1'b1;

  logic [529:0]               pool_in;
  logic [529:0]               pool_out;

  logic [15:0]                s_axi_awaddr;
  logic                       s_axi_awvalid = 1'b0;
  logic                       s_axi_awready;
  logic [31:0]                s_axi_wdata;
  logic [3:0]                 s_axi_wstrb;
  logic                       s_axi_wvalid = 1'b0;
  logic                       s_axi_wready;
  logic [1:0]                 s_axi_bresp;
  logic                       s_axi_bvalid;
  logic                       s_axi_bready = 1'b1;
  logic [15:0]                s_axi_araddr;
  logic                       s_axi_arvalid = 1'b0;
  logic                       s_axi_arready;
  logic [31:0]                s_axi_rdata;
  logic [1:0]                 s_axi_rresp;
  logic                       s_axi_rvalid;
  logic                       s_axi_rready = 1'b1;

  logic                       test_mode = 1'b0;
  logic                       scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  ftu_top dut (.*);

  // clocks
  always #CLK_HALF_PERIOD clk = !clk;
  always #TEST_CLK_HALF_PERIOD test_clk = !test_clk;

  // The chip's clock controller divides clk by two and marks the cycle that
  // ends on an axi_clk rising edge.
  always @(posedge clk) begin
    axi_phase <= !axi_phase;
  end

  // Idle data inputs are zero, or unknown with +idle_data=unknown, which
  // shows whether any control output depends on data that is not valid.
  string idle_data;

  initial begin
    if (!$value$plusargs("idle_data=%s", idle_data)) begin
      idle_data = "zero";
    end
    if (idle_data == "unknown") begin
      dma_data = 'x;
      dma_count = 'x;
      dma_len_length = 'x;
      dma_len_feature = 'x;
      dma_len_last = 1'bx;
      s_axi_awaddr = 'x;
      s_axi_wdata = 'x;
      s_axi_wstrb = 'x;
      s_axi_araddr = 'x;
      pool_in = 'x;
    end else if (idle_data == "zero") begin
      dma_data = '0;
      dma_count = '0;
      dma_len_length = '0;
      dma_len_feature = '0;
      dma_len_last = 1'b0;
      s_axi_awaddr = '0;
      s_axi_wdata = '0;
      s_axi_wstrb = '0;
      s_axi_araddr = '0;
      pool_in = '0;
    end else begin
      $fatal(1, "idle_data=%s is neither zero nor unknown", idle_data);
    end
  end

  // Both resets start low with time and are held for exactly their minimum
  // length: rst_n over 16 clk edges and s_axi_aresetn over 8 axi_clk edges.
  int cycle = 0;
  int axi_edges = 0;
  int core_release = -1;
  int axi_release = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (axi_phase) begin
      axi_edges <= axi_edges + 1;
    end
    if (cycle + 1 == CORE_RESET_CYCLES) begin
      rst_n <= 1'b1;
      core_release <= cycle + 1;
    end
    if (axi_phase && axi_edges + 1 == AXI_RESET_CYCLES) begin
      s_axi_aresetn <= 1'b1;
      axi_release <= cycle + 1;
    end
  end

  // control outputs
  logic [CONTROLS-1:0] control_unknown;
  string               control_name [CONTROLS] = '{
    "dma_ready", "dma_len_ready", "lkp_valid", "lkp_len_valid", "lkp_count",
    "lkp_len_last", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
    "s_axi_arready", "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp"
  };

  always_comb begin
    control_unknown[0] = $isunknown(dma_ready);
    control_unknown[1] = $isunknown(dma_len_ready);
    control_unknown[2] = $isunknown(lkp_valid);
    control_unknown[3] = $isunknown(lkp_len_valid);
    control_unknown[4] = $isunknown(lkp_count);
    control_unknown[5] = $isunknown(lkp_len_last);
    control_unknown[6] = $isunknown(s_axi_awready);
    control_unknown[7] = $isunknown(s_axi_wready);
    control_unknown[8] = $isunknown(s_axi_bvalid);
    control_unknown[9] = $isunknown(s_axi_arready);
    control_unknown[10] = $isunknown(s_axi_rvalid);
    control_unknown[11] = $isunknown(s_axi_bresp);
    control_unknown[12] = $isunknown(s_axi_rresp);
  end

  // Outputs are sampled in the middle of each clk cycle. The window opens
  // once both resets have been held for their minimum length.
  int idle_cycles;
  int first_unknown [CONTROLS];
  int unknown_cycles = 0;
  int transfers = 0;
  int start_unknown = 0;

  initial begin
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = 400;
    end
    foreach (first_unknown[i]) begin
      first_unknown[i] = -1;
    end

    // watchdog
    #(2 * CLK_HALF_PERIOD * (CORE_RESET_CYCLES + 2 * AXI_RESET_CYCLES + idle_cycles + 100));
    $fatal(1, "watchdog: the run did not finish");
  end

  initial begin
    #1;
    start_unknown = $countones(control_unknown);
  end

  always @(negedge clk) begin
    if (core_release >= 0 && axi_release >= 0) begin
      if (control_unknown != '0) begin
        unknown_cycles++;
      end
      foreach (control_name[i]) begin
        if (control_unknown[i] && first_unknown[i] < 0) begin
          first_unknown[i] = cycle;
          $display("unknown %s after clk edge %0d, %0d edges after the end of the core reset and %0d after the AXI reset",
                   control_name[i], cycle, cycle - core_release, cycle - axi_release);
        end
      end
      if (lkp_valid === 1'b1 || lkp_len_valid === 1'b1 || s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) begin
        transfers++;
        if (transfers <= 5) begin
          $display("idle unit asserts a valid after clk edge %0d: lkp_valid %b lkp_len_valid %b s_axi_bvalid %b s_axi_rvalid %b",
                   cycle, lkp_valid, lkp_len_valid, s_axi_bvalid, s_axi_rvalid);
        end
      end
    end
  end

  // verdict
  initial begin
    int unknown_outputs;
    int failures;

    wait (core_release >= 0 && axi_release >= 0);
    repeat (idle_cycles) @(negedge clk);
    #1;

    unknown_outputs = 0;
    foreach (first_unknown[i]) begin
      if (first_unknown[i] >= 0) begin
        unknown_outputs++;
      end
    end

    $display("rst_n held for %0d clk cycles, s_axi_aresetn for %0d axi_clk cycles, %0d idle cycles checked, idle data %s",
             CORE_RESET_CYCLES, AXI_RESET_CYCLES, idle_cycles, idle_data);
    $display("FIGURE xcheck_unknown_outputs %0d", unknown_outputs);
    $display("FIGURE xcheck_unknown_cycles %0d", unknown_cycles);
    $display("FIGURE xcheck_idle_transfers %0d", transfers);

    failures = 0;
    if (unknown_outputs != 0) begin
      $error("%0d control outputs were unknown after reset", unknown_outputs);
      failures++;
    end
    if (transfers != 0) begin
      $error("the idle unit asserted a valid in %0d cycles", transfers);
      failures++;
    end
    if (dma_ready !== 1'b1 || dma_len_ready !== 1'b1) begin
      $error("the idle unit is not ready for input at the end: dma_ready %b dma_len_ready %b", dma_ready, dma_len_ready);
      failures++;
    end

    // An all-known start would mean the simulator is not in four states and
    // the check proves nothing.
    if (start_unknown == 0) begin
      $error("no control output is unknown before reset, so the start state is not unknown");
      failures++;
    end

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
