// Transaction-level reference model of the translation unit
package atu_ref_pkg;
  import atu_pkg::*;

  localparam int HOSTS = 16;

  typedef logic [HDR_W-1:0] header_t;
  typedef logic [PAGE_W-1:0] page_t;
  typedef logic [ENTRY_W-1:0] entry_t;
  typedef logic [LINE_BITS-1:0] line_data_t;
  typedef logic [CPL_W-1:0] completion_t;

  // Mixing function for table contents and stimulus
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
    x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
    return x ^ (x >> 31);
  endfunction

  // Each bench component draws from its own stream, so the stimulus depends on
  // the run's seed alone and not on the simulator's random state.
  class random_source;
    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = mix64(seed ^ 64'h6a09e667f3bcc909);
    endfunction

    function logic [31:0] next();
      logic [63:0] mixed;
      state = state + 64'h9e3779b97f4a7c15;
      mixed = mix64(state);
      return mixed[31:0];
    endfunction

    function int unsigned below(input int unsigned bound);
      return next() % bound;
    endfunction

    function bit chance(input int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // Table contents
  //
  // An entry is a pure function of (host, page, table seed, table version).
  // Bumping a host's version gives it a new table, which the bench does when
  // it moves the host's table to a new base.
  localparam logic [4:0] FAULT_PARITY = 5'b00001;
  localparam logic [4:0] FAULT_INVALID = 5'b00010;
  localparam logic [4:0] FAULT_OWNER = 5'b00100;
  localparam logic [4:0] FAULT_NO_READ = 5'b01000;
  localparam logic [4:0] FAULT_NO_WRITE = 5'b10000;

  logic [63:0] table_seed;
  int unsigned table_version [HOSTS];

  // Test hooks. They change the table in DRAM, so set them before the page
  // or its line is first fetched.
  logic [4:0] entry_faults [logic [39:0]];
  bit walk_errors [logic [27:0]];

  function automatic logic [39:0] page_key(input logic [HOST_W-1:0] host, input page_t page);
    return {host, page};
  endfunction

  function automatic logic [27:0] line_key(input logic [HOST_W-1:0] host, input logic [LINE_W-1:0] line);
    return {host, line};
  endfunction

  function automatic void force_entry(input logic [HOST_W-1:0] host, input page_t page, input logic [4:0] faults);
    entry_faults[page_key(host, page)] = faults;
  endfunction

  function automatic void force_walk_error(input logic [HOST_W-1:0] host, input logic [LINE_W-1:0] line);
    walk_errors[line_key(host, line)] = 1'b1;
  endfunction

  function automatic entry_t with_parity(input entry_t entry);
    entry_t fixed;
    fixed = entry;
    fixed[ENTRY_PARITY_BIT] = ^entry[ENTRY_W-2:0];
    return fixed;
  endfunction

  function automatic entry_t table_entry(input logic [HOST_W-1:0] host, input page_t page, input int unsigned version);
    logic [63:0] hash;
    logic [4:0] faults;
    logic [HOST_W-1:0] owner;
    entry_t entry;

    hash = mix64(table_seed ^ {16'd0, version[15:0], host, page[TABLE_PAGE_W-1:0]});
    faults = entry_faults.exists(page_key(host, page)) ? entry_faults[page_key(host, page)] : 5'd0;
    owner = (faults & FAULT_OWNER) != 0 ? host + 4'd1 + 4'(hash[35:32] % 15) : host;

    entry = '0;
    entry[DPAGE_W-1:0] = hash[DPAGE_W-1:0];
    entry[ENTRY_READ_BIT] = (faults & FAULT_NO_READ) == 0;
    entry[ENTRY_WRITE_BIT] = (faults & FAULT_NO_WRITE) == 0;
    entry[ENTRY_OWNER_LSB +: HOST_W] = owner;
    entry[ENTRY_VALID_BIT] = (faults & FAULT_INVALID) == 0;
    entry = with_parity(entry);
    if ((faults & FAULT_PARITY) != 0)
      entry[ENTRY_PARITY_BIT] = !entry[ENTRY_PARITY_BIT];
    return entry;
  endfunction

  // What DRAM holds past the end of a table: entries that would translate,
  // so a walker that fails to clear them is caught.
  function automatic entry_t filler_entry(input logic [HOST_W-1:0] host, input page_t page);
    logic [63:0] hash;
    entry_t entry;

    hash = mix64(~table_seed ^ {32'd0, host, page[TABLE_PAGE_W-1:0]});
    entry = '0;
    entry[DPAGE_W-1:0] = hash[DPAGE_W-1:0];
    entry[ENTRY_READ_BIT] = 1'b1;
    entry[ENTRY_WRITE_BIT] = 1'b1;
    entry[ENTRY_OWNER_LSB +: HOST_W] = host;
    entry[ENTRY_VALID_BIT] = 1'b1;
    return with_parity(entry);
  endfunction

  // Host configuration as the core holds it
  logic [BASE_W-1:0] host_base [HOSTS];
  logic [LIMIT_W-1:0] host_limit [HOSTS];

  // Tables in device DRAM. A region covers the 2^24 lines from its base, and
  // the bench keeps the regions of different hosts apart.
  typedef struct {
    logic [HOST_W-1:0] host;
    logic [BASE_W-1:0] base;
    logic [LIMIT_W-1:0] limit;
    int unsigned version;
    bit active;
  } table_region_t;

  table_region_t regions [$];

  localparam longint REGION_LINES = 64'd1 << LINE_W;

  function automatic void reset_model(input logic [63:0] seed);
    table_seed = mix64(seed);
    entry_faults.delete();
    walk_errors.delete();
    regions.delete();
    for (int host = 0; host < HOSTS; host++) begin
      table_version[host] = 0;
      host_base[host] = '0;
      host_limit[host] = '0;
    end
  endfunction

  // A core reset clears base and limit, so every table is retired.
  function automatic void reset_configuration();
    for (int host = 0; host < HOSTS; host++) begin
      host_base[host] = '0;
      host_limit[host] = '0;
    end
    foreach (regions[index])
      regions[index].active = 1'b0;
  endfunction

  function automatic void retire_tables(input logic [HOST_W-1:0] host);
    foreach (regions[index])
      if (regions[index].host == host)
        regions[index].active = 1'b0;
  endfunction

  // A region that walks of the host may read; every older one is kept for
  // the answers to reads issued before the change.
  function automatic void add_table(input logic [HOST_W-1:0] host, input logic [BASE_W-1:0] base,
                                    input logic [LIMIT_W-1:0] limit);
    table_region_t region;
    region.host = host;
    region.base = base;
    region.limit = limit;
    region.version = table_version[host];
    region.active = 1'b1;
    regions.push_back(region);
  endfunction

  // Move a host's table: a new base, a new limit and new contents
  function automatic void place_table(input logic [HOST_W-1:0] host, input logic [BASE_W-1:0] base,
                                      input logic [LIMIT_W-1:0] limit);
    retire_tables(host);
    table_version[host]++;
    host_base[host] = base;
    host_limit[host] = limit;
    add_table(host, base, limit);
  endfunction

  function automatic int find_region(input logic [WALK_ADDR_W-1:0] address);
    for (int index = regions.size() - 1; index >= 0; index--)
      if (address >= regions[index].base && longint'(address) < longint'(regions[index].base) + REGION_LINES)
        return index;
    return -1;
  endfunction

  function automatic line_data_t memory_line(input table_region_t region, input logic [LINE_W-1:0] line);
    line_data_t data;
    page_t page;

    for (int slot = 0; slot < LINE_ENTRIES; slot++) begin
      page = {8'd0, line, 4'(slot)};
      if (page < PAGE_W'(region.limit))
        data[slot*ENTRY_W +: ENTRY_W] = table_entry(region.host, page, region.version);
      else
        data[slot*ENTRY_W +: ENTRY_W] = filler_entry(region.host, page);
    end
    return data;
  endfunction

  // Walker view
  function automatic logic line_beyond_limit(input logic [HOST_W-1:0] host, input page_t page);
    return {1'b0, page_line(page), 4'd0} >= host_limit[host];
  endfunction

  // The walker replaces each entry at or beyond the limit with zero.
  function automatic entry_t walked_entry(input logic [HOST_W-1:0] host, input page_t page);
    if (page >= PAGE_W'(host_limit[host]))
      return '0;
    return table_entry(host, page, table_version[host]);
  endfunction

  // Outcome of a request that passes the enable check
  typedef enum logic [1:0] {
    RESULT_TRANSLATED,
    RESULT_SLICE_ERROR,
    RESULT_INGRESS_ERROR
  } result_kind_t;

  typedef struct packed {
    result_kind_t kind;
    logic [STATUS_W-1:0] status;
    logic [DPAGE_W-1:0] device_page;
  } outcome_t;

  function automatic outcome_t make_outcome(input result_kind_t kind, input logic [STATUS_W-1:0] status,
                                            input logic [DPAGE_W-1:0] device_page);
    outcome_t outcome;
    outcome.kind = kind;
    outcome.status = status;
    outcome.device_page = device_page;
    return outcome;
  endfunction

  // Checks in order: parity, valid, owner, permission
  function automatic outcome_t check_entry(input entry_t entry, input logic [HOST_W-1:0] host, input logic write);
    if (!entry_parity_ok(entry))
      return make_outcome(RESULT_SLICE_ERROR, STATUS_PARITY, '0);
    if (!entry[ENTRY_VALID_BIT])
      return make_outcome(RESULT_SLICE_ERROR, STATUS_INVALID, '0);
    if (entry[ENTRY_OWNER_LSB +: HOST_W] != host)
      return make_outcome(RESULT_SLICE_ERROR, STATUS_OWNER, '0);
    if (write ? !entry[ENTRY_WRITE_BIT] : !entry[ENTRY_READ_BIT])
      return make_outcome(RESULT_SLICE_ERROR, STATUS_PERMISSION, '0);
    return make_outcome(RESULT_TRANSLATED, '0, entry[DPAGE_W-1:0]);
  endfunction

  function automatic outcome_t expected_outcome(input header_t header);
    logic [HOST_W-1:0] host;
    page_t page;

    host = hdr_host(header);
    page = hdr_page(header);
    if (page[PAGE_W-1:TABLE_PAGE_W] != '0)
      return make_outcome(RESULT_INGRESS_ERROR, STATUS_TABLE, '0);
    if (line_beyond_limit(host, page))
      return make_outcome(RESULT_SLICE_ERROR, STATUS_TABLE, '0);
    if (walk_errors.exists(line_key(host, page_line(page))))
      return make_outcome(RESULT_SLICE_ERROR, STATUS_TABLE, '0);
    return check_entry(walked_entry(host, page), host, header[WRITE_BIT]);
  endfunction

  // Headers
  function automatic header_t make_header(input logic [HOST_W-1:0] host, input page_t page, input logic write,
                                          input logic [TAG_W-1:0] tag, input logic [OFFSET_W-1:0] offset,
                                          input logic [HDR_W-TAG_LSB-TAG_W-1:0] attributes);
    return {attributes, tag, write, host, page, offset};
  endfunction

  function automatic header_t translated_header(input header_t header, input logic [DPAGE_W-1:0] device_page);
    header_t translated;
    translated = header;
    translated[PAGE_LSB +: PAGE_W] = {{(PAGE_W-DPAGE_W){1'b0}}, device_page};
    return translated;
  endfunction

  function automatic int channel_of(input logic [DPAGE_W-1:0] device_page);
    return int'(device_page[1:0]);
  endfunction

  function automatic completion_t completion(input header_t header, input logic [STATUS_W-1:0] status);
    return {status, hdr_tag(header), hdr_host(header)};
  endfunction

  function automatic string status_name(input logic [STATUS_W-1:0] status);
    case (status)
      STATUS_DISABLED: return "DISABLED";
      STATUS_TABLE: return "TABLE";
      STATUS_INVALID: return "INVALID";
      STATUS_OWNER: return "OWNER";
      STATUS_PERMISSION: return "PERMISSION";
      STATUS_PARITY: return "PARITY";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  // Host states
  function automatic string state_name(input logic [1:0] state);
    case (state)
      HOST_DISABLED: return "disabled";
      HOST_SWEEPING: return "sweeping";
      HOST_ENABLED: return "enabled";
      default: return "draining";
    endcase
  endfunction

  // A control write that would not move the host is dropped.
  function automatic logic [1:0] state_after_control(input logic [1:0] state, input logic enable);
    if (enable && state == HOST_DISABLED)
      return HOST_SWEEPING;
    if (!enable && state == HOST_ENABLED)
      return HOST_DRAINING;
    return state;
  endfunction

  function automatic logic register_write_applies(input logic [1:0] state);
    return state == HOST_DISABLED;
  endfunction

  // Configuration ring frames: the command byte first, then the data bytes,
  // least significant first
  localparam int FRAME_BYTES = 1 + FRAME_DATA_BYTES;

  function automatic logic [8*FRAME_BYTES-1:0] ring_frame(input logic [2:0] field, input logic [HOST_W-1:0] host,
                                                         input logic [8*FRAME_DATA_BYTES-1:0] data);
    return {data, 1'b1, field, host};
  endfunction

endpackage
