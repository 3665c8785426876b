`timescale 1ns/1ps

module ftu_tb;

  import ftu_ref_pkg::*;
  import ftu_scoreboard_pkg::*;

  localparam int SCAN_CHAINS = ftu_pkg::TOP_SCAN_CHAINS;
  localparam int LATENCY_LIMIT = 28;
  localparam int FILL_LATENCY = 24;
  localparam int DESCRIPTOR_QUEUE = 32;
  localparam int LIST_QUEUE = 16;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  localparam logic [15:0] ID_ADDRESS = 16'hc000;
  localparam logic [15:0] STATUS_ADDRESS = 16'hc004;
  localparam logic [15:0] COMMITS_ADDRESS = 16'hc008;
  localparam logic [31:0] ID_VALUE = 32'h4654_5501;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] FP_MINUS_20 = 32'hc1a0_0000;
  localparam logic [31:0] FP_PLUS_20 = 32'h41a0_0000;
  localparam logic [31:0] FP_MINUS_24 = 32'hc1c0_0000;
  localparam logic [31:0] FP_PLUS_24 = 32'h41c0_0000;
  localparam logic [31:0] FP_MINUS_1000 = 32'hc47a_0000;
  localparam logic [31:0] FP_PLUS_1000 = 32'h447a_0000;
  localparam logic [31:0] FP_MINUS_2000 = 32'hc4fa_0000;
  localparam logic [31:0] FP_PLUS_2000 = 32'h44fa_0000;
  localparam logic [31:0] FP_QUIET_NAN = 32'h7fc0_0000;

  // design ports
  logic clk = 1'b0;
  logic rst_n;
  logic axi_phase;
  logic [511:0] dma_data;
  logic [3:0] dma_count;
  logic dma_valid;
  logic dma_ready;
  logic [15:0] dma_len_length;
  logic [5:0] dma_len_feature;
  logic dma_len_last;
  logic dma_len_valid;
  logic dma_len_ready;
  logic [511:0] lkp_data;
  logic [3:0] lkp_count;
  logic lkp_valid;
  logic lkp_ready;
  logic [15:0] lkp_len_length;
  logic [31:0] lkp_len_offset;
  logic [5:0] lkp_len_feature;
  logic lkp_len_last;
  logic lkp_len_valid;
  logic lkp_len_ready;
  logic [529:0] pool_in;
  logic [529:0] pool_out;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic s_axi_aresetn;
  logic test_clk;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  ftu_top dut (.*);

  ftu_scoreboard scoreboard;
  string test_name;
  longint cycle = 0;
  longint cycle_limit = 0;
  bit run_over = 0;

  // random numbers
  bit [63:0] random_state = '0;

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random64() % 64'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [31:0] random_between(logic [31:0] low, logic [31:0] high);
    return low + 32'(random64() % (64'(high - low) + 64'd1));
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] value;
    for (int slot = 0; slot < 8; slot++)
      value[64*slot +: 64] = random64();
    return value;
  endfunction

  function automatic void error(string message);
    scoreboard.error(message);
  endfunction

  // clocks
  real period_ns = 0.0;
  int high_ps = 0;
  int low_ps = 0;
  bit clock_stopped = 0;

  initial begin
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps / 1000.0) clk = 1;
      #(high_ps / 1000.0) clk = 0;
      wait (!clock_stopped);
    end
  end

  // core reset
  int core_reset_left = 0;
  bit core_reset_now = 0;
  bit core_reset_before = 0;
  bit core_judged = 0;
  longint core_reset_first = 0;
  longint core_reset_low_since = 0;
  longint core_reset_high_since = 0;
  int core_resets = 0;

  function automatic void core_reset_sample();
    core_reset_before = core_reset_now;
    core_reset_now = !rst_n;
    if (core_reset_now && !core_reset_before) begin
      core_reset_first = cycle;
      core_resets++;
    end
    if (core_reset_now) begin
      core_reset_high_since = NEVER;
      if (core_reset_low_since == NEVER)
        core_reset_low_since = cycle;
    end else begin
      core_reset_low_since = NEVER;
      if (core_reset_high_since == NEVER)
        core_reset_high_since = cycle;
    end
    if (core_reset_before)
      core_judged = 1;

    // handshake outputs are cleared from the edge after the first low sample
    if (core_judged && core_reset_before &&
        (dma_ready !== 1'b0 || dma_len_ready !== 1'b0 || lkp_valid !== 1'b0 || lkp_len_valid !== 1'b0))
      error($sformatf("core reset: dma_ready %b dma_len_ready %b lkp_valid %b lkp_len_valid %b",
                      dma_ready, dma_len_ready, lkp_valid, lkp_len_valid));
    if (core_judged && $isunknown({dma_ready, dma_len_ready, lkp_valid, lkp_len_valid}))
      error("unknown value on a stream handshake output");
  endfunction

  function automatic bit core_inputs_dropped();
    return core_reset_now || core_reset_before || !core_judged;
  endfunction

  // axi reset
  int axi_reset_left = 0;
  bit axi_edge = 0;
  bit axi_reset_now = 0;
  bit axi_reset_before = 0;
  bit axi_judged = 0;
  longint axi_reset_first = 0;
  longint axi_previous_edge = 0;
  int axi_resets = 0;

  function automatic void axi_reset_sample();
    axi_reset_before = axi_reset_now;
    axi_reset_now = !s_axi_aresetn;
    if (axi_reset_now && !axi_reset_before) begin
      axi_reset_first = cycle;
      axi_resets++;
    end
    if (axi_reset_before)
      axi_judged = 1;
    if (axi_judged && axi_reset_before &&
        (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
         s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
      error($sformatf("AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b", s_axi_awready,
                      s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    if (axi_judged && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      error("unknown value on an AXI handshake output");
  endfunction

  // pass-through
  logic [529:0] pool_one_back = '0;
  logic [529:0] pool_two_back = '0;

  function automatic void pool_step();
    if (cycle >= 3 && pool_out !== pool_two_back)
      error("pool_out is not pool_in of two cycles before");
    pool_two_back = pool_one_back;
    for (int part = 0; part < 9; part++)
      pool_one_back = 530'({pool_one_back, random64()});
    pool_in = pool_one_back;
  endfunction

  // stimulus
  typedef struct {
    int feature;
    int length;
    bit last;
  } descriptor_t;

  descriptor_t descriptors[$];
  logic [63:0] element_values[$];
  int element_lists[$];
  int lists_added = 0;
  int descriptors_taken = 0;
  bit descriptors_first = 0;

  // descriptors held back behind their lists' first elements, by cycles drawn from a range
  bit descriptors_late = 0;
  int descriptor_lag_min = 0;
  int descriptor_lag_max = 0;
  longint descriptor_release[int];
  bit data_hold = 0;

  // beats and descriptors still to be offered before the stream stops, or -1 to run freely
  int beats_allowed = -1;
  int descriptors_allowed = -1;

  int traffic_features[$];
  bit traffic_on = 0;
  bit traffic_stop = 0;
  int length_min = 0;
  int length_max = 0;
  int empty_pct = 0;
  int long_pct = 0;
  int long_length = 0;
  int long_lists = 0;
  int batch_min = 0;
  int batch_max = 0;
  int batch_left = 0;

  int dma_gap_pct = 0;
  int length_gap_pct = 0;
  int beat_size = 0;
  int partial_pct = 0;
  int zero_beat_pct = 0;
  int overflow_pct = 0;
  int lookup_ready_pct = 0;
  int entry_ready_pct = 0;
  int lookup_stall_left = 0;
  int entry_stall_left = 0;
  bit feature_first = 0;
  bit data_first = 0;
  int special_pct = 0;

  typedef struct {
    logic [511:0] data;
    logic [3:0] count;
  } beat_t;

  beat_t replay_beats[$];

  // values that tell a feature's old row from the one being committed, which replace most of its values
  logic [31:0] telling_pool[FEATURES][$];

  function automatic logic [31:0] special_value();
    logic [31:0] specials[14] = '{32'h0000_0000, 32'h8000_0000, 32'h7f80_0000, 32'hff80_0000, 32'h7fc0_0000,
                                  32'hffc0_0001, 32'h7f80_0001, 32'h0000_0001, 32'h807f_ffff, 32'h0080_0000,
                                  32'h7f7f_ffff, 32'hff7f_ffff, 32'h3f80_0000, 32'hbf80_0000};
    return specials[random_below(14)];
  endfunction

  function automatic logic [63:0] element_value(int feature);
    row_t configuration;
    logic [31:0] value;
    int group;
    logic [63:0] upper;
    configuration = scoreboard.config_row[feature];
    if (config_op(configuration)[1]) begin
      if (!chance(10))
        return random64();

      // a few identifiers near 0 and near all ones
      upper = chance(50) ? 64'hffff_ffff_ffff_fffc : 64'd0;
      return upper | 64'(random_below(4));
    end
    upper = random64();
    if (chance(special_pct))
      return {upper[31:0], special_value()};
    case (random_below(20))
      0: value = special_value();
      1, 2: begin
        group = random_below(8);
        value = scoreboard.boundary_row[feature][group][32*random_below(8) +: 32];
        if (!is_nan(value))
          value = value_of_key(order_key(value) + 32'(random_range(-1, 1)));
      end
      default:
        if (config_op(configuration) == 2'd0)
          value = value_of_key(random_between(order_key(FP_MINUS_2000), order_key(FP_PLUS_2000)));
        else begin
          value = 32'(random64());
          value[30:23] = 8'(random_range(127 - 40, 127 + 40));
        end
    endcase
    return {upper[31:0], value};
  endfunction

  function automatic void add_list(int feature, int length, bit last, bit with_values = 1);
    descriptor_t descriptor;
    descriptor.feature = feature;
    descriptor.length = length;
    descriptor.last = last;
    descriptors.push_back(descriptor);
    scoreboard.add_list(feature, length, last);
    if (with_values)
      for (int k = 0; k < length; k++) begin
        element_values.push_back(element_value(feature));
        element_lists.push_back(lists_added);
      end
    lists_added++;
  endfunction

  function automatic void refill();
    while (traffic_on && descriptors.size() < 64 && (descriptors.size() < 8 || element_values.size() < 64)) begin
      int feature;
      int length;
      bit last;
      if (traffic_stop && batch_left == 0) begin
        traffic_on = 0;
        traffic_stop = 0;
        break;
      end
      if (batch_left == 0)
        batch_left = random_range(batch_min, batch_max);
      batch_left--;
      last = batch_left == 0 || traffic_stop;
      if (last)
        batch_left = 0;
      feature = traffic_features[random_below(traffic_features.size())];
      if (chance(empty_pct))
        length = 0;
      else if (chance(long_pct)) begin
        length = long_length;
        long_lists++;
      end else
        length = random_range(length_min, length_max);
      add_list(feature, length, last);
    end
  endfunction

  function automatic void traffic_defaults();
    length_min = 1;
    length_max = 39;
    empty_pct = 5;
    long_pct = 0;
    long_length = 400;
    batch_min = 4;
    batch_max = 24;
    dma_gap_pct = 20;
    length_gap_pct = 20;
    beat_size = 8;
    partial_pct = 5;
    zero_beat_pct = 2;
    overflow_pct = 5;
    lookup_ready_pct = 80;
    entry_ready_pct = 80;
    special_pct = 0;
  endfunction

  // dma data stream
  bit dma_busy = 0;
  bit dma_transfer = 0;
  int dma_slots = 0;
  longint elements_accepted = 0;
  longint dma_idle_cycles = 0;

  function automatic void dma_collect();
    if (!dma_transfer)
      return;
    dma_busy = 0;
    if (core_inputs_dropped())
      return;
    scoreboard.accept_beat(cycle, dma_data, dma_slots);
    elements_accepted += longint'(dma_slots);
  endfunction

  function automatic void dma_drive(bit in_reset);
    logic [511:0] data;
    int limit;
    int slots;
    if (in_reset) begin
      dma_busy = 0;
      dma_valid = chance(50);
      dma_data = random_beat();
      dma_count = 4'(random64());
      return;
    end
    if (dma_busy)
      return;
    dma_valid = 0;
    if (data_hold || beats_allowed == 0 || chance(dma_gap_pct))
      return;
    if (replay_beats.size() > 0) begin
      beat_t beat;
      beat = replay_beats.pop_front();
      dma_data = beat.data;
      dma_count = beat.count;
      dma_slots = (beat.count > 8) ? 8 : int'(beat.count);
      dma_valid = 1;
      dma_busy = 1;
      return;
    end
    if (chance(zero_beat_pct))
      slots = 0;
    else begin
      limit = chance(partial_pct) ? random_range(1, beat_size) : beat_size;
      slots = (element_values.size() < limit) ? element_values.size() : limit;
      if (slots == 0 || (slots < limit && traffic_on))
        return;

      // the latency limit holds when a list's descriptor is accepted no later than its first element
      if (descriptors_first && element_lists[slots - 1] >= descriptors_taken)
        return;
    end
    if (beats_allowed > 0)
      beats_allowed--;
    data = random_beat();
    for (int slot = 0; slot < slots; slot++) begin
      int feature;
      data[64*slot +: 64] = element_values.pop_front();
      feature = scoreboard.lists[element_lists[0]].feature;
      if (telling_pool[feature].size() > 0 && chance(70))
        data[64*slot +: 32] = telling_pool[feature][random_below(telling_pool[feature].size())];
      if (!descriptor_release.exists(element_lists[0]))
        descriptor_release[element_lists[0]] = cycle + 1 + longint'(random_range(descriptor_lag_min,
                                                                                 descriptor_lag_max));
      void'(element_lists.pop_front());
    end
    dma_data = data;
    dma_count = (slots == 8 && chance(overflow_pct)) ? 4'(random_range(9, 15)) : 4'(slots);
    dma_slots = slots;
    dma_valid = 1;
    dma_busy = 1;
  endfunction

  // dma length stream
  bit length_busy = 0;
  bit length_transfer = 0;
  longint length_offer = 0;

  function automatic void length_collect();
    if (!length_transfer)
      return;
    length_busy = 0;
    if (core_inputs_dropped())
      return;
    scoreboard.accept_descriptor(cycle, length_offer);
    descriptors_taken++;
  endfunction

  function automatic void length_drive(bit in_reset);
    descriptor_t descriptor;
    if (in_reset) begin
      length_busy = 0;
      dma_len_valid = chance(50);
      dma_len_length = 16'(random64());
      dma_len_feature = 6'(random64());
      dma_len_last = 1'(random64());
      return;
    end
    if (length_busy)
      return;
    dma_len_valid = 0;
    if (descriptors.size() == 0 || descriptors_allowed == 0 || chance(length_gap_pct))
      return;

    // a late descriptor of a list with elements waits for the beat that offers its first element
    if (descriptors_late && descriptors[0].length > 0) begin
      int list;
      list = lists_added - descriptors.size();
      if (!descriptor_release.exists(list) || cycle + 1 < descriptor_release[list])
        return;
    end
    if (descriptors_allowed > 0)
      descriptors_allowed--;
    descriptor = descriptors.pop_front();
    length_offer = cycle + 1;
    dma_len_length = 16'(descriptor.length);
    dma_len_feature = 6'(descriptor.feature);
    dma_len_last = descriptor.last;
    dma_len_valid = 1;
    length_busy = 1;
  endfunction

  // lookup engine: data and entries
  bit lookup_transfer = 0;
  bit lookup_waiting = 0;
  bit lookup_offered = 0;
  longint lookup_offer = 0;
  longint lookup_presented_seen = 0;
  logic [511:0] lookup_data_seen = '0;
  logic [3:0] lookup_count_seen = '0;
  bit entry_transfer = 0;
  bit entry_waiting = 0;
  logic [54:0] entry_seen = '0;
  longint beats_received = 0;
  longint entries_received = 0;
  int first_entries_checked = 0;

  // the length queue alternates its two SRAM banks from the core reset on
  logic [54:0] entry_banks[2];
  int entries_since_reset = 0;

  // Both engines pair the streams by counts since the core reset. Each entry owns the next
  // lkp_len_length indices, so the entries taken so far own the first engine_owned indices.
  longint engine_indices = 0;
  longint engine_owned = 0;

  bit stall_active = 0;
  bit stall_draining = 0;
  longint stall_start = 0;
  longint stall_end = 0;
  int stall_window = 0;
  longint engine_waits = 0;
  bit release_ready = 0;
  bit backpressure_seen = 0;

  bit cases_mode = 0;
  logic [31:0] case_indices[$];
  logic [54:0] case_entries[$];
  int case_index_next = 0;
  int case_entry_next = 0;

  function automatic void compare_with_cases();
    if (lookup_transfer)
      for (int slot = 0; slot < int'(lookup_count_seen) && slot < 8; slot++) begin
        if (case_index_next >= case_indices.size())
          error("more indices than the reference model's stream case");
        else if (lookup_data_seen[64*slot +: 32] !== case_indices[case_index_next])
          error($sformatf("index %0d of the stream case is %h, the reference model gives %h", case_index_next,
                          lookup_data_seen[64*slot +: 32], case_indices[case_index_next]));
        case_index_next++;
      end
    if (entry_transfer) begin
      if (case_entry_next >= case_entries.size() || entry_seen !== case_entries[case_entry_next])
        error($sformatf("entry %0d of the stream case is %h, the reference model gives %h", case_entry_next,
                        entry_seen, (case_entry_next < case_entries.size()) ? case_entries[case_entry_next] : 'x));
      case_entry_next++;
    end
  endfunction

  function automatic void engine_clear();
    engine_indices = 0;
    engine_owned = 0;
  endfunction

  function automatic void lookup_collect();
    if (cases_mode)
      compare_with_cases();
    if (lookup_transfer) begin
      scoreboard.check_beat(cycle, lookup_presented_seen, lookup_data_seen, int'(lookup_count_seen));
      beats_received++;
      engine_indices += longint'(lookup_count_seen);
    end
    if (entry_transfer) begin
      if (entries_since_reset == 0)
        first_entries_checked++;
      scoreboard.check_length(cycle, int'(entry_seen[5:0]), int'(entry_seen[21:6]), longint'(entry_seen[53:22]),
                              entry_seen[54]);
      entries_received++;
      entry_banks[entries_since_reset % 2] = entry_seen;
      entries_since_reset++;
      engine_owned += longint'(entry_seen[21:6]);
    end

    // an offered beat or entry stays until taken, except in a core reset
    if (lookup_waiting && !core_reset_before &&
        (lkp_valid !== 1'b1 || lkp_data !== lookup_data_seen || lkp_count !== lookup_count_seen))
      error("lkp_* changed while a beat was offered and not taken");
    if (entry_waiting && !core_reset_before &&
        (lkp_len_valid !== 1'b1 ||
         {lkp_len_last, lkp_len_offset, lkp_len_length, lkp_len_feature} !== entry_seen))
      error("lkp_len_* changed while an entry was offered and not taken");
  endfunction

  // feature-first: the offered beat's indices are all owned by entries already taken
  function automatic bit engine_has_entry();
    return engine_owned >= engine_indices + longint'(lkp_count);
  endfunction

  // data-first: every index that the offered entry owns has been taken
  function automatic bit engine_has_data();
    if (!lkp_len_valid)
      return 1;
    return engine_indices >= engine_owned + longint'(lkp_len_length);
  endfunction

  function automatic void lookup_drive(bit in_reset);
    if (in_reset) begin
      lkp_ready = chance(50);
      lkp_len_ready = chance(50);
      release_ready = 1;
      return;
    end

    // both streams are ready in the first cycles after a core reset
    if (release_ready) begin
      release_ready = 0;
      lkp_ready = 1;
      lkp_len_ready = 1;
      return;
    end
    if (feature_first && lkp_valid === 1'b1 && !engine_has_entry())
      engine_waits++;
    if (data_first && lkp_len_valid === 1'b1 && !engine_has_data())
      engine_waits++;
    if (lookup_stall_left > 0) begin
      lookup_stall_left--;
      lkp_ready = 0;
    end else if (feature_first)
      lkp_ready = engine_has_entry() && chance(lookup_ready_pct);
    else
      lkp_ready = chance(lookup_ready_pct);
    if (entry_stall_left > 0) begin
      entry_stall_left--;
      lkp_len_ready = 0;
    end else if (data_first)
      lkp_len_ready = engine_has_data() && chance(entry_ready_pct);
    else
      lkp_len_ready = chance(entry_ready_pct);
  endfunction

  function automatic void lookup_sample();
    bit stalled;
    lookup_transfer = core_judged && lkp_valid && lkp_ready;
    lookup_waiting = core_judged && lkp_valid && !lkp_ready;
    lookup_data_seen = lkp_data;
    lookup_count_seen = lkp_count;
    entry_transfer = core_judged && lkp_len_valid && lkp_len_ready;
    entry_waiting = core_judged && lkp_len_valid && !lkp_len_ready;
    entry_seen = {lkp_len_last, lkp_len_offset, lkp_len_length, lkp_len_feature};
    if (lookup_transfer && $isunknown({lkp_data, lkp_count}))
      error("unknown value in a lkp_* beat");
    if (entry_transfer && $isunknown(entry_seen))
      error("unknown value in a lkp_len_* entry");

    // latency runs to the first cycle in which a beat is presented
    if (core_judged && lkp_valid === 1'b1 && !lookup_offered) begin
      lookup_offered = 1;
      lookup_offer = cycle + 1;
    end
    lookup_presented_seen = lookup_offer;
    if (lookup_transfer || lkp_valid !== 1'b1)
      lookup_offered = 0;

    // Latency is judged only outside backpressure and what follows it. Beats held back by a stall stay ahead
    // of later ones while beats keep coming every cycle, so the window stays open until the output has run
    // empty once, and at least for the drain and refill of the stall.
    stalled = lookup_waiting || entry_waiting;
    if (stalled && rst_n && !core_reset_now && !core_reset_before)
      backpressure_seen = 1;
    if (stalled) begin
      if (!stall_active && !stall_draining) begin
        stall_start = cycle + 1;
        stall_window = scoreboard.open_window(cycle + 1);
      end
      stall_active = 1;
      stall_draining = 0;
    end else if (stall_active) begin
      stall_active = 0;
      stall_draining = 1;
      stall_end = cycle + 1;
    end
    if (stall_draining && lkp_valid !== 1'b1) begin
      stall_draining = 0;
      scoreboard.close_window(stall_window, (2 * stall_end - stall_start + 64 > cycle + 1) ?
                              2 * stall_end - stall_start + 64 : cycle + 1);
    end
  endfunction

  // axi master
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [1:0] response;
    bit address_done;
    bit data_done;
    bit accepted;
    bit commit;
    bit commit_known;
  } write_t;

  typedef struct {
    logic [15:0] address;
    int commits_low;
    int commits_high;
    bit status_one;
    bit status_zero;
    bit reset_one;
    bit reset_zero;
  } read_t;

  write_t writes[$];
  read_t reads[$];
  int write_address_next = 0;
  int write_data_next = 0;
  int write_accept_next = 0;
  int read_address_next = 0;
  bit write_address_busy = 0;
  bit write_data_busy = 0;
  bit read_address_busy = 0;
  int write_address_delay = 0;
  int write_data_delay = 0;
  int read_address_delay = 0;
  int axi_delay_max = 0;
  int response_ready_pct = 0;

  bit address_transfer = 0;
  bit data_transfer = 0;
  bit response_transfer = 0;
  bit read_transfer = 0;
  bit read_data_transfer = 0;
  logic [1:0] response_seen_value = '0;
  logic [31:0] read_data_seen = '0;
  logic [1:0] read_response_seen = '0;
  bit response_waiting = 0;
  bit read_data_waiting = 0;

  logic [255:0] staging = '0;
  logic [31:0] staging_known = '0;
  bit response_seen = 0;
  bit commit_outstanding = 0;
  longint commit_accept_cycle = 0;
  int commits_counted = 0;
  longint writes_done = 0;
  longint reads_done = 0;
  int status_bits_checked = 0;
  bit commit_in_core_reset = 0;
  int commit_window = 0;

  // commits against element traffic
  localparam int LONG_LIST = 600;
  localparam int BACK_TO_BACK_CYCLES = 4;
  bit commit_watch = 0;
  longint commit_response_cycle = -NEVER;
  longint commit_gap_min = NEVER;
  int commits_in_long_list = 0;
  int commits_on_busy_beat = 0;
  int commits_back_to_back = 0;
  int commits_at_first_beat = 0;
  int commits_same_row = 0;
  logic [15:0] last_commit_address = '0;
  longint last_commit_cycle = 0;

  // lists of a feature accepted since a given cycle that have not all been presented
  function automatic bit lists_in_flight(int feature, longint since);
    for (int list = scoreboard.data_list; list < scoreboard.lists.size(); list++)
      if (scoreboard.lists[list].feature == feature && scoreboard.lists[list].first >= 0 &&
          scoreboard.first_accept_cycle(list) >= since)
        return 1;
    return 0;
  endfunction

  function automatic bit table_address(logic [15:0] address);
    return address[15:14] == 2'b10 || (address[15] == 1'b0 && address[13:11] == 3'd0);
  endfunction

  function automatic logic [15:0] row_address(int table_id, int feature, int group, int word);
    return {2'(table_id), 3'(group), 6'(feature), 3'(word), 2'b00};
  endfunction

  function automatic void write_word(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    write_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.response = table_address(address) ? OKAY : SLVERR;
    request.address_done = 0;
    request.data_done = 0;
    request.accepted = 0;
    request.commit = 0;
    request.commit_known = 0;
    writes.push_back(request);
  endfunction

  function automatic void read_word(logic [15:0] address);
    read_t request;
    request.address = address;
    request.commits_low = 0;
    request.commits_high = 0;
    request.status_one = 0;
    request.status_zero = 0;
    request.reset_one = 0;
    request.reset_zero = 0;
    reads.push_back(request);
  endfunction

  function automatic void write_row(int table_id, int feature, int group, row_t row);
    for (int word = 0; word < 8; word++)
      write_word(row_address(table_id, feature, group, word), row[32*word +: 32], 4'hf);
  endfunction

  function automatic void accept_write(int index);
    write_t request;
    int word;
    int open_list;
    request = writes[index];
    writes[index].accepted = 1;
    if (commit_outstanding)
      error($sformatf("write to %h accepted while a row commit was pending", request.address));
    word = int'(request.address[4:2]);
    if (!table_address(request.address))
      return;
    for (int byte_index = 0; byte_index < 4; byte_index++)
      if (request.strobe[byte_index]) begin
        staging[32*word + 8*byte_index +: 8] = request.data[8*byte_index +: 8];
        staging_known[4*word + byte_index] = 1;
      end
    if (word != 7)
      return;
    writes[index].commit = 1;
    writes[index].commit_known = &staging_known;
    commit_outstanding = 1;
    commit_accept_cycle = cycle;
    commit_window = scoreboard.open_window(cycle - 2);
    commit_in_core_reset = core_reset_low_since <= cycle - 4;
    scoreboard.commit_start(int'(request.address[15:14]), int'(request.address[10:5]),
                            int'(request.address[13:11]), staging);
    if (!commit_watch)
      return;
    open_list = scoreboard.open_list();
    if (open_list >= 0 && scoreboard.lists[open_list].length >= LONG_LIST)
      commits_in_long_list++;
    if (cycle - commit_response_cycle < commit_gap_min)
      commit_gap_min = cycle - commit_response_cycle;
    if (cycle - commit_response_cycle <= BACK_TO_BACK_CYCLES)
      commits_back_to_back++;
    if (cycle - commit_response_cycle <= BACK_TO_BACK_CYCLES && (request.address & 16'hfffc) == last_commit_address &&
        lists_in_flight(int'(request.address[10:5]), last_commit_cycle))
      commits_same_row++;
    last_commit_address = request.address & 16'hfffc;
    last_commit_cycle = cycle;
  endfunction

  function automatic void axi_flush();
    int open_list;

    // A commit that waits for a list accepted before it, whose data is held back, is withdrawn. Any other may
    // have been taken, and the lists behind the reset show which.
    if (commit_outstanding && !response_seen) begin
      open_list = scoreboard.open_list();
      if ((data_hold || beats_allowed == 0) && !dma_busy && open_list >= 0 &&
          scoreboard.first_accept_cycle(open_list) < commit_accept_cycle)
        scoreboard.commit_withdrawn();
      else
        scoreboard.commit_unsettled(cycle + 8);
      scoreboard.close_window(commit_window, cycle + 40);
    end
    writes.delete();
    reads.delete();
    write_address_next = 0;
    write_data_next = 0;
    write_accept_next = 0;
    read_address_next = 0;
    write_address_busy = 0;
    write_data_busy = 0;
    read_address_busy = 0;
    response_seen = 0;
    commit_outstanding = 0;
    commits_counted = 0;
    staging = '0;
    staging_known = '1;
  endfunction

  function automatic void check_read(read_t request, logic [31:0] data, logic [1:0] response);
    logic [15:0] word_address;
    word_address = {request.address[15:2], 2'b00};
    if (request.address[15:14] != 2'b11) begin
      if (response !== SLVERR || data !== 32'd0)
        error($sformatf("read of table address %h: rresp %b rdata %h, expected SLVERR and 0", request.address,
                        response, data));
      return;
    end
    case (word_address)
      ID_ADDRESS:
        if (response !== OKAY || data !== ID_VALUE)
          error($sformatf("read of ID: rresp %b rdata %h", response, data));
      STATUS_ADDRESS: begin
        if (response !== OKAY || data[31:2] !== 30'd0)
          error($sformatf("read of STATUS: rresp %b rdata %h", response, data));
        if ((request.status_one && data[0] !== 1'b1) || (request.status_zero && data[0] !== 1'b0))
          error($sformatf("STATUS bit 0 is %b, expected %b", data[0], request.status_one));
        if ((request.reset_one && data[1] !== 1'b1) || (request.reset_zero && data[1] !== 1'b0))
          error($sformatf("STATUS bit 1 is %b, expected %b", data[1], request.reset_one));
        status_bits_checked += int'(request.status_one) + int'(request.status_zero) + int'(request.reset_one) +
                               int'(request.reset_zero);
      end
      COMMITS_ADDRESS:
        if (response !== OKAY || int'(data) < request.commits_low || int'(data) > request.commits_high)
          error($sformatf("read of COMMITS: rresp %b rdata %0d, expected %0d to %0d", response, data,
                          request.commits_low, request.commits_high));
      default:
        if (response !== SLVERR || data !== 32'd0)
          error($sformatf("read of unused register %h: rresp %b rdata %h, expected SLVERR and 0",
                          request.address, response, data));
    endcase
  endfunction

  function automatic void axi_collect();
    int open_list;
    bit outstanding_before;
    bit seen_before;
    int commits_before;
    outstanding_before = commit_outstanding;
    seen_before = response_seen;
    commits_before = commits_counted;

    // responses
    if (response_transfer) begin
      if (writes.size() == 0 || !writes[0].accepted)
        error("B response with no write accepted");
      else begin
        if (response_seen_value !== writes[0].response)
          error($sformatf("write to %h: bresp %b, expected %b", writes[0].address, response_seen_value,
                          writes[0].response));
        if (writes[0].commit) begin
          commit_outstanding = 0;
          commits_counted++;
          commit_response_cycle = cycle;
          if (commit_watch && scoreboard.last_beat_cycle == cycle && scoreboard.last_beat_starts >= 2)
            commits_on_busy_beat++;
        end
        void'(writes.pop_front());
        write_address_next--;
        write_data_next--;
        write_accept_next--;
        writes_done++;
      end
      response_seen = 0;
    end
    if (read_data_transfer) begin
      if (reads.size() == 0 || read_address_next == 0)
        error("R response with no read accepted");
      else begin
        check_read(reads[0], read_data_seen, read_response_seen);
        void'(reads.pop_front());
        read_address_next--;
        reads_done++;
      end
    end

    // requests, which still complete at the port on the first two edges of a reset
    if (address_transfer) begin
      write_address_busy = 0;
      writes[write_address_next].address_done = 1;
      write_address_next++;
    end
    if (data_transfer) begin
      write_data_busy = 0;
      writes[write_data_next].data_done = 1;
      write_data_next++;
    end
    while (write_accept_next < writes.size() && writes[write_accept_next].address_done &&
           writes[write_accept_next].data_done) begin
      accept_write(write_accept_next);
      write_accept_next++;
    end
    if (read_transfer) begin
      int index;
      read_address_busy = 0;
      index = read_address_next;
      reads[index].commits_low = commits_before;
      reads[index].commits_high = commits_counted + int'(commit_outstanding);
      reads[index].status_one = outstanding_before && commit_accept_cycle < cycle && !seen_before &&
                                s_axi_bvalid !== 1'b1;
      reads[index].status_zero = !outstanding_before && !commit_outstanding;
      reads[index].reset_one = core_reset_low_since <= cycle - 4;
      reads[index].reset_zero = core_reset_high_since <= cycle - 12;
      read_address_next++;
    end

    // a commit completes when its B response appears
    if (axi_judged && s_axi_bvalid === 1'b1 && !response_seen) begin
      if (writes.size() == 0 || !writes[0].accepted)
        error("s_axi_bvalid with no write accepted");
      else begin
        response_seen = 1;

        // a commit taken during a core reset is written only after the reset
        if (writes[0].commit && commit_in_core_reset && core_reset_low_since <= cycle - 4)
          error("B response of a commit accepted during a core reset while the core is still in reset");
        if (writes[0].commit) begin
          open_list = scoreboard.open_list();
          if (open_list >= 0 && scoreboard.first_accept_cycle(open_list) < commit_accept_cycle)
            error($sformatf("B response of a commit while list %0d, accepted before the committing write, is still arriving",
                            open_list));
          scoreboard.close_window(commit_window, cycle + 2);
          if (writes[0].commit_known)
            scoreboard.commit_done();
          else
            scoreboard.commit_lost();
        end
      end
    end
    if (axi_judged && s_axi_rvalid === 1'b1 && read_address_next == 0)
      error("s_axi_rvalid with no read accepted");

    // responses stay until taken
    if (response_waiting && !axi_reset_before &&
        (s_axi_bvalid !== 1'b1 || s_axi_bresp !== response_seen_value))
      error("B channel changed while a response was offered and not taken");
    if (read_data_waiting && !axi_reset_before &&
        (s_axi_rvalid !== 1'b1 || s_axi_rdata !== read_data_seen || s_axi_rresp !== read_response_seen))
      error("R channel changed while a response was offered and not taken");
  endfunction

  function automatic void axi_drive(bit in_reset);
    s_axi_bready = chance(response_ready_pct);
    s_axi_rready = chance(response_ready_pct);
    if (in_reset) begin
      write_address_busy = 0;
      write_data_busy = 0;
      read_address_busy = 0;
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_awaddr = 16'(random64());
      s_axi_wdata = 32'(random64());
      s_axi_wstrb = 4'(random64());
      s_axi_araddr = 16'(random64());
      return;
    end

    // address and data are junk while valid is low, and change as valid rises
    if (!write_address_busy) begin
      s_axi_awvalid = 0;
      s_axi_awaddr = 16'(random64());
      if (write_address_next < writes.size()) begin
        if (write_address_delay > 0)
          write_address_delay--;
        else begin
          s_axi_awvalid = 1;
          s_axi_awaddr = writes[write_address_next].address;
          write_address_busy = 1;
          write_address_delay = random_range(0, axi_delay_max);
        end
      end
    end
    if (!write_data_busy) begin
      s_axi_wvalid = 0;
      s_axi_wdata = 32'(random64());
      s_axi_wstrb = 4'(random64());
      if (write_data_next < writes.size()) begin
        if (write_data_delay > 0)
          write_data_delay--;
        else begin
          s_axi_wvalid = 1;
          s_axi_wdata = writes[write_data_next].data;
          s_axi_wstrb = writes[write_data_next].strobe;
          write_data_busy = 1;
          write_data_delay = random_range(0, axi_delay_max);
        end
      end
    end
    if (!read_address_busy) begin
      s_axi_arvalid = 0;
      s_axi_araddr = 16'(random64());
      if (read_address_next < reads.size()) begin
        if (read_address_delay > 0)
          read_address_delay--;
        else begin
          s_axi_arvalid = 1;
          s_axi_araddr = reads[read_address_next].address;
          read_address_busy = 1;
          read_address_delay = random_range(0, axi_delay_max);
        end
      end
    end
  endfunction

  // capture mode, where every flop runs on the phase 0 pulse at the start of each 4 ns frame
  logic [529:0] capture_stage[2];
  logic [15:0] capture_write_address[$];
  logic [31:0] capture_write_data[$];
  descriptor_t capture_descriptors[$];
  int capture_write_frames = 0;
  bit capture_write_offered = 0;
  bit capture_address_transfer = 0;
  bit capture_response_transfer = 0;
  bit capture_descriptor_transfer = 0;
  bit capture_entry_transfer = 0;
  logic [1:0] capture_response = '0;
  logic [54:0] capture_entry = '0;
  int capture_entries = 0;

  function automatic logic [529:0] random_pool();
    logic [529:0] value;
    for (int part = 0; part < 9; part++)
      value = 530'({value, random64()});
    return value;
  endfunction

  // sample and drive 0.75 ns after the pulse, within the input budget of the capture clock
  function automatic void capture_step();
    // pass-through, two flops deep
    capture_stage[1] = capture_stage[0];
    capture_stage[0] = pool_in;
    if (pool_out !== capture_stage[1])
      error("capture: pool_out is not pool_in of two phase 0 pulses before");
    pool_in = random_pool();

    // table writes, one at a time
    if (capture_response_transfer) begin
      if (capture_response !== OKAY)
        error($sformatf("capture: write to %h answered with bresp %b", capture_write_address[0], capture_response));
      void'(capture_write_address.pop_front());
      void'(capture_write_data.pop_front());
      capture_write_offered = 0;
      capture_write_frames = 0;
    end
    if (capture_address_transfer)
      s_axi_awvalid = 0;
    if (!capture_write_offered && capture_write_address.size() > 0) begin
      s_axi_awvalid = 1;
      s_axi_awaddr = capture_write_address[0];
      s_axi_wdata = capture_write_data[0];
      s_axi_wstrb = 4'hf;
      capture_write_offered = 1;
    end
    if (!s_axi_awvalid) begin
      s_axi_awaddr = 16'(random64());
      s_axi_wdata = 32'(random64());
      s_axi_wstrb = 4'(random64());
    end
    s_axi_wvalid = s_axi_awvalid;
    if (capture_write_offered)
      capture_write_frames++;
    if (capture_write_frames == 200)
      error($sformatf("capture: write to %h not answered in 200 frames", capture_write_address[0]));

    // descriptors of empty lists
    if (capture_descriptor_transfer)
      void'(capture_descriptors.pop_front());
    dma_len_valid = capture_descriptors.size() > 0;
    if (dma_len_valid) begin
      dma_len_length = 16'(capture_descriptors[0].length);
      dma_len_feature = 6'(capture_descriptors[0].feature);
      dma_len_last = capture_descriptors[0].last;
    end

    // The length queue's SRAMs are idle in test mode, so every entry repeats the last one read from its bank.
    if (capture_entry_transfer) begin
      if (capture_entry !== entry_banks[entries_since_reset % 2])
        error($sformatf("capture: length entry %h, expected %h, the last one read from its SRAM bank",
                        capture_entry, entry_banks[entries_since_reset % 2]));
      entries_since_reset++;
      capture_entries++;
    end

    // empty lists and batch ends give no beat
    if (lkp_valid !== 1'b0)
      error($sformatf("capture: lkp_valid %b with lkp_count %0d from empty lists", lkp_valid, lkp_count));

    capture_address_transfer = s_axi_awvalid && s_axi_awready && s_axi_wready;
    capture_response_transfer = s_axi_bvalid && s_axi_bready;
    capture_response = s_axi_bresp;
    capture_descriptor_transfer = dma_len_valid && dma_len_ready;
    capture_entry_transfer = lkp_len_valid && lkp_len_ready;
    capture_entry = {lkp_len_last, lkp_len_offset, lkp_len_length, lkp_len_feature};
  endfunction

  task automatic capture_frame();
    test_clk = 1;
    #0.5 test_clk = 0;
    #0.25 capture_step();
    #0.25;
    repeat (3) begin
      test_clk = 1;
      #0.5 test_clk = 0;
      #0.5;
    end
  endtask

  function automatic row_t current_row(int feature, int table_id, int group);
    case (table_id)
      TABLE_CONFIG: return scoreboard.config_row[feature];
      TABLE_SEPARATOR: return scoreboard.separator_row[feature];
      default: return scoreboard.boundary_row[feature][group];
    endcase
  endfunction

  // values whose index differs between two versions of one row of a feature, with its other rows as loaded
  function automatic int row_telling_values(int feature, int table_id, int group, row_t old_row, row_t new_row,
                                            int count, inout logic [31:0] values[$]);
    row_t configurations[2];
    row_t separators[2];
    groups_t groups[2];
    int found;
    for (int side = 0; side < 2; side++) begin
      row_t row;
      row = (side == 0) ? old_row : new_row;
      configurations[side] = scoreboard.config_row[feature];
      separators[side] = scoreboard.separator_row[feature];
      for (int g = 0; g < 8; g++)
        groups[side][256*g +: 256] = scoreboard.boundary_row[feature][g];
      case (table_id)
        TABLE_CONFIG: configurations[side] = row;
        TABLE_SEPARATOR: separators[side] = row;
        default: groups[side][256*group +: 256] = row;
      endcase
    end

    found = 0;
    for (int attempt = 0; attempt < 4000 && found < count; attempt++) begin
      logic [31:0] value;
      value = value_of_key(random_between(order_key(FP_MINUS_2000), order_key(FP_PLUS_2000)));
      if (lane_index({32'd0, value}, configurations[0], separators[0], groups[0]) !=
          lane_index({32'd0, value}, configurations[1], separators[1], groups[1])) begin
        values.push_back(value);
        found++;
      end
    end
    return found;
  endfunction

  // values whose index changes when one row of a bucket feature is replaced
  function automatic void telling_values(int feature, int table_id, int group, row_t row, int count,
                                         inout logic [31:0] values[$]);
    if (row_telling_values(feature, table_id, group, current_row(feature, table_id, group), row, count, values) <
        count)
      error($sformatf("bench: no value tells the rows of feature %0d apart", feature));
  endfunction

  // Test mode must leave the tables as they were. Rows committed in capture mode are not written, and the
  // results after the test still use the rows loaded before it.
  task automatic capture_pattern(int feature);
    row_t separators;
    groups_t groups;
    row_t rows[3];
    int tables[3] = '{TABLE_SEPARATOR, TABLE_BOUNDARY, TABLE_BOUNDARY};
    int row_groups[3];
    logic [15:0] addresses[$];
    logic [31:0] data[$];
    descriptor_t empty_lists[$];
    logic [31:0] values[$];
    int frames;

    // fresh entries in both length queue banks, then all quiet
    drain();
    add_list(feature, random_range(1, 20), 0);
    add_list(feature, random_range(1, 20), 1);
    quiet(60);
    wait_axi_idle();
    if (entries_since_reset < 2)
      error("bench: no length entries from both SRAM banks before the capture pattern");

    // rows for capture mode, an even and an odd group among them
    random_boundaries(0, separators, groups);
    row_groups = '{0, 2 * random_below(4), 2 * random_below(4) + 1};
    rows[0] = separators;
    rows[1] = groups[256*row_groups[1] +: 256];
    rows[2] = groups[256*row_groups[2] +: 256];
    foreach (rows[k])
      for (int word = 0; word < 8; word++) begin
        addresses.push_back(row_address(tables[k], feature, row_groups[k], word));
        data.push_back(rows[k][32*word +: 32]);
      end
    for (int k = 0; k < 6; k++) begin
      descriptor_t descriptor;
      descriptor.feature = random_below(64);
      descriptor.length = 0;
      descriptor.last = k % 3 == 2;
      empty_lists.push_back(descriptor);
    end

    // both halves of each row are told apart in every lane
    telling_values(feature, tables[0], 0, rows[0], 2, values);
    for (int k = 1; k < 3; k++) begin
      row_t half;
      half = scoreboard.boundary_row[feature][row_groups[k]];
      half[127:0] = rows[k][127:0];
      telling_values(feature, TABLE_BOUNDARY, row_groups[k], half, 2, values);
      half = scoreboard.boundary_row[feature][row_groups[k]];
      half[255:128] = rows[k][255:128];
      telling_values(feature, TABLE_BOUNDARY, row_groups[k], half, 2, values);
    end

    // stop clk low and clear the phase counter with test_mode low
    clock_stopped = 1;
    @(negedge clk);
    #1;
    repeat (2) begin
      test_clk = 1;
      #0.5 test_clk = 0;
      #0.5;
    end
    test_mode = 1;
    scan_en = 0;
    capture_stage[0] = pool_two_back;
    capture_stage[1] = pool_out;
    pool_in = random_pool();
    dma_valid = 0;
    dma_len_valid = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 1;
    s_axi_rready = 1;
    lkp_ready = 1;
    lkp_len_ready = 1;
    capture_address_transfer = 0;
    capture_response_transfer = 0;
    capture_descriptor_transfer = 0;
    capture_entry_transfer = 0;
    capture_write_offered = 0;
    capture_write_frames = 0;
    capture_entries = 0;
    #1;

    // a few frames of the pass-through alone, then table writes and empty lists
    frames = 0;
    while (frames < 8 || capture_write_address.size() > 0 || capture_descriptors.size() > 0 ||
           capture_entries < empty_lists.size()) begin
      if (frames == 4) begin
        capture_write_address = addresses;
        capture_write_data = data;
        capture_descriptors = empty_lists;
      end
      capture_frame();
      frames++;
      if (frames > 2000 || scoreboard.errors >= scoreboard.error_limit) begin
        error($sformatf("capture: %0d writes and %0d descriptors left, %0d entries after %0d frames",
                        capture_write_address.size(), capture_descriptors.size(), capture_entries, frames));
        end_run();
      end
    end
    repeat (4)
      capture_frame();
    $display("capture pattern: %0d frames, %0d table writes, %0d length entries", frames + 4, addresses.size(),
             capture_entries);

    // leave test with both clocks stopped low, then both resets as after power-up
    #1;
    test_mode = 0;
    #1;
    pool_two_back = capture_stage[0];
    pool_one_back = pool_in;
    core_reset_now = 0;
    core_reset_before = 0;
    core_judged = 0;
    core_reset_low_since = NEVER;
    core_reset_high_since = NEVER;
    axi_reset_now = 0;
    axi_reset_before = 0;
    axi_judged = 0;
    rst_n = 0;
    s_axi_aresetn = 0;
    core_reset_left = CORE_RESET_CYCLES - 1;
    axi_reset_left = AXI_RESET_CYCLES - 1;
    clock_stopped = 0;
    wait (core_judged && axi_judged && !core_reset_now && !axi_reset_now);
    @(posedge clk);

    // every configuration row again, then the values that tell the rows apart
    for (int f = 0; f < FEATURES; f++)
      if (scoreboard.config_known[f])
        write_row(TABLE_CONFIG, f, 0, scoreboard.config_row[f]);
    wait_axi_idle();
    foreach (values[k])
      every_lane(feature, values[k]);
    add_list(feature, 0, 1);
    quiet(60);
  endtask

  // resets placed at a given edge after a committing write
  bit plan_waiting = 0;
  bit plan_armed = 0;
  bit plan_core = 0;
  bit plan_axi = 0;
  bit plan_core_started = 0;
  bit plan_axi_started = 0;
  int plan_offset = 0;
  longint plan_edge = 0;

  function automatic bit commit_completes_next();
    int index;
    bit address_ok;
    bit data_ok;
    index = write_accept_next;
    if (index >= writes.size() || !table_address(writes[index].address) || writes[index].address[4:2] != 3'd7)
      return 0;
    address_ok = writes[index].address_done ||
                 (write_address_next == index && s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1);
    data_ok = writes[index].data_done ||
              (write_data_next == index && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1);
    return address_ok && data_ok;
  endfunction

  function automatic void axi_sample();
    address_transfer = axi_judged && s_axi_awvalid && s_axi_awready;
    data_transfer = axi_judged && s_axi_wvalid && s_axi_wready;
    response_transfer = axi_judged && s_axi_bvalid && s_axi_bready;
    read_transfer = axi_judged && s_axi_arvalid && s_axi_arready;
    read_data_transfer = axi_judged && s_axi_rvalid && s_axi_rready;
    response_waiting = axi_judged && s_axi_bvalid && !s_axi_bready;
    read_data_waiting = axi_judged && s_axi_rvalid && !s_axi_rready;
    response_seen_value = s_axi_bresp;
    read_data_seen = s_axi_rdata;
    read_response_seen = s_axi_rresp;
  endfunction

  // one step per cycle, at the falling edge, for the rising edge that follows
  function automatic void step();
    bit core_in_reset;
    cycle++;
    scoreboard.now = cycle;
    axi_edge = axi_phase;

    core_reset_sample();
    length_collect();
    dma_collect();
    if (axi_edge) begin
      axi_reset_sample();
      axi_collect();
      if (axi_reset_before && axi_reset_first == axi_previous_edge)
        axi_flush();
      axi_previous_edge = cycle;
    end
    lookup_collect();
    pool_step();

    // everything held in the core is dropped after the edge behind the first low sample
    if (core_reset_before && core_reset_first == cycle - 1) begin
      scoreboard.flush();
      descriptors.delete();
      element_values.delete();
      element_lists.delete();
      lists_added = 0;
      descriptors_taken = 0;
      descriptor_release.delete();
      batch_left = 0;
      entries_since_reset = 0;
      engine_clear();
    end
    refill();
    descriptor_room_check();

    if (plan_armed && plan_core && !plan_core_started && cycle + 1 >= plan_edge) begin
      plan_core_started = 1;
      core_reset_left = CORE_RESET_CYCLES;
    end
    if (core_reset_left > 0) begin
      core_reset_left--;
      rst_n = 0;
    end else
      rst_n = 1;
    core_in_reset = !rst_n;
    dma_drive(core_in_reset);
    length_drive(core_in_reset);
    lookup_drive(core_in_reset);
    dma_transfer = core_judged && dma_valid && dma_ready;
    length_transfer = core_judged && dma_len_valid && dma_len_ready;
    lookup_sample();
    if (!dma_valid && !core_in_reset)
      dma_idle_cycles++;

    if (axi_edge) begin
      axi_drive(axi_reset_now);
      if (plan_waiting && !plan_armed && commit_completes_next()) begin
        plan_armed = 1;
        plan_edge = cycle + 2 + longint'(plan_offset);
      end
      if (plan_armed && plan_axi && !plan_axi_started && cycle + 2 >= plan_edge) begin
        plan_axi_started = 1;
        axi_reset_left = AXI_RESET_CYCLES;
      end
      if (axi_reset_left > 0) begin
        axi_reset_left--;
        s_axi_aresetn = 0;
      end else
        s_axi_aresetn = 1;
    end
    axi_phase = !axi_phase;
    if (axi_phase)
      axi_sample();

    if (cycle >= cycle_limit && !run_over) begin
      error($sformatf("watchdog: run still going after %0d cycles (%s)", cycle, scoreboard.state()));
      end_run();
    end
    if (scoreboard.errors >= scoreboard.error_limit && !run_over)
      end_run();
  endfunction

  // The descriptor queue holds at most what was taken less the entries taken since, and the list queue at most
  // the lists with elements among those, so dma_len_ready must be high while both bounds leave room.
  longint descriptor_room_checks = 0;

  function automatic void descriptor_room_check();
    int held;
    int unstarted;
    if (core_inputs_dropped() || core_reset_high_since == NEVER || cycle < core_reset_high_since + 6)
      return;
    held = scoreboard.descriptor_list - scoreboard.length_list;
    unstarted = scoreboard.lists_without_entry();
    if (held >= DESCRIPTOR_QUEUE || unstarted >= LIST_QUEUE)
      return;
    descriptor_room_checks++;
    if (dma_len_ready !== 1'b1)
      error($sformatf("dma_len_ready is %b with at most %0d descriptors and %0d unstarted lists held", dma_len_ready,
                      held, unstarted));
  endfunction

  // a simulator that starts the clock from an unknown value sees a falling edge at time 0
  always @(negedge clk)
    if ($realtime > 0)
      step();

  // run control
  bit latency_every_element = 0;

  function automatic void latency_worst();
    list_t list;
    list = scoreboard.lists[scoreboard.worst_list];
    $display("worst latency %0d cycles over %0d elements: list %0d (feature %0d, length %0d) element %0d, counted from cycle %0d, presented in cycle %0d%s",
             scoreboard.latency_max_all, scoreboard.latency_checked_all, scoreboard.worst_list, list.feature,
             list.length, scoreboard.worst_position, scoreboard.worst_start, scoreboard.worst_presented,
             scoreboard.excluded(scoreboard.worst_start, scoreboard.worst_presented) ? ", in a commit window" : "");
  endfunction

  function automatic void end_run();
    run_over = 1;
    $display("cycles %0d, elements accepted %0d, beats %0d (%0d partial), entries %0d (%0d first after a core reset)",
             cycle, elements_accepted, beats_received, scoreboard.partial_beats, entries_received,
             first_entries_checked);
    $display("table commits %0d, AXI writes %0d, reads %0d (%0d STATUS bits checked), core resets %0d, AXI resets %0d",
             scoreboard.commits_applied, writes_done, reads_done, status_bits_checked, core_resets, axi_resets);
    $display("dma_len_ready checked high in %0d cycles with room in both descriptor queues", descriptor_room_checks);
    $display("latency outside backpressure %0d cycles over %0d elements, %0d cycles overall",
             scoreboard.latency_max, scoreboard.latency_checked, scoreboard.latency_max_all);
    $display("latency from the element's transfer %0d cycles over %0d elements with their descriptors taken ahead",
             scoreboard.element_latency_max, scoreboard.element_latency_checked);

    // Only runs without backpressure print the latency figure. Sign-off reads it from the first run in the
    // design's list that prints it, so the commits run stands ahead of the others there.
    if (latency_every_element && scoreboard.latency_checked_all > 0) begin
      latency_worst();
      if (!backpressure_seen)
        $display("FIGURE latency_cycles %0d", scoreboard.latency_max_all);
    end else if (!backpressure_seen && scoreboard.latency_checked > 0)
      $display("FIGURE latency_cycles %0d", scoreboard.latency_max);
    if (scoreboard.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", scoreboard.errors);
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
    $finish(0);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_axi_idle(int limit = 20000);
    longint start;
    start = cycle;
    while (writes.size() != 0 || reads.size() != 0) begin
      if (cycle - start > longint'(limit)) begin
        error($sformatf("AXI requests still pending after %0d cycles", limit));
        end_run();
      end
      @(posedge clk);
    end
  endtask

  function automatic bit streams_idle();
    return !traffic_on && descriptors.size() == 0 && element_values.size() == 0 && !dma_busy && !length_busy &&
           scoreboard.idle();
  endfunction

  task automatic drain(int limit = 20000);
    longint start;
    start = cycle;
    if (traffic_on)
      traffic_stop = 1;
    while (!streams_idle()) begin
      if (cycle - start > longint'(limit)) begin
        error($sformatf("streams not drained after %0d cycles: %s, descriptors to send %0d, elements to send %0d",
                        limit, scoreboard.state(), descriptors.size(), element_values.size()));
        end_run();
      end
      @(posedge clk);
    end
  endtask

  task automatic core_reset(int length = CORE_RESET_CYCLES);
    core_reset_left = length;
    while (core_reset_left > 0 || core_reset_now)
      @(posedge clk);
  endtask

  task automatic axi_reset(int length = AXI_RESET_CYCLES);
    axi_reset_left = length;
    while (axi_reset_left > 0 || axi_reset_now || !s_axi_aresetn)
      @(posedge clk);
  endtask

  // rows of features that carry no traffic
  function automatic void write_random_row();
    int table_id;
    int feature;
    int group;
    table_id = random_below(3);
    feature = random_range(40, 47);
    group = random_below(8);
    write_row(table_id, feature, group, random_row());
  endfunction

  function automatic void write_random_word();
    logic [15:0] address;
    logic [31:0] data;
    address = row_address(random_below(3), 40, 0, 0);
    address[10:5] = 6'(random_range(40, 47));
    address[13:11] = address[15] ? 3'(random_below(8)) : 3'd0;
    address[4:2] = 3'(random_below(8));
    data = 32'(random64());
    write_word(address, data, 4'(random64()));
  endfunction

  // requests queued during the reset go out in the first AXI cycle after it
  task automatic axi_reset_with_requests();
    axi_reset_left = AXI_RESET_CYCLES;
    while (!(axi_reset_now && axi_reset_before))
      @(posedge clk);
    read_word(ID_ADDRESS);
    write_word(row_address(TABLE_BOUNDARY, 45, 3, 2), 32'(random64()), 4'hf);
    read_word(COMMITS_ADDRESS);
    while (axi_reset_left > 0 || axi_reset_now)
      @(posedge clk);
  endtask

  task automatic start_traffic(int features[$]);
    traffic_features = features;
    foreach (features[k])
      if (!scoreboard.feature_known(features[k])) begin
        error($sformatf("bench: traffic on feature %0d before its rows are loaded", features[k]));
        end_run();
      end
    traffic_stop = 0;
    traffic_on = 1;
  endtask

  // table contents
  function automatic logic [31:0] random_table_size();
    logic [31:0] sizes[10] = '{32'd1, 32'd2, 32'd3, 32'd97, 32'd1000, 32'd65536, 32'd1000003, 32'h7fff_ffff,
                               32'hffff_ffff, 32'd4096};
    return chance(80) ? sizes[random_below(10)] : (32'(random64()) | 32'd1);
  endfunction

  function automatic row_t random_config(int op, int max_length, logic [31:0] table_size);
    row_t configuration;
    logic [15:0] scale;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] salt;
    case (random_below(6))
      0: scale = 16'h0800;
      1: scale = 16'h2000;
      2: scale = 16'(random64());
      default: scale = 16'h1000;
    endcase
    low = chance(85) ? FP_MINUS_20 : FP_QUIET_NAN;
    high = chance(85) ? FP_PLUS_20 : 32'hffc0_0000;
    salt = random64();
    configuration = make_config(2'(op), scale, low, high, salt, table_size, 16'(max_length));

    // reserved fields must be ignored
    configuration[15:2] = 14'(random64());
    configuration[255:208] = 48'(random64());
    return configuration;
  endfunction

  function automatic void random_boundaries(bit log_domain, output row_t separators, output groups_t groups);
    logic [31:0] keys[$];
    logic [31:0] boundary[64];
    logic [31:0] low;
    logic [31:0] high;
    int used;
    used = chance(70) ? 63 : random_range(1, 62);
    low = order_key(log_domain ? FP_MINUS_24 : FP_MINUS_1000);
    high = order_key(log_domain ? FP_PLUS_24 : FP_PLUS_1000);
    for (int k = 0; k < used; k++)
      keys.push_back(random_between(low, high));
    keys.sort();
    for (int k = 0; k < 64; k++)
      boundary[k] = (k < used) ? value_of_key(keys[k]) : (chance(50) ? FP_QUIET_NAN : 32'hffc0_0000);
    for (int j = 0; j < 8; j++)
      separators[32*j +: 32] = boundary[8*j + 7];
    for (int g = 0; g < 8; g++)
      for (int i = 0; i < 8; i++)
        groups[256*g + 32*i +: 32] = boundary[8*g + i];
  endfunction

  function automatic row_t random_row();
    row_t row;
    for (int word = 0; word < 8; word++)
      row[32*word +: 32] = chance(15) ? special_value() : 32'(random64());
    return row;
  endfunction

  function automatic void load_feature(int feature, row_t configuration);
    row_t separators;
    groups_t groups;
    write_row(TABLE_CONFIG, feature, 0, configuration);
    if (config_op(configuration)[1])
      return;
    random_boundaries(config_op(configuration) == 2'd1, separators, groups);
    write_row(TABLE_SEPARATOR, feature, 0, separators);
    for (int g = 0; g < 8; g++)
      write_row(TABLE_BOUNDARY, feature, g, groups[256*g +: 256]);
  endfunction

  task automatic load_features(int features[$], int ops[$], int max_length = 65535);
    foreach (features[k]) begin
      logic [31:0] size;
      size = random_table_size();
      load_feature(features[k], random_config(ops[k], max_length, size));
    end
    wait_axi_idle();
  endtask

  // the usual dense and sparse set
  task automatic load_standard_features(int max_length = 65535);
    load_features('{0, 1, 2, 3, 8, 9, 10, 11}, '{0, 0, 1, 1, 2, 3, 2, 2}, max_length);
  endtask

  // tests
  function automatic real input_rate(longint elements, longint cycles);
    return (cycles <= 0) ? 0.0 : 100.0 * real'(elements) / (8.0 * real'(cycles));
  endfunction

  task automatic full_rate();
    dma_gap_pct = 0;
    length_gap_pct = 0;
    partial_pct = 0;
    zero_beat_pct = 0;
    lookup_ready_pct = 100;
    entry_ready_pct = 100;
  endtask

  task automatic feed_list(int feature, int length, bit last);
    while (descriptors.size() >= 32 || element_values.size() >= 512)
      @(posedge clk);
    add_list(feature, length, last);
  endtask

  task automatic quiet(int count = 60);
    while (descriptors.size() != 0 || element_values.size() != 0 || dma_busy || length_busy)
      @(posedge clk);
    wait_cycles(count);
  endtask

  // sustained rate and latency on the reference workload
  task automatic test_workload();
    longint window_start;
    longint window_cycles;
    longint accepted_start;
    longint idle_start;
    real sustained;
    row_t configuration;
    int features[$] = '{0, 1, 2, 3, 8, 9, 10, 11};
    int ops[$] = '{0, 0, 1, 1, 2, 3, 2, 2};

    cycle_limit = 12000;
    axi_delay_max = 0;
    response_ready_pct = 100;
    foreach (features[k]) begin
      logic [31:0] size;
      size = random_table_size();
      configuration = random_config(ops[k], (k % 4 == 3) ? 16 : 64, size);
      load_feature(features[k], configuration);
    end
    wait_axi_idle();

    full_rate();
    descriptors_first = 1;
    scoreboard.latency_limit = LATENCY_LIMIT;
    overflow_pct = 5;
    length_min = 1;
    length_max = 40;
    empty_pct = 3;
    batch_min = 16;
    batch_max = 48;
    start_traffic(features);
    while (elements_accepted == 0)
      @(posedge clk);
    wait_cycles(200);

    window_start = cycle;
    accepted_start = elements_accepted;
    idle_start = dma_idle_cycles;
    wait_cycles(1000);
    lookup_stall_left = 48;
    wait_cycles(2000);
    window_cycles = cycle - window_start;
    sustained = input_rate(elements_accepted - accepted_start, window_cycles);
    if (dma_idle_cycles != idle_start)
      error($sformatf("dma_valid was low for %0d cycles of the measuring window", dma_idle_cycles - idle_start));
    drain();

    $display("measuring window %0d cycles, %0d elements accepted", window_cycles, elements_accepted - accepted_start);
    $display("FIGURE sustained_pct %0.1f", sustained);
    descriptors_first = 0;
    latency_table(0, 9);
    if (sustained < 87.5)
      error($sformatf("sustained rate %0.1f%% is below the specification's 87.5%%", sustained));
    if (scoreboard.latency_max > longint'(LATENCY_LIMIT))
      error($sformatf("latency %0d cycles is above the specification's %0d", scoreboard.latency_max,
                      LATENCY_LIMIT));
    if (scoreboard.latency_checked == 0)
      error("no element was measured for latency");
  endtask

  // output backpressure, recovery and a stall longer than the buffer
  task automatic stall_cost(int stall, output real baseline, output real recovered, output longint lost);
    longint start;
    longint accepted;
    int window;
    window = 2 * stall + 300;
    start = elements_accepted;
    wait_cycles(window);
    baseline = input_rate(elements_accepted - start, longint'(window));
    start = elements_accepted;
    lookup_stall_left = stall;
    wait_cycles(window);
    accepted = elements_accepted - start;
    lost = longint'(real'(window) - 100.0 * real'(accepted) / (8.0 * baseline));
    start = elements_accepted;
    wait_cycles(256);
    recovered = input_rate(elements_accepted - start, 256);
  endtask

  task automatic test_backpressure();
    real baseline;
    real recovered;
    longint lost;
    longint start;

    cycle_limit = 16000;
    axi_delay_max = 0;
    load_standard_features(64);

    // random readiness on both streams
    lookup_ready_pct = 50;
    entry_ready_pct = 50;
    start_traffic('{0, 1, 2, 3, 8, 9, 10, 11});
    wait_cycles(1000);

    // stalls at full rate, one longer than the buffer
    full_rate();
    length_min = 10;
    length_max = 30;
    empty_pct = 0;
    batch_min = 24;
    batch_max = 48;
    wait_cycles(200);
    stall_cost(48, baseline, recovered, lost);
    $display("stall of 48 cycles: %0d input cycles lost, rate %0.1f%% before and %0.1f%% after", lost, baseline,
             recovered);
    if (recovered < 87.5)
      error($sformatf("input rate %0.1f%% after a 48-cycle stall, not back to full rate", recovered));

    // a stall costs about its own length plus the drain and refill (S + 21), so allow some slack
    if (lost > 48 + 32)
      error($sformatf("a 48-cycle stall cost %0d input cycles", lost));
    start = elements_accepted;
    stall_cost(400, baseline, recovered, lost);
    $display("stall of 400 cycles: %0d input cycles lost, rate %0.1f%% before and %0.1f%% after", lost, baseline,
             recovered);
    if (recovered < 87.5)
      error($sformatf("input rate %0.1f%% after a 400-cycle stall, not back to full rate", recovered));
    if (lost > 400 + 32)
      error($sformatf("a 400-cycle stall cost %0d input cycles", lost));
    if (elements_accepted - start < 8 * 300)
      error("fewer than 300 beats passed through the output buffer in the long stall");

    // entries held back while short lists keep coming, until the queue stops the input
    length_min = 0;
    length_max = 3;
    batch_min = 8;
    batch_max = 64;
    entry_stall_left = 800;
    wait_cycles(600);
    start = elements_accepted;
    wait_cycles(150);
    if (elements_accepted != start)
      error($sformatf("%0d elements accepted while the length queue had been held for 600 cycles",
                      elements_accepted - start));
    wait_cycles(250);

    // both streams held, then random again
    length_min = 1;
    length_max = 39;
    lookup_stall_left = 300;
    entry_stall_left = 300;
    wait_cycles(600);
    lookup_ready_pct = 30;
    entry_ready_pct = 30;
    dma_gap_pct = 10;
    wait_cycles(800);

    // Short stalls on lists that fill every beat, each with a one-cycle stall while the buffer recovers.
    // A beat can then arrive in the cycle in which the last SRAM read returns.
    full_rate();
    length_min = 48;
    length_max = 64;
    wait_cycles(200);
    for (int stall = 1; stall <= 6; stall++)
      for (int offset = 12; offset <= 30; offset += 6) begin
        lookup_stall_left = stall;
        wait_cycles(stall + offset);
        lookup_stall_left = 1;
        wait_cycles(80);
      end
  endtask

  // Beats that each hold a one-element and a seven-element list take two cycles a beat and make two entries
  // every second cycle, which the length queue must pass on at one a cycle. Measured after the 1,000 cycles
  // in which a queue read at half that rate would fill.
  task automatic short_list_rate();
    longint start;
    longint window_start;
    longint accepted_start;
    real rate;
    int pairs;
    full_rate();
    descriptors_first = 1;
    overflow_pct = 0;
    start = cycle;
    window_start = 0;
    accepted_start = 0;
    pairs = 0;
    while (cycle < start + 3200) begin
      feed_list(traffic_features[random_below(8)], 1, 0);
      feed_list(traffic_features[random_below(8)], 7, pairs % 5 == 4);
      pairs++;
      if (window_start == 0 && cycle >= start + 1200) begin
        window_start = cycle;
        accepted_start = elements_accepted;
      end
    end
    rate = input_rate(elements_accepted - accepted_start, cycle - window_start);
    quiet();
    $display("beats of a one-element and a seven-element list: input rate %0.1f%% over %0d cycles", rate,
             cycle - window_start);
    if (rate < 45.0)
      error($sformatf("input rate %0.1f%% on beats of a one-element and a seven-element list, specified 50%%", rate));
    descriptors_first = 0;
  endtask

  // batches of 4, 9 and 12 elements, and one-element and empty lists
  task automatic test_short_batches();
    int sizes[3] = '{4, 9, 12};
    cycle_limit = 20000;
    axi_delay_max = 0;
    load_standard_features(65535);
    traffic_features = '{0, 1, 2, 3, 8, 9, 10, 11};
    short_list_rate();
    full_rate();
    overflow_pct = 5;

    for (int batch = 0; batch < 360; batch++) begin
      int remaining;
      remaining = sizes[random_below(3)];
      while (remaining > 0) begin
        int length;
        length = (remaining > 1 && chance(60)) ? random_range(1, remaining - 1) : remaining;
        remaining -= length;
        feed_list(traffic_features[random_below(8)], length, remaining == 0);
      end
      if (batch % 90 == 10)
        lookup_stall_left = 350;
      if (batch % 90 == 50)
        lookup_ready_pct = 40;
      if (batch % 90 == 80)
        lookup_ready_pct = 100;
    end
    quiet();

    lookup_ready_pct = 70;
    entry_ready_pct = 30;
    for (int batch = 0; batch < 40; batch++) begin
      int lists;
      lists = random_range(1, 64);
      for (int k = 0; k < lists; k++)
      begin
        int feature;
        feature = traffic_features[random_below(8)];
        feed_list(feature, random_below(2), k == lists - 1);
      end
      if (batch == 5)
        entry_stall_left = 700;
    end
  endtask

  // One case of the specification's latency table, from an idle unit. The caller adds its lists while the
  // data stream is held, and its beats go once the descriptor of every list with elements has been taken.
  // An empty list at the end may still wait, because the list queue refuses further descriptors while it
  // holds 16 lists.
  function automatic bit lists_described();
    if (length_busy && dma_len_length != 16'd0)
      return 0;
    foreach (descriptors[k])
      if (descriptors[k].length != 0)
        return 0;
    return 1;
  endfunction

  task automatic latency_case(string name, int specified, bit exact);
    longint start;
    string bound;
    start = cycle;
    while (!lists_described()) begin
      if (cycle - start > 2000) begin
        error($sformatf("latency case %s: descriptors not taken after 2000 cycles", name));
        end_run();
      end
      @(posedge clk);
    end
    wait_cycles(2);
    scoreboard.probe_max = 0;
    scoreboard.probe_checked = 0;
    data_hold = 0;
    drain(400);
    bound = "at most";
    if (exact)
      bound = "specified";
    $display("latency case %s: %0d cycles over %0d elements (%s %0d)", name, scoreboard.probe_max,
             scoreboard.probe_checked, bound, specified);
    if (scoreboard.probe_checked == 0)
      error($sformatf("latency case %s: no element was measured", name));
    else if (exact ? scoreboard.probe_max != longint'(specified) : scoreboard.probe_max > longint'(specified))
      error($sformatf("latency case %s: %0d cycles, %s %0d", name, scoreboard.probe_max, bound, specified));
  endtask

  // the latency table's cases with descriptors sent ahead, and the two beats that fill both queues
  task automatic latency_table(int feature, int empty_feature);
    quiet(10);
    data_hold = 1;
    add_list(feature, 8, 0);
    latency_case("eight elements of one list", 24, 1);

    data_hold = 1;
    add_list(feature, 1, 0);
    latency_case("one element", 27, 1);

    data_hold = 1;
    for (int k = 0; k < 8; k++)
      add_list(feature, 1, 1);
    latency_case("eight one-element batches", 27, 1);

    data_hold = 1;
    for (int k = 0; k < 8; k++) begin
      add_list(feature, 1, 0);
      add_list(empty_feature, 0, k == 7);
    end
    latency_case("eight one-element lists with empty lists between them", 27, 1);

    data_hold = 1;
    for (int k = 0; k < 3; k++) begin
      add_list(feature, 1, 1);
      add_list(empty_feature, 0, 1);
    end
    add_list(feature, 5, 1);
    latency_case("three one-element batches with empty batches between them", 25, 1);

    data_hold = 1;
    add_list(feature, 4, 0);
    add_list(feature, 4, 1);
    latency_case("a list ending in slot 3 and one starting in slot 4", 24, 1);

    data_hold = 1;
    for (int k = 0; k < 16; k++) begin
      add_list(feature, 1, 0);
      add_list(empty_feature, 0, k == 15);
    end
    latency_case("two beats of eight one-element lists with empty lists between them", 27, 0);
  endtask

  // partial beats, truncated tails and the latency table
  task automatic test_latency();
    int bucket_feature = 0;
    int truncated_feature = 8;
    int dropped_feature = 9;
    int log_feature = 2;

    cycle_limit = 12000;
    axi_delay_max = 0;
    load_feature(bucket_feature, random_config(0, 65535, 64));
    load_feature(log_feature, random_config(1, 65535, 64));
    load_feature(truncated_feature, random_config(2, 5, 1000));
    load_feature(dropped_feature, random_config(3, 65535, 0));
    wait_axi_idle();
    full_rate();
    descriptors_first = 1;
    scoreboard.latency_limit = LATENCY_LIMIT;
    latency_table(bucket_feature, log_feature);

    // partial beat after a batch end
    add_list(bucket_feature, 3, 1);
    add_list(bucket_feature, 5, 0);
    quiet();
    add_list(bucket_feature, 2, 1);
    quiet();

    // eight one-element lists, then a partial beat
    for (int k = 0; k < 8; k++)
      add_list(bucket_feature, 1, 0);
    add_list(log_feature, 3, 0);
    quiet();
    add_list(log_feature, 0, 1);
    quiet();

    // batch ends and empty batches between short lists, with a full beat of one list right behind them
    add_list(bucket_feature, 1, 1);
    add_list(log_feature, 0, 1);
    add_list(bucket_feature, 2, 1);
    add_list(log_feature, 0, 1);
    add_list(bucket_feature, 13, 1);
    quiet();

    // one element a cycle
    beat_size = 1;
    for (int k = 0; k < 12; k++)
      add_list((k % 2 != 0) ? bucket_feature : log_feature, random_range(1, 30), k == 11);
    quiet();
    beat_size = 8;

    // truncated tails and cycles of dropped elements
    add_list(truncated_feature, 100, 0);
    quiet();
    add_list(bucket_feature, 3, 0);
    add_list(dropped_feature, 40, 0);
    quiet();
    add_list(truncated_feature, 7, 0);
    add_list(dropped_feature, 20, 1);
    quiet();

    // partial beats and gaps at random
    partial_pct = 40;
    dma_gap_pct = 30;
    for (int k = 0; k < 120; k++) begin
      int feature;
      int length;
      feature = chance(50) ? bucket_feature : (chance(50) ? truncated_feature : dropped_feature);
      length = random_range(0, 20);
      feed_list(feature, length, chance(15) || k == 119);
    end
    quiet();
    full_rate();
  endtask

  // Descriptors first offered 0 to 40 cycles after the beat that holds their list's first element. One
  // element alone leaves 27 cycles after the later of the two, less the cycles by which the descriptor came
  // later, and never fewer than 24.
  task automatic test_late_descriptors();
    int feature = 0;
    int lag;
    int specified;

    cycle_limit = 30000;
    axi_delay_max = 0;
    load_standard_features(65535);
    full_rate();
    scoreboard.latency_limit = LATENCY_LIMIT;
    descriptors_late = 1;
    for (int delay = 0; delay <= 40; delay++) begin
      descriptor_lag_min = delay;
      descriptor_lag_max = delay;
      scoreboard.probe_max = 0;
      scoreboard.probe_checked = 0;
      add_list(feature, 1, delay == 40);
      drain(400);
      lag = int'(scoreboard.last_lag());
      specified = (lag < 3) ? 27 - lag : 24;
      if (scoreboard.probe_checked != 1 || scoreboard.probe_max != longint'(specified))
        error($sformatf("descriptor %0d cycles after its element: %0d cycles over %0d elements, the specification gives %0d",
                        lag, scoreboard.probe_max, scoreboard.probe_checked, specified));
    end
    $display("late descriptors: one element with its descriptor 0 to 40 cycles later");

    // beats of one-element lists and random lists, their descriptors 0 to 40 cycles late
    descriptor_lag_min = 0;
    descriptor_lag_max = 40;
    for (int k = 0; k < 64; k++)
      add_list(feature, 1, k % 8 == 7);
    quiet();
    length_min = 0;
    length_max = 30;
    empty_pct = 20;
    batch_min = 1;
    batch_max = 8;
    start_traffic('{0, 1, 2, 3, 8, 9, 10, 11});
    wait_cycles(3000);
    drain();
    $display("late descriptors: worst latency %0d cycles over %0d elements", scoreboard.latency_max,
             scoreboard.latency_checked);

    // everything at once, with the descriptors late
    traffic_defaults();
    random_mix();
  endtask

  // lookup engines that make one stream wait on the other
  task automatic test_engines();
    cycle_limit = 16000;
    axi_delay_max = 0;
    load_standard_features(65535);
    dma_gap_pct = 10;
    length_gap_pct = 10;
    length_min = 0;
    length_max = 60;
    long_pct = 3;
    long_length = 400;

    feature_first = 1;
    length_max = 20;
    lookup_ready_pct = 90;
    entry_ready_pct = 25;
    start_traffic('{0, 1, 2, 3, 8, 9, 10, 11});
    wait_cycles(2500);
    drain();
    $display("feature-first engine held lkp_ready in %0d cycles", engine_waits);
    if (engine_waits == 0)
      error("the feature-first engine never had to wait for an entry");

    feature_first = 0;
    data_first = 1;
    engine_waits = 0;
    length_max = 60;
    lookup_ready_pct = 70;
    entry_ready_pct = 90;
    start_traffic('{0, 1, 2, 3, 8, 9, 10, 11});
    wait_cycles(2500);
    drain();
    data_first = 0;
    $display("data-first engine held lkp_len_ready in %0d cycles", engine_waits);
    if (engine_waits == 0)
      error("the data-first engine never had to wait for indices");
    if (long_lists == 0)
      error("no list of 400 elements was sent");
  endtask

  // table loads, reloads and commits in mid-traffic
  task automatic test_tables();
    int features[$] = '{0, 1, 2, 3, 8, 9, 10, 11};
    int max_lengths[5] = '{0, 1, 5, 20, 65535};
    row_t separators;
    groups_t groups;

    cycle_limit = 30000;
    axi_delay_max = 1;
    load_standard_features(65535);

    // every feature gets search tables, so any of them can change operation
    foreach (features[k]) begin
      random_boundaries(chance(50), separators, groups);
      write_row(TABLE_SEPARATOR, features[k], 0, separators);
      for (int g = 0; g < 8; g++)
        write_row(TABLE_BOUNDARY, features[k], g, groups[256*g +: 256]);
    end
    wait_axi_idle();

    length_min = 1;
    length_max = 39;
    start_traffic(features);
    for (int change = 0; change < 60; change++) begin
      int feature;
      feature = (change % 7 == 6) ? random_range(40, 47) : features[random_below(8)];
      case (random_below(6))
        0, 1: begin
          int op;
          int max_length;
          logic [31:0] size;
          op = random_below(4);
          max_length = chance(30) ? max_lengths[random_below(5)] : 65535;
          size = chance(15) ? 32'd0 : random_table_size();
          write_row(TABLE_CONFIG, feature, 0, random_config(op, max_length, size));
        end
        2: begin
          random_boundaries(chance(50), separators, groups);
          write_row(TABLE_SEPARATOR, feature, 0, separators);
        end
        3: begin
          int group;
          group = random_below(8);
          write_row(TABLE_BOUNDARY, feature, group, random_row());
        end
        4: write_row(TABLE_SEPARATOR, feature, 0, random_row());
        default: begin
          random_boundaries(chance(50), separators, groups);
          for (int g = 0; g < 8; g++)
            write_row(TABLE_BOUNDARY, feature, g, groups[256*g +: 256]);
        end
      endcase
      if (chance(60))
        wait_axi_idle();
      wait_cycles(random_below(80));
      if (change == 30) begin
        length_max = 400;
        lookup_ready_pct = 100;
        dma_gap_pct = 0;
      end
    end
    wait_axi_idle();
  endtask

  // register map, responses, strobes and both axi_phase alignments
  task automatic axi_sequence(int target);
    row_t row;
    logic [15:0] noise;
    int op;
    int max_length;
    logic [31:0] size;
    op = 2 + random_below(2);
    max_length = random_range(1, 65535);
    size = random_table_size();
    row = random_config(op, max_length, size);

    read_word(ID_ADDRESS);
    read_word(ID_ADDRESS | 16'd3);
    read_word(STATUS_ADDRESS);
    read_word(COMMITS_ADDRESS | 16'd1);
    read_word(16'hc00c);
    read_word(16'hc010);
    read_word(16'hfffc);
    read_word(row_address(TABLE_CONFIG, target, 0, 3));
    read_word(row_address(TABLE_SEPARATOR, 5, 0, 0));
    read_word(row_address(TABLE_BOUNDARY, 5, 7, 7));
    read_word(16'h0800);
    read_word(16'h7804);

    // staged with partial strobes, at addresses of other rows, with rejected writes in between
    for (int word = 0; word < 7; word++) begin
      noise = row_address((word % 2 != 0) ? TABLE_BOUNDARY : TABLE_SEPARATOR, random_below(64), 0, word);
      noise[13:11] = (word % 2 != 0) ? 3'(random_below(8)) : 3'd0;
      noise[1:0] = 2'(random_below(4));
      write_word(noise, 32'(random64()), 4'hf);
      write_word(16'hc000 | 16'(4 * word), 32'(random64()), 4'hf);
      write_word(16'h0800 | 16'(4 * word), 32'(random64()), 4'hf);
      write_word(noise, row[32*word +: 32], 4'b0101);
      write_word(noise | 16'd2, row[32*word +: 32], 4'b1010);
      if (word == 3)
        read_word(STATUS_ADDRESS);
    end
    write_word(row_address(TABLE_CONFIG, target, 0, 7), row[32*7 +: 32] ^ 32'hffff_0000, 4'b0011);
    write_word(row_address(TABLE_CONFIG, target, 0, 7) | 16'd1, row[32*7 +: 32], 4'b1100);
    read_word(STATUS_ADDRESS);
    read_word(COMMITS_ADDRESS);

    // a second commit of the same row right behind the first, with strobes off
    write_word(row_address(TABLE_CONFIG, target, 0, 7), 32'(random64()), 4'b0000);
    read_word(STATUS_ADDRESS);
    read_word(COMMITS_ADDRESS);
    wait_axi_idle();
    read_word(STATUS_ADDRESS);
    read_word(COMMITS_ADDRESS);
    wait_axi_idle();

    // the committed rows in use
    for (int k = 0; k < 6; k++)
      add_list(target, random_range(1, 20), k == 5);
    quiet();
  endtask

  task automatic test_axi();
    cycle_limit = 12000;
    axi_delay_max = 3;
    response_ready_pct = 60;
    read_word(COMMITS_ADDRESS);
    read_word(STATUS_ADDRESS);
    wait_axi_idle();
    load_standard_features(65535);
    lookup_ready_pct = 90;
    axi_sequence(20);
    axi_sequence(21);

    // the other alignment of the core reset against axi_clk
    axi_reset_left = AXI_RESET_CYCLES;
    core_reset_left = CORE_RESET_CYCLES + 1;
    while (core_reset_left > 0 || core_reset_now || axi_reset_left > 0 || axi_reset_now)
      @(posedge clk);
    read_word(COMMITS_ADDRESS);
    axi_sequence(22);

    // writes and reads with traffic running
    start_traffic('{0, 1, 2, 3, 8, 9, 10, 11});
    for (int k = 0; k < 40; k++) begin
      write_random_word();
      read_word(chance(50) ? STATUS_ADDRESS : COMMITS_ADDRESS);
    end
    wait_axi_idle();
  endtask

  // lengths 0 and 65535, maximum length 0, table sizes 0 and 1, odd counts and values
  task automatic test_edges();
    row_t configuration;
    int long_feature = 0;
    int irregular_feature = 1;
    int flat_feature = 2;
    int steep_feature = 3;
    int size_zero = 8;
    int size_one = 9;
    int length_zero = 10;
    int special_feature = 4;
    int tail_feature = 11;
    int size_max = 12;

    cycle_limit = 30000;
    axi_delay_max = 0;
    load_feature(long_feature, random_config(0, 65535, 64));
    write_row(TABLE_CONFIG, irregular_feature, 0, random_config(0, 65535, 64));
    write_row(TABLE_SEPARATOR, irregular_feature, 0, random_row());
    for (int g = 0; g < 8; g++)
      write_row(TABLE_BOUNDARY, irregular_feature, g, random_row());
    load_feature(flat_feature, make_config(2'd1, 16'd0, FP_QUIET_NAN, FP_QUIET_NAN, 64'd0, 32'd64, 16'd65535));
    load_feature(steep_feature, make_config(2'd1, 16'hffff, FP_PLUS_20, FP_MINUS_20, 64'd0, 32'd64, 16'd65535));
    load_feature(size_zero, make_config(2'd2, 16'd0, 32'd0, 32'd0, 64'(random64()), 32'd0, 16'd100));
    load_feature(size_one, make_config(2'd3, 16'd0, 32'd0, 32'd0, 64'(random64()), 32'd1, 16'd65535));
    load_feature(length_zero, make_config(2'd2, 16'd0, 32'd0, 32'd0, 64'd0, 32'hffff_ffff, 16'd0));
    load_feature(tail_feature, make_config(2'd2, 16'd0, 32'd0, 32'd0, 64'hffff_ffff_ffff_ffff, 32'd1000, 16'd300));
    load_feature(size_max, make_config(2'd3, 16'd0, 32'd0, 32'd0, random64(), 32'hffff_ffff, 16'd65535));

    // boundaries at the specials, bounds at -0 and +inf
    configuration = make_config(2'd1, 16'h1000, 32'h8000_0000, 32'h7f80_0000, 64'd0, 32'd64, 16'd65535);
    write_row(TABLE_CONFIG, special_feature, 0, configuration);
    write_row(TABLE_SEPARATOR, special_feature, 0,
              {32'h7fc0_0000, 32'h7f80_0000, 32'h7f80_0000, 32'h7f7f_ffff, 32'h4000_0000, 32'h0000_0000,
               32'hbf80_0000, 32'h807f_ffff});
    for (int g = 0; g < 8; g++)
      write_row(TABLE_BOUNDARY, special_feature, g,
                {32'h7fc0_0000, 32'h7f80_0000, 32'h3f80_0000, 32'h0000_0001, 32'h0000_0000, 32'h8000_0000,
                 32'h8000_0001, 32'hff80_0000});
    wait_axi_idle();
    special_pct = 30;
    lookup_ready_pct = 90;
    entry_ready_pct = 90;
    dma_gap_pct = 10;

    // empty lists everywhere
    add_list(long_feature, 0, 1);
    add_list(size_one, 0, 0);
    add_list(size_one, 0, 1);
    add_list(long_feature, 5, 0);
    add_list(size_zero, 0, 0);
    add_list(long_feature, 0, 1);
    add_list(long_feature, 3, 0);
    add_list(size_zero, 4, 1);
    quiet(30);

    // odd counts, special values and every edge feature
    zero_beat_pct = 10;
    overflow_pct = 30;
    partial_pct = 20;
    length_min = 0;
    length_max = 30;
    empty_pct = 20;
    batch_min = 1;
    batch_max = 12;
    start_traffic('{irregular_feature, flat_feature, steep_feature, size_zero, size_one, length_zero,
                    special_feature, long_feature});
    wait_cycles(1200);
    drain();

    // index steps, clamp steps and bounds, and every leading-one position, each value in every lane
    full_rate();
    descriptors_first = 1;
    hash_steps(size_max);
    clamp_steps(24);
    normalize_positions(30);
    clamp_patterns(32);

    // a truncated tail of 2,700 elements
    add_list(tail_feature, 3000, 0);
    add_list(size_one, 10, 1);
    quiet(30);

    // the longest list, started second in its cycle, with a list behind it whose offset needs 17 bits
    add_list(size_one, 3, 0);
    add_list(long_feature, 65535, 0);
    add_list(size_one, 100, 0);
    add_list(long_feature, 1000, 0);
    add_list(size_zero, 50, 1);
    quiet(30);
  endtask

  // identifiers whose index sits next to a step of the multiply-high, where a flip in a low bit of the
  // hash moves it
  function automatic logic [63:0] inverse_of(logic [63:0] factor);
    logic [63:0] inverse;
    inverse = factor;
    for (int k = 0; k < 6; k++)
      inverse = inverse * (64'd2 - factor * inverse);
    return inverse;
  endfunction

  function automatic logic [63:0] identifier_for_hash(logic [63:0] hash, logic [63:0] salt);
    logic [63:0] h;
    h = hash ^ (hash >> 33);
    h = h * inverse_of(64'hc4ce_b9fe_1a85_ec53);
    h = h ^ (h >> 33);
    h = h * inverse_of(64'hff51_afd7_ed55_8ccd);
    h = h ^ (h >> 33);
    return h ^ salt;
  endfunction

  task automatic hash_steps(int feature);
    logic [63:0] salt;
    salt = config_salt(scoreboard.config_row[feature]);
    for (int k = 0; k < 32; k++)
      for (int copy = 0; copy < 2; copy++) begin
        logic [31:0] high;
        logic [31:0] low;
        high = 32'(random64());
        low = chance(50) ? high - (32'd1 << k) : high + (32'd1 << k) - 32'd1;
        add_list(feature, 8, 0, 0);
        for (int slot = 0; slot < 8; slot++) begin
          element_values.push_back(identifier_for_hash({high, low}, salt));
          element_lists.push_back(lists_added - 1);
        end
      end
    add_list(feature, 0, 1);
    quiet(30);
  endtask

  // a well-formed table of the given boundary keys, the unused ones NaN
  function automatic void table_of_keys(logic [31:0] keys[$], output row_t separators, output groups_t groups);
    logic [31:0] boundary[64];
    keys = keys.unique();
    keys.sort();
    for (int k = 0; k < 64; k++)
      boundary[k] = (k < keys.size() && k < 63) ? value_of_key(keys[k]) : FP_QUIET_NAN;
    for (int j = 0; j < 8; j++)
      separators[32*j +: 32] = boundary[8*j + 7];
    for (int g = 0; g < 8; g++)
      for (int i = 0; i < 8; i++)
        groups[256*g + 32*i +: 32] = boundary[8*g + i];
  endfunction

  function automatic void load_search(int feature, row_t configuration, logic [31:0] keys[$]);
    row_t separators;
    groups_t groups;
    table_of_keys(keys, separators, groups);
    write_row(TABLE_CONFIG, feature, 0, configuration);
    write_row(TABLE_SEPARATOR, feature, 0, separators);
    for (int g = 0; g < 8; g++)
      write_row(TABLE_BOUNDARY, feature, g, groups[256*g +: 256]);
  endfunction

  // one list of eight copies of a value, so that every lane sees it
  function automatic void every_lane(int feature, logic [31:0] value);
    add_list(feature, 8, 0, 0);
    for (int slot = 0; slot < 8; slot++) begin
      element_values.push_back({32'(random64()), value});
      element_lists.push_back(lists_added - 1);
    end
  endfunction

  // clamp bounds placed one step either side of the values sent, with boundaries at the bounds
  task automatic clamp_steps(int first_feature);
    logic [31:0] low_value;
    logic [31:0] high_value;
    logic [31:0] low_x;
    logic [31:0] high_x;
    row_t open_config;
    low_x = {1'b0, 8'd127 - 8'(random_range(5, 20)), 23'(random64())};
    high_x = {1'b1, 8'd127 + 8'(random_range(5, 20)), 23'(random64())};
    open_config = make_config(2'd1, 16'h1000, FP_QUIET_NAN, FP_QUIET_NAN, 64'd0, 32'd64, 16'd65535);
    low_value = normalize(low_x, open_config);
    high_value = normalize(high_x, open_config);
    for (int step = -2; step <= 2; step++) begin
      int feature;
      logic [31:0] keys[$];
      logic [31:0] low_key;
      logic [31:0] high_key;
      feature = first_feature + step + 2;
      low_key = order_key(low_value) + 32'(step);
      high_key = order_key(high_value) - 32'(step);
      for (int d = -1; d <= 1; d++) begin
        keys.push_back(low_key + 32'(d));
        keys.push_back(high_key + 32'(d));
      end
      while (keys.size() < 63)
        keys.push_back(random_between(order_key(FP_MINUS_24), order_key(FP_PLUS_24)));
      load_search(feature, make_config(2'd1, 16'h1000, value_of_key(low_key), value_of_key(high_key), 64'd0, 32'd64,
                                       16'd65535), keys);
    end
    wait_axi_idle();

    // every value in all eight slots
    for (int step = -2; step <= 2; step++)
      for (int side = 0; side < 2; side++)
        every_lane(first_feature + step + 2, (side != 0) ? high_x : low_x);
    add_list(first_feature, 0, 1);
    quiet(30);
  endtask

  // Log values whose scaled product has its leading one at each of the 46 bit positions, with two boundaries
  // around each result so that a change of one unit in the last place moves the index. A scale of 1 covers
  // positions 0 to 22 and a scale of 0xffff positions 23 to 45.
  task automatic normalize_positions(int first_feature);
    logic [31:0] inputs[2][$];
    for (int part = 0; part < 2; part++) begin
      row_t configuration;
      logic [31:0] keys[$];
      logic [15:0] scale;
      scale = (part == 0) ? 16'd1 : 16'hffff;
      configuration = make_config(2'd1, scale, FP_QUIET_NAN, FP_QUIET_NAN, 64'd0, 32'd64, 16'd65535);
      for (int position = 23 * part; position < 23 * part + 23; position++) begin
        longint low;
        longint high;
        longint magnitude;
        logic [31:0] x;
        logic [31:0] y;
        low = ((64'd1 << position) + longint'(scale) - 1) / longint'(scale);
        high = ((64'd1 << (position + 1)) - 1) / longint'(scale);
        if (high > 64'h3f00_0000)
          high = 64'h3f00_0000;
        magnitude = low + longint'(random64() % 64'(high - low + 1));
        x = chance(50) ? 32'h3f80_0000 + 32'(magnitude) : 32'h3f80_0000 - 32'(magnitude);
        x[31] = 1'(random64());
        y = normalize(x, configuration);
        keys.push_back(order_key(y));
        keys.push_back(order_key(y) + 32'd1);
        inputs[part].push_back(x);
      end
      load_search(first_feature + part, configuration, keys);
    end
    wait_axi_idle();
    for (int part = 0; part < 2; part++)
      foreach (inputs[part][k])
        every_lane(first_feature + part, inputs[part][k]);
    add_list(first_feature, 0, 1);
    quiet(30);
  endtask

  // Clamp bounds of a random pattern and of its complement, so that every bit of both bounds is seen at 0
  // and at 1. Zero and infinite inputs give -inf and +inf, which every bound clamps.
  task automatic clamp_patterns(int first_feature);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] inputs[6] = '{32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h7f80_0000, 32'hff80_0000,
                               FP_QUIET_NAN};
    low = 32'(random64());
    high = 32'(random64());
    low[30:23] = 8'(random_range(1, 254));
    high[30:23] = 8'(random_range(1, 254));
    for (int part = 0; part < 2; part++) begin
      logic [31:0] keys[$];
      for (int d = -1; d <= 1; d++) begin
        keys.push_back(order_key(low) + 32'(d));
        keys.push_back(order_key(high) + 32'(d));
      end
      load_search(first_feature + part, make_config(2'd1, 16'(random64()), low, high, 64'd0, 32'd64, 16'd65535),
                  keys);
      low = ~low;
      high = ~high;
    end
    wait_axi_idle();
    for (int part = 0; part < 2; part++)
      foreach (inputs[k])
        every_lane(first_feature + part, inputs[k]);
    add_list(first_feature, 0, 1);
    quiet(30);
  endtask

  // each reset alone, both together, at the minimum length and longer
  task automatic test_resets();
    int first_entries;
    cycle_limit = 16000;
    axi_delay_max = 2;
    load_standard_features(65535);

    // A core reset after the first entries of a batch. Both streams then begin a new batch, whose first entry
    // has offset 0.
    lookup_ready_pct = 100;
    entry_ready_pct = 100;
    add_list(8, 4, 0);
    add_list(9, 6, 0);
    add_list(10, 30, 0);
    while (entries_received == 0)
      @(posedge clk);
    first_entries = first_entries_checked;
    core_reset();
    add_list(11, 3, 0);
    add_list(8, 2, 1);
    quiet();
    if (first_entries_checked != first_entries + 1)
      error("no entry was checked after the core reset in the middle of a batch");
    traffic_defaults();

    start_traffic('{0, 1, 2, 3, 8, 9, 10, 11});
    wait_cycles(300);

    core_reset();
    wait_cycles(300);

    // AXI reset with table writes to unused rows in flight
    for (int k = 0; k < 24; k++)
      write_random_row();
    wait_cycles(random_range(20, 60));
    axi_reset_with_requests();
    wait_axi_idle();
    wait_cycles(200);

    // both at once
    for (int k = 0; k < 4; k++)
      write_random_row();
    wait_cycles(random_range(10, 40));
    core_reset_left = CORE_RESET_CYCLES;
    axi_reset_with_requests();
    while (core_reset_left > 0 || core_reset_now)
      @(posedge clk);
    wait_axi_idle();
    wait_cycles(300);

    // a commit held by a long core reset, and STATUS during it
    core_reset_left = 120;
    wait_cycles(6);
    write_row(TABLE_CONFIG, 41, 0, random_config(2, 100, 1000));
    while (!commit_outstanding)
      @(posedge clk);
    wait_cycles(6);
    read_word(STATUS_ADDRESS);
    read_word(COMMITS_ADDRESS);
    while (core_reset_left > 0 || core_reset_now)
      @(posedge clk);
    wait_axi_idle();
    read_word(STATUS_ADDRESS);
    read_word(COMMITS_ADDRESS);
    wait_axi_idle();
    wait_cycles(100);

    // resets of random length at random points
    for (int k = 0; k < 8; k++) begin
      for (int row = 0; row < 3; row++)
        write_random_row();
      read_word(STATUS_ADDRESS);
      wait_cycles(random_range(30, 200));
      case (random_below(3))
        0: core_reset_left = random_range(CORE_RESET_CYCLES, 30);
        1: axi_reset_left = random_range(AXI_RESET_CYCLES, 14);
        default: begin
          core_reset_left = random_range(CORE_RESET_CYCLES, 30);
          wait_cycles(random_below(20));
          axi_reset_left = random_range(AXI_RESET_CYCLES, 14);
        end
      endcase
      wait_cycles(40);
    end
    wait_axi_idle();
    wait_cycles(200);

    capture_pattern(0);

    // then resets in every cycle of a commit's hand-off
    test_commit_resets();
  endtask

  // resets placed in every cycle of the hand-off of a commit to the core
  int rows_kept_new = 0;
  int rows_kept_old = 0;
  int rows_written_again = 0;

  function automatic bit row_known(int feature, int table_id, int group);
    case (table_id)
      TABLE_CONFIG: return scoreboard.config_known[feature];
      TABLE_SEPARATOR: return scoreboard.separator_known[feature];
      default: return scoreboard.boundary_known[feature][group];
    endcase
  endfunction

  // After an AXI reset the row is the old one or the staged one, the same in every lane and in the length
  // entries, and the lists behind the reset decide which.
  task automatic commit_with_reset(int target, int table_id, int kind, int offset);
    row_t row;
    int group;
    int generation;
    bit written_again;
    write_new_row(target, table_id, 0, (table_id == TABLE_CONFIG) ? random_range(2, 9) : -1, group, row);
    wait_axi_idle();
    generation = scoreboard.generation[target];
    plan_core = kind != 1;
    plan_axi = kind != 0;
    plan_offset = offset;
    plan_armed = 0;
    plan_core_started = 0;
    plan_axi_started = 0;
    plan_waiting = 1;
    write_word(row_address(table_id, target, group, 7), row[32*7 +: 32], 4'hf);
    while (!plan_armed)
      @(posedge clk);
    while ((plan_core && (!plan_core_started || core_reset_left > 0 || core_reset_now)) ||
           (plan_axi && (!plan_axi_started || axi_reset_left > 0 || axi_reset_now)))
      @(posedge clk);
    plan_waiting = 0;
    plan_armed = 0;
    wait_axi_idle();

    // one count for a commit that survives a core reset, none after an AXI reset
    read_word(COMMITS_ADDRESS);
    wait_axi_idle();

    // Release 1.0 writes the copy of the limits a cycle before the configuration SRAMs, and both resets
    // between the two leave them apart. Its row is therefore written again before lists check it.
    written_again = kind == 2 && table_id == TABLE_CONFIG;
    if (written_again) begin
      scoreboard.commit_lost();
      write_row(table_id, target, group, row);
      wait_axi_idle();
    end

    for (int k = 0; k < 4; k++)
      add_list(target, random_range(4, 12), k == 3);
    add_list(0, random_range(1, 12), 1);
    quiet(30);
    scoreboard.commit_settle();
    if (written_again)
      rows_written_again++;
    else if (scoreboard.generation[target] > generation)
      rows_kept_new++;
    else if (row_known(target, table_id, group))
      rows_kept_old++;
    else begin
      rows_written_again++;
      write_row(table_id, target, group, row);
      wait_axi_idle();
    end
  endtask

  task automatic test_commit_resets();
    int targets[3] = '{20, 21, 21};
    int tables[3] = '{TABLE_CONFIG, TABLE_SEPARATOR, TABLE_BOUNDARY};
    int handoff;
    longint accepted;

    cycle_limit = cycle + 60000;
    axi_delay_max = 0;
    response_ready_pct = 100;
    full_rate();
    load_features('{0, 20, 21}, '{0, 2, 0});

    // the hand-off without a reset sets the range of offsets
    write_row(TABLE_CONFIG, 20, 0, random_config(2, 65535, random_table_size()));
    while (!commit_outstanding)
      @(posedge clk);
    accepted = commit_accept_cycle;
    while (commit_outstanding && !response_seen)
      @(posedge clk);
    handoff = int'(cycle - accepted);
    wait_axi_idle();
    $display("commit hand-off: B response %0d cycles after the committing write", handoff);

    foreach (tables[t])
      for (int kind = 0; kind < 3; kind++)
        for (int offset = 0; offset <= handoff + 2; offset += (kind == 1) ? 2 : 1)
          commit_with_reset(targets[t], tables[t], kind, offset);
    $display("commits with resets from the committing write to the B response: %0d kept the new row, %0d the old row, %0d written again",
             rows_kept_new, rows_kept_old, rows_written_again);
  endtask

  // A group row keeps its boundaries between the two separators that select it, so that the feature's
  // values reach them.
  function automatic row_t group_row_within(int feature, int group);
    row_t separators;
    row_t row;
    logic [31:0] keys[$];
    logic [31:0] low;
    logic [31:0] high;
    separators = scoreboard.separator_row[feature];
    low = order_key(FP_MINUS_2000);
    high = order_key(FP_PLUS_2000);
    if (group > 0 && !is_nan(separators[32*(group-1) +: 32]))
      low = order_key(separators[32*(group-1) +: 32]);
    if (group < 7 && !is_nan(separators[32*group +: 32]))
      high = order_key(separators[32*group +: 32]);
    if (high <= low)
      high = low + 32'd1;
    for (int i = 0; i < 8; i++)
      keys.push_back(random_between(low, high));
    keys.sort();
    for (int i = 0; i < 8; i++)
      row[32*i +: 32] = value_of_key(keys[i]);
    return row;
  endfunction

  // a group that some value of the feature selects
  function automatic int reachable_group(int feature, int below);
    row_t separators;
    int group;
    separators = scoreboard.separator_row[feature];
    do
      group = random_below(below);
    while (group > 0 && is_nan(separators[32*(group-1) +: 32]));
    return group;
  endfunction

  // a row that changes the results of a feature in traffic
  function automatic row_t changed_row(int feature, int table_id, int group);
    row_t separators;
    groups_t groups;
    logic [31:0] size;
    int max_lengths[6] = '{1, 2, 5, 12, 40, 65535};
    int op;
    op = int'(config_op(scoreboard.config_row[feature]));
    case (table_id)
      TABLE_CONFIG: begin
        if (chance(30))
          op = op ^ 1;
        size = chance(15) ? 32'd0 : random_table_size();
        return random_config(op, max_lengths[random_below(6)], size);
      end
      TABLE_SEPARATOR: begin
        random_boundaries(op == 1, separators, groups);
        return separators;
      end
      default:
        return group_row_within(feature, group);
    endcase
  endfunction

  // A new row for a feature in traffic, with a pool of values that tell it from the row in place, from which
  // the lists of a bucket feature draw most of their values. Words 0 to 6 are written, and word 7 as well
  // when the row is to be committed at once.
  function automatic void write_new_row(int feature, int table_id, bit commit, int max_length, output int group,
                                        output row_t row);
    logic [31:0] values[$];
    group = (table_id == TABLE_BOUNDARY) ? reachable_group(feature, 8) : 0;
    row = changed_row(feature, table_id, group);
    if (table_id == TABLE_CONFIG && max_length >= 0)
      row[207:192] = 16'(max_length);
    telling_pool[feature].delete();
    if (!config_op(scoreboard.config_row[feature])[1]) begin
      void'(row_telling_values(feature, table_id, group, current_row(feature, table_id, group), row, 24, values));
      telling_pool[feature] = values;
    end
    for (int word = 0; word < 7 + int'(commit); word++)
      write_word(row_address(table_id, feature, group, word), row[32*word +: 32], 4'hf);
  endfunction

  // Word 7 follows once a quarter of the long list has been accepted. A new max_length falls within the long
  // list, and the lists behind it arrive while the commit is pending. The DMA engine then pauses within the
  // long list for long enough to let the lanes drain.
  task automatic commit_in_long_list(int feature, int table_id, int features[$]);
    row_t row;
    int group;
    int long_list;
    int lists;
    write_new_row(feature, table_id, 0, random_range(100, LONG_LIST - 100), group, row);
    wait_axi_idle();

    add_list(feature, random_range(1, 5), 0);
    long_list = lists_added;
    add_list(feature, LONG_LIST, 0);
    lists = random_range(12, 20);
    for (int k = 0; k < lists; k++)
      add_list(chance(50) ? feature : features[random_below(features.size())], random_range(1, 6), k == lists - 1);
    while (scoreboard.lists[long_list].accepted < LONG_LIST / 4)
      @(posedge clk);
    write_word(row_address(table_id, feature, group, 7), row[32*7 +: 32], 4'hf);
    while (!commit_outstanding)
      @(posedge clk);
    wait_cycles(8);
    data_hold = 1;
    wait_cycles(40);
    data_hold = 0;
    wait_axi_idle();
    quiet(30);
  endtask

  // Each committing write after the first waits only for the B transfer before it: the same group row
  // again, the row with only word 7 rewritten, and a configuration row committed twice.
  task automatic back_to_back_commits(int bucket_feature, int hash_feature, int features[$]);
    row_t rows[$];
    row_t rewritten;
    logic [31:0] values[$];
    logic [31:0] low;
    logic [31:0] high;
    int group;
    group = reachable_group(bucket_feature, 7);
    rows.push_back(current_row(bucket_feature, TABLE_BOUNDARY, group));
    rows.push_back(group_row_within(bucket_feature, group));

    // a last boundary moved down towards the one before it
    rewritten = rows[1];
    low = order_key(rewritten[32*6 +: 32]) + 32'd1;
    high = order_key(rewritten[32*7 +: 32]);
    if (high > low)
      rewritten[32*7 +: 32] = value_of_key(random_between(low, high - 32'd1));
    else
      rewritten[32*7 +: 32] = FP_QUIET_NAN;
    rows.push_back(rewritten);
    foreach (rows[k])
      if (k > 0)
        void'(row_telling_values(bucket_feature, TABLE_BOUNDARY, group, rows[k-1], rows[k], 16, values));
    telling_pool[bucket_feature] = values;

    length_min = 1;
    length_max = 4;
    empty_pct = 5;
    batch_min = 1;
    batch_max = 8;
    start_traffic(features);
    wait_cycles(60);
    write_row(TABLE_BOUNDARY, bucket_feature, group, rows[1]);
    write_word(row_address(TABLE_BOUNDARY, bucket_feature, group, 7), rows[1][32*7 +: 32], 4'hf);
    write_word(row_address(TABLE_BOUNDARY, bucket_feature, group, 7), rows[2][32*7 +: 32], 4'hf);
    write_row(TABLE_CONFIG, hash_feature, 0, changed_row(hash_feature, TABLE_CONFIG, 0));
    write_word(row_address(TABLE_CONFIG, hash_feature, 0, 7), 32'(random64()), 4'b0000);
    wait_axi_idle();
    drain();
  endtask

  // Words 0 to 6 are written while the DMA engine is idle, and the first beat is offered the given number of
  // cycles after the committing write.
  task automatic commit_after_idle(int feature, int table_id, int other, int offset);
    row_t row;
    int group;
    int lists;
    write_new_row(feature, table_id, 0, -1, group, row);
    wait_axi_idle();
    quiet(40);

    data_hold = 1;
    lists = random_range(4, 8);
    for (int k = 0; k < lists; k++)
      add_list((k % 3 == 2) ? other : feature, random_range(1, 3), k == lists - 1);
    write_word(row_address(table_id, feature, group, 7), row[32*7 +: 32], 4'hf);
    while (!commit_outstanding)
      @(posedge clk);
    wait_cycles(offset);
    data_hold = 0;
    while (dma_valid !== 1'b1)
      @(posedge clk);
    if (commit_outstanding && !response_seen)
      commits_at_first_beat++;
    wait_axi_idle();
    quiet(30);
  endtask

  // Directed commit cases, each counted where it was reached, with the worst latency of its elements. The
  // rows of one hash feature rotate through three limits, so that each commit changes every length entry.
  localparam int COMMIT_CASES = 12;
  localparam int CASE_FULL_QUEUE = 0;
  localparam int CASE_HEAD_SHORT = 4;
  localparam int CASE_HEAD_LONG = 5;
  localparam int CASE_HELD_ACROSS = 6;
  localparam int CASE_SAME_ROW = 7;
  localparam int CASE_WITHDRAWN = 8;
  localparam int CASE_EARLIER = 9;
  localparam int CASE_LATER = 10;
  localparam int CASE_WORST = 11;

  int case_reached[COMMIT_CASES];
  longint case_latency[COMMIT_CASES];
  int limits_rows = 0;

  // cycles from a committing write to the first beat that the waiting commit marks
  int commit_delay = -1;

  function automatic void reach(int id, longint latency);
    case_reached[id]++;
    if (latency > case_latency[id])
      case_latency[id] = latency;
  endfunction

  // 1 when a list saw a row newer than the given generation, 0 when it saw no newer one, -1 when undecided
  function automatic int row_seen(int list, int generation);
    if (scoreboard.lists[list].low > generation)
      return 1;
    if (scoreboard.lists[list].high <= generation)
      return 0;
    return -1;
  endfunction

  function automatic longint element_accepted(int list, int position);
    return scoreboard.elements[scoreboard.lists[list].first + position].accept_cycle;
  endfunction

  // the next row in turn, past the one of table size 0 where the case needs kept elements
  function automatic row_t limits_row(bit keep);
    int max_lengths[3] = '{4, 12, 20};
    logic [31:0] sizes[3] = '{32'd1000, 32'd97, 32'd0};
    limits_rows++;
    if (keep && limits_rows % 3 == 2)
      limits_rows++;
    return random_config(2 + limits_rows % 2, max_lengths[limits_rows % 3], sizes[limits_rows % 3]);
  endfunction

  task automatic stage_row(int table_id, int feature, int group, row_t row);
    for (int word = 0; word < 7; word++)
      write_word(row_address(table_id, feature, group, word), row[32*word +: 32], 4'hf);
    wait_axi_idle();
  endtask

  // word 7, then the given number of cycles after its acceptance
  task automatic commit_staged(int table_id, int feature, int group, row_t row, int after);
    write_word(row_address(table_id, feature, group, 7), row[32*7 +: 32], 4'hf);
    while (!commit_outstanding)
      @(posedge clk);
    wait_cycles(after);
  endtask

  // the case's descriptors ahead of its first beat
  task automatic first_beat();
    while ((descriptors.size() > 0 && descriptors_allowed != 0) || length_busy)
      @(posedge clk);
    beats_allowed = 1;
  endtask

  task automatic finish_case();
    beats_allowed = -1;
    descriptors_allowed = -1;
    wait_axi_idle();
    drain();
  endtask

  // A configuration commit near the start of a one-element list at the head of a full descriptor queue,
  // with 31 empty lists behind it and the next list's descriptor refused. Its beat is offered 0 to 15 cycles
  // after the committing write is sent.
  task automatic full_queue_commits(int feature);
    int offsets[16];
    int seen[16];
    longint latencies[16];
    row_t row;
    int first;
    int generation;
    for (int step = 0; step < 16; step++) begin
      row = limits_row(1);
      stage_row(TABLE_CONFIG, feature, 0, row);
      beats_allowed = 0;
      first = lists_added;
      add_list(feature, 1, 0);
      for (int k = 0; k < 31; k++)
        add_list(feature, 0, 0);
      add_list(feature, 7, 1);
      while (scoreboard.descriptor_list < first + 32 || !length_busy)
        @(posedge clk);
      wait_cycles(4);
      generation = scoreboard.generation[feature];
      scoreboard.case_max = 0;
      write_word(row_address(TABLE_CONFIG, feature, 0, 7), row[32*7 +: 32], 4'hf);
      wait_cycles(step);
      finish_case();
      offsets[step] = int'(element_accepted(first, 0) - commit_accept_cycle);
      seen[step] = row_seen(first, generation);
      latencies[step] = scoreboard.case_max;
    end

    // A beat that the waiting commit marks finds the unit idle and its list sees the new row. The first such
    // beat gives the delay, and the commit was taken in the decision of the cycle in which marking began.
    foreach (offsets[k])
      if (seen[k] == 1 && (commit_delay < 0 || offsets[k] < commit_delay))
        commit_delay = offsets[k];
    if (commit_delay < 0) begin
      error("bench: no beat was marked by a waiting commit");
      commit_delay = 4;
    end
    foreach (offsets[k])
      if (seen[k] == 1 && offsets[k] - commit_delay <= 2)
        reach(CASE_FULL_QUEUE + 2 - offsets[k] + commit_delay, latencies[k]);

    // Taken in the decision after the beat's acceptance: the beat before it is a marked head in which the open
    // list ends in slot 0, and the list from slot 1 waits because it ends in slot 0 of this beat.
    row = limits_row(1);
    stage_row(TABLE_CONFIG, feature, 0, row);
    beats_allowed = 0;
    first = lists_added;
    add_list(feature, 49, 0);
    add_list(feature, 8, 0);
    add_list(feature, 1, 0);
    for (int k = 0; k < 30; k++)
      add_list(feature, 0, 0);
    add_list(feature, 6, 1);
    while (scoreboard.descriptor_list < first + 32 || !length_busy)
      @(posedge clk);
    beats_allowed = 1;
    while (scoreboard.lists[first].accepted < 8)
      @(posedge clk);
    generation = scoreboard.generation[feature];
    scoreboard.case_max = 0;
    commit_staged(TABLE_CONFIG, feature, 0, row, commit_delay + 2);
    finish_case();
    if (row_seen(first + 1, generation) == 1 && element_accepted(first + 1, 7) == element_accepted(first + 1, 0) + 1)
      reach(CASE_FULL_QUEUE + 3, scoreboard.case_max);
  endtask

  // An open list that ends in a given slot of a marked head, followed by one-element lists or by a list that
  // runs from the next slot through two more beats, which waits for the commit.
  task automatic marked_head_commits(int feature);
    for (int variant = 0; variant < 2; variant++)
      for (int slot = 0; slot < 8; slot++) begin
        row_t row;
        int first;
        int generation;
        row = limits_row(1);
        stage_row(TABLE_CONFIG, feature, 0, row);
        beats_allowed = 0;
        first = lists_added;
        add_list(feature, 17 + slot, 0);
        if (variant == 0) begin
          for (int k = 0; k < 8; k++)
            add_list(feature, 1, 0);
          add_list(feature, 8, 1);
        end else
          add_list(feature, 23 - slot, 1);
        first_beat();
        while (scoreboard.lists[first].accepted < 8)
          @(posedge clk);
        generation = scoreboard.generation[feature];
        scoreboard.case_max = 0;
        commit_staged(TABLE_CONFIG, feature, 0, row, commit_delay + 2);
        finish_case();
        if (element_accepted(first, 16 + slot) - commit_accept_cycle >= commit_delay &&
            (variant == 0 || row_seen(first + 1, generation) == 1))
          reach(CASE_HEAD_SHORT + variant, scoreboard.case_max);
      end
  endtask

  // A list held by a commit waits in the marked head for its descriptor, while a second commit of the group
  // row follows the first's B transfer. Marks end when a commit is taken, so the list sees the first row.
  task automatic held_across_commits(int feature);
    for (int step = 0; step < 4; step++) begin
      row_t rows[3];
      logic [31:0] values[$];
      logic [31:0] low;
      logic [31:0] high;
      int group;
      int first;
      int generation;
      longint accepted;
      group = reachable_group(feature, 7);
      rows[0] = current_row(feature, TABLE_BOUNDARY, group);
      rows[1] = group_row_within(feature, group);
      rows[2] = rows[1];
      low = order_key(rows[1][32*6 +: 32]) + 32'd1;
      high = order_key(rows[1][32*7 +: 32]);
      rows[2][32*7 +: 32] = (high > low) ? value_of_key(random_between(low, high - 32'd1)) : FP_QUIET_NAN;
      void'(row_telling_values(feature, TABLE_BOUNDARY, group, rows[0], rows[1], 12, values));
      void'(row_telling_values(feature, TABLE_BOUNDARY, group, rows[1], rows[2], 12, values));
      telling_pool[feature] = values;
      stage_row(TABLE_BOUNDARY, feature, group, rows[1]);

      beats_allowed = 0;
      descriptors_allowed = 1;
      first = lists_added;
      add_list(feature, 12, 0);
      add_list(feature, 4, 0);
      add_list(feature, 8, 1);
      first_beat();
      while (scoreboard.lists[first].accepted < 8)
        @(posedge clk);
      generation = scoreboard.generation[feature];
      scoreboard.case_max = 0;
      write_word(row_address(TABLE_BOUNDARY, feature, group, 7), rows[2][32*7 +: 32], 4'hf);
      commit_staged(TABLE_BOUNDARY, feature, group, rows[1], commit_delay + 2);
      accepted = commit_accept_cycle;
      beats_allowed = 1;
      while (commit_accept_cycle == accepted)
        @(posedge clk);
      wait_cycles(commit_delay + 4);
      finish_case();
      if (row_seen(first + 1, generation) == 1 && row_seen(first + 1, generation + 1) == 0)
        reach(CASE_HELD_ACROSS, scoreboard.case_max);
    end
    telling_pool[feature].delete();
  endtask

  // An AXI reset withdraws a commit that waits for an open list whose data is held back, and the row is
  // committed again over traffic.
  task automatic withdrawn_commits(int feature);
    for (int step = 0; step < 2; step++) begin
      row_t row;
      int first;
      int generation;
      row = limits_row(0);
      stage_row(TABLE_CONFIG, feature, 0, row);
      beats_allowed = 0;
      first = lists_added;
      add_list(feature, 12, 0);
      add_list(feature, 5, 0);
      add_list(feature, 9, 0);
      first_beat();
      while (scoreboard.lists[first].accepted < 8 || dma_busy)
        @(posedge clk);
      generation = scoreboard.generation[feature];
      scoreboard.case_max = 0;
      commit_staged(TABLE_CONFIG, feature, 0, row, commit_delay + 2);
      axi_reset();
      beats_allowed = -1;
      for (int k = 0; k < 12; k++)
        add_list(feature, random_range(1, 6), k == 11);
      wait_cycles(step * 8);
      write_row(TABLE_CONFIG, feature, 0, limits_row(0));
      finish_case();
      if (row_seen(first + 2, generation) == 0 && scoreboard.generation[feature] == generation + 1)
        reach(CASE_WITHDRAWN, scoreboard.case_max);
    end
  endtask

  // Configuration commits of a feature whose length entries lag behind runs of empty lists. The list whose
  // beat holds the sequencer starts beside a long list that is open when the commit arrives, so the commit is
  // taken four decisions after that beat's acceptance. The entry of the long list is taken later by the empty
  // lists before it, and the entry of the next list, which starts after the commit, by those between them.
  task automatic lagging_entry_commits(int feature, int other);
    for (int step = 0; step < 16; step++) begin
      row_t row;
      int first;
      int generation;
      int ahead;
      int between;
      ahead = (step < 11) ? 2 * step : 0;
      between = (step < 11) ? 0 : 2 * (step - 10);
      row = limits_row(0);
      stage_row(TABLE_CONFIG, feature, 0, row);
      beats_allowed = 0;
      first = lists_added;
      add_list(other, 1, 0);
      for (int k = 0; k < ahead; k++)
        add_list(feature, 0, 0);
      add_list(feature, 23, 0);
      for (int k = 0; k < between; k++)
        add_list(feature, 0, 0);
      add_list(feature, 5, 0);
      add_list(feature, 3, 1);
      while (descriptors.size() > 0 || length_busy)
        @(posedge clk);
      generation = scoreboard.generation[feature];
      scoreboard.case_max = 0;
      // the first beat a cycle before the commit marks beats, so that the long list starts ahead of it
      commit_staged(TABLE_CONFIG, feature, 0, row, commit_delay - 3);
      finish_case();

      // Lists are taken two a cycle from two cycles after the beat's acceptance, and a started list is
      // counted from the cycle after its start.
      if (row_seen(first + ahead + 1, generation) == 0 && row_seen(first + ahead + between + 2, generation) == 1) begin
        int earlier_taken;
        int later_taken;
        earlier_taken = (ahead + 1) / 2 - 2;
        later_taken = (between / 2 - 1 > 2) ? between / 2 - 1 : 2;
        if (earlier_taken >= 4)
          reach(CASE_EARLIER, scoreboard.case_max);
        if (earlier_taken < 1 && later_taken <= 3)
          reach(CASE_LATER, scoreboard.case_max);
      end
    end
  endtask

  // The worst case of a commit: a marked head whose open list ends in slot 0, with one-element lists in slots
  // 1 to 6 and a long list from slot 7, whose first index is presented 28 cycles after the head's acceptance.
  task automatic worst_case_commit(int feature);
    row_t row;
    int first;
    int generation;
    row = limits_row(1);
    stage_row(TABLE_CONFIG, feature, 0, row);
    beats_allowed = 0;
    first = lists_added;
    add_list(feature, 33, 0);
    for (int k = 0; k < 6; k++)
      add_list(feature, 1, 0);
    add_list(feature, 25, 1);
    first_beat();
    while (scoreboard.lists[first].accepted < 8)
      @(posedge clk);
    generation = scoreboard.generation[feature];
    scoreboard.case_max = 0;
    commit_staged(TABLE_CONFIG, feature, 0, row, commit_delay + 2);
    finish_case();
    if (row_seen(first + 7, generation) == 1) begin
      reach(CASE_WORST, scoreboard.case_max);
      if (scoreboard.case_max < LATENCY_LIMIT)
        error($sformatf("the worst case of a commit took %0d cycles, specified %0d", scoreboard.case_max,
                        LATENCY_LIMIT));
    end
  endtask

  task automatic directed_commits(int feature, int bucket_feature, int other);
    full_queue_commits(feature);
    marked_head_commits(feature);
    held_across_commits(bucket_feature);
    withdrawn_commits(feature);
    lagging_entry_commits(feature, other);
    worst_case_commit(feature);
  endtask

  function automatic void commit_cases_reached();
    string names[COMMIT_CASES] = '{
      "taken two decisions before the acceptance of a beat behind a full descriptor queue",
      "taken one decision before it",
      "taken in the decision of its acceptance",
      "taken in the decision after it",
      "open list ending in a marked head, one-element lists behind it",
      "open list ending in a marked head, a list through two more beats behind it",
      "held list waiting across two commits of one row",
      "commit of one row right after the B transfer of the last, with its lists in flight",
      "commit withdrawn by an AXI reset while an open list waits",
      "entry of a list started before a configuration commit, taken four or more cycles after it",
      "entry of a list started after a configuration commit, taken within three cycles",
      "worst case, a held list from slot 7 of a marked head"};
    case_reached[CASE_SAME_ROW] = commits_same_row;
    $display("commit delay: a beat accepted %0d cycles after a committing write is the first that the commit marks",
             commit_delay);
    foreach (names[k])
      $display("commit case %s: reached %0d times%s", names[k], case_reached[k],
               (case_latency[k] > 0) ? $sformatf(", worst latency %0d cycles", case_latency[k]) : "");
  endfunction

  // commits of every table kind against traffic at full rate, with latency counted for every element
  task automatic test_commits();
    int features[$] = '{0, 1, 2, 8, 9};
    int kinds[3] = '{TABLE_CONFIG, TABLE_SEPARATOR, TABLE_BOUNDARY};
    int long_features[$] = '{0, 0, 0, 8, 2};
    int long_tables[$] = '{TABLE_CONFIG, TABLE_SEPARATOR, TABLE_BOUNDARY, TABLE_CONFIG, TABLE_BOUNDARY};
    int bucket_features[$] = '{0, 1};
    int hash_features[$] = '{8, 9};
    int idle_features[$] = '{0, 2, 9, 1, 0, 2, 9, 1, 0, 2, 9, 1};
    int idle_tables[$] = '{0, 2, 0, 0, 1, 2, 0, 1, 2, 2, 0, 2};
    int idle_others[$] = '{8, 0, 1, 9, 8, 0, 1, 9, 8, 0, 1, 9};
    int longest[$] = '{3, 40};
    int loaded[3];
    int committed[3];

    cycle_limit = cycle + 60000;
    axi_delay_max = 0;
    response_ready_pct = 100;
    load_features(features, '{0, 0, 1, 2, 3});
    load_feature(12, limits_row(1));
    wait_axi_idle();
    loaded = scoreboard.table_commits;
    full_rate();
    latency_every_element = 1;
    commit_watch = 1;
    directed_commits(12, 1, 8);

    // a long list open at the committing write
    foreach (long_features[k])
      commit_in_long_list(long_features[k], long_tables[k], features);

    // commits back to back
    foreach (bucket_features[k])
      back_to_back_commits(bucket_features[k], hash_features[k], features);

    // the first beat after an idle period, 0 to 11 cycles after the committing write
    foreach (idle_features[offset])
      commit_after_idle(idle_features[offset], idle_tables[offset], idle_others[offset], offset);

    // Short lists, several starting in every beat, then lists of every length, where now and then two
    // commits are queued together. Each phase lasts 1,500 cycles.
    foreach (longest[phase]) begin
      longint phase_end;
      length_min = 1 - phase;
      length_max = longest[phase];
      empty_pct = 10 - 5 * phase;
      long_pct = 3 * phase;
      long_length = 300;
      batch_min = 1;
      batch_max = 8 + 16 * phase;
      start_traffic(features);
      phase_end = cycle + 1500;
      while (cycle < phase_end) begin
        int feature;
        int table_id;
        int group;
        row_t row;
        feature = features[random_below(features.size())];
        table_id = config_op(scoreboard.config_row[feature])[1] ? TABLE_CONFIG : random_below(3);
        write_new_row(feature, table_id, 1, -1, group, row);
        if (phase == 0 || chance(70))
          wait_axi_idle();
        wait_cycles(random_below(24 + 36 * phase));
      end
      drain();
    end
    wait_axi_idle();

    foreach (kinds[k])
      committed[k] = scoreboard.table_commits[kinds[k]] - loaded[kinds[k]];
    $display("commits under traffic: %0d configuration, %0d separator and %0d group rows; %0d indices checked, %0d of them of elements that two rows tell apart",
             committed[0], committed[1], committed[2], scoreboard.latency_checked_all, scoreboard.telling_checked);
    $display("commits with a list of %0d open %0d, with the B transfer on a beat of several list starts %0d, back to back %0d (the closest %0d cycles after a B transfer), pending at the first beat after an idle period %0d",
             LONG_LIST, commits_in_long_list, commits_on_busy_beat, commits_back_to_back, commit_gap_min,
             commits_at_first_beat);
    commit_cases_reached();
    foreach (kinds[k])
      if (committed[k] == 0)
        error($sformatf("no row of table %0d was committed under traffic", kinds[k]));
    if (commits_in_long_list == 0 || commits_on_busy_beat == 0 || commits_back_to_back < 3 ||
        commits_at_first_beat == 0)
      error("a case of the commits run was not reached");
  endtask

  // the reference model's own case
  task automatic test_cases();
    logic [31:0] counts[4];
    logic [7:0] features[16];
    row_t configs[64];
    row_t separators[64];
    row_t boundaries[512];
    logic [127:0] vectors[2000];
    logic [515:0] beats[4096];
    logic [31:0] descriptor_words[1024];
    logic [31:0] indices[16384];
    logic [54:0] entries[1024];
    int mismatches;

    cycle_limit = 16000;
    axi_delay_max = 0;
    counts = '{default: '0};
    $readmemh("tests/cases/stream_counts.hex", counts);
    $readmemh("tests/cases/table_features.hex", features);
    $readmemh("tests/cases/table_config.hex", configs);
    $readmemh("tests/cases/table_separator.hex", separators);
    $readmemh("tests/cases/table_boundary.hex", boundaries);
    $readmemh("tests/cases/lane_vectors.hex", vectors);
    $readmemh("tests/cases/stream_beats.hex", beats);
    $readmemh("tests/cases/stream_descriptors.hex", descriptor_words);
    $readmemh("tests/cases/stream_indices.hex", indices);
    $readmemh("tests/cases/stream_entries.hex", entries);
    if (counts[0] == 0 || counts[1] == 0 || counts[0] > 4096 || counts[1] > 1024 || counts[2] > 16384) begin
      error("the reference model's cases in tests/cases are missing or too large");
      return;
    end

    // this bench's lane reference against the model's vectors
    mismatches = 0;
    foreach (vectors[k]) begin
      int feature;
      groups_t groups;
      logic [31:0] index;
      bit keep;
      feature = int'(vectors[k][87:80]);
      for (int g = 0; g < 8; g++)
        groups[256*g +: 256] = boundaries[8*feature + g];
      index = lane_index(vectors[k][63:0], configs[feature], separators[feature], groups);
      keep = lane_keep(int'(vectors[k][79:64]), configs[feature]);
      if (keep !== vectors[k][88] || (keep && index !== vectors[k][127:96])) begin
        mismatches++;
        if (mismatches <= 5)
          error($sformatf("lane vector %0d (feature %0d, element %h, position %0d): keep %0d index %h, the model gives %0d and %h",
                          k, feature, vectors[k][63:0], vectors[k][79:64], keep, index, vectors[k][88],
                          vectors[k][127:96]));
      end
    end
    $display("lane vectors: %0d of 2000 differ from the reference model", mismatches);

    // the model's tables, then its stream
    foreach (features[k]) begin
      int feature;
      feature = int'(features[k]);
      write_row(TABLE_CONFIG, feature, 0, configs[feature]);
      write_row(TABLE_SEPARATOR, feature, 0, separators[feature]);
      for (int g = 0; g < 8; g++)
        write_row(TABLE_BOUNDARY, feature, g, boundaries[8*feature + g]);
    end
    wait_axi_idle();

    for (int k = 0; k < int'(counts[2]); k++)
      case_indices.push_back(indices[k]);
    for (int k = 0; k < int'(counts[1]); k++) begin
      case_entries.push_back(entries[k]);
      add_list(int'(descriptor_words[k][21:16]), int'(descriptor_words[k][15:0]), descriptor_words[k][24], 0);
    end
    for (int k = 0; k < int'(counts[0]); k++) begin
      beat_t beat;
      beat.data = beats[k][511:0];
      beat.count = beats[k][515:512];
      replay_beats.push_back(beat);
    end
    cases_mode = 1;
    dma_gap_pct = 15;
    length_gap_pct = 15;
    lookup_ready_pct = 75;
    entry_ready_pct = 75;
    while (replay_beats.size() != 0)
      @(posedge clk);
    drain();
    if (case_index_next != case_indices.size() || case_entry_next != case_entries.size())
      error($sformatf("stream case: %0d of %0d indices, %0d of %0d entries", case_index_next, case_indices.size(),
                      case_entry_next, case_entries.size()));
    $display("stream case: %0d indices and %0d entries, %0d batches", case_index_next, case_entry_next, counts[3]);
    cases_mode = 0;
  endtask

  // a mix of everything
  task automatic random_mix();
    int features[$] = '{0, 1, 2, 3, 8, 9, 10, 11};
    axi_delay_max = 2;
    start_traffic(features);
    for (int phase = 0; phase < 12; phase++) begin
      dma_gap_pct = random_below(40);
      length_gap_pct = random_below(40);
      partial_pct = random_below(30);
      lookup_ready_pct = random_range(30, 100);
      entry_ready_pct = random_range(30, 100);
      length_max = random_range(1, 80);
      empty_pct = random_below(20);
      batch_max = random_range(1, 40);
      if (chance(40)) begin
        int feature;
        int op;
        int max_length;
        logic [31:0] size;
        feature = features[random_below(8)];
        op = 2 + random_below(2);
        max_length = random_range(0, 80);
        size = random_table_size();
        write_row(TABLE_CONFIG, feature, 0, random_config(op, max_length, size));
      end
      if (chance(30))
        lookup_stall_left = random_range(50, 300);
      if (chance(20))
        core_reset_left = random_range(CORE_RESET_CYCLES, 24);
      if (chance(15))
        axi_reset_left = random_range(AXI_RESET_CYCLES, 12);
      wait_cycles(random_range(200, 500));
      wait_axi_idle();
    end
  endtask

  // The commits and resets runs are started in processes of their own. Verilator inlines every task into the
  // process that calls it, and with these runs inside, the main process grows past the number of lambdas that
  // the C++ compiler can name in a coverage build.
  bit commits_started = 0;
  bit resets_started = 0;
  bit apart_done = 0;

  initial begin
    wait (commits_started);
    test_commits();
    apart_done = 1;
  end

  initial begin
    wait (resets_started);
    test_resets();
    apart_done = 1;
  end

  initial begin
    int seed;
    longint hash;

    // The design's assertions are off until both resets have passed through
    // their pipelines, because a gate-level run starts every flop at random.
    $assertoff;
    scoreboard = new();
    scoreboard.fill_latency = FILL_LATENCY;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    hash = 64'hcbf2_9ce4_8422_2325;
    for (int k = 0; k < test_name.len(); k++)
      hash = (hash ^ longint'(test_name[k])) * 64'h0000_0100_0000_01b3;
    random_state = 64'(hash) ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    if (random_state == 0)
      random_state = 1;

    // random start, both resets asserted from the first edge
    cycle = 0;
    cycle_limit = 20000;
    traffic_defaults();
    axi_delay_max = 2;
    response_ready_pct = 80;
    core_reset_now = 0;
    core_reset_before = 0;
    core_reset_low_since = NEVER;
    core_reset_high_since = NEVER;
    axi_reset_now = 0;
    axi_reset_before = 0;
    rst_n = 0;
    s_axi_aresetn = 0;
    core_reset_left = CORE_RESET_CYCLES - 1;
    axi_reset_left = AXI_RESET_CYCLES - 1;
    axi_phase = chance(50);
    test_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    dma_valid = chance(50);
    dma_data = random_beat();
    dma_count = 4'(random64());
    dma_len_valid = chance(50);
    dma_len_length = 16'(random64());
    dma_len_feature = 6'(random64());
    dma_len_last = 1'(random64());
    lkp_ready = chance(50);
    lkp_len_ready = chance(50);
    pool_in = '0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = chance(50);
    s_axi_rready = chance(50);
    s_axi_awaddr = 16'(random64());
    s_axi_wdata = 32'(random64());
    s_axi_wstrb = 4'(random64());
    s_axi_araddr = 16'(random64());
    staging = '0;
    staging_known = '1;
    engine_clear();

    wait (core_judged && axi_judged && !core_reset_now && !axi_reset_now);
    @(posedge clk);
    $asserton;
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "short_batches": test_short_batches();
      "latency": test_latency();
      "engines": test_engines();
      "tables": test_tables();
      "axi": test_axi();
      "edges": test_edges();
      "resets": begin
        resets_started = 1;
        wait (apart_done);
      end
      "commits": begin
        commits_started = 1;
        wait (apart_done);
      end
      "cases": test_cases();
      "late_descriptors": test_late_descriptors();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    drain();
    wait_axi_idle();
    end_run();
  end

endmodule
