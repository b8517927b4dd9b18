// Crossing writer

module crossing_writer
  import stub_finder_pkg::*;
#(
  parameter bit INNER  = 1'b1,
  parameter int REGION = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // lane word
  input  logic                  lane_valid,
  input  logic [31:0]           lane_data,

  // markers on every lane port
  input  logic [LANES-1:0]      lane_marker,
  input  logic [LANES-1:0][3:0] lane_marker_number,

  // scheduler, every input one cycle after the decision
  input  logic                  released,
  input  logic                  take,
  input  logic                  flush,
  input  logic [7:0]            flush_crossing,

  // feeder
  input  logic                  free,
  input  logic [SLOT_BITS-1:0]  free_slot,

  // lane SRAM port A
  output logic                  ram_write,
  output logic [7:0]            ram_write_address,
  output logic [31:0]           ram_write_data,

  // lane status
  output logic                  lane_reached,
  output logic                  lane_far_ahead,
  output logic                  lane_resync,
  output logic [7:0]            lane_last,
  output logic                  head_next,
  output logic                  head_stale,
  output logic [SLOT_BITS-1:0]  head_slot,
  output logic                  head_hits,
  output logic [INDEX_BITS-1:0] head_own,
  output logic [3:0]            head_west,
  output logic [3:0]            head_east,
  output logic                  head_overflow,
  output logic                  head_boundary_overflow
);

  localparam int COUNT_BITS = SLOT_BITS + 1;
  localparam int DESCRIPTOR_BITS = 8 + INDEX_BITS + 4 + 4 + 2;
  localparam int OFFSET_BITS = $clog2(WINDOW_DEPTH);
  localparam logic [7:0] DEPTH = 8'(WINDOW_DEPTH);
  localparam logic [7:0] HALF_RING = 8'(SLOTS / 2);
  localparam logic [7:0] RESYNC_LEAD = 8'd32;
  localparam logic [7:0] BEHIND_LIMIT = 8'd64;

  logic                       started;
  logic [7:0]                 last_closed;
  logic                       crossing_open;
  logic                       crossing_dropped;
  logic [3:0]                 west_count;
  logic [3:0]                 east_count;
  logic [INDEX_BITS-1:0]      own_count;
  logic                       slot_overflow;
  logic                       boundary_overflow;

  logic [SLOT_BITS-1:0]       tail_slot;
  logic [SLOT_BITS-1:0]       release_slot;
  logic [SLOT_BITS-1:0]       oldest_slot;
  logic [COUNT_BITS-1:0]      used_slots;
  logic [COUNT_BITS-1:0]      unreleased_slots;
  logic [SLOTS-1:0]           reading;

  // Step a slot pointer around the ring
  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    if (slot == SLOT_BITS'(SLOTS - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // Compare extended numbers by their signed difference
  function automatic logic is_older(input logic [7:0] number, input logic [7:0] reference);
    return 8'(number - reference) >= 8'd128;
  endfunction

  // Classify lane word
  logic is_hit;
  logic is_marker;

  assign is_hit = lane_valid && !lane_data[31] && started;
  assign is_marker = lane_valid && lane_data[31] && lane_data[30:28] == 3'b000;

  // Follow the scheduler's start from the lane ports
  // Every writer repeats the start decision on the port markers, so that a first marker in the
  // start cycle is read around the start crossing without a round trip through the scheduler.
  logic       block_started;
  logic [7:0] start_crossing;

  always_comb begin
    start_crossing = 8'(lane_marker_number[0]) + 8'd1;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_marker[l]) begin
        start_crossing = 8'(lane_marker_number[l]) + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_started <= 1'b0;
    end else if (|lane_marker) begin
      block_started <= 1'b1;
    end
  end

  // Keep a copy of the next crossing
  // The copy shows R of the previous cycle, and the registered release strobe adds one. Every
  // compare against R is made for both values and the strobe picks one near the flops, which
  // keeps the wire from the scheduler off the compare logic. A resync target arrives one cycle
  // after the flush, so a marker in the cycle of the flush is still read against the old R.
  logic [7:0]      crossing_copy;
  logic [1:0][7:0] candidate;
  logic [7:0]      next_crossing;

  assign candidate[0] = crossing_copy;
  assign candidate[1] = crossing_copy + 8'd1;
  assign next_crossing = released ? candidate[1] : candidate[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_copy <= '0;
    end else if (!block_started && |lane_marker) begin
      crossing_copy <= start_crossing;
    end else if (flush) begin
      crossing_copy <= flush_crossing;
    end else begin
      crossing_copy <= next_crossing;
    end
  end

  // Measure lead for both candidates
  logic [1:0]      reached_option;
  logic [1:0]      far_ahead_option;
  logic [1:0]      resync_option;
  logic            reached_now;
  logic            far_ahead_now;
  logic            resync_now;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [7:0] lead;
      lead = last_closed - candidate[c];
      reached_option[c] = started && !lead[7];
      far_ahead_option[c] = reached_option[c] && lead >= HALF_RING;
      resync_option[c] = reached_option[c] && lead >= RESYNC_LEAD;
    end
  end

  assign reached_now = reached_option[released];
  assign far_ahead_now = far_ahead_option[released];
  assign resync_now = resync_option[released];

  // Carry a silent lane's last crossing along behind R
  // A lane that is more than 64 crossings behind R has its last closed crossing moved up to R-64,
  // so that the 8-bit lead never wraps around and reads a lane far behind as far ahead. Every
  // decision treats a lane nine or more crossings behind R alike, so the move changes none.
  logic [1:0]      far_behind_option;
  logic [1:0][7:0] behind_floor_option;
  logic            far_behind_now;
  logic [7:0]      behind_floor;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [7:0] lag;
      lag = candidate[c] - last_closed;
      far_behind_option[c] = started && !lag[7] && lag > BEHIND_LIMIT;
      behind_floor_option[c] = candidate[c] - BEHIND_LIMIT;
    end
  end

  assign far_behind_now = far_behind_option[released];
  assign behind_floor = behind_floor_option[released];

  // Extend marker number for both candidates
  // A marker that steps on from L closes L+1 unless L+1 is more than eight
  // crossings behind R, so that lanes running ahead during an output stall keep
  // their count. Any other marker is read in the window R-8 to R+7, which in the
  // cycle that sets R is taken around the start crossing.
  logic [7:0]      following_crossing;
  logic [1:0][7:0] closed_option;
  logic [1:0]      stale_option;
  logic [7:0]      closed_number;

  assign following_crossing = last_closed + 8'd1;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [7:0] window_crossing;
      logic [3:0] window_step;
      logic [7:0] step_lead;
      logic       step_match;
      window_crossing = block_started ? candidate[c] : start_crossing;
      window_step = lane_data[3:0] - window_crossing[3:0];
      step_lead = following_crossing - window_crossing;
      step_match = started && lane_data[3:0] == following_crossing[3:0] && 8'(step_lead + 8'd8) < 8'd128;
      closed_option[c] = step_match ? following_crossing : window_crossing + {{4{window_step[3]}}, window_step};
      stale_option[c] = step_match ? step_lead[7] : window_step[3];
    end
  end

  assign closed_number = closed_option[released];
  assign lane_last = last_closed;

  // Find the slot of the open crossing
  logic slot_free;
  logic has_slot;

  assign slot_free = used_slots != COUNT_BITS'(SLOTS);
  assign has_slot = crossing_open ? !crossing_dropped : slot_free;

  // Place hit in slot
  logic [7:0] column_low;
  logic       west_edge;
  logic       east_edge;
  logic       to_west;
  logic       to_east;
  logic [4:0] bottom_count;
  logic       slot_full;
  logic [7:0] slot_base;
  logic [OFFSET_BITS-1:0] slot_offset;

  assign column_low = lane_data[28:21];
  assign west_edge = INNER && REGION != 0 && column_low < 8'd8;
  assign east_edge = INNER && REGION != REGIONS - 1 && column_low >= 8'd248;
  assign to_west = west_edge && west_count != 4'(BOUNDARY_ENTRIES);
  assign to_east = east_edge && east_count != 4'(BOUNDARY_ENTRIES);
  assign bottom_count = {1'b0, west_count} + {1'b0, east_count};
  assign slot_full = 8'(bottom_count) + 8'(own_count) == DEPTH;
  assign slot_base = 8'(tail_slot) * DEPTH;

  always_comb begin
    if (to_west || to_east) begin
      slot_offset = OFFSET_BITS'(bottom_count);
    end else if (INNER) begin
      slot_offset = OFFSET_BITS'(WINDOW_DEPTH - 1) - OFFSET_BITS'(own_count);
    end else begin
      slot_offset = OFFSET_BITS'(own_count);
    end
  end

  assign ram_write = is_hit && has_slot && !slot_full;
  assign ram_write_address = slot_base + 8'(slot_offset);
  assign ram_write_data = lane_data;

  // Close crossing
  logic [1:0] commit_option;
  logic       commit;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      commit_option[c] = is_marker && started && has_slot && !stale_option[c];
    end
  end

  assign commit = commit_option[released];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      crossing_open <= 1'b0;
      crossing_dropped <= 1'b0;
      west_count <= '0;
      east_count <= '0;
      own_count <= '0;
      slot_overflow <= 1'b0;
      boundary_overflow <= 1'b0;
    end else if (is_marker) begin
      started <= 1'b1;
      crossing_open <= 1'b0;
      crossing_dropped <= 1'b0;
      west_count <= '0;
      east_count <= '0;
      own_count <= '0;
      slot_overflow <= 1'b0;
      boundary_overflow <= 1'b0;
    end else if (is_hit) begin
      crossing_open <= 1'b1;
      crossing_dropped <= !has_slot;
      if ((west_edge && !to_west) || (east_edge && !to_east)) begin
        boundary_overflow <= 1'b1;
      end
      if (has_slot && slot_full) begin
        slot_overflow <= 1'b1;
      end else if (has_slot && to_west) begin
        west_count <= west_count + 1'b1;
      end else if (has_slot && to_east) begin
        east_count <= east_count + 1'b1;
      end else if (has_slot) begin
        own_count <= own_count + 1'b1;
      end
    end
  end

  // Keep the last closed crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_closed <= '0;
    end else if (is_marker) begin
      last_closed <= closed_number;
    end else if (far_behind_now) begin
      last_closed <= behind_floor;
    end
  end

  // Store descriptor at commit
  logic [DESCRIPTOR_BITS-1:0] commit_descriptor;
  logic [DESCRIPTOR_BITS-1:0] head_descriptor;
  logic [DESCRIPTOR_BITS-1:0] ahead_descriptor;
  logic [SLOT_BITS-1:0]       ahead_slot;

  assign commit_descriptor = {closed_number, own_count, west_count, east_count, slot_overflow, boundary_overflow};
  assign ahead_slot = next_slot(release_slot);

  slot_descriptors #(
    .WIDTH (DESCRIPTOR_BITS)
  ) u_descriptors (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (commit),
    .write_slot (tail_slot),
    .write_data (commit_descriptor),
    .read_slot  (release_slot),
    .read_data  (head_descriptor),
    .ahead_slot (ahead_slot),
    .ahead_data (ahead_descriptor)
  );

  // Unpack head slot and the slot behind it
  logic [7:0]            head_number;
  logic                  head_valid;
  logic [INDEX_BITS-1:0] head_own_now;
  logic [3:0]            head_west_now;
  logic [3:0]            head_east_now;
  logic                  head_overflow_now;
  logic                  head_boundary_overflow_now;
  logic                  head_hits_now;
  logic [7:0]            ahead_number;
  logic                  ahead_valid;
  logic [INDEX_BITS-1:0] ahead_own;
  logic [3:0]            ahead_west;
  logic [3:0]            ahead_east;
  logic                  ahead_overflow;
  logic                  ahead_boundary_overflow;
  logic                  ahead_hits;

  assign {head_number, head_own_now, head_west_now, head_east_now, head_overflow_now, head_boundary_overflow_now} = head_descriptor;
  assign head_valid = unreleased_slots != '0;
  assign head_hits_now = head_own_now != '0 || head_west_now != '0 || head_east_now != '0;

  assign {ahead_number, ahead_own, ahead_west, ahead_east, ahead_overflow, ahead_boundary_overflow} = ahead_descriptor;
  assign ahead_valid = unreleased_slots > COUNT_BITS'(1);
  assign ahead_hits = ahead_own != '0 || ahead_west != '0 || ahead_east != '0;

  // Release or discard head slot
  logic [1:0] head_next_option;
  logic [1:0] head_stale_option;
  logic [1:0] ahead_next_option;
  logic [1:0] ahead_stale_option;
  logic       head_next_now;
  logic       head_stale_now;
  logic       ahead_next;
  logic       ahead_stale;
  logic       advance;
  logic       retire;
  logic [1:0][COUNT_BITS-1:0] unreleased_option;
  logic [1:0][COUNT_BITS-1:0] used_option;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      head_next_option[c] = head_valid && head_number == candidate[c];
      head_stale_option[c] = head_valid && is_older(head_number, candidate[c]);
      ahead_next_option[c] = ahead_valid && ahead_number == candidate[c];
      ahead_stale_option[c] = ahead_valid && is_older(ahead_number, candidate[c]);
    end
  end

  assign head_next_now = head_next_option[released];
  assign head_stale_now = head_stale_option[released];
  assign ahead_next = ahead_next_option[released];
  assign ahead_stale = ahead_stale_option[released];
  assign advance = !flush && (take || head_stale_now);
  assign retire = used_slots != unreleased_slots && !reading[oldest_slot];

  // Count slots for both candidates
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      unreleased_option[c] = unreleased_slots + COUNT_BITS'(commit_option[c]) -
                             COUNT_BITS'(!flush && (take || head_stale_option[c]));
      used_option[c] = used_slots + COUNT_BITS'(commit_option[c]) - COUNT_BITS'(retire);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_slot <= '0;
      release_slot <= '0;
      oldest_slot <= '0;
      used_slots <= '0;
      unreleased_slots <= '0;
    end else begin
      if (commit) begin
        tail_slot <= next_slot(tail_slot);
      end

      // Discard every slot closed up to the resync decision
      // The flush arrives one cycle after the decision, so a slot closed in this cycle is kept,
      // as it would have been one cycle after a flush in place.
      if (flush) begin
        release_slot <= tail_slot;
        unreleased_slots <= COUNT_BITS'(commit);
      end else begin
        if (advance) begin
          release_slot <= next_slot(release_slot);
        end
        unreleased_slots <= unreleased_option[released];
      end

      if (retire) begin
        oldest_slot <= next_slot(oldest_slot);
      end
      used_slots <= used_option[released];
    end
  end

  // Track slots waiting for their feeder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (take && !flush && release_slot == SLOT_BITS'(s)) begin
          reading[s] <= head_hits_now;
        end else if (free && free_slot == SLOT_BITS'(s)) begin
          reading[s] <= 1'b0;
        end
      end
    end
  end

  // Register lane status for the scheduler
  // A take or flush in this cycle moves the head at the end of it, so the status already shows
  // the slot behind the taken one, or no slot after a flush. The scheduler can then decide again
  // in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_reached <= 1'b0;
      lane_far_ahead <= 1'b0;
      lane_resync <= 1'b0;
      head_next <= 1'b0;
      head_stale <= 1'b0;
      head_hits <= 1'b0;
    end else begin
      lane_reached <= reached_now;
      lane_far_ahead <= far_ahead_now;
      lane_resync <= resync_now;
      if (flush) begin
        head_next <= 1'b0;
        head_stale <= 1'b0;
        head_hits <= 1'b0;
      end else if (take) begin
        head_next <= ahead_next;
        head_stale <= ahead_stale;
        head_hits <= ahead_hits;
      end else begin
        head_next <= head_next_now;
        head_stale <= head_stale_now;
        head_hits <= head_hits_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      head_slot <= ahead_slot;
      head_own <= ahead_own;
      head_west <= ahead_west;
      head_east <= ahead_east;
      head_overflow <= ahead_overflow;
      head_boundary_overflow <= ahead_boundary_overflow;
    end else begin
      head_slot <= release_slot;
      head_own <= head_own_now;
      head_west <= head_west_now;
      head_east <= head_east_now;
      head_overflow <= head_overflow_now;
      head_boundary_overflow <= head_boundary_overflow_now;
    end
  end

endmodule
