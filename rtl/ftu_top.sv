module ftu_top
  import ftu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       axi_phase,

  input  logic [511:0]               dma_data,
  input  logic [3:0]                 dma_count,
  input  logic                       dma_valid,
  output logic                       dma_ready,

  input  logic [15:0]                dma_len_length,
  input  logic [5:0]                 dma_len_feature,
  input  logic                       dma_len_last,
  input  logic                       dma_len_valid,
  output logic                       dma_len_ready,

  output logic [511:0]               lkp_data,
  output logic [3:0]                 lkp_count,
  output logic                       lkp_valid,
  input  logic                       lkp_ready,

  output logic [15:0]                lkp_len_length,
  output logic [31:0]                lkp_len_offset,
  output logic [5:0]                 lkp_len_feature,
  output logic                       lkp_len_last,
  output logic                       lkp_len_valid,
  input  logic                       lkp_len_ready,

  input  logic [529:0]               pool_in,
  output logic [529:0]               pool_out,

  input  logic [15:0]                s_axi_awaddr,
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  output logic [1:0]                 s_axi_bresp,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  input  logic [15:0]                s_axi_araddr,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  input  logic                       s_axi_aresetn,

  input  logic                       test_clk,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int SLOTS = 8;
  localparam int FEED_STAGES = 2;
  localparam int RETURN_STAGES = 2;
  localparam int TAG_STAGES = 1 + FEED_STAGES + LANE_STAGES + RETURN_STAGES;
  localparam int ISSUE_TO_PACKER = 2 + FEED_STAGES + LANE_STAGES + RETURN_STAGES;
  localparam int BEAT_CREDITS = 256;
  localparam int ENTRY_CREDITS = 512;
  localparam int DESCRIPTOR_DEPTH = 32;
  localparam int LIST_DEPTH = 16;

  // clocks
  logic [3:0] shift_clk;
  logic [3:0] slice_clk;
  logic [3:0] group_clk;
  logic       axi_clk;

  ftu_phase_generator u_phase_generator (
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .shift_clk (shift_clk)
  );

  // In capture every slice and group takes the phase 0 pulse.
  for (genvar k = 0; k < SLICES; k++) begin : g_clock
    ftu_clock_mux u_slice_clock_mux (
      .functional_clk (clk),
      .shift_clk      (shift_clk[k]),
      .capture_clk    (shift_clk[0]),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .clk_out        (slice_clk[k])
    );

    ftu_clock_mux u_group_clock_mux (
      .functional_clk (clk),
      .shift_clk      (shift_clk[k]),
      .capture_clk    (shift_clk[0]),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .clk_out        (group_clk[k])
    );
  end

  ftu_clock_gate u_axi_clock_gate (
    .clk         (group_clk[0]),
    .enable      (axi_phase),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  // resets
  logic       reset_pin;
  logic [3:0] reset_core;
  logic       axi_reset;

  ftu_pipe #(
    .WIDTH  (1),
    .STAGES (1)
  ) u_core_reset_pin (
    .clk      (group_clk[0]),
    .data_in  (!rst_n),
    .data_out (reset_pin)
  );

  for (genvar k = 0; k < 4; k++) begin : g_reset
    ftu_pipe #(
      .WIDTH  (1),
      .STAGES (1)
    ) u_core_reset (
      .clk      (group_clk[k]),
      .data_in  (reset_pin),
      .data_out (reset_core[k])
    );
  end

  ftu_pipe #(
    .WIDTH  (1),
    .STAGES (1)
  ) u_axi_reset_pin (
    .clk      (axi_clk),
    .data_in  (!s_axi_aresetn),
    .data_out (axi_reset)
  );

  // Cycle counts for the acceptance stamp. Both are cleared by a group reset
  // register, so they leave reset on the same edge and always agree.
  logic [4:0] stamp_now;
  logic [4:0] packer_now;

  ftu_cycle_counter u_stamp_counter (
    .clk   (group_clk[0]),
    .rst   (reset_core[0]),
    .count (stamp_now)
  );

  ftu_cycle_counter u_packer_counter (
    .clk   (group_clk[2]),
    .rst   (reset_core[2]),
    .count (packer_now)
  );

  counters_agree: assert property (@(posedge clk) disable iff (reset_core[0] !== 1'b0 || reset_core[2] !== 1'b0
                                                             || test_mode !== 1'b0)
                                   stamp_now == packer_now);

  // Descriptor queue, {last, feature, length}, until the entry is made, and
  // list queue, {feature, length}, until the list starts.
  logic        descriptor_push;
  logic [1:0]  descriptor_pop;
  logic        descriptor_room;
  logic        descriptor_first_valid;
  logic [22:0] descriptor_first;
  logic        descriptor_second_valid;
  logic [22:0] descriptor_second;
  logic        list_push;
  logic [1:0]  list_pop;
  logic        list_room;
  logic        first_valid;
  logic [21:0] first_list;
  logic        second_valid;
  logic [21:0] second_list;

  ftu_prefetch_queue #(
    .WIDTH (23),
    .DEPTH (DESCRIPTOR_DEPTH)
  ) u_descriptor_queue (
    .clk          (group_clk[0]),
    .rst          (reset_core[0]),
    .push         (descriptor_push),
    .push_data    ({dma_len_last, dma_len_feature, dma_len_length}),
    .pop          (descriptor_pop),
    .room_next    (descriptor_room),
    .first_valid  (descriptor_first_valid),
    .first_data   (descriptor_first),
    .second_valid (descriptor_second_valid),
    .second_data  (descriptor_second)
  );

  ftu_prefetch_queue #(
    .WIDTH (22),
    .DEPTH (LIST_DEPTH)
  ) u_list_queue (
    .clk          (group_clk[0]),
    .rst          (reset_core[0]),
    .push         (list_push),
    .push_data    ({dma_len_feature, dma_len_length}),
    .pop          (list_pop),
    .room_next    (list_room),
    .first_valid  (first_valid),
    .first_data   (first_list),
    .second_valid (second_valid),
    .second_data  (second_list)
  );

  // entry sequencer
  logic [1:0]  issue_start;
  logic        entry_credit_ok;
  logic [1:0]  entry_take;
  logic        list_entered;
  logic        lists_waiting;
  logic [1:0]  sequenced_valid;
  logic [22:0] sequenced_first;
  logic [22:0] sequenced_second;

  ftu_entry_sequencer #(
    .DESCRIPTOR_DEPTH (DESCRIPTOR_DEPTH)
  ) u_entry_sequencer (
    .clk               (group_clk[0]),
    .rst               (reset_core[0]),
    .ready_block       (reset_pin),
    .dma_len_valid     (dma_len_valid),
    .dma_len_length    (dma_len_length),
    .dma_len_ready     (dma_len_ready),
    .descriptor_push   (descriptor_push),
    .list_push         (list_push),
    .descriptor_room   (descriptor_room),
    .list_room         (list_room),
    .first_valid       (descriptor_first_valid),
    .first_descriptor  (descriptor_first),
    .second_valid      (descriptor_second_valid),
    .second_descriptor (descriptor_second),
    .descriptor_pop    (descriptor_pop),
    .list_start        (issue_start),
    .entry_credit_ok   (entry_credit_ok),
    .entry_take        (entry_take),
    .list_entered      (list_entered),
    .lists_waiting     (lists_waiting),
    .entry_valid       (sequenced_valid),
    .entry_first       (sequenced_first),
    .entry_second      (sequenced_second)
  );

  // distributor control
  logic        buffer_open;
  logic        write_pointer;
  logic        read_pointer;
  logic        issue_pause;
  logic        beat_credit_ok;
  logic        commit_hold;
  logic        commit_boundary;
  logic        drained;
  logic        issue_valid;
  logic [7:0]  issue_lanes;
  logic [7:0]  issue_in_open;
  logic [7:0]  issue_in_first;
  logic [3:0]  issue_bound_open;
  logic [3:0]  issue_bound_first;
  logic [15:0] issue_position;
  logic [11:0] issue_position_high_next;
  logic [5:0]  issue_feature_open;
  logic [5:0]  issue_feature_first;
  logic [5:0]  issue_feature_second;
  logic [4:0]  issue_stamp;
  logic [1:0]  beat_take;

  // Latency of an element that fills a beat, counted in edges from its dma_*
  // transfer to its lkp_* transfer: input buffer 1, decision register 1,
  // issue register 1, feed 2, lane 12, return 2, packer 3, output buffer 2.
  // The total is 24.
  ftu_distributor u_distributor (
    .clk                      (group_clk[0]),
    .rst                      (reset_core[0]),
    .ready_block              (reset_pin),
    .stamp_now                (stamp_now),
    .dma_valid                (dma_valid),
    .dma_count                (dma_count),
    .dma_ready                (dma_ready),
    .buffer_open              (buffer_open),
    .write_pointer            (write_pointer),
    .read_pointer             (read_pointer),
    .first_valid              (first_valid),
    .first_length             (first_list[15:0]),
    .first_feature            (first_list[21:16]),
    .second_valid             (second_valid),
    .second_length            (second_list[15:0]),
    .second_feature           (second_list[21:16]),
    .list_pop                 (list_pop),
    .issue_pause              (issue_pause),
    .beat_credit_ok           (beat_credit_ok),
    .commit_hold              (commit_hold),
    .commit_boundary          (commit_boundary),
    .list_entered             (list_entered),
    .lists_waiting            (lists_waiting),
    .drained                  (drained),
    .issue_valid              (issue_valid),
    .issue_lanes              (issue_lanes),
    .issue_in_open            (issue_in_open),
    .issue_in_first           (issue_in_first),
    .issue_bound_open         (issue_bound_open),
    .issue_bound_first        (issue_bound_first),
    .issue_position           (issue_position),
    .issue_position_high_next (issue_position_high_next),
    .issue_feature_open       (issue_feature_open),
    .issue_feature_first      (issue_feature_first),
    .issue_feature_second     (issue_feature_second),
    .issue_stamp              (issue_stamp),
    .issue_start              (issue_start),
    .beat_take                (beat_take)
  );

  // credits
  logic       beat_sent;
  logic       spare_credit;
  logic       entry_sent;

  ftu_credit_counter #(
    .CREDITS      (BEAT_CREDITS),
    .RETURN_WIDTH (2)
  ) u_beat_credits (
    .clk  (group_clk[0]),
    .rst  (reset_core[0]),
    .take (beat_take),
    .give (2'(beat_sent) + 2'(spare_credit)),
    .ok   (beat_credit_ok)
  );

  ftu_credit_counter #(
    .CREDITS      (ENTRY_CREDITS),
    .RETURN_WIDTH (1)
  ) u_entry_credits (
    .clk  (group_clk[0]),
    .rst  (reset_core[0]),
    .take (entry_take),
    .give (entry_sent),
    .ok   (entry_credit_ok)
  );

  // Slots, input buffer to issue register. Slot i feeds lane i, and each
  // slot sits above its slice's column: west slots in group 0, east in group 1.
  logic [SLOTS-1:0] lane_valid;
  logic [63:0]      lane_data [SLOTS];
  logic [5:0]       lane_feature [SLOTS];
  logic [15:0]      lane_position [SLOTS];

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    localparam int COLUMN = (i / LANES_PER_SLICE) % 2;

    ftu_slot #(
      .SLOT (i)
    ) u_slot (
      .clk                      (group_clk[COLUMN]),
      .rst                      (reset_core[COLUMN]),
      .dma_element              (dma_data[64*i +: 64]),
      .buffer_open              (buffer_open),
      .write_pointer            (write_pointer),
      .read_pointer             (read_pointer),
      .issue_lane               (issue_lanes[i]),
      .issue_in_open            (issue_in_open[i]),
      .issue_in_first           (issue_in_first[i]),
      .issue_bound_open         (issue_bound_open),
      .issue_bound_first        (issue_bound_first),
      .issue_position           (issue_position),
      .issue_position_high_next (issue_position_high_next),
      .issue_feature_open       (issue_feature_open),
      .issue_feature_first      (issue_feature_first),
      .issue_feature_second     (issue_feature_second),
      .lane_valid               (lane_valid[i]),
      .lane_data                (lane_data[i]),
      .lane_feature             (lane_feature[i]),
      .lane_position            (lane_position[i])
    );
  end

  // slice bundles
  localparam int L = LANES_PER_SLICE;
  localparam int FEED_BITS = 86 * L;
  localparam int RETURN_BITS = 33 * L;

  logic [L-1:0]           feed_valid [SLICES];
  logic [FEED_BITS-1:0]   feed_payload [SLICES];
  logic [L-1:0]           slice_in_valid [SLICES];
  logic [FEED_BITS-1:0]   slice_in_payload [SLICES];
  logic [L-1:0]           slice_out_valid [SLICES];
  logic [L-1:0]           slice_out_keep [SLICES];
  logic [32*L-1:0]        slice_out_index [SLICES];
  logic [RETURN_BITS-1:0] slice_out_payload [SLICES];
  logic [L-1:0]           return_valid [SLICES];
  logic [RETURN_BITS-1:0] return_payload [SLICES];

  for (genvar k = 0; k < SLICES; k++) begin : g_bundle
    for (genvar j = 0; j < L; j++) begin : g_lane
      localparam int LANE = L * k + j;

      assign feed_valid[k][j] = lane_valid[LANE];
      assign feed_payload[k][64*j +: 64] = lane_data[LANE];
      assign feed_payload[k][64*L + 6*j +: 6] = lane_feature[LANE];
      assign feed_payload[k][70*L + 16*j +: 16] = lane_position[LANE];
      assign slice_out_payload[k][32*j +: 32] = slice_out_index[k][32*j +: 32];
    end

    assign slice_out_payload[k][32*L +: L] = slice_out_keep[k];
  end

  // Feed, two stages to every slice. Top-row slices take both in the north
  // band, bottom-row slices take the second in the centre channel.
  logic [L-1:0]         feed_middle_valid [2:3];
  logic [FEED_BITS-1:0] feed_middle_payload [2:3];

  ftu_transport #(
    .VALID_WIDTH (L),
    .DATA_WIDTH  (FEED_BITS),
    .STAGES      (FEED_STAGES)
  ) u_feed0 (
    .clk       (group_clk[0]),
    .rst       (reset_core[0]),
    .valid_in  (feed_valid[0]),
    .data_in   (feed_payload[0]),
    .valid_out (slice_in_valid[0]),
    .data_out  (slice_in_payload[0])
  );

  ftu_transport #(
    .VALID_WIDTH (L),
    .DATA_WIDTH  (FEED_BITS),
    .STAGES      (FEED_STAGES)
  ) u_feed1 (
    .clk       (group_clk[1]),
    .rst       (reset_core[1]),
    .valid_in  (feed_valid[1]),
    .data_in   (feed_payload[1]),
    .valid_out (slice_in_valid[1]),
    .data_out  (slice_in_payload[1])
  );

  ftu_transport #(
    .VALID_WIDTH (L),
    .DATA_WIDTH  (FEED_BITS),
    .STAGES      (1)
  ) u_feed2_north (
    .clk       (group_clk[0]),
    .rst       (reset_core[0]),
    .valid_in  (feed_valid[2]),
    .data_in   (feed_payload[2]),
    .valid_out (feed_middle_valid[2]),
    .data_out  (feed_middle_payload[2])
  );

  ftu_transport #(
    .VALID_WIDTH (L),
    .DATA_WIDTH  (FEED_BITS),
    .STAGES      (1)
  ) u_feed2_centre (
    .clk       (group_clk[2]),
    .rst       (reset_core[2]),
    .valid_in  (feed_middle_valid[2]),
    .data_in   (feed_middle_payload[2]),
    .valid_out (slice_in_valid[2]),
    .data_out  (slice_in_payload[2])
  );

  ftu_transport #(
    .VALID_WIDTH (L),
    .DATA_WIDTH  (FEED_BITS),
    .STAGES      (1)
  ) u_feed3_north (
    .clk       (group_clk[1]),
    .rst       (reset_core[1]),
    .valid_in  (feed_valid[3]),
    .data_in   (feed_payload[3]),
    .valid_out (feed_middle_valid[3]),
    .data_out  (feed_middle_payload[3])
  );

  ftu_transport #(
    .VALID_WIDTH (L),
    .DATA_WIDTH  (FEED_BITS),
    .STAGES      (1)
  ) u_feed3_centre (
    .clk       (group_clk[3]),
    .rst       (reset_core[3]),
    .valid_in  (feed_middle_valid[3]),
    .data_in   (feed_middle_payload[3]),
    .valid_out (slice_in_valid[3]),
    .data_out  (slice_in_payload[3])
  );

  // table write bus
  logic         tbl_write;
  logic [1:0]   tbl_table;
  logic [5:0]   tbl_feature;
  logic [2:0]   tbl_group;
  logic [255:0] tbl_data;

  // slices, 12 cycles from input register to output register
  ftu_slice u_slice0 (
    .clk         (slice_clk[0]),
    .rst_n       (!reset_core[0]),
    .in_valid    (slice_in_valid[0]),
    .in_data     (slice_in_payload[0][0 +: 64*L]),
    .in_feature  (slice_in_payload[0][64*L +: 6*L]),
    .in_position (slice_in_payload[0][70*L +: 16*L]),
    .out_valid   (slice_out_valid[0]),
    .out_keep    (slice_out_keep[0]),
    .out_index   (slice_out_index[0]),
    .tbl_write   (tbl_write),
    .tbl_table   (tbl_table),
    .tbl_feature (tbl_feature),
    .tbl_group   (tbl_group),
    .tbl_data    (tbl_data),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  ftu_slice u_slice1 (
    .clk         (slice_clk[1]),
    .rst_n       (!reset_core[1]),
    .in_valid    (slice_in_valid[1]),
    .in_data     (slice_in_payload[1][0 +: 64*L]),
    .in_feature  (slice_in_payload[1][64*L +: 6*L]),
    .in_position (slice_in_payload[1][70*L +: 16*L]),
    .out_valid   (slice_out_valid[1]),
    .out_keep    (slice_out_keep[1]),
    .out_index   (slice_out_index[1]),
    .tbl_write   (tbl_write),
    .tbl_table   (tbl_table),
    .tbl_feature (tbl_feature),
    .tbl_group   (tbl_group),
    .tbl_data    (tbl_data),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  ftu_slice u_slice2 (
    .clk         (slice_clk[2]),
    .rst_n       (!reset_core[2]),
    .in_valid    (slice_in_valid[2]),
    .in_data     (slice_in_payload[2][0 +: 64*L]),
    .in_feature  (slice_in_payload[2][64*L +: 6*L]),
    .in_position (slice_in_payload[2][70*L +: 16*L]),
    .out_valid   (slice_out_valid[2]),
    .out_keep    (slice_out_keep[2]),
    .out_index   (slice_out_index[2]),
    .tbl_write   (tbl_write),
    .tbl_table   (tbl_table),
    .tbl_feature (tbl_feature),
    .tbl_group   (tbl_group),
    .tbl_data    (tbl_data),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  ftu_slice u_slice3 (
    .clk         (slice_clk[3]),
    .rst_n       (!reset_core[3]),
    .in_valid    (slice_in_valid[3]),
    .in_data     (slice_in_payload[3][0 +: 64*L]),
    .in_feature  (slice_in_payload[3][64*L +: 6*L]),
    .in_position (slice_in_payload[3][70*L +: 16*L]),
    .out_valid   (slice_out_valid[3]),
    .out_keep    (slice_out_keep[3]),
    .out_index   (slice_out_index[3]),
    .tbl_write   (tbl_write),
    .tbl_table   (tbl_table),
    .tbl_feature (tbl_feature),
    .tbl_group   (tbl_group),
    .tbl_data    (tbl_data),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out    (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // the top's own chains are stitched later
  assign scan_out[TOP_SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

  // Return, two stages from every slice. Top-row slices take the first in
  // the centre channel, bottom-row slices take both in the south band.
  // Slice 1's second stage is in group 2, so that the chains of groups 2
  // and 3 hold 286 and 287 flops (specification, section Scan).
  logic [L-1:0]           return_middle_valid [0:1];
  logic [RETURN_BITS-1:0] return_middle_payload [0:1];

  ftu_transport #(
    .VALID_WIDTH (L),
    .DATA_WIDTH  (RETURN_BITS),
    .STAGES      (1)
  ) u_return0_centre (
    .clk       (group_clk[0]),
    .rst       (reset_core[0]),
    .valid_in  (slice_out_valid[0]),
    .data_in   (slice_out_payload[0]),
    .valid_out (return_middle_valid[0]),
    .data_out  (return_middle_payload[0])
  );

  ftu_transport #(
    .VALID_WIDTH (L),
    .DATA_WIDTH  (RETURN_BITS),
    .STAGES      (1)
  ) u_return0_south (
    .clk       (group_clk[2]),
    .rst       (reset_core[2]),
    .valid_in  (return_middle_valid[0]),
    .data_in   (return_middle_payload[0]),
    .valid_out (return_valid[0]),
    .data_out  (return_payload[0])
  );

  ftu_transport #(
    .VALID_WIDTH (L),
    .DATA_WIDTH  (RETURN_BITS),
    .STAGES      (1)
  ) u_return1_centre (
    .clk       (group_clk[1]),
    .rst       (reset_core[1]),
    .valid_in  (slice_out_valid[1]),
    .data_in   (slice_out_payload[1]),
    .valid_out (return_middle_valid[1]),
    .data_out  (return_middle_payload[1])
  );

  ftu_transport #(
    .VALID_WIDTH (L),
    .DATA_WIDTH  (RETURN_BITS),
    .STAGES      (1)
  ) u_return1_south (
    .clk       (group_clk[2]),
    .rst       (reset_core[2]),
    .valid_in  (return_middle_valid[1]),
    .data_in   (return_middle_payload[1]),
    .valid_out (return_valid[1]),
    .data_out  (return_payload[1])
  );

  ftu_transport #(
    .VALID_WIDTH (L),
    .DATA_WIDTH  (RETURN_BITS),
    .STAGES      (RETURN_STAGES)
  ) u_return2 (
    .clk       (group_clk[2]),
    .rst       (reset_core[2]),
    .valid_in  (slice_out_valid[2]),
    .data_in   (slice_out_payload[2]),
    .valid_out (return_valid[2]),
    .data_out  (return_payload[2])
  );

  ftu_transport #(
    .VALID_WIDTH (L),
    .DATA_WIDTH  (RETURN_BITS),
    .STAGES      (RETURN_STAGES)
  ) u_return3 (
    .clk       (group_clk[3]),
    .rst       (reset_core[3]),
    .valid_in  (slice_out_valid[3]),
    .data_in   (slice_out_payload[3]),
    .valid_out (return_valid[3]),
    .data_out  (return_payload[3])
  );

  logic [SLOTS-1:0] result_valid;
  logic [SLOTS-1:0] result_keep;
  logic [255:0]     result_index;

  for (genvar k = 0; k < SLICES; k++) begin : g_result
    assign result_valid[L*k +: L] = return_valid[k];
    assign result_keep[L*k +: L] = return_payload[k][32*L +: L];
    assign result_index[32*L*k +: 32*L] = return_payload[k][0 +: 32*L];
  end

  // Each issued cycle's tag leaves the decision register and takes as many
  // stages as the issue register, feed, lane and return together, so it
  // meets that cycle's results at the packer.
  logic       tag_valid;
  logic [4:0] tag_stamp;

  ftu_transport #(
    .VALID_WIDTH (1),
    .DATA_WIDTH  (5),
    .STAGES      (TAG_STAGES)
  ) u_tag_delay (
    .clk       (group_clk[2]),
    .rst       (reset_core[2]),
    .valid_in  (issue_valid),
    .data_in   (issue_stamp),
    .valid_out (tag_valid),
    .data_out  (tag_stamp)
  );

  // South band. It takes the pin's reset register directly, so lkp_valid and
  // lkp_len_valid fall on the same edge as dma_ready and dma_len_ready.
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [3:0]   beat_count;

  ftu_packer u_packer (
    .clk          (group_clk[2]),
    .rst          (reset_pin),
    .now          (packer_now),
    .res_valid    (result_valid),
    .res_keep     (result_keep),
    .res_index    (result_index),
    .tag_valid    (tag_valid),
    .tag_stamp    (tag_stamp),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_count   (beat_count),
    .spare_credit (spare_credit)
  );

  // A decision in cycle c reaches the packer in cycle c + ISSUE_TO_PACKER.
  // The distributor registers issue_pause once before the decision reads it.
  ftu_outbuf #(
    .ISSUE_TO_PACKER (ISSUE_TO_PACKER),
    .PAUSE_DELAY     (1)
  ) u_outbuf (
    .clk         (group_clk[3]),
    .rst         (reset_pin),
    .test_mode   (test_mode),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_count  (beat_count),
    .lkp_data    (lkp_data),
    .lkp_count   (lkp_count),
    .lkp_valid   (lkp_valid),
    .lkp_ready   (lkp_ready),
    .beat_sent   (beat_sent),
    .issue_pause (issue_pause)
  );

  // length and offset entries
  logic         limits_write;
  logic [5:0]   limits_feature;
  logic [15:0]  limits_max_length;
  logic         limits_enabled;
  logic [1:0]   ent_valid;
  logic [109:0] ent_data;

  ftu_entry_builder u_entry_builder (
    .clk               (group_clk[3]),
    .rst               (reset_core[3]),
    .start             (sequenced_valid),
    .first_feature     (sequenced_first[21:16]),
    .first_length      (sequenced_first[15:0]),
    .first_last        (sequenced_first[22]),
    .second_feature    (sequenced_second[21:16]),
    .second_length     (sequenced_second[15:0]),
    .second_last       (sequenced_second[22]),
    .limits_write      (limits_write),
    .limits_feature    (limits_feature),
    .limits_max_length (limits_max_length),
    .limits_enabled    (limits_enabled),
    .ent_valid         (ent_valid),
    .ent_data          (ent_data)
  );

  ftu_lenq u_lenq (
    .clk             (group_clk[2]),
    .rst             (reset_pin),
    .test_mode       (test_mode),
    .ent_valid       (ent_valid),
    .ent_data        (ent_data),
    .lkp_len_length  (lkp_len_length),
    .lkp_len_offset  (lkp_len_offset),
    .lkp_len_feature (lkp_len_feature),
    .lkp_len_last    (lkp_len_last),
    .lkp_len_valid   (lkp_len_valid),
    .lkp_len_ready   (lkp_len_ready),
    .entry_sent      (entry_sent)
  );

  // AXI4-Lite and table loading
  logic [255:0] staging;
  logic         commit_request;
  logic [1:0]   commit_table;
  logic [5:0]   commit_feature;
  logic [2:0]   commit_group;
  logic         commit_done;
  logic         commit_busy;

  ftu_axi_slave u_axi_slave (
    .clk            (axi_clk),
    .rst            (axi_reset),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .staging        (staging),
    .commit_request (commit_request),
    .commit_table   (commit_table),
    .commit_feature (commit_feature),
    .commit_group   (commit_group),
    .commit_done    (commit_done),
    .commit_busy    (commit_busy),
    .core_in_reset  (reset_pin)
  );

  ftu_table_loader u_table_loader (
    .clk               (group_clk[1]),
    .rst               (reset_core[1]),
    .commit_request    (commit_request),
    .commit_table      (commit_table),
    .commit_feature    (commit_feature),
    .commit_group      (commit_group),
    .staging           (staging),
    .commit_done       (commit_done),
    .commit_busy       (commit_busy),
    .commit_hold       (commit_hold),
    .commit_boundary   (commit_boundary),
    .drained           (drained),
    .tbl_write         (tbl_write),
    .tbl_table         (tbl_table),
    .tbl_feature       (tbl_feature),
    .tbl_group         (tbl_group),
    .tbl_data          (tbl_data),
    .limits_write      (limits_write),
    .limits_feature    (limits_feature),
    .limits_max_length (limits_max_length),
    .limits_enabled    (limits_enabled)
  );

  // pass-through, no reset so that it keeps moving while the unit is reset
  logic [529:0] pool_middle;

  ftu_pipe #(
    .WIDTH  (530),
    .STAGES (1)
  ) u_pool_west (
    .clk      (group_clk[0]),
    .data_in  (pool_in),
    .data_out (pool_middle)
  );

  ftu_pipe #(
    .WIDTH  (530),
    .STAGES (1)
  ) u_pool_east (
    .clk      (group_clk[1]),
    .data_in  (pool_middle),
    .data_out (pool_out)
  );

endmodule
