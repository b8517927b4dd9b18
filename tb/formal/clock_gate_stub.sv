// Port list of clock_gate for the formal reads, where the modules that use it are cut out or modelled
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
