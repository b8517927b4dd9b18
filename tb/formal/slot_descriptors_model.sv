// Formal model of slot_descriptors: each slot's clock gate passes the edge when its enable or the
// test enable is high before the edge, so the slot is a register with that enable on the block clock.
module slot_descriptors
  import stub_finder_pkg::*;
#(
  parameter int WIDTH = 24
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 write,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [WIDTH-1:0]     write_data,
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [WIDTH-1:0]     read_data,
  input  logic [SLOT_BITS-1:0] ahead_slot,
  output logic [WIDTH-1:0]     ahead_data
);

  logic [WIDTH-1:0] entries [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [WIDTH-1:0] descriptor;

    always_ff @(posedge clk) begin
      if (write && write_slot == SLOT_BITS'(s) || scan_en) begin
        descriptor <= write_data;
      end
    end

    assign entries[s] = descriptor;
  end

  assign read_data = entries[read_slot];
  assign ahead_data = entries[ahead_slot];

endmodule
