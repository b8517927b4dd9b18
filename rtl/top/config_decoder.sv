// Configuration decoder

module config_decoder
  import stub_finder_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // inner lane 0
  input  logic                      lane_valid,
  input  logic [31:10]              lane_word,
  input  logic [7:0]                lane_last,

  // packet state
  input  logic                      release_crossing,
  input  logic [7:0]                next_crossing,
  input  logic                      flush,
  output logic                      config_dropped,
  output logic                      config_pending,
  output logic [7:0]                config_effective,
  output logic                      config_passed,
  output logic [REGIONS-1:0]        config_done,
  output logic                      config_closing,

  // image stream to the feeders
  input  logic [REGIONS-1:0]        stream_request,
  output logic [REGIONS-1:0]        stream_valid,
  output logic [5:0]                stream_address,
  output logic [REGIONS-1:0][11:0]  stream_data
);

  localparam logic [5:0] LAST_ADDRESS = 6'h30;

  // Decode control word
  logic        lane_started;
  logic        is_config;
  logic        is_marker;
  logic [5:0]  word_address;
  logic [11:0] word_data;

  assign is_config = lane_valid && lane_started && lane_word[31] && lane_word[30:28] == 3'b001;
  assign is_marker = lane_valid && lane_started && lane_word[31] && lane_word[30:28] == 3'b000;
  assign word_address = lane_word[27:22];
  assign word_data = lane_word[21:10];

  // Ignore words up to and including the first marker after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_started <= 1'b0;
    end else if (lane_valid && lane_word[31] && lane_word[30:28] == 3'b000) begin
      lane_started <= 1'b1;
    end
  end

  // Track packet
  logic packet_open;
  logic packet_dropping;
  logic packet_closing;
  logic packet_starts;
  logic packet_blocked;
  logic image_write;

  assign config_closing = packet_closing;
  assign packet_starts = is_config && !packet_open && !packet_dropping;
  assign packet_blocked = config_pending || packet_closing;
  assign image_write = is_config && (packet_open || (packet_starts && !packet_blocked));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_dropping <= 1'b0;
      packet_closing <= 1'b0;
      config_dropped <= 1'b0;
    end else begin
      if (is_marker) begin
        packet_open <= 1'b0;
        packet_dropping <= 1'b0;
      end else if (packet_starts) begin
        packet_open <= !packet_blocked;
        packet_dropping <= packet_blocked;
      end
      packet_closing <= is_marker && packet_open;

      // Keep the drop until a header carries it
      if (packet_starts && packet_blocked) begin
        config_dropped <= 1'b1;
      end else if (release_crossing) begin
        config_dropped <= 1'b0;
      end
    end
  end

  // Make packet pending from the next crossing, or from the first crossing not yet released
  // A packet applies from the crossing after the one that its closing marker closes. Where the
  // half-ring rule has already released that crossing, it applies from the first crossing that
  // is released after the marker, so that every tile takes it in the same crossing. A release
  // in this cycle counts as done.
  logic       all_done;
  logic [7:0] following_crossing;
  logic [7:0] unreleased_crossing;
  logic [7:0] following_lead;
  logic [7:0] effective_crossing;

  assign all_done = &config_done;
  assign following_crossing = lane_last + 8'd1;
  assign unreleased_crossing = release_crossing ? next_crossing + 8'd1 : next_crossing;
  assign following_lead = following_crossing - unreleased_crossing;
  assign effective_crossing = following_lead[7] ? unreleased_crossing : following_crossing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
      config_effective <= '0;
    end else if (packet_closing) begin
      config_pending <= 1'b1;
      config_effective <= effective_crossing;
    end else if (all_done) begin
      config_pending <= 1'b0;
    end
  end

  // Flag a packet whose effective crossing has been released
  // Keep the flag once set, and set it on a resync. A resync can skip the effective
  // crossing or carry R so far past it that the signed compare turns back, and an
  // idle feeder would then never copy the image.
  logic [7:0] released_lead;
  logic       effective_released;
  logic       passed_held;

  assign released_lead = next_crossing - config_effective;
  assign effective_released = !released_lead[7] && released_lead != 8'd0;
  assign config_passed = passed_held || effective_released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passed_held <= 1'b0;
    end else if (packet_closing) begin
      passed_held <= 1'b0;
    end else if (config_pending && (effective_released || flush)) begin
      passed_held <= 1'b1;
    end
  end

  // Register image
  // Every image gate also opens during reset, so that a reset that is low from
  // power-up loads the reset values although no write has enabled the gate.
  logic [15:0][9:0]  inner_walk;
  logic [15:0][9:0]  outer_walk;
  logic [4:0]        half_width;
  logic [7:0]        time_window;
  logic [3:0]        gate_enable;
  logic [3:0][11:0]  gate_low;
  logic [3:0][11:0]  gate_high;
  logic [REGIONS-1:0][4:0] region_offset;

  for (genvar i = 0; i < 16; i++) begin : g_walk
    logic       inner_clk;
    logic       outer_clk;
    logic [9:0] inner_entry;
    logic [9:0] outer_entry;

    clock_gate u_inner_gate (
      .clk         (clk),
      .enable      (!rst_n || image_write && word_address == 6'(i)),
      .test_enable (scan_en),
      .gated_clk   (inner_clk)
    );

    clock_gate u_outer_gate (
      .clk         (clk),
      .enable      (!rst_n || image_write && word_address == 6'(16 + i)),
      .test_enable (scan_en),
      .gated_clk   (outer_clk)
    );

    always_ff @(posedge inner_clk or negedge rst_n) begin
      if (!rst_n) begin
        inner_entry <= '0;
      end else begin
        inner_entry <= word_data[9:0];
      end
    end

    always_ff @(posedge outer_clk or negedge rst_n) begin
      if (!rst_n) begin
        outer_entry <= '0;
      end else begin
        outer_entry <= word_data[9:0];
      end
    end

    assign inner_walk[i] = inner_entry;
    assign outer_walk[i] = outer_entry;
  end

  logic window_clk;
  logic half_width_clk;
  logic gate_enable_clk;

  clock_gate u_half_width_gate (
    .clk         (clk),
    .enable      (!rst_n || image_write && word_address == 6'h20),
    .test_enable (scan_en),
    .gated_clk   (half_width_clk)
  );

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (!rst_n || image_write && word_address == 6'h21),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  clock_gate u_gate_enable_gate (
    .clk         (clk),
    .enable      (!rst_n || image_write && word_address == 6'h22),
    .test_enable (scan_en),
    .gated_clk   (gate_enable_clk)
  );

  always_ff @(posedge half_width_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_width <= 5'd2;
    end else begin
      half_width <= word_data[4:0];
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_window <= 8'd32;
    end else begin
      time_window <= word_data[7:0];
    end
  end

  always_ff @(posedge gate_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 4'b0001;
    end else begin
      gate_enable <= word_data[3:0];
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_gate
    logic        low_clk;
    logic        high_clk;
    logic [11:0] low_bound;
    logic [11:0] high_bound;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (!rst_n || image_write && word_address == 6'(36 + 2 * g)),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (!rst_n || image_write && word_address == 6'(37 + 2 * g)),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_bound <= 12'h800;
      end else begin
        low_bound <= word_data;
      end
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        high_bound <= 12'h7FF;
      end else begin
        high_bound <= word_data;
      end
    end

    assign gate_low[g] = low_bound;
    assign gate_high[g] = high_bound;
  end

  for (genvar r = 0; r < REGIONS; r++) begin : g_offset
    logic       offset_clk;
    logic [4:0] offset;

    clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (!rst_n || image_write && word_address == 6'(48 + r)),
      .test_enable (scan_en),
      .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset <= '0;
      end else begin
        offset <= word_data[4:0];
      end
    end

    assign region_offset[r] = offset;
  end

  // Step through image addresses
  logic               stream_running;
  logic [REGIONS-1:0] stream_targets;
  logic [5:0]         following_address;

  always_comb begin
    if (stream_address == 6'h22) begin
      following_address = 6'h24;
    end else if (stream_address == 6'h2B) begin
      following_address = LAST_ADDRESS;
    end else begin
      following_address = stream_address + 6'd1;
    end
  end

  // Serve every tile that asks before a pass starts
  // Drop the request of a tile that is already done, because a feeder sees its done flag one
  // cycle late and would otherwise start a second pass.
  logic [REGIONS-1:0] open_request;

  assign open_request = stream_request & ~config_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_running <= 1'b0;
      stream_targets <= '0;
      stream_address <= '0;
      config_done <= '0;
    end else begin
      if (stream_running) begin
        stream_address <= following_address;
        if (stream_address == LAST_ADDRESS) begin
          stream_running <= 1'b0;
          config_done <= config_done | stream_targets;
        end
      end else if (|open_request) begin
        stream_running <= 1'b1;
        stream_targets <= open_request;
        stream_address <= '0;
      end

      if (config_pending && all_done) begin
        config_done <= '0;
      end
    end
  end

  assign stream_valid = stream_running ? stream_targets : '0;

  // Select image word
  logic [11:0] shared_data;

  always_comb begin
    shared_data = '0;
    if (stream_address[5:4] == 2'd0) begin
      shared_data = {2'd0, inner_walk[stream_address[3:0]]};
    end else if (stream_address[5:4] == 2'd1) begin
      shared_data = {2'd0, outer_walk[stream_address[3:0]]};
    end else begin
      case (stream_address)
        6'h20: shared_data = {7'd0, half_width};
        6'h21: shared_data = {4'd0, time_window};
        6'h22: shared_data = {8'd0, gate_enable};
        6'h24: shared_data = gate_low[0];
        6'h25: shared_data = gate_high[0];
        6'h26: shared_data = gate_low[1];
        6'h27: shared_data = gate_high[1];
        6'h28: shared_data = gate_low[2];
        6'h29: shared_data = gate_high[2];
        6'h2A: shared_data = gate_low[3];
        6'h2B: shared_data = gate_high[3];
        default: shared_data = '0;
      endcase
    end
  end

  // Send each tile its own region offset as address 0x30
  for (genvar r = 0; r < REGIONS; r++) begin : g_stream_data
    assign stream_data[r] = stream_address == LAST_ADDRESS ? {7'd0, region_offset[r]} : shared_data;
  end

endmodule
