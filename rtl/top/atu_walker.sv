// Table walker at the east end. Each slice's miss request lands in a one-entry
// register, and a round robin takes one a cycle when one of the line
// registers is free, so every walk has room for its answer. Two stages look up
// the host's base and limit, answer a line wholly beyond the limit with an
// error line and compute the walk address of the others. A returned line is
// matched by its id, cut at the limit, and broadcast to its slice while the
// walker holds a fill credit for that slice.
module atu_walker
  import atu_pkg::*;
#(
  parameter int WALK_LINES = 4
) (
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

  localparam int ID_W = 3 + MISS_ID_W;

  typedef enum logic [2:0] {
    LINE_FREE,
    LINE_ALLOC,
    LINE_ISSUE,
    LINE_WAIT,
    LINE_READY,
    LINE_SEND
  } line_state_t;

  // Miss registers
  logic [SLICES-1:0]                miss_held;
  logic [SLICES-1:0][MISS_ID_W-1:0] held_entry;
  logic [SLICES-1:0][HOST_W-1:0]    held_host;
  logic [SLICES-1:0][LINE_W-1:0]    held_line;
  logic [SLICES-1:0]                miss_grant;
  logic [SLICES-1:0]                miss_take;

  // Line registers
  line_state_t [WALK_LINES-1:0]             line_state;
  logic [WALK_LINES-1:0][ID_W-1:0]          line_id;
  logic [WALK_LINES-1:0][HOST_W-1:0]        line_host;
  logic [WALK_LINES-1:0][WALK_ADDR_W-1:0]   line_addr;
  logic [WALK_LINES-1:0][3:0]               line_cut;
  logic [WALK_LINES-1:0]                    line_err;
  logic [WALK_LINES-1:0][LINE_BITS-1:0]     line_data;
  logic [WALK_LINES-1:0]                    line_free;
  logic [WALK_LINES-1:0]                    alloc;
  logic                                     can_take;

  for (genvar line = 0; line < WALK_LINES; line++) begin : g_free
    assign line_free[line] = line_state[line] == LINE_FREE;
  end

  assign can_take = |line_free;
  assign alloc = line_free & (~line_free + WALK_LINES'(1));

  // Miss intake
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

  atu_rr_arbiter #(
    .N(SLICES)
  ) u_miss_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(miss_held),
    .advance(can_take),
    .grant(miss_grant)
  );

  assign miss_take = can_take ? miss_grant : '0;

  // Stage B: the chosen miss, looking up its host's base and limit
  logic                  b_valid;
  logic [2:0]            b_slice;
  logic [MISS_ID_W-1:0]  b_entry;
  logic [HOST_W-1:0]     b_host;
  logic [LINE_W-1:0]     b_line;
  logic [WALK_LINES-1:0] b_alloc;
  logic [2:0]            chosen_slice;
  logic [MISS_ID_W-1:0]  chosen_entry;
  logic [HOST_W-1:0]     chosen_host;
  logic [LINE_W-1:0]     chosen_line;

  always_comb begin
    chosen_slice = '0;
    chosen_entry = '0;
    chosen_host = '0;
    chosen_line = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      chosen_slice = chosen_slice | (3'(slice) & {3{miss_grant[slice]}});
      chosen_entry = chosen_entry | (held_entry[slice] & {MISS_ID_W{miss_grant[slice]}});
      chosen_host = chosen_host | (held_host[slice] & {HOST_W{miss_grant[slice]}});
      chosen_line = chosen_line | (held_line[slice] & {LINE_W{miss_grant[slice]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= |miss_take;
    end
  end

  always_ff @(posedge clk) begin
    b_slice <= chosen_slice;
    b_entry <= chosen_entry;
    b_host <= chosen_host;
    b_line <= chosen_line;
    b_alloc <= alloc;
  end

  assign table_host = b_host;

  // Limit check: wholly at or beyond the limit, or cut by it
  logic       b_beyond;
  logic [3:0] b_cut;

  assign b_beyond = {1'b0, b_line, 4'b0000} >= table_limit;
  assign b_cut = ({1'b0, b_line} == table_limit[LIMIT_W-1:4]) ? table_limit[3:0] : 4'd0;

  // Stage C: walk address
  logic                   c_valid;
  logic [ID_W-1:0]        c_id;
  logic [HOST_W-1:0]      c_host;
  logic [LINE_W-1:0]      c_line;
  logic [BASE_W-1:0]      c_base;
  logic                   c_beyond;
  logic [3:0]             c_cut;
  logic [WALK_LINES-1:0]  c_alloc;
  logic [WALK_ADDR_W-1:0] c_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_id <= {b_slice, b_entry};
    c_host <= b_host;
    c_line <= b_line;
    c_base <= table_base;
    c_beyond <= b_beyond;
    c_cut <= b_cut;
    c_alloc <= b_alloc;
  end

  assign c_addr = walk_addr(c_base, c_line);

  // Walk requests, round robin over the lines waiting to issue
  logic [WALK_LINES-1:0]  issue_request;
  logic [WALK_LINES-1:0]  issue_grant;
  logic [WALK_LINES-1:0]  issued;
  logic                   request_room;
  logic [WALK_ADDR_W-1:0] issue_addr;
  logic [ID_W-1:0]        issue_id;

  for (genvar line = 0; line < WALK_LINES; line++) begin : g_issue
    assign issue_request[line] = line_state[line] == LINE_ISSUE;
  end

  atu_rr_arbiter #(
    .N(WALK_LINES)
  ) u_issue_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(issue_request),
    .advance(request_room),
    .grant(issue_grant)
  );

  assign issued = request_room ? issue_grant : '0;

  always_comb begin
    issue_addr = '0;
    issue_id = '0;
    for (int line = 0; line < WALK_LINES; line++) begin
      issue_addr = issue_addr | (line_addr[line] & {WALK_ADDR_W{issue_grant[line]}});
      issue_id = issue_id | (line_id[line] & {ID_W{issue_grant[line]}});
    end
  end

  atu_port_out #(
    .WIDTH(WALK_ADDR_W + ID_W)
  ) u_request_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(|issued),
    .in_data({issue_addr, issue_id}),
    .in_room(request_room),
    .out_valid(walk_req_valid),
    .out_data({walk_req_addr, walk_req_id}),
    .out_ready(walk_req_ready)
  );

  // Table-line input register
  logic                 response_valid;
  logic [ID_W-1:0]      response_id;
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

  // A response whose id has no walk outstanding matches no line and is dropped
  logic [WALK_LINES-1:0] matched;

  for (genvar line = 0; line < WALK_LINES; line++) begin : g_match
    assign matched[line] = response_valid
                        && line_state[line] == LINE_WAIT
                        && line_id[line] == response_id;
  end

  // Line data
  logic [WALK_LINES-1:0][LINE_ENTRIES-1:0] line_keep;

  for (genvar line = 0; line < WALK_LINES; line++) begin : g_line_data
    logic                 line_clk;
    logic [LINE_BITS-1:0] stored;

    atu_icg u_line_gate (
      .clk(clk),
      .enable(matched[line] && !response_err),
      .scan_en(scan_en),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      stored <= response_data;
    end

    assign line_data[line] = stored;

    // Entries kept below the limit; a cut of zero keeps the whole line
    assign line_keep[line] = (line_cut[line] == 4'd0)
                           ? '1
                           : (LINE_ENTRIES'(1) << line_cut[line]) - LINE_ENTRIES'(1);
  end

  // Fill credits per slice
  logic [SLICES-1:0][1:0] fill_credits;
  logic [SLICES-1:0]      credit_left;
  logic [WALK_LINES-1:0]  send_request;
  logic [WALK_LINES-1:0]  send_grant;
  logic [SLICES-1:0]      send_slice;

  // Slice of each line, as a one-hot
  logic [WALK_LINES-1:0][SLICES-1:0]    line_slice_bit;
  logic [WALK_LINES-1:0][MISS_ID_W-1:0] line_entry;

  for (genvar line = 0; line < WALK_LINES; line++) begin : g_send
    assign line_slice_bit[line] = SLICES'(1) << line_id[line][ID_W-1:MISS_ID_W];
    assign line_entry[line] = line_id[line][MISS_ID_W-1:0];
    assign send_request[line] = line_state[line] == LINE_READY
                             && |(line_slice_bit[line] & credit_left);
  end

  atu_rr_arbiter #(
    .N(WALK_LINES)
  ) u_send_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(send_request),
    .advance(1'b1),
    .grant(send_grant)
  );

  always_comb begin
    send_slice = '0;
    for (int line = 0; line < WALK_LINES; line++) begin
      send_slice = send_slice | (line_slice_bit[line] & {SLICES{send_grant[line]}});
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    assign credit_left[slice] = fill_credits[slice] != 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        fill_credits[slice] <= 2'(FILL_CREDITS);
      end
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        fill_credits[slice] <= fill_credits[slice] - 2'(send_slice[slice]) + 2'(fill_ready[slice]);
      end
    end
  end

  // Line state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int line = 0; line < WALK_LINES; line++) begin
        line_state[line] <= LINE_FREE;
      end
    end else begin
      for (int line = 0; line < WALK_LINES; line++) begin
        case (line_state[line])
          LINE_FREE: begin
            if (alloc[line] && |miss_take) begin
              line_state[line] <= LINE_ALLOC;
            end
          end
          LINE_ALLOC: begin
            if (c_valid && c_alloc[line]) begin
              line_state[line] <= c_beyond ? LINE_READY : LINE_ISSUE;
            end
          end
          LINE_ISSUE: begin
            if (issued[line]) begin
              line_state[line] <= LINE_WAIT;
            end
          end
          LINE_WAIT: begin
            if (matched[line]) begin
              line_state[line] <= LINE_READY;
            end
          end
          LINE_READY: begin
            if (send_grant[line]) begin
              line_state[line] <= LINE_SEND;
            end
          end
          default: begin
            line_state[line] <= LINE_FREE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < WALK_LINES; line++) begin
      if (c_valid && c_alloc[line]) begin
        line_id[line] <= c_id;
        line_host[line] <= c_host;
        line_addr[line] <= c_addr;
        line_cut[line] <= c_cut;
        line_err[line] <= c_beyond;
      end else if (matched[line]) begin
        line_err[line] <= response_err;
      end
    end
  end

  // Broadcast register, loaded the cycle after a line is chosen
  logic [WALK_LINES-1:0] sending;
  logic                  broadcast_clk;
  logic [SLICES-1:0]     sending_slice;
  logic [MISS_ID_W-1:0]  sending_entry;
  logic                  sending_err;
  logic [LINE_BITS-1:0]  sending_data;

  for (genvar line = 0; line < WALK_LINES; line++) begin : g_sending
    assign sending[line] = line_state[line] == LINE_SEND;
  end

  // The entries at or beyond the limit leave as zero through the select
  logic [WALK_LINES-1:0][LINE_BITS-1:0] sending_part;

  for (genvar line = 0; line < WALK_LINES; line++) begin : g_select
    for (genvar entry = 0; entry < LINE_ENTRIES; entry++) begin : g_entry
      assign sending_part[line][entry*ENTRY_W +: ENTRY_W] = line_data[line][entry*ENTRY_W +: ENTRY_W]
                                                         & {ENTRY_W{sending[line] && line_keep[line][entry]}};
    end
  end

  always_comb begin
    sending_slice = '0;
    sending_entry = '0;
    sending_err = 1'b0;
    sending_data = '0;
    for (int line = 0; line < WALK_LINES; line++) begin
      sending_slice = sending_slice | (line_slice_bit[line] & {SLICES{sending[line]}});
      sending_entry = sending_entry | (line_entry[line] & {MISS_ID_W{sending[line]}});
      sending_err = sending_err | (line_err[line] && sending[line]);
      sending_data = sending_data | sending_part[line];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= sending_slice;
    end
  end

  atu_icg u_broadcast_gate (
    .clk(clk),
    .enable(|sending),
    .scan_en(scan_en),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    fill_entry <= sending_entry;
    fill_err <= sending_err;
    fill_data <= sending_data;
  end

  // Hosts with a miss, a walk or a line here, for the drain condition
  logic [15:0] busy_now;

  always_comb begin
    busy_now = '0;
    for (int host = 0; host < 16; host++) begin
      busy_now[host] = (b_valid && b_host == 4'(host)) || (c_valid && c_host == 4'(host));
      for (int slice = 0; slice < SLICES; slice++) begin
        busy_now[host] = busy_now[host] || (miss_held[slice] && held_host[slice] == 4'(host));
      end
      for (int line = 0; line < WALK_LINES; line++) begin
        busy_now[host] = busy_now[host]
                      || (line_state[line] != LINE_FREE && line_state[line] != LINE_ALLOC
                          && line_host[line] == 4'(host));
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
