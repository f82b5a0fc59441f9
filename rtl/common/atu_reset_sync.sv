// Reset synchronizer: the scan flops have no asynchronous reset, so the
// reset is taken in as data and every register uses it synchronously.
module atu_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    sync_rst_n <= first_stage;
  end

endmodule
