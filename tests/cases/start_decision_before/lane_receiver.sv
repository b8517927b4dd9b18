// Lane receivers

module lane_receiver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   lane_inner_valid,
  input  logic [127:0] lane_inner_data,
  input  logic [3:0]   lane_outer_valid,
  input  logic [127:0] lane_outer_data,
  output logic [3:0]   inner_valid,
  output logic [127:0] inner_data,
  output logic [3:0]   outer_valid,
  output logic [127:0] outer_data
);

  // Register lane valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_valid <= '0;
      outer_valid <= '0;
    end else begin
      inner_valid <= lane_inner_valid;
      outer_valid <= lane_outer_valid;
    end
  end

  // Register lane words
  always_ff @(posedge clk) begin
    inner_data <= lane_inner_data;
    outer_data <= lane_outer_data;
  end

endmodule
