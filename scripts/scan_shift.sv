`timescale 1ps / 1ps

module scan_shift;

  localparam int TEST_CLK_HALF_PERIOD = 500;
  localparam int PHASES = 4;
  localparam int PATTERN = 320;
  localparam int SPARE = 16;
  localparam int SNAPSHOTS = 9;
  localparam int ACTIVITY_SHIFTS = 300;
  localparam int SEQUENCE_LENGTH = 511;

  // ports
  logic         clk = 1'b0;
  logic         rst_n;
  logic         axi_phase;
  logic [511:0] dma_data;
  logic [3:0]   dma_count;
  logic         dma_valid;
  logic         dma_ready;
  logic [15:0]  dma_len_length;
  logic [5:0]   dma_len_feature;
  logic         dma_len_last;
  logic         dma_len_valid;
  logic         dma_len_ready;
  logic [511:0] lkp_data;
  logic [3:0]   lkp_count;
  logic         lkp_valid;
  logic         lkp_ready;
  logic [15:0]  lkp_len_length;
  logic [31:0]  lkp_len_offset;
  logic [5:0]   lkp_len_feature;
  logic         lkp_len_last;
  logic         lkp_len_valid;
  logic         lkp_len_ready;
  logic [529:0] pool_in;
  logic [529:0] pool_out;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         s_axi_aresetn;
  logic         test_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;

  int enabled_srams = 0;

  `include "scan_chains.svh"

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  ftu_top dut (.*);

  localparam int STREAM = PATTERN + LONGEST + SPARE;

  // test windows
  typedef enum int {SETUP, SHIFT, TO_CAPTURE, CAPTURE, TO_SHIFT} window_t;
  localparam int WINDOWS = 5;
  window_t window = SETUP;
  int pulses = 0;
  int pulse_phase = 0;
  int shifts = 0;
  int edges [WINDOWS][CLOCKS];
  int misplaced [CLOCKS];

  // A clock may rise only with test_clk, on its own phase in shift and on
  // phase 0 in capture. Any other edge is a glitch or a wrong selection.
  function automatic bit edge_expected(int clock);
    if (test_clk !== 1'b1) begin
      return 1'b0;
    end
    if (window == SHIFT) begin
      return pulse_phase == CLOCK_PHASE[clock];
    end
    if (window == CAPTURE) begin
      return pulse_phase == 0;
    end
    return 1'b0;
  endfunction

  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_watch
    always @(posedge watched_clock[clock]) begin
      edges[window][clock]++;
      if (!edge_expected(clock)) begin
        misplaced[clock]++;
        $error("%s rose at %0t ps in window %s, test_clk pulse phase %0d",
               clock_name[clock], $time, window.name(), pulse_phase);
      end
    end
  end

  // test patterns
  bit pattern_bits [SEQUENCE_LENGTH];
  logic sent [CHAINS][STREAM];
  logic seen [CHAINS][STREAM];
  logic flop_value [CHAINS][LONGEST];
  logic captured [CHAINS][LONGEST];

  // results by chain
  int flush_delay [CHAINS];
  int flush_errors [CHAINS];
  int order_errors [CHAINS];
  int first_order_error [CHAINS];
  int capture_errors [CHAINS];
  int capture_unknown [CHAINS];
  int second_delay [CHAINS];
  int second_errors [CHAINS];
  int unknown_captures = 0;
  int changed_captures = 0;
  int failures = 0;
  int report;

  task automatic pulse();
    pulse_phase = pulses % PHASES;
    pulses++;
    test_clk = 1'b1;
    #TEST_CLK_HALF_PERIOD;
    test_clk = 1'b0;
    #TEST_CLK_HALF_PERIOD;
  endtask

  // every chain moves once in the four pulses of a shift
  task automatic shift(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] sample);
    sample = scan_out;
    scan_in = data;
    repeat (PHASES) pulse();
    shifts++;
  endtask

  // test_clk stays low around every change of scan_en
  task automatic set_scan_enable(input logic value, input window_t during, input window_t after);
    window = during;
    #(4 * TEST_CLK_HALF_PERIOD);
    scan_en = value;
    #(4 * TEST_CLK_HALF_PERIOD);
    window = after;
  endtask

  // Once a chain is full, flop p holds the bit sent p + 1 shifts ago, and its
  // QN shows that bit inverted at every even position.
  task automatic check_order(input int shift_index);
    read_outputs(flop_value);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (flop_value[chain][position] !== (sent[chain][shift_index - 1 - position] ^ !position[0])) begin
          if (order_errors[chain] == 0) begin
            first_order_error[chain] = position;
          end
          order_errors[chain]++;
        end
      end
    end
  endtask

  // Chain streams start at different points of the sequence, so that a chain
  // that reaches the wrong port is seen. With random data every chain draws
  // its own bits instead.
  task automatic run_stream(input int count, input bit random_data, input int offset, input int step);
    logic [CHAINS-1:0] data;
    logic [CHAINS-1:0] sample;

    for (int index = 0; index < count; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        data[chain] = random_data ? 1'($urandom) : pattern_bits[(index + offset + step * chain) % SEQUENCE_LENGTH];
        sent[chain][index] = data[chain];
      end
      if (index >= LONGEST && index < LONGEST + SNAPSHOTS) begin
        check_order(index);
      end
      shift(data, sample);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][index] = sample[chain];
      end
    end
  endtask

  // shifts from scan_in to scan_out, negative where the data arrives
  // inverted, or 0 where no delay fits
  function automatic int measure_delay(int chain);
    for (int delay = 1; delay <= LONGEST + SPARE; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (stream_errors(chain, delay, invert) == 0) begin
          return invert ? -delay : delay;
        end
      end
    end
    return 0;
  endfunction

  function automatic int stream_errors(int chain, int delay, bit invert);
    int errors = 0;
    for (int index = 0; index < PATTERN; index++) begin
      if (seen[chain][index + delay] !== (sent[chain][index] ^ invert)) begin
        errors++;
      end
    end
    return errors;
  endfunction

  // A chain of odd length inverts, since every stage passes QN on.
  function automatic bit chain_inverts(int chain);
    return CHAIN_LENGTH[chain] % 2 == 1;
  endfunction

  function automatic int expected_delay(int chain);
    return chain_inverts(chain) ? -CHAIN_LENGTH[chain] : CHAIN_LENGTH[chain];
  endfunction

  task automatic check_streams(ref int delay [CHAINS], ref int errors [CHAINS]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      delay[chain] = measure_delay(chain);
      errors[chain] = stream_errors(chain, CHAIN_LENGTH[chain], chain_inverts(chain));
    end
  endtask

  // After the capture, the first shift shows the last flop's capture
  // inverted, and each later shift the flop before it, with the inversion
  // alternating.
  task automatic check_capture();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < CHAIN_LENGTH[chain]; index++) begin
        logic expected;

        expected = captured[chain][CHAIN_LENGTH[chain] - 1 - index] ^ !index[0];
        if ($isunknown(expected)) begin
          capture_unknown[chain]++;
        end
        if (seen[chain][index] !== expected) begin
          capture_errors[chain]++;
        end
      end
    end
  endtask

  // flops whose capture differs from what the load left in them
  task automatic count_changes();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (captured[chain][position] !== !flop_value[chain][position]) begin
          changed_captures++;
        end
      end
    end
  endtask

  task automatic set_inputs();
    rst_n = 1'($urandom);
    s_axi_aresetn = 1'($urandom);
    axi_phase = 1'($urandom);
    for (int word = 0; word < 16; word++) begin
      dma_data[32 * word +: 32] = $urandom;
    end
    for (int word = 0; word < 17; word++) begin
      pool_in[32 * word +: 32] = $urandom;
    end
    pool_in[529:512] = 18'($urandom);
    {dma_count, dma_valid, dma_len_length, dma_len_feature, dma_len_last, dma_len_valid} = 29'($urandom);
    {lkp_ready, lkp_len_ready, s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = 7'($urandom);
    {s_axi_awaddr, s_axi_araddr} = $urandom;
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
  endtask

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  task automatic write_report();
    string verdict;

    $fdisplay(report, "Scan shift simulation of ftu_top, final netlists of both levels");
    $fdisplay(report, "");
    $fdisplay(report, "%0d chains, %0d flops, longest chain %0d, %0d shifts, %0d test_clk pulses",
              CHAINS, FLOPS, LONGEST, shifts, pulses);
    $fdisplay(report, "Delays are in shifts from scan_in to scan_out, negative where the chain inverts.");
    $fdisplay(report, "");
    $fdisplay(report, "chain  owner              phase  length  expected  flush  flush_err  order_err  capture_err  capture_x  second  second_err  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;

      good = flush_delay[chain] == expected_delay(chain) && flush_errors[chain] == 0 &&
             order_errors[chain] == 0 && capture_errors[chain] == 0 &&
             second_delay[chain] == expected_delay(chain) && second_errors[chain] == 0;
      if (!good) begin
        failures++;
        if (order_errors[chain] != 0) begin
          $error("chain %0d: %0d mismatches in the order check, the first at position %0d", chain,
                 order_errors[chain], first_order_error[chain]);
        end else begin
          $error("chain %0d fails: delay %0d expected from the chain file, %0d and %0d measured", chain,
                 expected_delay(chain), flush_delay[chain], second_delay[chain]);
        end
      end
      unknown_captures += capture_unknown[chain];
      $fdisplay(report, "%5d  %s  %5d  %6d  %8d  %5d  %9d  %9d  %11d  %9d  %6d  %10d  %s",
                chain, pad(chain_owner[chain], 17), CHAIN_PHASE[chain], CHAIN_LENGTH[chain], expected_delay(chain),
                flush_delay[chain], flush_errors[chain], order_errors[chain], capture_errors[chain],
                capture_unknown[chain], second_delay[chain], second_errors[chain], good ? "pass" : "FAIL");
    end

    $fdisplay(report, "");
    $fdisplay(report, "Rising edges by window. Shift expects one edge a shift, capture one edge,");
    $fdisplay(report, "and the scan_en switches none.");
    $fdisplay(report, "");
    $fdisplay(report, "clock           phase  shift  to_capture  capture  to_shift  misplaced  result");
    for (int clock = 0; clock < CLOCKS; clock++) begin
      bit good;

      good = edges[SETUP][clock] == 0 && edges[SHIFT][clock] == shifts && edges[TO_CAPTURE][clock] == 0 &&
             edges[CAPTURE][clock] == 1 && edges[TO_SHIFT][clock] == 0 && misplaced[clock] == 0;
      if (!good) begin
        failures++;
        $error("%s: wrong clock edges", clock_name[clock]);
      end
      $fdisplay(report, "%s  %5d  %5d  %10d  %7d  %8d  %9d  %s",
                pad(clock_name[clock], 14), CLOCK_PHASE[clock], edges[SHIFT][clock], edges[TO_CAPTURE][clock],
                edges[CAPTURE][clock], edges[TO_SHIFT][clock], misplaced[clock], good ? "pass" : "FAIL");
    end

    $fdisplay(report, "");
    $fdisplay(report, "Captured values that differ from the loaded ones: %0d of %0d.", changed_captures, FLOPS);
    $fdisplay(report, "Captured values that are unknown: %0d of %0d.", unknown_captures, FLOPS);
    if (changed_captures == 0) begin
      failures++;
      $error("the capture changed no flop, so it was not checked");
    end
    $fdisplay(report, "SRAMs enabled at the capture: %0d of %0d.", enabled_srams, SRAMS);
    if (enabled_srams != 0) begin
      failures++;
    end
    verdict = failures == 0 ? "PASS" : "FAIL";
    $fdisplay(report, "Result: %s (%0d failing chains and clocks)", verdict, failures);
  endtask

  initial begin
    string report_file;
    string activity_file;
    logic [8:0] state;

    if (!$value$plusargs("report=%s", report_file) || !$value$plusargs("activity=%s", activity_file)) begin
      $fatal(1, "+report= and +activity= are required");
    end
    report = $fopen(report_file, "w");
    if (report == 0) begin
      $fatal(1, "cannot write %s", report_file);
    end

    // maximal-length sequence of x^9 + x^5 + 1
    state = 9'h1;
    for (int index = 0; index < SEQUENCE_LENGTH; index++) begin
      pattern_bits[index] = state[0];
      state = {state[0] ^ state[4], state[8:1]};
    end

    // functional mode with clk stopped, and the phase counter cleared by test_clk
    set_inputs();
    scan_in = '0;
    preset_sram_outputs();
    repeat (2) pulse();

    // shift mode, entered with test_clk low
    #(4 * TEST_CLK_HALF_PERIOD);
    test_mode = 1'b1;
    scan_en = 1'b1;
    pulses = 0;
    #(4 * TEST_CLK_HALF_PERIOD);
    window = SHIFT;

    // flush through every chain
    run_stream(STREAM, 1'b0, 0, 37);
    check_streams(flush_delay, flush_errors);

    // load, one capture with the phases aligned, unload with a second pattern
    run_stream(LONGEST + SNAPSHOTS, 1'b1, 0, 0);
    set_scan_enable(1'b0, TO_CAPTURE, CAPTURE);
    check_srams_idle();
    read_outputs(flop_value);
    read_data_pins(captured);
    repeat (PHASES) pulse();
    count_changes();
    set_scan_enable(1'b1, TO_SHIFT, SHIFT);
    run_stream(STREAM, 1'b0, 200, 101);
    check_capture();
    check_streams(second_delay, second_errors);

    // shift activity for the IR analysis, random data on every chain
    $dumpfile(activity_file);
    $dumpvars(0, dut);
    run_stream(ACTIVITY_SHIFTS, 1'b1, 0, 0);
    $dumpflush;

    write_report();
    $fclose(report);
    if (failures != 0) begin
      $error("SCAN FAIL: %0d failing chains and clocks", failures);
    end else begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d shifts", CHAINS, FLOPS, shifts);
    end
    $finish;
  end

endmodule
