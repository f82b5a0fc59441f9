// Entry registers of every two-entry FIFO change only at a rising edge of clk
module atu_fifo_edge_check
  import atu_bench_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input logic             clk,
  input logic [WIDTH-1:0] entry_0,
  input logic [WIDTH-1:0] entry_1
);

  // Each entry has its own clock gate. A gate that fires on the wrong edge
  // loads its entry half a cycle off, and the credit loop keeps every port
  // value the same, so only the entries themselves can show it. Time zero is
  // skipped because Verilator reports the initial values as a change.
  realtime rise_time = -1.0;

  always @(posedge clk)
    rise_time = $realtime;

  always @(entry_0)
    if ($realtime > 0.0 && $realtime != rise_time)
      fail($sformatf("%m: entry_0 changed at %0.3f ns with clk at %b, not at a rising edge", $realtime, clk));

  always @(entry_1)
    if ($realtime > 0.0 && $realtime != rise_time)
      fail($sformatf("%m: entry_1 changed at %0.3f ns with clk at %b, not at a rising edge", $realtime, clk));

endmodule

bind atu_fifo2 atu_fifo_edge_check #(
  .WIDTH(WIDTH)
) u_edge_check (
  .clk(clk),
  .entry_0(entry_0),
  .entry_1(entry_1)
);
