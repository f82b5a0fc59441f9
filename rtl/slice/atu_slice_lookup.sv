// Lookup pipeline. L0 picks the oldest ready replay or the input queue head,
// sends the head's set to its bank and registers everything that does not
// need the SRAM: the line-buffer entry, the miss-table and same-page matches,
// the expected tag way and the matches against the request ahead. L1 then
// only compares the tag ways, picks the entry and checks it, after correcting
// its matches with the allocate, park and free made at the last edge. L2
// holds the translated header or the error for the output queues.
module atu_slice_lookup
  import atu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // L0 sources and admission
  input  logic                    lookup_allowed,
  input  logic                    head_valid,
  input  logic [HDR_W-1:0]        head_hdr,
  output logic                    take_new,
  input  logic                    replay_valid,
  input  logic [HDR_W-1:0]        replay_hdr,
  input  logic [MISS_ID_W-1:0]    replay_entry,
  output logic                    take_replay,
  input  logic                    ob_room_one,
  input  logic                    ob_room_two,
  input  logic                    mt_room_one,
  input  logic                    mt_room_two,
  input  logic [2:0]              xlat_count,
  input  logic [2:0]              error_count,

  // L0 matches
  input  logic [MISS_ENTRIES-1:0] mt_match,
  input  logic                    ob_same_page,
  input  logic                    lb_hit,
  input  logic                    lb_err,
  input  logic [ENTRY_W-1:0]      lb_entry,
  output logic [1:0]              bank_read,
  output logic [SET_W-1:0]        bank_addr,

  // L1 decision
  input  logic [ROW_W-1:0]        tag_rdata [2],
  input  logic [ROW_W-1:0]        data_rdata [2],
  input  logic [MISS_ENTRIES-1:0] alloc_select,
  input  logic [MISS_ENTRIES-1:0] free_select,
  output logic                    prepare,
  output logic [HDR_W-1:0]        decide_hdr,
  output logic [MISS_ID_W-1:0]    park_entry,
  output logic [MISS_ENTRIES-1:0] park_select,
  output logic                    park,
  output logic                    alloc,
  output logic                    replay_decide,
  output logic [MISS_ID_W-1:0]    decide_entry,
  output logic [15:0]             host_busy,

  // L2 results
  output logic                    xlat_push,
  output logic [HDR_W-1:0]        xlat_hdr,
  output logic                    error_push,
  output logic [CPL_W-1:0]        error_hdr
);

  logic [PAGE_W-1:0]        head_page;
  logic [HOST_W-1:0]        head_host;
  logic [24:0]              head_way;
  logic                     queues_room;
  logic                     l1_new;
  logic                     tables_room;

  logic                     l1_valid;
  logic                     l1_replay;
  logic [HDR_W-1:0]         l1_hdr;
  logic [MISS_ID_W-1:0]     l1_entry;
  logic                     l1_bank;
  logic [24:0]              l1_way;
  logic                     l1_lb_hit;
  logic                     l1_lb_err;
  logic [ENTRY_W-1:0]       l1_lb_entry;
  logic [MISS_ENTRIES-1:0]  l1_mt_match;
  logic                     l1_same_page;
  logic                     l1_line_ahead;
  logic                     l1_page_ahead;

  logic                     last_park;
  logic [MISS_ENTRIES-1:0]  last_park_select;
  logic [MISS_ENTRIES-1:0]  last_free;

  logic [MISS_ENTRIES-1:0]  miss_hit;
  logic                     miss_any;
  logic                     same_page;
  logic [1:0]               bank_hit;
  logic [STATUS_W-1:0]      bank_status [2];
  logic [DPAGE_W-1:0]       bank_dpage [2];
  logic                     tag_hit;
  logic [STATUS_W-1:0]      buffer_status;
  logic [STATUS_W-1:0]      sram_status;
  logic [DPAGE_W-1:0]       sram_dpage;
  logic [STATUS_W-1:0]      lb_status;
  logic                     use_sram;
  logic                     use_buffer;
  logic [STATUS_W-1:0]      status;

  logic                     l2_xlat;
  logic                     l2_error;
  logic [HDR_W-1:0]         l2_hdr;
  logic [DPAGE_W-1:0]       l2_dpage;
  logic [STATUS_W-1:0]      l2_status;

  assign head_page = hdr_page(head_hdr);
  assign head_host = hdr_host(head_hdr);
  assign head_way = 25'(tag_way(head_host, head_page));

  // L0 admission
  assign l1_new = l1_valid && !l1_replay;
  assign queues_room = (xlat_count + {2'b00, l1_valid} + {2'b00, l2_xlat} <= 3'd3)
                    && (error_count + {2'b00, l1_valid} + {2'b00, l2_error} <= 3'd3);
  assign tables_room = (l1_new ? ob_room_two : ob_room_one) && (l1_new ? mt_room_two : mt_room_one);

  assign take_replay = lookup_allowed && replay_valid && queues_room;
  assign take_new = lookup_allowed && !replay_valid && head_valid && queues_room && tables_room;

  // SRAM read of the head's row; a replay needs no SRAM
  assign bank_read = {take_new && bank_of(head_page), take_new && !bank_of(head_page)};
  assign bank_addr = set_of(head_page);

  // L0 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l1_replay <= 1'b0;
    end else begin
      l1_valid <= take_new || take_replay;
      l1_replay <= take_replay;
    end
  end

  always_ff @(posedge clk) begin
    l1_hdr <= take_replay ? replay_hdr : head_hdr;
    l1_entry <= replay_entry;
    l1_bank <= bank_of(head_page);
    l1_way <= head_way;
    l1_lb_hit <= lb_hit;
    l1_lb_err <= lb_err;
    l1_lb_entry <= lb_entry;
    l1_mt_match <= mt_match;
    l1_same_page <= ob_same_page;
    l1_line_ahead <= (head_host == hdr_host(l1_hdr))
                  && (page_line(head_page) == page_line(hdr_page(l1_hdr)));
    l1_page_ahead <= (head_host == hdr_host(l1_hdr))
                  && (head_page[TABLE_PAGE_W-1:0] == l1_hdr[PAGE_LSB +: TABLE_PAGE_W]);
  end

  // Bypass of the last edge's allocate, park and free
  always_comb begin
    if (l1_line_ahead && last_park) begin
      miss_hit = last_park_select;
    end else begin
      miss_hit = l1_mt_match & ~last_free;
    end
  end

  assign miss_any = |miss_hit;
  assign same_page = (l1_page_ahead && last_park) || (l1_same_page && ((l1_mt_match & last_free) == '0));
  assign park_select = miss_any ? miss_hit : alloc_select;

  always_comb begin
    park_entry = '0;
    for (int m = 0; m < MISS_ENTRIES; m++) begin
      if (park_select[m]) begin
        park_entry = MISS_ID_W'(m);
      end
    end
  end

  // Way compare in each bank, then the request's bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    atu_slice_way_compare u_compare (
      .tag_row(tag_rdata[b]),
      .data_row(data_rdata[b]),
      .expected_way(l1_way),
      .host(hdr_host(l1_hdr)),
      .write(l1_hdr[WRITE_BIT]),
      .hit(bank_hit[b]),
      .status(bank_status[b]),
      .dpage(bank_dpage[b])
    );
  end

  assign tag_hit = l1_bank ? bank_hit[1] : bank_hit[0];
  assign sram_status = l1_bank ? bank_status[1] : bank_status[0];
  assign sram_dpage = l1_bank ? bank_dpage[1] : bank_dpage[0];

  atu_slice_entry_check u_buffer_check (
    .entry(l1_lb_entry),
    .host(hdr_host(l1_hdr)),
    .write(l1_hdr[WRITE_BIT]),
    .status(buffer_status)
  );

  assign lb_status = l1_lb_err ? STATUS_TABLE : buffer_status;

  // Decision
  assign use_sram = l1_new && !same_page && tag_hit;
  assign use_buffer = l1_valid && (l1_replay || (!same_page && !tag_hit && l1_lb_hit));
  assign park = l1_new && (same_page || (!tag_hit && !l1_lb_hit));
  assign alloc = l1_new && !same_page && !tag_hit && !l1_lb_hit && !miss_any;
  assign status = use_sram ? sram_status : lb_status;

  assign prepare = l1_new;
  assign decide_hdr = l1_hdr;
  assign replay_decide = l1_valid && l1_replay;
  assign decide_entry = l1_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_park <= 1'b0;
      last_park_select <= '0;
      last_free <= '0;
      l2_xlat <= 1'b0;
      l2_error <= 1'b0;
    end else begin
      last_park <= park;
      last_park_select <= park_select;
      last_free <= free_select;
      l2_xlat <= (use_sram || use_buffer) && (status == '0);
      l2_error <= (use_sram || use_buffer) && (status != '0);
    end
  end

  always_ff @(posedge clk) begin
    l2_hdr <= l1_hdr;
    l2_dpage <= use_sram ? sram_dpage : l1_lb_entry[DPAGE_W-1:0];
    l2_status <= status;
  end

  // L2 results
  assign xlat_push = l2_xlat;
  assign xlat_hdr = {l2_hdr[HDR_W-1:PAGE_LSB + PAGE_W], {(PAGE_W - DPAGE_W){1'b0}}, l2_dpage, l2_hdr[OFFSET_W-1:0]};
  assign error_push = l2_error;
  assign error_hdr = {l2_status, hdr_tag(l2_hdr), hdr_host(l2_hdr)};

  // Hosts of the requests in L1 and L2
  always_comb begin
    host_busy = '0;
    if (l1_valid) begin
      host_busy[hdr_host(l1_hdr)] = 1'b1;
    end
    if (l2_xlat || l2_error) begin
      host_busy[hdr_host(l2_hdr)] = 1'b1;
    end
  end

endmodule
