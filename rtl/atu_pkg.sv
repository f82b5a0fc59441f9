// Shared widths, field positions and hash functions
package atu_pkg;

  // Request header
  localparam int HDR_W = 96;
  localparam int OFFSET_W = 12;
  localparam int PAGE_LSB = 12;
  localparam int PAGE_W = 36;
  localparam int HOST_LSB = 48;
  localparam int HOST_W = 4;
  localparam int WRITE_BIT = 52;
  localparam int TAG_LSB = 53;
  localparam int TAG_W = 12;

  // A host table covers at most 2^28 pages, so a line index has 24 bits
  localparam int TABLE_PAGE_W = 28;
  localparam int LINE_W = 24;
  localparam int LIMIT_W = 29;
  localparam int BASE_W = 34;
  localparam int WALK_ADDR_W = 34;

  // Table entry
  localparam int ENTRY_W = 32;
  localparam int DPAGE_W = 24;
  localparam int ENTRY_READ_BIT = 24;
  localparam int ENTRY_WRITE_BIT = 25;
  localparam int ENTRY_OWNER_LSB = 26;
  localparam int ENTRY_VALID_BIT = 30;
  localparam int ENTRY_PARITY_BIT = 31;
  localparam int LINE_ENTRIES = 16;
  localparam int LINE_BITS = 512;

  // Tag way in the tag SRAM row
  localparam int TAG_VALID_BIT = 0;
  localparam int TAG_HOST_LSB = 1;
  localparam int TAG_LOW_LSB = 5;
  localparam int TAG_HIGH_LSB = 8;
  localparam int TAG_PARITY_BIT = 24;
  localparam int TAG_VICTIM_LSB = 25;
  localparam int WAYS = 4;
  localparam int SET_W = 8;
  localparam int ROW_W = 128;

  // Slice sizes
  localparam int SLICES = 8;
  localparam int MISS_ENTRIES = 8;
  localparam int MISS_ID_W = 3;
  localparam int LINE_SLOTS = 2;
  localparam int SLICE_CHAINS = 4;

  // Error completion: host, tag, status
  localparam int STATUS_W = 3;
  localparam int CPL_W = HOST_W + TAG_W + STATUS_W;
  localparam logic [STATUS_W-1:0] STATUS_DISABLED = 3'd1;
  localparam logic [STATUS_W-1:0] STATUS_TABLE = 3'd2;
  localparam logic [STATUS_W-1:0] STATUS_INVALID = 3'd3;
  localparam logic [STATUS_W-1:0] STATUS_OWNER = 3'd4;
  localparam logic [STATUS_W-1:0] STATUS_PERMISSION = 3'd5;
  localparam logic [STATUS_W-1:0] STATUS_PARITY = 3'd6;

  // Host states, Gray coded along disabled, sweeping, enabled, draining
  localparam logic [1:0] HOST_DISABLED = 2'b00;
  localparam logic [1:0] HOST_SWEEPING = 2'b01;
  localparam logic [1:0] HOST_ENABLED = 2'b11;
  localparam logic [1:0] HOST_DRAINING = 2'b10;

  // Configuration ring frames
  localparam logic [2:0] FIELD_CONTROL = 3'd0;
  localparam logic [2:0] FIELD_BASE = 3'd1;
  localparam logic [2:0] FIELD_LIMIT = 3'd2;
  localparam logic [2:0] FIELD_STATUS = 3'd7;
  localparam int FRAME_DATA_BYTES = 5;

  // Credits that each receiver grants a slice after reset
  localparam int XLAT_CREDITS = 2;
  localparam int ERROR_CREDITS = 2;
  localparam int MISS_CREDITS = 1;
  localparam int FILL_CREDITS = LINE_SLOTS;

  function automatic logic [PAGE_W-1:0] hdr_page(input logic [HDR_W-1:0] hdr);
    return hdr[PAGE_LSB +: PAGE_W];
  endfunction

  function automatic logic [HOST_W-1:0] hdr_host(input logic [HDR_W-1:0] hdr);
    return hdr[HOST_LSB +: HOST_W];
  endfunction

  function automatic logic [TAG_W-1:0] hdr_tag(input logic [HDR_W-1:0] hdr);
    return hdr[TAG_LSB +: TAG_W];
  endfunction

  function automatic logic [LINE_W-1:0] page_line(input logic [PAGE_W-1:0] page);
    return page[TABLE_PAGE_W-1:4];
  endfunction

  // Slice: the line's low bits folded with the host
  function automatic logic [2:0] slice_of(input logic [HOST_W-1:0] host, input logic [PAGE_W-1:0] page);
    return page[6:4] ^ page[9:7] ^ host[2:0] ^ {host[3], 2'b00};
  endfunction

  function automatic logic bank_of(input logic [PAGE_W-1:0] page);
    return page[0];
  endfunction

  // Set: entry within the line, then the line bits above those that pick the slice
  function automatic logic [SET_W-1:0] set_of(input logic [PAGE_W-1:0] page);
    return {page[3:1], page[11:7]};
  endfunction

  // Tag bits that the set does not give
  function automatic logic [22:0] tag_key(input logic [HOST_W-1:0] host, input logic [PAGE_W-1:0] page);
    return {page[27:12], page[6:4], host};
  endfunction

  function automatic logic [31:0] tag_way(input logic [HOST_W-1:0] host, input logic [PAGE_W-1:0] page);
    logic [23:0] body;
    body = {tag_key(host, page), 1'b1};
    return {7'd0, ^body, body};
  endfunction

  function automatic logic entry_parity_ok(input logic [ENTRY_W-1:0] entry);
    return ~^entry;
  endfunction

  function automatic logic [WALK_ADDR_W-1:0] walk_addr(input logic [BASE_W-1:0] base, input logic [LINE_W-1:0] line);
    return base + {{(WALK_ADDR_W-LINE_W){1'b0}}, line};
  endfunction

endpackage
