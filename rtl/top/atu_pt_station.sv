// Pass-through station: one register of valid and data, without reset
module atu_pt_station #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // No reset, because the bus has no ready and keeps flowing through a core reset
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_data <= in_data;
  end

endmodule
