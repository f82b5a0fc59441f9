// Error completion merge at the west end. Each slice's error beats land in a
// two-entry receive FIFO, and every entry freed returns one credit to the
// slice as an error_ready pulse. A round robin over the eight FIFOs and the
// ingress error queue fills the cpl port register, one beat a cycle.
module atu_error_merge
  import atu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [SLICES-1:0]            slice_valid,
  input  logic [SLICES-1:0][CPL_W-1:0] slice_hdr,
  output logic [SLICES-1:0]            slice_ready,

  input  logic                         ingress_valid,
  input  logic [CPL_W-1:0]             ingress_hdr,
  output logic                         ingress_take,

  output logic                         cpl_valid,
  output logic [CPL_W-1:0]             cpl_hdr,
  input  logic                         cpl_ready
);

  localparam int SOURCES = SLICES + 1;

  logic [SOURCES-1:0]            source_valid;
  logic [SOURCES-1:0][CPL_W-1:0] source_hdr;
  logic [SOURCES-1:0]            grant;
  logic [SOURCES-1:0]            take;
  logic                          room;
  logic                          merged_valid;
  logic [CPL_W-1:0]              merged_hdr;

  // Receive FIFOs
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_receive
    atu_fifo2 #(
      .WIDTH(CPL_W)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(slice_valid[slice]),
      .push(slice_valid[slice]),
      .push_data(slice_hdr[slice]),
      .pop(take[slice]),
      .head_valid(source_valid[slice]),
      .head_data(source_hdr[slice])
    );
  end

  assign source_valid[SLICES] = ingress_valid;
  assign source_hdr[SLICES] = ingress_hdr;
  assign ingress_take = take[SLICES];

  // Round robin
  atu_rr_arbiter #(
    .N(SOURCES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(source_valid),
    .advance(room),
    .grant(grant)
  );

  assign take = room ? grant : '0;
  assign merged_valid = |take;

  always_comb begin
    merged_hdr = '0;
    for (int source = 0; source < SOURCES; source++) begin
      merged_hdr = merged_hdr | (source_hdr[source] & {CPL_W{grant[source]}});
    end
  end

  // Credit returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= '0;
    end else begin
      slice_ready <= take[SLICES-1:0];
    end
  end

  // cpl port register
  atu_port_out #(
    .WIDTH(CPL_W)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(merged_valid),
    .in_data(merged_hdr),
    .in_room(room),
    .out_valid(cpl_valid),
    .out_data(cpl_hdr),
    .out_ready(cpl_ready)
  );

endmodule
