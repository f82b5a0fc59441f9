// Every clock gate is clocked by clk or ring_clk as they are, never inverted
module atu_icg_clock_check
  import atu_bench_pkg::*;
(
  input logic gate_clock
);

  // A gate whose clock input rises while neither clock is high fires on a
  // falling edge and loads its registers half a cycle early. Where the
  // design's credit loops keep those registers from ever being read at that
  // moment, as in the gated FIFO entries, the ports cannot show it, and in a
  // flattened netlist the registers behind the gate have lost their names.
  // The gate cell keeps its name and its clock pin, so it is checked here.
  always @(posedge gate_clock)
    if ($realtime > 0.0 && ganymede_atu_tb.clk !== 1'b1 && ganymede_atu_tb.ring_clk !== 1'b1)
      fail($sformatf("%m: clock gate input rose at %0.3f ns while clk and ring_clk were low", $realtime));

  always @(negedge gate_clock)
    if ($realtime > 0.0 && ganymede_atu_tb.clk !== 1'b0 && ganymede_atu_tb.ring_clk !== 1'b0)
      fail($sformatf("%m: clock gate input fell at %0.3f ns while clk and ring_clk were high", $realtime));

endmodule

bind ICGx2_ASAP7_75t_L atu_icg_clock_check u_clock_check (
  .gate_clock(CLK)
);
