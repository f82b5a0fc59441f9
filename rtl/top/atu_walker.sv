// Table walker at the east end. Each slice's miss request lands in a one-entry
// register, and a round robin takes one a cycle from the slices for which we
// hold a fill credit. Taking a miss spends that credit at once, so its answer
// can always go straight out on the line broadcast and walk_rsp_ready never
// waits. Three stages look up the host's base and limit, then either issue
// the walk or answer a line wholly beyond the limit with an error line, and a
// returned line is matched by its id and cut at the limit.
module atu_walker
  import atu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           init_done,

  input  logic [SLICES-1:0]              miss_valid,
  input  logic [SLICES-1:0][MISS_ID_W-1:0] miss_entry,
  input  logic [SLICES-1:0][HOST_W-1:0]  miss_host,
  input  logic [SLICES-1:0][LINE_W-1:0]  miss_line,
  output logic [SLICES-1:0]              miss_ready,

  output logic [SLICES-1:0]              fill_valid,
  output logic [MISS_ID_W-1:0]           fill_entry,
  output logic                           fill_err,
  output logic [LINE_BITS-1:0]           fill_data,
  input  logic [SLICES-1:0]              fill_ready,

  output logic [HOST_W-1:0]              table_host,
  input  logic [BASE_W-1:0]              table_base,
  input  logic [LIMIT_W-1:0]             table_limit,

  output logic                           walk_req_valid,
  input  logic                           walk_req_ready,
  output logic [WALK_ADDR_W-1:0]         walk_req_addr,
  output logic [5:0]                     walk_req_id,

  input  logic                           walk_rsp_valid,
  output logic                           walk_rsp_ready,
  input  logic [5:0]                     walk_rsp_id,
  input  logic                           walk_rsp_err,
  input  logic [LINE_BITS-1:0]           walk_rsp_data,

  output logic [15:0]                    busy_hosts
);

  // One walk slot for each fill credit of each slice
  localparam int SLOTS = SLICES * FILL_CREDITS;
  localparam int SLOT_W = $clog2(SLOTS);

  // Walks between the arbiter and the walk_req port register, at most
  localparam logic [1:0] REQUESTS_IN_FLIGHT = 2'd2;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_LOOKUP,
    SLOT_WAIT,
    SLOT_ERROR
  } slot_state_t;

  // Fill credits per slice
  logic [SLICES-1:0][1:0] fill_credits;
  logic [SLICES-1:0]      credit_left;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    assign credit_left[slice] = fill_credits[slice] != 2'd0;
  end

  // Miss registers
  logic [SLICES-1:0]                miss_held;
  logic [SLICES-1:0][MISS_ID_W-1:0] held_entry;
  logic [SLICES-1:0][HOST_W-1:0]    held_host;
  logic [SLICES-1:0][LINE_W-1:0]    held_line;
  logic [SLICES-1:0]                miss_grant;
  logic [SLICES-1:0]                miss_take;
  logic [1:0]                       requests_pending;
  logic                             request_room;
  logic                             can_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_held <= '0;
      miss_ready <= '0;
    end else begin
      miss_held <= (miss_held & ~miss_take) | miss_valid;
      miss_ready <= miss_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (miss_valid[slice]) begin
        held_entry[slice] <= miss_entry[slice];
        held_host[slice] <= miss_host[slice];
        held_line[slice] <= miss_line[slice];
      end
    end
  end

  assign can_take = requests_pending != REQUESTS_IN_FLIGHT && request_room;

  atu_rr_arbiter #(
    .N(SLICES)
  ) u_miss_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(miss_held & credit_left),
    .advance(can_take),
    .grant(miss_grant)
  );

  assign miss_take = can_take ? miss_grant : '0;

  // Walk slots
  slot_state_t [SLOTS-1:0]             slot_state;
  logic [SLOTS-1:0][MISS_ID_W-1:0]     slot_entry;
  logic [SLOTS-1:0][HOST_W-1:0]        slot_host;
  logic [SLOTS-1:0][3:0]               slot_cut;

  // The chosen miss and its slot. A slice with a credit left always has a
  // free slot, because a slot is freed when its line goes out and the credit
  // only comes back after that.
  logic [2:0]            chosen_slice;
  logic [MISS_ID_W-1:0]  chosen_entry;
  logic [HOST_W-1:0]     chosen_host;
  logic [LINE_W-1:0]     chosen_line;
  logic                  chosen_second;
  logic [SLOT_W-1:0]     chosen_slot;

  always_comb begin
    chosen_slice = '0;
    chosen_entry = '0;
    chosen_host = '0;
    chosen_line = '0;
    chosen_second = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      chosen_slice = chosen_slice | (3'(slice) & {3{miss_grant[slice]}});
      chosen_entry = chosen_entry | (held_entry[slice] & {MISS_ID_W{miss_grant[slice]}});
      chosen_host = chosen_host | (held_host[slice] & {HOST_W{miss_grant[slice]}});
      chosen_line = chosen_line | (held_line[slice] & {LINE_W{miss_grant[slice]}});
      chosen_second = chosen_second || (miss_grant[slice] && slot_state[2*slice] != SLOT_FREE);
    end
  end

  assign chosen_slot = {chosen_slice, chosen_second};

  // Stage B: looking up the host's base and limit
  logic                  b_valid;
  logic [SLOT_W-1:0]     b_slot;
  logic [MISS_ID_W-1:0]  b_entry;
  logic [HOST_W-1:0]     b_host;
  logic [LINE_W-1:0]     b_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= |miss_take;
    end
  end

  always_ff @(posedge clk) begin
    b_slot <= chosen_slot;
    b_entry <= chosen_entry;
    b_host <= chosen_host;
    b_line <= chosen_line;
  end

  assign table_host = b_host;

  // Lines wholly at or beyond the limit, and lines that it cuts
  logic       b_beyond;
  logic [3:0] b_cut;

  assign b_beyond = {1'b0, b_line, 4'b0000} >= table_limit;
  assign b_cut = ({1'b0, b_line} == table_limit[LIMIT_W-1:4]) ? table_limit[3:0] : 4'd0;

  // Stage C: walk address
  logic                   c_valid;
  logic [SLOT_W-1:0]      c_slot;
  logic [MISS_ID_W-1:0]   c_entry;
  logic [LINE_W-1:0]      c_line;
  logic [BASE_W-1:0]      c_base;
  logic                   c_beyond;
  logic [3:0]             c_cut;
  logic                   c_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_slot <= b_slot;
    c_entry <= b_entry;
    c_line <= b_line;
    c_base <= table_base;
    c_beyond <= b_beyond;
    c_cut <= b_cut;
  end

  assign c_request = c_valid && !c_beyond;

  // Stage D: the walk request, registered after the address adder
  logic                   d_valid;
  logic [WALK_ADDR_W-1:0] d_addr;
  logic [5:0]             d_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_request;
    end
  end

  always_ff @(posedge clk) begin
    d_addr <= walk_addr(c_base, c_line);
    d_id <= {c_slot[SLOT_W-1:1], c_entry};
  end

  // walk_req port. Taking a miss only while fewer than two walks are on their
  // way to the port register keeps its hold register free for stage D.
  logic request_sent;
  logic request_skipped;

  atu_port_out #(
    .WIDTH(WALK_ADDR_W + 6)
  ) u_request_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(d_valid),
    .in_data({d_addr, d_id}),
    .in_room(request_room),
    .out_valid(walk_req_valid),
    .out_data({walk_req_addr, walk_req_id}),
    .out_ready(walk_req_ready)
  );

  assign request_sent = walk_req_valid && walk_req_ready;
  assign request_skipped = c_valid && c_beyond;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests_pending <= 2'd0;
    end else begin
      requests_pending <= requests_pending + 2'(|miss_take) - 2'(request_sent) - 2'(request_skipped);
    end
  end

  // Table-line input register
  logic                 response_valid;
  logic [5:0]           response_id;
  logic                 response_err;
  logic [LINE_BITS-1:0] response_data;
  logic                 response_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_rsp_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      walk_rsp_ready <= init_done;
      response_valid <= walk_rsp_valid && walk_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    response_id <= walk_rsp_id;
    response_err <= walk_rsp_err;
  end

  atu_icg u_response_gate (
    .clk(clk),
    .enable(walk_rsp_valid && walk_rsp_ready),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= walk_rsp_data;
  end

  // A response whose id has no walk outstanding matches no slot and is dropped
  logic [SLOTS-1:0] matched;
  logic [SLOTS-1:0] error_ready;
  logic [SLOTS-1:0] error_first;
  logic [SLOTS-1:0] error_sent;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_match
    assign matched[slot] = response_valid
                        && slot_state[slot] == SLOT_WAIT
                        && response_id == {3'(slot / FILL_CREDITS), slot_entry[slot]};
    assign error_ready[slot] = slot_state[slot] == SLOT_ERROR;
  end

  // Error lines beyond the limit go out in cycles without a response
  assign error_first = error_ready & (~error_ready + SLOTS'(1));
  assign error_sent = response_valid ? '0 : error_first;

  // Slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_state[slot] <= SLOT_FREE;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (|miss_take && chosen_slot == SLOT_W'(slot)) begin
          slot_state[slot] <= SLOT_LOOKUP;
        end else if (c_valid && c_slot == SLOT_W'(slot)) begin
          slot_state[slot] <= c_beyond ? SLOT_ERROR : SLOT_WAIT;
        end else if (matched[slot] || error_sent[slot]) begin
          slot_state[slot] <= SLOT_FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (|miss_take && chosen_slot == SLOT_W'(slot)) begin
        slot_entry[slot] <= chosen_entry;
        slot_host[slot] <= chosen_host;
      end
      if (c_valid && c_slot == SLOT_W'(slot)) begin
        slot_cut[slot] <= c_cut;
      end
    end
  end

  // Credits are spent when a miss is taken and return from the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        fill_credits[slice] <= 2'(FILL_CREDITS);
      end
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        fill_credits[slice] <= fill_credits[slice] - 2'(miss_take[slice]) + 2'(fill_ready[slice]);
      end
    end
  end

  // Broadcast register. The entries at or beyond the limit leave as zero.
  logic [SLICES-1:0]       sending_slice;
  logic [MISS_ID_W-1:0]    sending_entry;
  logic [3:0]              sending_cut;
  logic [LINE_ENTRIES-1:0] keep;
  logic [LINE_BITS-1:0]    kept;
  logic                    broadcast_clk;

  always_comb begin
    sending_slice = '0;
    sending_entry = '0;
    sending_cut = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      sending_slice[slot / FILL_CREDITS] = sending_slice[slot / FILL_CREDITS] || matched[slot] || error_sent[slot];
      sending_entry = sending_entry | (slot_entry[slot] & {MISS_ID_W{matched[slot] || error_sent[slot]}});
      sending_cut = sending_cut | (slot_cut[slot] & {4{matched[slot]}});
    end
  end

  assign keep = (sending_cut == 4'd0) ? '1 : (LINE_ENTRIES'(1) << sending_cut) - LINE_ENTRIES'(1);

  for (genvar entry = 0; entry < LINE_ENTRIES; entry++) begin : g_cut
    assign kept[entry*ENTRY_W +: ENTRY_W] = response_data[entry*ENTRY_W +: ENTRY_W] & {ENTRY_W{keep[entry]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= sending_slice;
    end
  end

  always_ff @(posedge clk) begin
    fill_entry <= sending_entry;
    fill_err <= response_valid ? response_err : 1'b1;
  end

  // An error line carries no data, so the line register loads only on a response
  atu_icg u_broadcast_gate (
    .clk(clk),
    .enable(response_valid),
    .scan_en(scan_en),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    fill_data <= kept;
  end

  // Hosts with a miss or a walk here, for the drain condition
  logic [15:0] busy_now;

  always_comb begin
    busy_now = '0;
    for (int host = 0; host < 16; host++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        busy_now[host] = busy_now[host] || (miss_held[slice] && held_host[slice] == 4'(host));
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        busy_now[host] = busy_now[host] || (slot_state[slot] != SLOT_FREE && slot_host[slot] == 4'(host));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_hosts <= '0;
    end else begin
      busy_hosts <= busy_now;
    end
  end

endmodule
