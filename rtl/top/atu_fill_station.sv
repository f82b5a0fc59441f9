// Line broadcast station in the middle of the spine
module atu_fill_station
  import atu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [SLICES-1:0]    in_valid,
  input  logic [MISS_ID_W-1:0] in_entry,
  input  logic                 in_err,
  input  logic [LINE_BITS-1:0] in_data,
  output logic [SLICES-1:0]    out_valid,
  output logic [MISS_ID_W-1:0] out_entry,
  output logic                 out_err,
  output logic [LINE_BITS-1:0] out_data
);

  logic line_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  atu_icg u_gate (
    .clk(clk),
    .enable(|in_valid),
    .scan_en(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    out_entry <= in_entry;
    out_err <= in_err;
    out_data <= in_data;
  end

endmodule
