// GANYMEDE-ATU top: eight slices in two rows around the spine logic
module ganymede_atu
  import atu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   req0_valid,
  output logic                   req0_ready,
  input  logic [HDR_W-1:0]       req0_hdr,
  input  logic                   req1_valid,
  output logic                   req1_ready,
  input  logic [HDR_W-1:0]       req1_hdr,

  output logic                   cpl_valid,
  input  logic                   cpl_ready,
  output logic [CPL_W-1:0]       cpl_hdr,

  output logic                   ch0_valid,
  input  logic                   ch0_ready,
  output logic [HDR_W-1:0]       ch0_hdr,
  output logic                   ch1_valid,
  input  logic                   ch1_ready,
  output logic [HDR_W-1:0]       ch1_hdr,
  output logic                   ch2_valid,
  input  logic                   ch2_ready,
  output logic [HDR_W-1:0]       ch2_hdr,
  output logic                   ch3_valid,
  input  logic                   ch3_ready,
  output logic [HDR_W-1:0]       ch3_hdr,

  output logic                   walk_req_valid,
  input  logic                   walk_req_ready,
  output logic [WALK_ADDR_W-1:0] walk_req_addr,
  output logic [5:0]             walk_req_id,
  input  logic                   walk_rsp_valid,
  output logic                   walk_rsp_ready,
  input  logic [5:0]             walk_rsp_id,
  input  logic                   walk_rsp_err,
  input  logic [LINE_BITS-1:0]   walk_rsp_data,

  input  logic                   pt_in_valid,
  input  logic [575:0]           pt_in_data,
  output logic                   pt_out_valid,
  output logic [575:0]           pt_out_data,

  input  logic [7:0]             ring_in,
  output logic [7:0]             ring_out,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  // Resets
  logic core_rst_n;
  logic ring_sync_rst_n;

  atu_reset_sync u_core_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_rst_n)
  );

  atu_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .async_rst_n(ring_rst_n),
    .sync_rst_n(ring_sync_rst_n)
  );

  // Slice ports
  logic [SLICES-1:0]                 lookup_ready;
  logic [1:0][SLICES-1:0]            lookup_valid;
  logic [1:0][HDR_W-1:0]             lookup_hdr;
  logic [SLICES-1:0]                 xlat_valid;
  logic [SLICES-1:0][HDR_W-1:0]      xlat_hdr;
  logic [SLICES-1:0]                 xlat_ready;
  logic [SLICES-1:0]                 error_valid;
  logic [SLICES-1:0][CPL_W-1:0]      error_hdr;
  logic [SLICES-1:0]                 error_ready;
  logic [SLICES-1:0]                 miss_valid;
  logic [SLICES-1:0][MISS_ID_W-1:0]  miss_entry;
  logic [SLICES-1:0][HOST_W-1:0]     miss_host;
  logic [SLICES-1:0][LINE_W-1:0]     miss_line;
  logic [SLICES-1:0]                 miss_ready;
  logic [SLICES-1:0]                 fill_valid;
  logic [MISS_ID_W-1:0]              fill_entry;
  logic                              fill_err;
  logic [LINE_BITS-1:0]              fill_data;
  logic [SLICES-1:0]                 fill_ready;
  logic                              sweep_valid;
  logic [HOST_W-1:0]                 sweep_host;
  logic [SLICES-1:0]                 sweep_done;
  logic [SLICES-1:0][15:0]           sweep_busy;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_in;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;

  // Top scan chain k runs through chains 2*(k%2) and 2*(k%2)+1 of slice k/2
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_scan
    assign slice_scan_in[slice] = {slice_scan_out[slice][2], scan_in[2*slice+1],
                                   slice_scan_out[slice][0], scan_in[2*slice]};
    assign scan_out[2*slice] = slice_scan_out[slice][1];
    assign scan_out[2*slice+1] = slice_scan_out[slice][3];
  end

  // Slices, north row 0 to 3 and south row 4 to 7, west to east
  atu_slice u_slice_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .lookup0_valid(lookup_valid[0][0]),
    .lookup0_hdr(lookup_hdr[0]),
    .lookup1_valid(lookup_valid[1][0]),
    .lookup1_hdr(lookup_hdr[1]),
    .lookup_ready(lookup_ready[0]),
    .xlat_valid(xlat_valid[0]),
    .xlat_hdr(xlat_hdr[0]),
    .xlat_ready(xlat_ready[0]),
    .error_valid(error_valid[0]),
    .error_hdr(error_hdr[0]),
    .error_ready(error_ready[0]),
    .miss_valid(miss_valid[0]),
    .miss_entry(miss_entry[0]),
    .miss_host(miss_host[0]),
    .miss_line(miss_line[0]),
    .miss_ready(miss_ready[0]),
    .fill_valid(fill_valid[0]),
    .fill_entry(fill_entry),
    .fill_err(fill_err),
    .fill_data(fill_data),
    .fill_ready(fill_ready[0]),
    .sweep_valid(sweep_valid),
    .sweep_host(sweep_host),
    .sweep_done(sweep_done[0]),
    .sweep_busy(sweep_busy[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[0]),
    .scan_out(slice_scan_out[0])
  );

  atu_slice u_slice_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .lookup0_valid(lookup_valid[0][1]),
    .lookup0_hdr(lookup_hdr[0]),
    .lookup1_valid(lookup_valid[1][1]),
    .lookup1_hdr(lookup_hdr[1]),
    .lookup_ready(lookup_ready[1]),
    .xlat_valid(xlat_valid[1]),
    .xlat_hdr(xlat_hdr[1]),
    .xlat_ready(xlat_ready[1]),
    .error_valid(error_valid[1]),
    .error_hdr(error_hdr[1]),
    .error_ready(error_ready[1]),
    .miss_valid(miss_valid[1]),
    .miss_entry(miss_entry[1]),
    .miss_host(miss_host[1]),
    .miss_line(miss_line[1]),
    .miss_ready(miss_ready[1]),
    .fill_valid(fill_valid[1]),
    .fill_entry(fill_entry),
    .fill_err(fill_err),
    .fill_data(fill_data),
    .fill_ready(fill_ready[1]),
    .sweep_valid(sweep_valid),
    .sweep_host(sweep_host),
    .sweep_done(sweep_done[1]),
    .sweep_busy(sweep_busy[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[1]),
    .scan_out(slice_scan_out[1])
  );

  atu_slice u_slice_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .lookup0_valid(lookup_valid[0][2]),
    .lookup0_hdr(lookup_hdr[0]),
    .lookup1_valid(lookup_valid[1][2]),
    .lookup1_hdr(lookup_hdr[1]),
    .lookup_ready(lookup_ready[2]),
    .xlat_valid(xlat_valid[2]),
    .xlat_hdr(xlat_hdr[2]),
    .xlat_ready(xlat_ready[2]),
    .error_valid(error_valid[2]),
    .error_hdr(error_hdr[2]),
    .error_ready(error_ready[2]),
    .miss_valid(miss_valid[2]),
    .miss_entry(miss_entry[2]),
    .miss_host(miss_host[2]),
    .miss_line(miss_line[2]),
    .miss_ready(miss_ready[2]),
    .fill_valid(fill_valid[2]),
    .fill_entry(fill_entry),
    .fill_err(fill_err),
    .fill_data(fill_data),
    .fill_ready(fill_ready[2]),
    .sweep_valid(sweep_valid),
    .sweep_host(sweep_host),
    .sweep_done(sweep_done[2]),
    .sweep_busy(sweep_busy[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[2]),
    .scan_out(slice_scan_out[2])
  );

  atu_slice u_slice_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .lookup0_valid(lookup_valid[0][3]),
    .lookup0_hdr(lookup_hdr[0]),
    .lookup1_valid(lookup_valid[1][3]),
    .lookup1_hdr(lookup_hdr[1]),
    .lookup_ready(lookup_ready[3]),
    .xlat_valid(xlat_valid[3]),
    .xlat_hdr(xlat_hdr[3]),
    .xlat_ready(xlat_ready[3]),
    .error_valid(error_valid[3]),
    .error_hdr(error_hdr[3]),
    .error_ready(error_ready[3]),
    .miss_valid(miss_valid[3]),
    .miss_entry(miss_entry[3]),
    .miss_host(miss_host[3]),
    .miss_line(miss_line[3]),
    .miss_ready(miss_ready[3]),
    .fill_valid(fill_valid[3]),
    .fill_entry(fill_entry),
    .fill_err(fill_err),
    .fill_data(fill_data),
    .fill_ready(fill_ready[3]),
    .sweep_valid(sweep_valid),
    .sweep_host(sweep_host),
    .sweep_done(sweep_done[3]),
    .sweep_busy(sweep_busy[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[3]),
    .scan_out(slice_scan_out[3])
  );

  atu_slice u_slice_4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .lookup0_valid(lookup_valid[0][4]),
    .lookup0_hdr(lookup_hdr[0]),
    .lookup1_valid(lookup_valid[1][4]),
    .lookup1_hdr(lookup_hdr[1]),
    .lookup_ready(lookup_ready[4]),
    .xlat_valid(xlat_valid[4]),
    .xlat_hdr(xlat_hdr[4]),
    .xlat_ready(xlat_ready[4]),
    .error_valid(error_valid[4]),
    .error_hdr(error_hdr[4]),
    .error_ready(error_ready[4]),
    .miss_valid(miss_valid[4]),
    .miss_entry(miss_entry[4]),
    .miss_host(miss_host[4]),
    .miss_line(miss_line[4]),
    .miss_ready(miss_ready[4]),
    .fill_valid(fill_valid[4]),
    .fill_entry(fill_entry),
    .fill_err(fill_err),
    .fill_data(fill_data),
    .fill_ready(fill_ready[4]),
    .sweep_valid(sweep_valid),
    .sweep_host(sweep_host),
    .sweep_done(sweep_done[4]),
    .sweep_busy(sweep_busy[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[4]),
    .scan_out(slice_scan_out[4])
  );

  atu_slice u_slice_5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .lookup0_valid(lookup_valid[0][5]),
    .lookup0_hdr(lookup_hdr[0]),
    .lookup1_valid(lookup_valid[1][5]),
    .lookup1_hdr(lookup_hdr[1]),
    .lookup_ready(lookup_ready[5]),
    .xlat_valid(xlat_valid[5]),
    .xlat_hdr(xlat_hdr[5]),
    .xlat_ready(xlat_ready[5]),
    .error_valid(error_valid[5]),
    .error_hdr(error_hdr[5]),
    .error_ready(error_ready[5]),
    .miss_valid(miss_valid[5]),
    .miss_entry(miss_entry[5]),
    .miss_host(miss_host[5]),
    .miss_line(miss_line[5]),
    .miss_ready(miss_ready[5]),
    .fill_valid(fill_valid[5]),
    .fill_entry(fill_entry),
    .fill_err(fill_err),
    .fill_data(fill_data),
    .fill_ready(fill_ready[5]),
    .sweep_valid(sweep_valid),
    .sweep_host(sweep_host),
    .sweep_done(sweep_done[5]),
    .sweep_busy(sweep_busy[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[5]),
    .scan_out(slice_scan_out[5])
  );

  atu_slice u_slice_6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .lookup0_valid(lookup_valid[0][6]),
    .lookup0_hdr(lookup_hdr[0]),
    .lookup1_valid(lookup_valid[1][6]),
    .lookup1_hdr(lookup_hdr[1]),
    .lookup_ready(lookup_ready[6]),
    .xlat_valid(xlat_valid[6]),
    .xlat_hdr(xlat_hdr[6]),
    .xlat_ready(xlat_ready[6]),
    .error_valid(error_valid[6]),
    .error_hdr(error_hdr[6]),
    .error_ready(error_ready[6]),
    .miss_valid(miss_valid[6]),
    .miss_entry(miss_entry[6]),
    .miss_host(miss_host[6]),
    .miss_line(miss_line[6]),
    .miss_ready(miss_ready[6]),
    .fill_valid(fill_valid[6]),
    .fill_entry(fill_entry),
    .fill_err(fill_err),
    .fill_data(fill_data),
    .fill_ready(fill_ready[6]),
    .sweep_valid(sweep_valid),
    .sweep_host(sweep_host),
    .sweep_done(sweep_done[6]),
    .sweep_busy(sweep_busy[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[6]),
    .scan_out(slice_scan_out[6])
  );

  atu_slice u_slice_7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .lookup0_valid(lookup_valid[0][7]),
    .lookup0_hdr(lookup_hdr[0]),
    .lookup1_valid(lookup_valid[1][7]),
    .lookup1_hdr(lookup_hdr[1]),
    .lookup_ready(lookup_ready[7]),
    .xlat_valid(xlat_valid[7]),
    .xlat_hdr(xlat_hdr[7]),
    .xlat_ready(xlat_ready[7]),
    .error_valid(error_valid[7]),
    .error_hdr(error_hdr[7]),
    .error_ready(error_ready[7]),
    .miss_valid(miss_valid[7]),
    .miss_entry(miss_entry[7]),
    .miss_host(miss_host[7]),
    .miss_line(miss_line[7]),
    .miss_ready(miss_ready[7]),
    .fill_valid(fill_valid[7]),
    .fill_entry(fill_entry),
    .fill_err(fill_err),
    .fill_data(fill_data),
    .fill_ready(fill_ready[7]),
    .sweep_valid(sweep_valid),
    .sweep_host(sweep_host),
    .sweep_done(sweep_done[7]),
    .sweep_busy(sweep_busy[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(slice_scan_in[7]),
    .scan_out(slice_scan_out[7])
  );

  // Host configuration
  logic                  ring_request;
  logic                  ring_ack;
  logic [HOST_W-1:0]     ring_write_host;
  logic [2:0]            ring_write_field;
  logic [BASE_W-1:0]     ring_write_data;
  logic [15:0][2:0]      state_code;
  logic [15:0]           host_enabled;
  logic                  table_write_valid;
  logic [HOST_W-1:0]     table_write_host;
  logic [2:0]            table_write_field;
  logic [BASE_W-1:0]     table_write_data;
  logic [HOST_W-1:0]     table_host;
  logic [BASE_W-1:0]     table_base;
  logic [LIMIT_W-1:0]    table_limit;
  logic [15:0]           ingress_busy;
  logic [15:0]           walker_busy;
  logic                  init_done;

  atu_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .state_code(state_code),
    .request(ring_request),
    .ack(ring_ack),
    .write_host(ring_write_host),
    .write_field(ring_write_field),
    .write_data(ring_write_data)
  );

  atu_config u_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_request(ring_request),
    .ring_ack(ring_ack),
    .ring_host(ring_write_host),
    .ring_field(ring_write_field),
    .ring_data(ring_write_data),
    .state_code(state_code),
    .host_enabled(host_enabled),
    .table_write_valid(table_write_valid),
    .table_write_host(table_write_host),
    .table_write_field(table_write_field),
    .table_write_data(table_write_data),
    .sweep_valid(sweep_valid),
    .sweep_host(sweep_host),
    .sweep_done(sweep_done),
    .slice_busy(sweep_busy),
    .ingress_busy(ingress_busy),
    .walker_busy(walker_busy),
    .init_done(init_done)
  );

  atu_host_tables u_host_tables (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_valid(table_write_valid),
    .write_host(table_write_host),
    .write_field(table_write_field),
    .write_data(table_write_data),
    .read_host(table_host),
    .read_base(table_base),
    .read_limit(table_limit)
  );

  // Ingress
  logic             ingress_error_valid;
  logic [CPL_W-1:0] ingress_error_hdr;
  logic             ingress_error_take;

  atu_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init_done(init_done),
    .host_enabled(host_enabled),
    .req_valid({req1_valid, req0_valid}),
    .req_ready({req1_ready, req0_ready}),
    .req_hdr({req1_hdr, req0_hdr}),
    .lookup_ready(lookup_ready),
    .lookup_valid(lookup_valid),
    .lookup_hdr(lookup_hdr),
    .error_valid(ingress_error_valid),
    .error_hdr(ingress_error_hdr),
    .error_take(ingress_error_take),
    .busy_hosts(ingress_busy)
  );

  // Error completions
  atu_error_merge u_error_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slice_valid(error_valid),
    .slice_hdr(error_hdr),
    .slice_ready(error_ready),
    .ingress_valid(ingress_error_valid),
    .ingress_hdr(ingress_error_hdr),
    .ingress_take(ingress_error_take),
    .cpl_valid(cpl_valid),
    .cpl_hdr(cpl_hdr),
    .cpl_ready(cpl_ready)
  );

  // Column merges, column c holding slices c and c+4
  logic [3:0]            column_valid;
  logic [3:0][HDR_W-1:0] column_hdr;
  logic [3:0]            column_credit;

  // A translation carries a 24-bit device page, so address bits 47:36 are
  // zero. We give the merges the constant rather than the slices' pins, so no
  // register along the egress holds those bits.
  logic [SLICES-1:0][HDR_W-1:0] xlat_hdr_merged;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_xlat_hdr
    assign xlat_hdr_merged[slice] = {xlat_hdr[slice][HDR_W-1:48], 12'd0, xlat_hdr[slice][35:0]};
  end

  for (genvar column = 0; column < 4; column++) begin : g_column
    atu_column_merge u_column_merge (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .xlat_valid({xlat_valid[column+4], xlat_valid[column]}),
      .xlat_hdr({xlat_hdr_merged[column+4], xlat_hdr_merged[column]}),
      .xlat_ready({xlat_ready[column+4], xlat_ready[column]}),
      .column_valid(column_valid[column]),
      .column_hdr(column_hdr[column]),
      .column_credit(column_credit[column])
    );
  end

  // Egress crossbar
  logic [3:0]            ch_valid;
  logic [3:0][HDR_W-1:0] ch_hdr;

  atu_egress_xbar u_egress_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .column_valid(column_valid),
    .column_hdr(column_hdr),
    .column_credit(column_credit),
    .ch_valid(ch_valid),
    .ch_hdr(ch_hdr),
    .ch_ready({ch3_ready, ch2_ready, ch1_ready, ch0_ready})
  );

  assign ch0_valid = ch_valid[0];
  assign ch0_hdr = ch_hdr[0];
  assign ch1_valid = ch_valid[1];
  assign ch1_hdr = ch_hdr[1];
  assign ch2_valid = ch_valid[2];
  assign ch2_hdr = ch_hdr[2];
  assign ch3_valid = ch_valid[3];
  assign ch3_hdr = ch_hdr[3];

  // Walker and the line broadcast
  logic [SLICES-1:0]    walker_fill_valid;
  logic [MISS_ID_W-1:0] walker_fill_entry;
  logic                 walker_fill_err;
  logic [LINE_BITS-1:0] walker_fill_data;

  atu_walker u_walker (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init_done(init_done),
    .miss_valid(miss_valid),
    .miss_entry(miss_entry),
    .miss_host(miss_host),
    .miss_line(miss_line),
    .miss_ready(miss_ready),
    .fill_valid(walker_fill_valid),
    .fill_entry(walker_fill_entry),
    .fill_err(walker_fill_err),
    .fill_data(walker_fill_data),
    .fill_ready(fill_ready),
    .table_host(table_host),
    .table_base(table_base),
    .table_limit(table_limit),
    .walk_req_valid(walk_req_valid),
    .walk_req_ready(walk_req_ready),
    .walk_req_addr(walk_req_addr),
    .walk_req_id(walk_req_id),
    .walk_rsp_valid(walk_rsp_valid),
    .walk_rsp_ready(walk_rsp_ready),
    .walk_rsp_id(walk_rsp_id),
    .walk_rsp_err(walk_rsp_err),
    .walk_rsp_data(walk_rsp_data),
    .busy_hosts(walker_busy)
  );

  atu_fill_station u_fill_station (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(walker_fill_valid),
    .in_entry(walker_fill_entry),
    .in_err(walker_fill_err),
    .in_data(walker_fill_data),
    .out_valid(fill_valid),
    .out_entry(fill_entry),
    .out_err(fill_err),
    .out_data(fill_data)
  );

  // Pass-through stations in the north-row channels 0/1 and 2/3
  logic         pt_mid_valid;
  logic [575:0] pt_mid_data;

  atu_pt_station u_pt_station_1 (
    .clk(clk),
    .in_valid(pt_in_valid),
    .in_data(pt_in_data),
    .out_valid(pt_mid_valid),
    .out_data(pt_mid_data)
  );

  atu_pt_station u_pt_station_2 (
    .clk(clk),
    .in_valid(pt_mid_valid),
    .in_data(pt_mid_data),
    .out_valid(pt_out_valid),
    .out_data(pt_out_data)
  );

endmodule
