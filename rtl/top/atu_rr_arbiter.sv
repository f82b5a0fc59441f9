// Round-robin arbiter, one-hot grant
module atu_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  // Requesters above the last winner
  logic [N-1:0] above_last;
  logic [N-1:0] masked;
  logic [N-1:0] masked_first;
  logic [N-1:0] request_first;

  assign masked = request & above_last;
  assign masked_first = masked & (~masked + N'(1));
  assign request_first = request & (~request + N'(1));
  assign grant = (|masked) ? masked_first : request_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (advance && |request) begin
      above_last <= ~((grant << 1) - N'(1));
    end
  end

endmodule
