// Translation slice: two four-way banks, line buffer, miss table and
// ordering buffer around a one-request-a-cycle lookup pipeline. Every port is
// registered inside the slice. Scan is stitched in the layout, so scan_out is
// tied off here and scan_en only opens the clock gates.
module atu_slice
  import atu_pkg::*;
#(
  parameter int OB_DEPTH = 20
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  lookup0_valid,
  input  logic [HDR_W-1:0]      lookup0_hdr,
  input  logic                  lookup1_valid,
  input  logic [HDR_W-1:0]      lookup1_hdr,
  output logic                  lookup_ready,

  output logic                  xlat_valid,
  output logic [HDR_W-1:0]      xlat_hdr,
  input  logic                  xlat_ready,

  output logic                  error_valid,
  output logic [CPL_W-1:0]      error_hdr,
  input  logic                  error_ready,

  output logic                  miss_valid,
  output logic [MISS_ID_W-1:0]  miss_entry,
  output logic [HOST_W-1:0]     miss_host,
  output logic [LINE_W-1:0]     miss_line,
  input  logic                  miss_ready,

  input  logic                  fill_valid,
  input  logic [MISS_ID_W-1:0]  fill_entry,
  input  logic                  fill_err,
  input  logic [LINE_BITS-1:0]  fill_data,
  output logic                  fill_ready,

  input  logic                  sweep_valid,
  input  logic [HOST_W-1:0]     sweep_host,
  output logic                  sweep_done,
  output logic [15:0]           sweep_busy,

  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  // Input registers for credits and sweeps
  logic                    xlat_credit;
  logic                    error_credit;
  logic                    miss_credit;
  logic                    sweep_request;
  logic [HOST_W-1:0]       sweep_request_host;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xlat_credit <= 1'b0;
      error_credit <= 1'b0;
      miss_credit <= 1'b0;
      sweep_request <= 1'b0;
    end else begin
      xlat_credit <= xlat_ready;
      error_credit <= error_ready;
      miss_credit <= miss_ready;
      sweep_request <= sweep_valid;
    end
  end

  always_ff @(posedge clk) begin
    sweep_request_host <= sweep_host;
  end

  // Interconnect
  logic                    init_done;
  logic                    take_new;
  logic                    take_replay;
  logic                    head_valid;
  logic [HDR_W-1:0]        head_hdr;
  logic [15:0]             queue_busy;
  logic                    replay_valid;
  logic [HDR_W-1:0]        replay_hdr;
  logic [MISS_ID_W-1:0]    replay_entry;
  logic                    ob_room_one;
  logic                    ob_room_two;
  logic                    mt_room_one;
  logic                    mt_room_two;
  logic [MISS_ENTRIES-1:0] mt_match;
  logic                    ob_same_page;
  logic [MISS_ENTRIES-1:0] alloc_select;
  logic [MISS_ENTRIES-1:0] free_select;
  logic [MISS_ENTRIES-1:0] entry_valid;
  logic [MISS_ENTRIES-1:0] entry_filled;
  logic [HOST_W-1:0]       entry_host [MISS_ENTRIES];
  logic [LINE_W-1:0]       entry_line [MISS_ENTRIES];
  logic [3:0]              entry_page [MISS_ENTRIES];
  logic [15:0]             miss_busy;
  logic                    fill_mark;
  logic [MISS_ID_W-1:0]    fill_mark_entry;
  logic                    lb_hit;
  logic                    lb_err;
  logic [ENTRY_W-1:0]      lb_entry;
  logic [LINE_SLOTS-1:0]   write_pending;
  logic [LINE_SLOTS-1:0]   write_taken;
  logic [MISS_ID_W-1:0]    slot_entry [LINE_SLOTS];
  logic                    buffer_read;
  logic                    buffer_slot;
  logic [3:0]              buffer_page;
  logic                    sweep_clear;
  logic [HOST_W-1:0]       sweep_clear_host;
  logic                    lookup_allowed;
  logic                    port_active;
  logic [1:0]              tag_enable;
  logic [1:0]              data_enable;
  logic                    port_write;
  logic [SET_W-1:0]        port_addr;
  logic [ROW_W-1:0]        tag_wdata [2];
  logic [ROW_W-1:0]        data_wdata [2];
  logic [ROW_W-1:0]        tag_rdata [2];
  logic [ROW_W-1:0]        data_rdata [2];
  logic [1:0]              bank_read;
  logic [SET_W-1:0]        bank_addr;
  logic                    prepare;
  logic [HDR_W-1:0]        decide_hdr;
  logic [MISS_ID_W-1:0]    park_entry;
  logic [MISS_ENTRIES-1:0] park_select;
  logic                    park;
  logic                    alloc;
  logic                    replay_decide;
  logic [MISS_ID_W-1:0]    decide_entry;
  logic [15:0]             lookup_busy;
  logic [15:0]             xlat_busy;
  logic [15:0]             error_busy;
  logic                    xlat_push;
  logic [HDR_W-1:0]        xlat_push_hdr;
  logic                    error_push;
  logic [CPL_W-1:0]        error_push_hdr;
  logic [2:0]              xlat_count;
  logic [2:0]              error_count;
  logic [PAGE_W-1:0]       head_page;
  logic [3:0]              replay_page;

  assign head_page = hdr_page(head_hdr);
  assign replay_page = replay_hdr[PAGE_LSB +: 4];

  // Input queue
  atu_slice_input_queue u_input_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .accept_enable(init_done),
    .lookup0_valid(lookup0_valid),
    .lookup0_hdr(lookup0_hdr),
    .lookup1_valid(lookup1_valid),
    .lookup1_hdr(lookup1_hdr),
    .lookup_ready(lookup_ready),
    .take(take_new),
    .head_valid(head_valid),
    .head_hdr(head_hdr),
    .host_busy(queue_busy)
  );

  // Lookup pipeline
  atu_slice_lookup u_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_allowed(lookup_allowed),
    .head_valid(head_valid),
    .head_hdr(head_hdr),
    .take_new(take_new),
    .replay_valid(replay_valid),
    .replay_hdr(replay_hdr),
    .replay_entry(replay_entry),
    .take_replay(take_replay),
    .ob_room_one(ob_room_one),
    .ob_room_two(ob_room_two),
    .mt_room_one(mt_room_one),
    .mt_room_two(mt_room_two),
    .xlat_count(xlat_count),
    .error_count(error_count),
    .mt_match(mt_match),
    .ob_same_page(ob_same_page),
    .lb_hit(lb_hit),
    .lb_err(lb_err),
    .lb_entry(lb_entry),
    .bank_read(bank_read),
    .bank_addr(bank_addr),
    .tag_rdata(tag_rdata),
    .data_rdata(data_rdata),
    .alloc_select(alloc_select),
    .free_select(free_select),
    .prepare(prepare),
    .decide_hdr(decide_hdr),
    .park_entry(park_entry),
    .park_select(park_select),
    .park(park),
    .alloc(alloc),
    .replay_decide(replay_decide),
    .decide_entry(decide_entry),
    .host_busy(lookup_busy),
    .xlat_push(xlat_push),
    .xlat_hdr(xlat_push_hdr),
    .error_push(error_push),
    .error_hdr(error_push_hdr)
  );

  // Ordering buffer
  atu_slice_order_buffer #(
    .DEPTH(OB_DEPTH)
  ) u_order_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .prepare(prepare),
    .prepare_hdr(decide_hdr),
    .prepare_entry(park_entry),
    .park(park),
    .filled(entry_filled),
    .take_replay(take_replay),
    .match(mt_match),
    .match_page(head_page[3:0]),
    .same_page(ob_same_page),
    .replay_valid(replay_valid),
    .replay_hdr(replay_hdr),
    .replay_entry(replay_entry),
    .room_one(ob_room_one),
    .room_two(ob_room_two)
  );

  // Miss table and walk request port
  atu_slice_miss_table #(
    .OB_DEPTH(OB_DEPTH)
  ) u_miss_table (
    .clk(clk),
    .rst_n(rst_n),
    .match_host(hdr_host(head_hdr)),
    .match_line(page_line(head_page)),
    .match(mt_match),
    .prepare(prepare),
    .prepare_host(hdr_host(decide_hdr)),
    .prepare_line(page_line(hdr_page(decide_hdr))),
    .prepare_page(decide_hdr[PAGE_LSB +: 4]),
    .alloc(alloc),
    .park(park),
    .park_select(park_select),
    .replay_decide(replay_decide),
    .replay_entry(decide_entry),
    .free_select(free_select),
    .alloc_select(alloc_select),
    .room_one(mt_room_one),
    .room_two(mt_room_two),
    .fill_mark(fill_mark),
    .fill_entry(fill_mark_entry),
    .valid(entry_valid),
    .filled(entry_filled),
    .entry_host(entry_host),
    .entry_line(entry_line),
    .entry_page(entry_page),
    .host_busy(miss_busy),
    .credit_return(miss_credit),
    .miss_valid(miss_valid),
    .miss_entry(miss_entry),
    .miss_host(miss_host),
    .miss_line(miss_line)
  );

  // Line buffer and fill port
  atu_slice_line_buffer u_line_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_err(fill_err),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .fill_mark(fill_mark),
    .fill_mark_entry(fill_mark_entry),
    .entry_valid(entry_valid),
    .entry_filled(entry_filled),
    .entry_host(entry_host),
    .entry_line(entry_line),
    .lookup_host(hdr_host(head_hdr)),
    .lookup_line(page_line(head_page)),
    .lookup_page(head_page[3:0]),
    .replay(take_replay),
    .replay_entry(replay_entry),
    .replay_page(replay_page),
    .maint_read(buffer_read),
    .maint_slot(buffer_slot),
    .maint_page(buffer_page),
    .hit(lb_hit),
    .hit_err(lb_err),
    .hit_entry(lb_entry),
    .free_select(free_select),
    .sweep_clear(sweep_clear),
    .sweep_host(sweep_clear_host),
    .write_pending(write_pending),
    .slot_entry(slot_entry),
    .write_taken(write_taken)
  );

  // Maintenance engine
  atu_slice_maint u_maint (
    .clk(clk),
    .rst_n(rst_n),
    .sweep_valid(sweep_request),
    .sweep_host(sweep_request_host),
    .sweep_done(sweep_done),
    .sweep_clear(sweep_clear),
    .sweep_clear_host(sweep_clear_host),
    .init_done(init_done),
    .write_pending(write_pending),
    .slot_entry(slot_entry),
    .entry_host(entry_host),
    .entry_line(entry_line),
    .entry_page(entry_page),
    .write_taken(write_taken),
    .buffer_read(buffer_read),
    .buffer_slot(buffer_slot),
    .buffer_page(buffer_page),
    .buffer_entry(lb_entry),
    .lookup_allowed(lookup_allowed),
    .port_active(port_active),
    .tag_enable(tag_enable),
    .data_enable(data_enable),
    .port_write(port_write),
    .port_addr(port_addr),
    .tag_wdata(tag_wdata),
    .data_wdata(data_wdata),
    .tag_rdata(tag_rdata),
    .data_rdata(data_rdata)
  );

  // Banks, selected by page bit 0
  for (genvar b = 0; b < 2; b++) begin : g_bank
    atu_slice_bank u_bank (
      .clk(clk),
      .lookup_read(bank_read[b]),
      .lookup_addr(bank_addr),
      .port_active(port_active),
      .tag_enable(tag_enable[b]),
      .data_enable(data_enable[b]),
      .port_write(port_write),
      .port_addr(port_addr),
      .tag_wdata(tag_wdata[b]),
      .data_wdata(data_wdata[b]),
      .tag_rdata(tag_rdata[b]),
      .data_rdata(data_rdata[b])
    );
  end

  // Output queues
  atu_slice_out_queue #(
    .WIDTH(HDR_W),
    .CREDITS(XLAT_CREDITS),
    .HOST_LSB(HOST_LSB)
  ) u_xlat_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(xlat_push),
    .push_data(xlat_push_hdr),
    .credit_return(xlat_credit),
    .count(xlat_count),
    .out_valid(xlat_valid),
    .out_data(xlat_hdr),
    .host_busy(xlat_busy)
  );

  atu_slice_out_queue #(
    .WIDTH(CPL_W),
    .CREDITS(ERROR_CREDITS),
    .HOST_LSB(0)
  ) u_error_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(error_push),
    .push_data(error_push_hdr),
    .credit_return(error_credit),
    .count(error_count),
    .out_valid(error_valid),
    .out_data(error_hdr),
    .host_busy(error_busy)
  );

  // Hosts with work in the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= '0;
    end else begin
      sweep_busy <= queue_busy | lookup_busy | miss_busy | xlat_busy | error_busy;
    end
  end

  assign scan_out = '0;

endmodule
