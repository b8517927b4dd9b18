// Crossing control

module crossing_control
  import stub_finder_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // lane words
  input  logic [3:0]   inner_valid,
  input  logic [127:0] inner_data,
  input  logic [3:0]   outer_valid,
  input  logic [127:0] outer_data,

  // lane SRAMs
  output logic [7:0]   ram_write,
  output logic [63:0]  ram_write_address,
  output logic [255:0] ram_write_data,
  output logic [7:0]   ram_read,
  output logic [63:0]  ram_read_address,
  input  logic [255:0] ram_read_data,

  // tile feeds
  output logic [3:0]   hit_valid,
  output logic [3:0]   hit_outer,
  output logic [3:0]   hit_last,
  output logic [39:0]  hit_column,
  output logic [43:0]  hit_time,
  output logic [23:0]  hit_tot,
  output logic [23:0]  hit_index,
  output logic [3:0]   hit_forward_west,
  output logic [3:0]   hit_forward_east,
  output logic [11:0]  hit_forward_slot,
  output logic [3:0]   hit_forward_bank,
  input  logic [3:0]   hit_ready,
  output logic [3:0]   cfg_valid,
  output logic [23:0]  cfg_address,
  output logic [47:0]  cfg_data,

  // released crossings to the stub sorter
  output logic         crossing_valid,
  input  logic         crossing_ready,
  output logic [3:0]   crossing_number,
  output logic [3:0]   crossing_tiles,
  output logic [7:0]   crossing_missing,
  output logic [7:0]   crossing_overflow,
  output logic [3:0]   crossing_boundary,
  output logic         crossing_resync,
  output logic         crossing_config_dropped
);

  // Markers on the lane ports
  logic [LANES-1:0]                  lane_marker;
  logic [LANES-1:0][3:0]             lane_marker_number;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      lane_marker[r] = inner_valid[r] && inner_data[32 * r + 31] && inner_data[32 * r + 28 +: 3] == 3'b000;
      lane_marker[REGIONS + r] = outer_valid[r] && outer_data[32 * r + 31] && outer_data[32 * r + 28 +: 3] == 3'b000;
      lane_marker_number[r] = inner_data[32 * r +: 4];
      lane_marker_number[REGIONS + r] = outer_data[32 * r +: 4];
    end
  end

  // Lane status
  logic [LANES-1:0]                  lane_reached;
  logic [LANES-1:0]                  lane_far_ahead;
  logic [LANES-1:0]                  lane_resync;
  logic [LANES-1:0][7:0]             lane_last;
  logic [LANES-1:0]                  head_next;
  logic [LANES-1:0]                  head_stale;
  logic [LANES-1:0][SLOT_BITS-1:0]   head_slot;
  logic [LANES-1:0]                  head_hits;
  logic [LANES-1:0][INDEX_BITS-1:0]  head_own;
  logic [LANES-1:0][3:0]             head_west;
  logic [LANES-1:0][3:0]             head_east;
  logic [LANES-1:0]                  head_overflow;
  logic [LANES-1:0]                  head_boundary_overflow;
  logic [LANES-1:0]                  lane_free;
  logic [LANES-1:0][SLOT_BITS-1:0]   lane_free_slot;

  // Scheduler outputs
  logic [7:0]                        next_crossing;
  logic                              release_crossing;
  logic                              flush;
  logic                              release_valid;
  logic [7:0]                        release_number;
  logic [1:0]                        release_tag;
  logic [LANES-1:0]                  release_take;
  logic [LANES-1:0]                  release_hits;
  logic [REGIONS-1:0]                release_bank;
  logic                              release_flush;

  // Configuration
  logic                              config_dropped;
  logic                              config_pending;
  logic [7:0]                        config_effective;
  logic                              config_passed;
  logic [REGIONS-1:0]                config_done;
  logic                              config_closing;
  logic [REGIONS-1:0]                stream_request;
  logic [REGIONS-1:0]                stream_valid;
  logic [5:0]                        stream_address;
  logic [REGIONS-1:0][11:0]          stream_data;

  // Feeder progress
  logic [REGIONS-1:0]                feeder_room;
  logic [REGIONS-1:0]                feeder_busy;
  logic [REGIONS-1:0][1:0]           feeder_tag;
  logic [REGIONS-1:0]                feeder_bottom_done;

  // Lane writers
  for (genvar l = 0; l < LANES; l++) begin : g_writer
    localparam bit INNER = l < REGIONS;
    localparam int REGION = l % REGIONS;

    logic        lane_valid;
    logic [31:0] lane_data;

    assign lane_valid = INNER ? inner_valid[REGION] : outer_valid[REGION];
    assign lane_data = INNER ? inner_data[32 * REGION +: 32] : outer_data[32 * REGION +: 32];

    crossing_writer #(
      .INNER  (INNER),
      .REGION (REGION)
    ) u_writer (
      .clk                    (clk),
      .rst_n                  (rst_n),
      .scan_en                (scan_en),
      .lane_valid             (lane_valid),
      .lane_data              (lane_data),
      .lane_marker            (lane_marker),
      .lane_marker_number     (lane_marker_number),
      .released               (release_valid),
      .take                   (release_take[l]),
      .flush                  (release_flush),
      .flush_crossing         (release_number),
      .free                   (lane_free[l]),
      .free_slot              (lane_free_slot[l]),
      .ram_write              (ram_write[l]),
      .ram_write_address      (ram_write_address[8 * l +: 8]),
      .ram_write_data         (ram_write_data[32 * l +: 32]),
      .lane_reached           (lane_reached[l]),
      .lane_far_ahead         (lane_far_ahead[l]),
      .lane_resync            (lane_resync[l]),
      .lane_last              (lane_last[l]),
      .head_next              (head_next[l]),
      .head_stale             (head_stale[l]),
      .head_slot              (head_slot[l]),
      .head_hits              (head_hits[l]),
      .head_own               (head_own[l]),
      .head_west              (head_west[l]),
      .head_east              (head_east[l]),
      .head_overflow          (head_overflow[l]),
      .head_boundary_overflow (head_boundary_overflow[l])
    );
  end

  // Outer lanes have no boundary hits, so their boundary fields stay zero
  logic unused_outer_boundary;

  assign unused_outer_boundary = ^{head_west[LANES-1:REGIONS], head_east[LANES-1:REGIONS],
                                   head_boundary_overflow[LANES-1:REGIONS]};

  crossing_scheduler u_scheduler (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .lane_marker             (lane_marker),
    .lane_marker_number      (lane_marker_number),
    .lane_reached            (lane_reached),
    .lane_far_ahead          (lane_far_ahead),
    .lane_resync             (lane_resync),
    .lane_last               (lane_last),
    .head_next               (head_next),
    .head_stale              (head_stale),
    .head_hits               (head_hits),
    .head_overflow           (head_overflow),
    .head_boundary_overflow  (head_boundary_overflow[REGIONS-1:0]),
    .feeder_room             (feeder_room),
    .config_dropped          (config_dropped),
    .next_crossing           (next_crossing),
    .release_crossing        (release_crossing),
    .flush                   (flush),
    .release_valid           (release_valid),
    .release_number          (release_number),
    .release_tag             (release_tag),
    .release_take            (release_take),
    .release_hits            (release_hits),
    .release_bank            (release_bank),
    .release_flush           (release_flush),
    .crossing_valid          (crossing_valid),
    .crossing_ready          (crossing_ready),
    .crossing_number         (crossing_number),
    .crossing_tiles          (crossing_tiles),
    .crossing_missing        (crossing_missing),
    .crossing_overflow       (crossing_overflow),
    .crossing_boundary       (crossing_boundary),
    .crossing_resync         (crossing_resync),
    .crossing_config_dropped (crossing_config_dropped)
  );

  config_decoder u_config (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .lane_valid         (inner_valid[0]),
    .lane_word          (inner_data[31:10]),
    .lane_last          (lane_last[0]),
    .release_crossing   (release_crossing),
    .next_crossing      (next_crossing),
    .flush              (flush),
    .config_dropped     (config_dropped),
    .config_pending     (config_pending),
    .config_effective   (config_effective),
    .config_passed      (config_passed),
    .config_done        (config_done),
    .config_closing     (config_closing),
    .stream_request     (stream_request),
    .stream_valid       (stream_valid),
    .stream_address     (stream_address),
    .stream_data        (stream_data)
  );

  // Feeders
  for (genvar t = 0; t < REGIONS; t++) begin : g_feeder
    localparam int INNER_LANE = t;
    localparam int OUTER_LANE = REGIONS + t;

    logic       west_outer_hits;
    logic       east_outer_hits;
    logic       west_sends;
    logic       east_sends;
    logic       west_bank;
    logic       east_bank;
    logic       west_busy;
    logic       east_busy;
    logic [1:0] west_tag;
    logic [1:0] east_tag;
    logic       west_bottom_done;
    logic       east_bottom_done;

    // Tie the missing neighbor of an edge tile
    if (t > 0) begin : g_west
      assign west_outer_hits = release_hits[OUTER_LANE - 1];
      assign west_sends = release_take[INNER_LANE - 1] && head_east[INNER_LANE - 1] != '0;
      assign west_bank = release_bank[t - 1];
      assign west_busy = feeder_busy[t - 1];
      assign west_tag = feeder_tag[t - 1];
      assign west_bottom_done = feeder_bottom_done[t - 1];
    end else begin : g_no_west
      assign west_outer_hits = 1'b0;
      assign west_sends = 1'b0;
      assign west_bank = 1'b0;
      assign west_busy = 1'b0;
      assign west_tag = '0;
      assign west_bottom_done = 1'b1;
    end

    if (t < REGIONS - 1) begin : g_east
      assign east_outer_hits = release_hits[OUTER_LANE + 1];
      assign east_sends = release_take[INNER_LANE + 1] && head_west[INNER_LANE + 1] != '0;
      assign east_bank = release_bank[t + 1];
      assign east_busy = feeder_busy[t + 1];
      assign east_tag = feeder_tag[t + 1];
      assign east_bottom_done = feeder_bottom_done[t + 1];
    end else begin : g_no_east
      assign east_outer_hits = 1'b0;
      assign east_sends = 1'b0;
      assign east_bank = 1'b0;
      assign east_busy = 1'b0;
      assign east_tag = '0;
      assign east_bottom_done = 1'b1;
    end

    crossing_feeder u_feeder (
      .clk                (clk),
      .rst_n              (rst_n),
      .push               (release_valid),
      .push_number        (release_number),
      .push_tag           (release_tag),
      .inner_take         (release_take[INNER_LANE]),
      .inner_slot         (head_slot[INNER_LANE]),
      .inner_west         (head_west[INNER_LANE]),
      .inner_east         (head_east[INNER_LANE]),
      .inner_own          (head_own[INNER_LANE]),
      .outer_take         (release_take[OUTER_LANE]),
      .outer_slot         (head_slot[OUTER_LANE]),
      .outer_count        (head_own[OUTER_LANE]),
      .west_outer_hits    (west_outer_hits),
      .east_outer_hits    (east_outer_hits),
      .west_sends         (west_sends),
      .east_sends         (east_sends),
      .west_bank          (west_bank),
      .east_bank          (east_bank),
      .room               (feeder_room[t]),
      .busy               (feeder_busy[t]),
      .current_tag        (feeder_tag[t]),
      .bottom_done        (feeder_bottom_done[t]),
      .west_busy          (west_busy),
      .west_tag           (west_tag),
      .west_bottom_done   (west_bottom_done),
      .east_busy          (east_busy),
      .east_tag           (east_tag),
      .east_bottom_done   (east_bottom_done),
      .config_passed      (config_passed),
      .config_pending     (config_pending),
      .config_effective   (config_effective),
      .config_done        (config_done[t]),
      .config_closing     (config_closing),
      .config_request     (stream_request[t]),
      .stream_valid       (stream_valid[t]),
      .stream_address     (stream_address),
      .stream_data        (stream_data[t]),
      .inner_read         (ram_read[INNER_LANE]),
      .inner_read_address (ram_read_address[8 * INNER_LANE +: 8]),
      .inner_read_data    (ram_read_data[32 * INNER_LANE + 4 +: 27]),
      .outer_read         (ram_read[OUTER_LANE]),
      .outer_read_address (ram_read_address[8 * OUTER_LANE +: 8]),
      .outer_read_data    (ram_read_data[32 * OUTER_LANE + 4 +: 27]),
      .inner_free         (lane_free[INNER_LANE]),
      .inner_free_slot    (lane_free_slot[INNER_LANE]),
      .outer_free         (lane_free[OUTER_LANE]),
      .outer_free_slot    (lane_free_slot[OUTER_LANE]),
      .hit_valid          (hit_valid[t]),
      .hit_outer          (hit_outer[t]),
      .hit_last           (hit_last[t]),
      .hit_column         (hit_column[10 * t +: 10]),
      .hit_time           (hit_time[11 * t +: 11]),
      .hit_tot            (hit_tot[6 * t +: 6]),
      .hit_index          (hit_index[6 * t +: 6]),
      .hit_forward_west   (hit_forward_west[t]),
      .hit_forward_east   (hit_forward_east[t]),
      .hit_forward_slot   (hit_forward_slot[3 * t +: 3]),
      .hit_forward_bank   (hit_forward_bank[t]),
      .hit_ready          (hit_ready[t]),
      .cfg_valid          (cfg_valid[t]),
      .cfg_address        (cfg_address[6 * t +: 6]),
      .cfg_data           (cfg_data[12 * t +: 12])
    );
  end

  // The type bit and the crossing field of a stored word are not replayed
  logic unused_read_bits;

  always_comb begin
    unused_read_bits = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      unused_read_bits = unused_read_bits ^ ram_read_data[32 * l + 31] ^ (^ram_read_data[32 * l +: 4]);
    end
  end

endmodule
