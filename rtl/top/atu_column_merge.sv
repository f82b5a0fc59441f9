// Column merge in the spine. The translations of the column's two slices land
// in two-entry receive FIFOs (E0), which return xlat credits to their slices.
// A round robin puts one beat a cycle on the column bus toward the east end,
// while a credit from the crossbar's skid buffer is left.
module atu_column_merge
  import atu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [1:0]           xlat_valid,
  input  logic [1:0][HDR_W-1:0] xlat_hdr,
  output logic [1:0]           xlat_ready,

  output logic                 column_valid,
  output logic [HDR_W-1:0]     column_hdr,
  input  logic                 column_credit
);

  // Credits that the crossbar grants each column bus after reset
  localparam logic [1:0] COLUMN_CREDITS = 2'd2;

  logic [1:0]            head_valid;
  logic [1:0][HDR_W-1:0] head_hdr;
  logic [1:0]            grant;
  logic [1:0]            take;
  logic [1:0]            credits;
  logic                  credit_left;

  for (genvar side = 0; side < 2; side++) begin : g_receive
    atu_fifo2 #(
      .WIDTH(HDR_W)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(xlat_valid[side]),
      .push(xlat_valid[side]),
      .push_data(xlat_hdr[side]),
      .pop(take[side]),
      .head_valid(head_valid[side]),
      .head_data(head_hdr[side])
    );
  end

  assign credit_left = credits != 2'd0;

  atu_rr_arbiter #(
    .N(2)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(head_valid),
    .advance(credit_left),
    .grant(grant)
  );

  assign take = credit_left ? grant : 2'b00;
  assign column_valid = |take;
  assign column_hdr = grant[1] ? head_hdr[1] : head_hdr[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= COLUMN_CREDITS;
      xlat_ready <= 2'b00;
    end else begin
      credits <= credits - 2'(column_valid) + 2'(column_credit);
      xlat_ready <= take;
    end
  end

endmodule
