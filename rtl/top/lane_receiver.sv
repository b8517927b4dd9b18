// Lane receivers

module lane_receiver
  import stub_finder_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   lane_inner_valid,
  input  logic [127:0] lane_inner_data,
  input  logic [3:0]   lane_outer_valid,
  input  logic [127:0] lane_outer_data,
  output logic [3:0]   inner_valid,
  output logic [127:0] inner_data,
  output logic [3:0]   outer_valid,
  output logic [127:0] outer_data,
  output logic         start_marker,
  output logic [3:0]   start_number
);

  // Decode markers on the lane ports
  logic [LANES-1:0]      port_marker;
  logic [LANES-1:0][3:0] port_marker_number;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      port_marker[r] = lane_inner_valid[r] && lane_inner_data[32 * r + 31] && lane_inner_data[32 * r + 28 +: 3] == 3'b000;
      port_marker[REGIONS + r] = lane_outer_valid[r] && lane_outer_data[32 * r + 31] && lane_outer_data[32 * r + 28 +: 3] == 3'b000;
      port_marker_number[r] = lane_inner_data[32 * r +: 4];
      port_marker_number[REGIONS + r] = lane_outer_data[32 * r +: 4];
    end
  end

  // Pick the lowest lane with a marker
  logic [3:0] lowest_number;

  always_comb begin
    lowest_number = port_marker_number[0];
    for (int l = LANES - 1; l >= 0; l--) begin
      if (port_marker[l]) begin
        lowest_number = port_marker_number[l];
      end
    end
  end

  // Register lane valids and the start marker
  // The start decision across the lanes is taken here, on the port side of the flops, because the
  // lane inputs leave most of the cycle and the writers sit up to 2 mm away along the SRAM row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_valid <= '0;
      outer_valid <= '0;
      start_marker <= 1'b0;
    end else begin
      inner_valid <= lane_inner_valid;
      outer_valid <= lane_outer_valid;
      start_marker <= |port_marker;
    end
  end

  // Register lane words and the start number
  always_ff @(posedge clk) begin
    inner_data <= lane_inner_data;
    outer_data <= lane_outer_data;
    start_number <= lowest_number;
  end

endmodule
