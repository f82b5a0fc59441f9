// Egress crossbar at the east end. Each column bus has a two-entry skid
// buffer, which a beat passes straight by when its channel can take it, and
// every beat that leaves returns a credit to the column merge. The channel is
// device page bits [1:0], and each channel round-robins over the column heads
// into its port register (E1), whose enable is the channel's ready.
module atu_egress_xbar
  import atu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [3:0]            column_valid,
  input  logic [3:0][HDR_W-1:0] column_hdr,
  output logic [3:0]            column_credit,

  output logic [3:0]            ch_valid,
  output logic [3:0][HDR_W-1:0] ch_hdr,
  input  logic [3:0]            ch_ready
);

  // Device page bits [1:0] in a translated header
  localparam int CHANNEL_LSB = PAGE_LSB;

  logic [3:0]            skid_valid;
  logic [3:0][HDR_W-1:0] skid_hdr;
  logic [3:0]            head_valid;
  logic [3:0][HDR_W-1:0] head_hdr;
  logic [3:0][3:0]       request;
  logic [3:0][3:0]       grant;
  logic [3:0]            room;
  logic [3:0]            taken;
  logic [3:0]            bypass;

  // Column heads, from the skid if it holds a beat and else from the bus
  for (genvar column = 0; column < 4; column++) begin : g_column
    assign head_valid[column] = skid_valid[column] || column_valid[column];
    assign head_hdr[column] = skid_valid[column] ? skid_hdr[column] : column_hdr[column];
    for (genvar channel = 0; channel < 4; channel++) begin : g_route
      assign request[channel][column] = head_valid[column]
                                     && head_hdr[column][CHANNEL_LSB +: 2] == 2'(channel);
    end

    assign taken[column] = (grant[0][column] && room[0]) || (grant[1][column] && room[1])
                        || (grant[2][column] && room[2]) || (grant[3][column] && room[3]);
    assign bypass[column] = taken[column] && !skid_valid[column];

    atu_fifo2 #(
      .WIDTH(HDR_W)
    ) u_skid (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(column_valid[column]),
      .push(column_valid[column] && !bypass[column]),
      .push_data(column_hdr[column]),
      .pop(taken[column] && skid_valid[column]),
      .head_valid(skid_valid[column]),
      .head_data(skid_hdr[column])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_credit <= '0;
    end else begin
      column_credit <= taken;
    end
  end

  // Channels
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [HDR_W-1:0] chosen_hdr;

    atu_rr_arbiter #(
      .N(4)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request[channel]),
      .advance(room[channel]),
      .grant(grant[channel])
    );

    always_comb begin
      chosen_hdr = '0;
      for (int column = 0; column < 4; column++) begin
        chosen_hdr = chosen_hdr | (head_hdr[column] & {HDR_W{grant[channel][column]}});
      end
    end

    atu_port_out #(
      .WIDTH(HDR_W)
    ) u_port (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(room[channel] && |request[channel]),
      .in_data(chosen_hdr),
      .in_room(room[channel]),
      .out_valid(ch_valid[channel]),
      .out_data(ch_hdr[channel]),
      .out_ready(ch_ready[channel])
    );
  end

endmodule
