// Crossing scheduler

module crossing_scheduler
  import stub_finder_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // markers on the lane ports
  input  logic [LANES-1:0]      lane_marker,
  input  logic [LANES-1:0][3:0] lane_marker_number,

  // lane status
  input  logic [LANES-1:0]      lane_reached,
  input  logic [LANES-1:0]      lane_far_ahead,
  input  logic [LANES-1:0]      lane_resync,
  input  logic [LANES-1:0][7:0] lane_last,
  input  logic [LANES-1:0]      head_next,
  input  logic [LANES-1:0]      head_stale,
  input  logic [LANES-1:0]      head_hits,
  input  logic [LANES-1:0]      head_overflow,
  input  logic [REGIONS-1:0]    head_boundary_overflow,

  // decision
  input  logic [REGIONS-1:0]    feeder_room,
  input  logic                  config_dropped,
  output logic [7:0]            next_crossing,
  output logic                  release_crossing,
  output logic                  flush,

  // registered release for the writers and feeders
  output logic                  release_valid,
  output logic [7:0]            release_number,
  output logic [1:0]            release_tag,
  output logic [LANES-1:0]      release_take,
  output logic [LANES-1:0]      release_hits,
  output logic [REGIONS-1:0]    release_bank,
  output logic                  release_flush,

  // header to the stub sorter
  output logic                  crossing_valid,
  input  logic                  crossing_ready,
  output logic [3:0]            crossing_number,
  output logic [3:0]            crossing_tiles,
  output logic [7:0]            crossing_missing,
  output logic [7:0]            crossing_overflow,
  output logic [3:0]            crossing_boundary,
  output logic                  crossing_resync,
  output logic                  crossing_config_dropped
);

  logic settling;
  logic resync_settling;

  // Start from the lowest lane that gives its first marker
  logic       started;
  logic       start;
  logic [7:0] start_crossing;

  always_comb begin
    start_crossing = next_crossing;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_marker[l]) begin
        start_crossing = 8'(lane_marker_number[l]) + 8'd1;
      end
    end
  end

  assign start = !started && |lane_marker;

  // Pick the resync target from the lowest lane that is too far ahead
  logic [7:0] resync_last;
  logic [7:0] resync_crossing;

  always_comb begin
    resync_last = lane_last[0];
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_resync[l]) begin
        resync_last = lane_last[l];
      end
    end
  end

  assign resync_crossing = resync_last + 8'd1;
  assign flush = |lane_resync && !settling && !resync_settling;

  // Decide release
  logic             closed_everywhere;
  logic [LANES-1:0] lane_hits;

  // Skip the cycle after a decision, since the lane status of that cycle still shows the old state.
  // Skip one more after a resync, because the writers take the new R one cycle after the flush.
  assign closed_everywhere = &lane_reached || |lane_far_ahead;
  assign crossing_valid = started && closed_everywhere && !(|head_stale) && &feeder_room && !flush && !settling &&
                          !resync_settling;
  assign release_crossing = crossing_valid && crossing_ready;
  assign lane_hits = head_next & head_hits;

  // Build header
  logic [REGIONS-1:0] tiles;

  assign tiles = lane_hits[REGIONS-1:0] | lane_hits[LANES-1:REGIONS];
  assign crossing_number = next_crossing[3:0];
  assign crossing_tiles = tiles;
  assign crossing_missing = ~head_next;
  assign crossing_overflow = head_next & head_overflow;
  assign crossing_boundary = head_next[REGIONS-1:0] & head_boundary_overflow;
  assign crossing_config_dropped = config_dropped;

  // Advance next crossing, tag and banks
  logic               resync_pending;
  logic [1:0]         tag;
  logic [REGIONS-1:0] bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_crossing <= '0;
      tag <= '0;
      bank <= '0;
      resync_pending <= 1'b0;
      settling <= 1'b0;
      started <= 1'b0;
    end else if (start) begin
      next_crossing <= start_crossing;
      started <= 1'b1;
      settling <= 1'b1;
    end else if (flush) begin
      next_crossing <= resync_crossing;
      resync_pending <= 1'b1;
      settling <= 1'b1;
    end else if (release_crossing) begin
      next_crossing <= next_crossing + 8'd1;
      tag <= tag + 2'd1;
      bank <= bank ^ tiles;
      resync_pending <= 1'b0;
      settling <= 1'b1;
    end else begin
      settling <= 1'b0;
    end
  end

  assign crossing_resync = resync_pending;

  // Register the decision for the units along the die
  // The writers and feeders act on a release or resync one cycle after it is decided. The
  // crossing, tag and banks are the values in force at the decision. With a flush the number
  // carries the resync target instead, which the writers load into their copy of R.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_take <= '0;
      release_flush <= 1'b0;
      resync_settling <= 1'b0;
    end else begin
      release_valid <= release_crossing;
      release_take <= release_crossing ? head_next : '0;
      release_flush <= flush;
      resync_settling <= release_flush;
    end
  end

  always_ff @(posedge clk) begin
    release_number <= flush ? resync_crossing : next_crossing;
    release_tag <= tag;
    release_hits <= lane_hits;
    release_bank <= bank;
  end

endmodule
