// DRAM controller model behind the walk port
module atu_dram_model
  import atu_pkg::*;
  import atu_ref_pkg::*;
  import atu_bench_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   checks_on,
  input  logic                   walk_req_valid,
  output logic                   walk_req_ready,
  input  logic [WALK_ADDR_W-1:0] walk_req_addr,
  input  logic [5:0]             walk_req_id,
  output logic                   walk_rsp_valid,
  input  logic                   walk_rsp_ready,
  output logic [5:0]             walk_rsp_id,
  output logic                   walk_rsp_err,
  output logic [LINE_BITS-1:0]   walk_rsp_data
);

  typedef struct {
    logic [5:0] id;
    longint due;
    logic error;
    line_data_t data;
    logic [HOST_W-1:0] host;
    logic [LINE_W-1:0] line;
    bit stale;
  } read_t;

  read_t reads [$];
  read_t answer;
  bit answering;
  bit id_busy [64];
  random_source source;
  longint now;
  bit request_held;
  logic [WALK_ADDR_W-1:0] held_addr;
  logic [5:0] held_id;

  initial begin
    walk_req_ready = 1'b0;
    walk_rsp_valid = 1'b0;
    walk_rsp_id = '0;
    walk_rsp_err = 1'b0;
    walk_rsp_data = '0;
    answering = 1'b0;
    request_held = 1'b0;
    now = 0;
    foreach (id_busy[id])
      id_busy[id] = 1'b0;
    source = new(64'h0d7a);
  end

  function automatic void seed(input logic [63:0] value);
    source = new(value ^ 64'h0d7a);
  endfunction

  // Cancel every read as soon as the core reset is asserted, so that no line
  // for a read issued before it is returned, not even at the next edge.
  always @(negedge rst_n) begin
    reads.delete();
    answering = 1'b0;
    walk_rsp_valid = 1'b0;
    walk_req_ready = 1'b0;
    request_held = 1'b0;
    foreach (id_busy[id])
      id_busy[id] = 1'b0;
    walks_pending = 0;
    for (int host = 0; host < HOSTS; host++)
      walks_by_host[host] = 0;
  end

  function automatic void take_walk(input logic [WALK_ADDR_W-1:0] address, input logic [5:0] id);
    read_t item;
    int index;
    table_region_t region;
    logic [LINE_W-1:0] line;
    int unsigned latency;

    item.id = id;
    item.stale = 1'b0;
    index = find_region(address);
    if (index < 0) begin
      fail($sformatf("walk %0d to line address 0x%0h, outside every table", id, address));
      item.host = '0;
      item.line = '0;
      item.error = 1'b1;
      item.data = '0;
    end else begin
      region = regions[index];
      line = LINE_W'(address - region.base);
      if (!region.active)
        fail($sformatf("walk %0d to line address 0x%0h in a retired table of host %0d", id, address, region.host));
      if ({1'b0, line, 4'd0} >= region.limit)
        fail($sformatf("walk %0d reads line 0x%0h of host %0d, at or beyond its limit 0x%0h", id, line, region.host,
                       region.limit));
      if (id[5:3] != slice_of(region.host, {8'd0, line, 4'd0}))
        fail($sformatf("walk %0d for line 0x%0h of host %0d names slice %0d, expected %0d", id, line, region.host,
                       id[5:3], slice_of(region.host, {8'd0, line, 4'd0})));
      item.host = region.host;
      item.line = line;
      item.error = walk_errors.exists(line_key(region.host, line));
      item.data = item.error ? {16{source.next()}} : memory_line(region, line);
    end

    if (id_busy[id])
      fail($sformatf("walk id %0d issued again before its line was returned", id));
    id_busy[id] = 1'b1;

    latency = dram_latency_min;
    if (walk_latency_override.exists(line_key(item.host, item.line)))
      latency = walk_latency_override[line_key(item.host, item.line)];
    else if (dram_latency_max > dram_latency_min)
      latency += source.below(dram_latency_max - dram_latency_min + 1);
    item.due = now + longint'(latency);
    issued_cycle[line_key(item.host, item.line)] = now;
    reads.push_back(item);
    note($sformatf("walk %0d for line 0x%0h of host %0d", id, item.line, item.host));

    walks_pending++;
    walks_by_host[item.host]++;
    walks_total++;
    if (walk_count.exists(line_key(item.host, item.line)))
      walk_count[line_key(item.host, item.line)]++;
    else
      walk_count[line_key(item.host, item.line)] = 1;
  endfunction

  // The earliest read that is due, so answers may overtake each other
  function automatic void choose_answer();
    int best;
    best = -1;
    if (stale_request) begin
      answer.id = stale_id;
      answer.error = 1'b0;
      answer.data = stale_data;
      answer.stale = 1'b1;
      answering = 1'b1;
      stale_request = 1'b0;
      return;
    end
    foreach (reads[index])
      if (reads[index].due <= now && (best < 0 || reads[index].due < reads[best].due))
        best = index;
    if (best < 0)
      return;
    answer = reads[best];
    reads.delete(best);
    answering = 1'b1;
  endfunction

  always @(negedge clk) begin
    now++;
    if (rst_n) begin
      if (!answering)
        choose_answer();
      walk_rsp_valid = answering;
      walk_rsp_id = answering ? answer.id : 6'(source.next());
      walk_rsp_err = answering ? answer.error : 1'(source.next());
      walk_rsp_data = answering ? answer.data : {16{source.next()}};
      if (answering && walk_rsp_ready === 1'b1) begin
        if (!answer.stale) begin
          answered_cycle[line_key(answer.host, answer.line)] = now;
          id_busy[answer.id] = 1'b0;
          walks_pending--;
          walks_by_host[answer.host]--;
        end else begin
          stale_taken = 1'b1;
          stale_taken_cycle = now;
        end
        answering = 1'b0;
      end

      if (checks_on) begin
        if ($isunknown(walk_req_valid))
          fail("walk_req_valid is unknown");
        else if (walk_req_valid && $isunknown({walk_req_addr, walk_req_id}))
          fail("walk request with unknown address or id");
        if (request_held && !(walk_req_valid === 1'b1 && walk_req_addr == held_addr && walk_req_id == held_id))
          fail("walk request withdrawn or changed before it was taken");
      end
      walk_req_ready = source.chance(dram_ready_percent);
      request_held = walk_req_valid === 1'b1 && !walk_req_ready;
      held_addr = walk_req_addr;
      held_id = walk_req_id;
      if (walk_req_valid === 1'b1 && walk_req_ready && checks_on)
        take_walk(walk_req_addr, walk_req_id);
    end else begin
      // The controller is not in our reset. It stays ready for reads, which it
      // cancels, and a stale line is offered from inside the reset, so that the
      // unit must take neither until its ports open.
      if (!answering && stale_request)
        choose_answer();
      walk_rsp_valid = answering;
      walk_rsp_id = answering ? answer.id : 6'(source.next());
      walk_rsp_err = answering ? answer.error : 1'(source.next());
      walk_rsp_data = answering ? answer.data : {16{source.next()}};
      if (answering && walk_rsp_ready === 1'b1) begin
        stale_taken = 1'b1;
        stale_taken_cycle = now;
        answering = 1'b0;
      end
      walk_req_ready = source.chance(dram_ready_percent);
    end
  end

endmodule
