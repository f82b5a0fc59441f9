// Scoreboard and shared state of the top-level testbench
package atu_bench_pkg;
  import atu_pkg::*;
  import atu_ref_pkg::*;

  // Run state
  longint cycle;
  int unsigned failures;
  bit verbose;

  function automatic void note(input string message);
    if (verbose)
      $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // Host state as the bench knows it. While a control write is on its way the
  // bench cannot tell the cycle at which the ingress sees it, so a request in
  // that window may pass or be refused, and the scoreboard keeps both open.
  typedef enum logic [1:0] {
    VIEW_DISABLED,
    VIEW_ENABLED,
    VIEW_CHANGING
  } host_view_t;

  host_view_t host_view [HOSTS];
  bit toward_enabled [HOSTS];
  int unsigned window_number [HOSTS];
  int unsigned passed_oldest [HOSTS];
  int unsigned passed_youngest [HOSTS];
  int unsigned refused_oldest [HOSTS];
  int unsigned refused_youngest [HOSTS];

  function automatic void begin_change(input int host, input bit enabling);
    host_view[host] = VIEW_CHANGING;
    toward_enabled[host] = enabling;
    window_number[host]++;
    passed_oldest[host] = '1;
    passed_youngest[host] = 0;
    refused_oldest[host] = '1;
    refused_youngest[host] = 0;
  endfunction

  function automatic void settle(input int host, input bit enabled);
    host_view[host] = enabled ? VIEW_ENABLED : VIEW_DISABLED;
  endfunction

  // One request from creation to its last beat
  class request;
    int unsigned serial;
    header_t header;
    logic [HOST_W-1:0] host;
    page_t page;
    logic [TAG_W-1:0] tag;
    bit accepted;
    int port;
    longint accept_cycle;
    outcome_t outcome;
    bit may_pass;
    bit may_refuse;
    bit in_window;
    bit window_enabling;
    int unsigned window;
    bit left;
    longint valid_cycle;
  endclass

  typedef enum {
    LEFT_TRANSLATED,
    LEFT_SLICE_ERROR,
    LEFT_INGRESS
  } exit_t;

  request by_tag [logic [15:0]];
  request page_queues [logic [39:0]][$];
  request ingress_queue [$];
  int unsigned next_serial;
  logic [TAG_W-1:0] next_tag [HOSTS];
  int unsigned outstanding;

  // Statistics
  int unsigned accepted_count;
  int unsigned translated_count;
  int unsigned error_count;
  int unsigned status_count [8];
  int unsigned channel_count [4];
  int unsigned window_passed;
  int unsigned window_refused;

  // DRAM controller model settings and walk bookkeeping
  int unsigned dram_latency_min;
  int unsigned dram_latency_max;
  int unsigned dram_ready_percent;
  int unsigned walks_pending;
  int unsigned walks_by_host [HOSTS];
  int unsigned walk_count [logic [27:0]];
  int unsigned walks_total;
  int unsigned walk_latency_override [logic [27:0]];
  longint answered_cycle [logic [27:0]];
  longint issued_cycle [logic [27:0]];
  bit stale_request;
  bit stale_taken;
  longint stale_taken_cycle;
  logic [5:0] stale_id;
  line_data_t stale_data;

  function automatic void reset_bench();
    cycle = 0;
    failures = 0;
    by_tag.delete();
    page_queues.delete();
    ingress_queue.delete();
    next_serial = 0;
    outstanding = 0;
    for (int host = 0; host < HOSTS; host++) begin
      host_view[host] = VIEW_DISABLED;
      toward_enabled[host] = 1'b0;
      window_number[host] = 0;
      next_tag[host] = '0;
      walks_by_host[host] = 0;
    end
    accepted_count = 0;
    translated_count = 0;
    error_count = 0;
    for (int index = 0; index < 8; index++)
      status_count[index] = 0;
    for (int index = 0; index < 4; index++)
      channel_count[index] = 0;
    window_passed = 0;
    window_refused = 0;
    dram_latency_min = 16;
    dram_latency_max = 40;
    dram_ready_percent = 100;
    walks_pending = 0;
    walk_count.delete();
    walks_total = 0;
    walk_latency_override.delete();
    answered_cycle.delete();
    issued_cycle.delete();
    stale_request = 1'b0;
    stale_taken = 1'b0;
    stale_taken_cycle = -1;
    stale_id = '0;
    stale_data = '0;
  endfunction

  function automatic logic [15:0] request_key(input logic [HOST_W-1:0] host, input logic [TAG_W-1:0] tag);
    return {host, tag};
  endfunction

  function automatic string describe(input request item);
    return $sformatf("host %0d page 0x%0h %s tag 0x%0h (port %0d, accepted in cycle %0d)", item.host, item.page,
                     item.header[WRITE_BIT] ? "write" : "read", item.tag, item.port, item.accept_cycle);
  endfunction

  function automatic string expectation(input request item);
    string text;
    case (item.outcome.kind)
      RESULT_TRANSLATED: text = $sformatf("translation to device page 0x%0h", item.outcome.device_page);
      default: text = status_name(item.outcome.status);
    endcase
    if (item.may_refuse && item.may_pass)
      return {text, " or DISABLED"};
    if (item.may_refuse)
      return "DISABLED";
    return text;
  endfunction

  // Tags are unique among the requests of a host that are queued or in
  // flight, so every beat names exactly one request.
  function automatic request create_request(input logic [HOST_W-1:0] host, input page_t page, input logic write,
                                            input random_source source);
    request item;
    logic [TAG_W-1:0] tag;

    tag = next_tag[host];
    while (by_tag.exists(request_key(host, tag)))
      tag++;
    next_tag[host] = tag + 1;

    item = new;
    item.serial = 0;
    item.host = host;
    item.page = page;
    item.tag = tag;
    item.header = make_header(host, page, write, tag, OFFSET_W'(source.next()), 31'(source.next()));
    item.accepted = 1'b0;
    item.left = 1'b0;
    by_tag[request_key(host, tag)] = item;
    return item;
  endfunction

  function automatic void accept_request(input request item, input int port);
    item.accepted = 1'b1;
    item.port = port;
    item.accept_cycle = cycle;
    item.serial = ++next_serial;
    item.outcome = expected_outcome(item.header);
    item.may_pass = host_view[item.host] != VIEW_DISABLED;
    item.may_refuse = host_view[item.host] != VIEW_ENABLED;
    item.in_window = host_view[item.host] == VIEW_CHANGING;
    item.window_enabling = toward_enabled[item.host];
    item.window = window_number[item.host];

    page_queues[page_key(item.host, item.page)].push_back(item);
    if (item.may_refuse || item.outcome.kind == RESULT_INGRESS_ERROR)
      ingress_queue.push_back(item);
    outstanding++;
    accepted_count++;
  endfunction

  function automatic bit can_leave_as(input request item, input exit_t way);
    case (way)
      LEFT_TRANSLATED: return item.may_pass && item.outcome.kind == RESULT_TRANSLATED;
      LEFT_SLICE_ERROR: return item.may_pass && item.outcome.kind == RESULT_SLICE_ERROR;
      default: return item.may_refuse || (item.may_pass && item.outcome.kind == RESULT_INGRESS_ERROR);
    endcase
  endfunction

  // An older request that could have left the same way and has not is still
  // fine if it can leave another way; it is held to that from now on.
  function automatic void overtake(input request older, input request younger, input exit_t way);
    if (way == LEFT_INGRESS) begin
      older.may_refuse = 1'b0;
      if (older.outcome.kind == RESULT_INGRESS_ERROR)
        older.may_pass = 1'b0;
    end else begin
      older.may_pass = 1'b0;
    end
    if (!older.may_pass && !older.may_refuse)
      fail($sformatf("order: %s left ahead of the older %s, which expects %s", describe(younger), describe(older),
                     expectation(older)));
  endfunction

  // In a disable window every request that passed must be older than every
  // request that was refused, and the other way round in an enable window.
  function automatic void check_window(input request item, input bit passed);
    int host;

    if (!item.in_window || item.window != window_number[item.host])
      return;
    host = int'(item.host);
    if (passed) begin
      window_passed++;
      if (item.serial < passed_oldest[host])
        passed_oldest[host] = item.serial;
      if (item.serial > passed_youngest[host])
        passed_youngest[host] = item.serial;
    end else begin
      window_refused++;
      if (item.serial < refused_oldest[host])
        refused_oldest[host] = item.serial;
      if (item.serial > refused_youngest[host])
        refused_youngest[host] = item.serial;
    end
    if (item.window_enabling && refused_youngest[host] > passed_oldest[host])
      fail($sformatf("host %0d: a request was refused after a younger one passed while the host was being enabled (%s)",
                     host, describe(item)));
    if (!item.window_enabling && passed_youngest[host] > refused_oldest[host])
      fail($sformatf("host %0d: a request passed after an older one was refused while the host was being disabled (%s)",
                     host, describe(item)));
  endfunction

  function automatic void retire(input request item, input exit_t way);
    request same_page [$];
    logic [39:0] key;

    key = page_key(item.host, item.page);
    same_page = page_queues[key];
    if (way == LEFT_INGRESS) begin
      foreach (ingress_queue[index]) begin
        if (ingress_queue[index] == item)
          break;
        if (can_leave_as(ingress_queue[index], way))
          overtake(ingress_queue[index], item, way);
      end
    end else begin
      foreach (same_page[index]) begin
        if (same_page[index] == item)
          break;
        if (can_leave_as(same_page[index], way))
          overtake(same_page[index], item, way);
      end
    end

    foreach (same_page[index])
      if (same_page[index] == item) begin
        same_page.delete(index);
        break;
      end
    if (same_page.size() == 0)
      page_queues.delete(key);
    else
      page_queues[key] = same_page;
    foreach (ingress_queue[index])
      if (ingress_queue[index] == item) begin
        ingress_queue.delete(index);
        break;
      end
    by_tag.delete(request_key(item.host, item.tag));
    item.left = 1'b1;
    outstanding--;
  endfunction

  function automatic request find_request(input logic [HOST_W-1:0] host, input logic [TAG_W-1:0] tag,
                                          input string what);
    request item;
    if (!by_tag.exists(request_key(host, tag))) begin
      fail($sformatf("%s for host %0d tag 0x%0h, which has no request in flight", what, host, tag));
      return null;
    end
    item = by_tag[request_key(host, tag)];
    if (!item.accepted) begin
      fail($sformatf("%s for host %0d tag 0x%0h before its request was accepted", what, host, tag));
      return null;
    end
    return item;
  endfunction

  function automatic void check_translation(input int channel, input header_t header, input longint first_valid);
    request item;
    header_t expected;

    item = find_request(hdr_host(header), hdr_tag(header), $sformatf("translation on channel %0d", channel));
    if (item == null)
      return;
    if (!can_leave_as(item, LEFT_TRANSLATED)) begin
      fail($sformatf("translation on channel %0d for %s, which expects %s", channel, describe(item), expectation(item)));
      retire(item, LEFT_TRANSLATED);
      return;
    end
    expected = translated_header(item.header, item.outcome.device_page);
    if (header !== expected)
      fail($sformatf("translation of %s: header 0x%h, expected 0x%h", describe(item), header, expected));
    if (channel != channel_of(item.outcome.device_page))
      fail($sformatf("translation of %s left on channel %0d, expected %0d", describe(item), channel,
                     channel_of(item.outcome.device_page)));
    item.may_refuse = 1'b0;
    check_window(item, 1'b1);
    item.valid_cycle = first_valid;
    retire(item, LEFT_TRANSLATED);
    translated_count++;
    channel_count[channel]++;
  endfunction

  function automatic void check_completion(input completion_t beat, input longint first_valid);
    request item;
    logic [STATUS_W-1:0] status;
    exit_t way;
    bit expected;

    status = beat[CPL_W-1 -: STATUS_W];
    item = find_request(beat[HOST_W-1:0], beat[HOST_W +: TAG_W], $sformatf("completion %s", status_name(status)));
    if (item == null)
      return;

    if (status == STATUS_DISABLED) begin
      way = LEFT_INGRESS;
      expected = item.may_refuse;
    end else if (item.outcome.kind == RESULT_INGRESS_ERROR) begin
      way = LEFT_INGRESS;
      expected = item.may_pass && status == item.outcome.status;
    end else begin
      way = LEFT_SLICE_ERROR;
      expected = item.may_pass && item.outcome.kind == RESULT_SLICE_ERROR && status == item.outcome.status;
    end
    if (!expected)
      fail($sformatf("completion %s for %s, which expects %s", status_name(status), describe(item), expectation(item)));
    if (beat !== completion(item.header, status))
      fail($sformatf("completion 0x%h for %s is not {status, tag, host}", beat, describe(item)));

    if (status == STATUS_DISABLED) begin
      item.may_pass = 1'b0;
      check_window(item, 1'b0);
    end else begin
      item.may_refuse = 1'b0;
      check_window(item, 1'b1);
    end
    item.valid_cycle = first_valid;
    retire(item, way);
    error_count++;
    status_count[status]++;
  endfunction

  // A core reset drops every request in flight.
  function automatic void flush_outstanding();
    request items [$];
    foreach (by_tag[key])
      if (by_tag[key].accepted)
        items.push_back(by_tag[key]);
    foreach (items[index])
      by_tag.delete(request_key(items[index].host, items[index].tag));
    page_queues.delete();
    ingress_queue.delete();
    outstanding = 0;
  endfunction

  // Once the host reads as disabled, nothing that passed its enable check may
  // still be in flight.
  function automatic void check_host_drained(input int host);
    foreach (by_tag[key]) begin
      if (!by_tag[key].accepted || by_tag[key].host != 4'(host))
        continue;
      if (by_tag[key].may_refuse)
        by_tag[key].may_pass = 1'b0;
      else
        fail($sformatf("host %0d reads as disabled while %s is in flight", host, describe(by_tag[key])));
    end
    if (walks_by_host[host] != 0)
      fail($sformatf("host %0d reads as disabled with %0d walks outstanding", host, walks_by_host[host]));
  endfunction

  function automatic void report_outstanding(input int limit);
    int shown;
    shown = 0;
    foreach (by_tag[key]) begin
      if (!by_tag[key].accepted)
        continue;
      if (shown < limit)
        fail($sformatf("no beat for %s, which expects %s", describe(by_tag[key]), expectation(by_tag[key])));
      shown++;
    end
  endfunction

endpackage
