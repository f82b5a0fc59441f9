// A slice netlist without module atu_slice, so that every slice copy links as a black box
module atu_slice_renamed (clk);
  input clk;
endmodule
