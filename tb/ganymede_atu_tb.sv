// Self-checking top-level testbench of ganymede_atu
module ganymede_atu_tb;
  import atu_pkg::*;
  import atu_ref_pkg::*;
  import atu_bench_pkg::*;

  localparam int PORTS = 2;
  localparam int CHANNELS = 4;
  localparam int PT_W = 576;
  localparam int HIT_LATENCY_LIMIT = 9;
  localparam int PASSTHROUGH_LATENCY = 2;
  localparam int INIT_SWEEP_CYCLES = 256;
  localparam int HOST_SWEEP_CYCLES = 512;
  localparam logic [LIMIT_W-1:0] TABLE_PAGES = 29'h10000;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int FAILURE_STOP = 20;
  localparam int DISABLED_HOST = 9;
  localparam logic [LIMIT_W-1:0] FULL_TABLE = 29'h1000_0000;

  // Clocks and resets
  real period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // The ring clock is asynchronous to the core, so its edges are kept off
  // the core edges.
  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
  end

  // Design ports
  logic req_valid [PORTS];
  logic req_ready [PORTS];
  header_t req_hdr [PORTS];
  logic cpl_valid;
  logic cpl_ready;
  completion_t cpl_hdr;
  logic ch_valid [CHANNELS];
  logic ch_ready [CHANNELS];
  header_t ch_hdr [CHANNELS];
  logic walk_req_valid;
  logic walk_req_ready;
  logic [WALK_ADDR_W-1:0] walk_req_addr;
  logic [5:0] walk_req_id;
  logic walk_rsp_valid;
  logic walk_rsp_ready;
  logic [5:0] walk_rsp_id;
  logic walk_rsp_err;
  logic [LINE_BITS-1:0] walk_rsp_data;
  logic pt_in_valid;
  logic [PT_W-1:0] pt_in_data;
  logic pt_out_valid;
  logic [PT_W-1:0] pt_out_data;
  logic [7:0] ring_in;
  logic [7:0] ring_out;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic checks_on;

  ganymede_atu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_hdr(req_hdr[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_hdr(req_hdr[1]),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_hdr(cpl_hdr),
    .ch0_valid(ch_valid[0]),
    .ch0_ready(ch_ready[0]),
    .ch0_hdr(ch_hdr[0]),
    .ch1_valid(ch_valid[1]),
    .ch1_ready(ch_ready[1]),
    .ch1_hdr(ch_hdr[1]),
    .ch2_valid(ch_valid[2]),
    .ch2_ready(ch_ready[2]),
    .ch2_hdr(ch_hdr[2]),
    .ch3_valid(ch_valid[3]),
    .ch3_ready(ch_ready[3]),
    .ch3_hdr(ch_hdr[3]),
    .walk_req_valid(walk_req_valid),
    .walk_req_ready(walk_req_ready),
    .walk_req_addr(walk_req_addr),
    .walk_req_id(walk_req_id),
    .walk_rsp_valid(walk_rsp_valid),
    .walk_rsp_ready(walk_rsp_ready),
    .walk_rsp_id(walk_rsp_id),
    .walk_rsp_err(walk_rsp_err),
    .walk_rsp_data(walk_rsp_data),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  atu_dram_model u_dram (
    .clk(clk),
    .rst_n(rst_n),
    .checks_on(checks_on),
    .walk_req_valid(walk_req_valid),
    .walk_req_ready(walk_req_ready),
    .walk_req_addr(walk_req_addr),
    .walk_req_id(walk_req_id),
    .walk_rsp_valid(walk_rsp_valid),
    .walk_rsp_ready(walk_rsp_ready),
    .walk_rsp_id(walk_rsp_id),
    .walk_rsp_err(walk_rsp_err),
    .walk_rsp_data(walk_rsp_data)
  );

  atu_ring_agent u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  // Run settings
  string test_name;
  logic [63:0] run_seed;
  random_source stimulus;
  random_source cycle_random;
  int unsigned channel_ready_percent;
  int unsigned completion_ready_percent;
  int unsigned passthrough_valid_percent;

  // Request ports
  request port_queue [PORTS][$];
  request presented [PORTS];
  bit presenting [PORTS];

  // Output ports
  bit channel_held [CHANNELS];
  header_t channel_held_hdr [CHANNELS];
  longint channel_first [CHANNELS];
  bit completion_held;
  completion_t completion_held_hdr;
  longint completion_first;

  // Pass-through
  logic [PT_W:0] passthrough_history [2];
  bit marker_request;
  logic [PT_W:0] marker;
  longint marker_cycle;
  int marker_latency;

  // Core reset tracking
  bit core_resetting;
  bit flushed;
  longint reset_cycle;
  longint release_cycle;
  longint first_ready_cycle [PORTS];
  bit ready_seen [PORTS];
  longint first_walk_ready_cycle;

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    checks_on = 1'b0;
    cpl_ready = 1'b0;
    pt_in_valid = 1'b0;
    pt_in_data = '0;
    for (int port = 0; port < PORTS; port++) begin
      req_valid[port] = 1'b0;
      req_hdr[port] = '0;
      presenting[port] = 1'b0;
      ready_seen[port] = 1'b0;
      first_ready_cycle[port] = 0;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ch_ready[channel] = 1'b0;
      channel_held[channel] = 1'b0;
      channel_first[channel] = 0;
    end
    completion_held = 1'b0;
    completion_first = 0;
    passthrough_history[0] = '0;
    passthrough_history[1] = '0;
    marker_request = 1'b0;
    marker_cycle = 0;
    marker_latency = -1;
    core_resetting = 1'b1;
    flushed = 1'b1;
    reset_cycle = 0;
    release_cycle = -1;
    first_walk_ready_cycle = -1;
    channel_ready_percent = 100;
    completion_ready_percent = 100;
    passthrough_valid_percent = 50;
  end

  // Run end
  function automatic void end_run();
    $display("RUN %s: %0d cycles, %0d requests, %0d translations, %0d completions, %0d walks", test_name, cycle,
             accepted_count, translated_count, error_count, walks_total);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endfunction

  // Per-cycle drivers and monitors
  //
  // Everything runs at the falling edge: the design's outputs are steady,
  // and the inputs set here are taken at the next rising edge, so every
  // transfer of that edge is known now.
  function automatic void track_core_reset();
    if (!rst_n && !core_resetting) begin
      core_resetting = 1'b1;
      flushed = 1'b0;
      reset_cycle = cycle;
      release_cycle = -1;
      ready_seen[0] = 1'b0;
      ready_seen[1] = 1'b0;
      first_walk_ready_cycle = -1;
    end
    if (core_resetting && rst_n && release_cycle < 0)
      release_cycle = cycle;

    // Transfers at the two edges after the assertion still use registers
    // that the synchronized reset has not reached.
    if (core_resetting && !flushed && cycle >= reset_cycle + 2) begin
      flush_outstanding();
      for (int channel = 0; channel < CHANNELS; channel++)
        channel_held[channel] = 1'b0;
      completion_held = 1'b0;
      flushed = 1'b1;
    end

    if (core_resetting && flushed && checks_on) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        if (ch_valid[channel] !== 1'b0)
          fail($sformatf("ch%0d_valid is %b during the core reset and init sweep", channel, ch_valid[channel]));
      if (cpl_valid !== 1'b0)
        fail($sformatf("cpl_valid is %b during the core reset and init sweep", cpl_valid));
      if (walk_req_valid !== 1'b0)
        fail($sformatf("walk_req_valid is %b during the core reset and init sweep", walk_req_valid));
      if (walk_rsp_ready !== 1'b0 && (release_cycle < 0 || cycle < release_cycle + longint'(INIT_SWEEP_CYCLES)))
        fail($sformatf("walk_rsp_ready is %b during the core reset and init sweep", walk_rsp_ready));
      for (int port = 0; port < PORTS; port++)
        if (req_ready[port] !== 1'b0 && (release_cycle < 0 || cycle < release_cycle + longint'(INIT_SWEEP_CYCLES)))
          fail($sformatf("req%0d_ready is %b during the core reset and init sweep", port, req_ready[port]));
    end

    if (flushed && release_cycle >= 0 && first_walk_ready_cycle < 0 && walk_rsp_ready === 1'b1)
      first_walk_ready_cycle = cycle;
    for (int port = 0; port < PORTS; port++)
      if (core_resetting && flushed && release_cycle >= 0 && !ready_seen[port] && req_ready[port] === 1'b1) begin
        ready_seen[port] = 1'b1;
        first_ready_cycle[port] = cycle;
      end
    if (core_resetting && ready_seen[0] && ready_seen[1])
      core_resetting = 1'b0;
  endfunction

  function automatic void drive_requests();
    for (int port = 0; port < PORTS; port++) begin
      if (!presenting[port] && port_queue[port].size() != 0) begin
        presented[port] = port_queue[port].pop_front();
        presenting[port] = 1'b1;
      end
      req_valid[port] = presenting[port];
      if (presenting[port])
        req_hdr[port] = presented[port].header;
      else
        req_hdr[port] = {cycle_random.next(), cycle_random.next(), cycle_random.next()};
      if (checks_on && $isunknown(req_ready[port]))
        fail($sformatf("req%0d_ready is unknown", port));
      if (presenting[port] && req_ready[port] === 1'b1) begin
        accept_request(presented[port], port);
        presenting[port] = 1'b0;
      end
    end
  endfunction

  function automatic void watch_channels();
    bit ready;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (checks_on) begin
        if ($isunknown(ch_valid[channel]))
          fail($sformatf("ch%0d_valid is unknown", channel));
        else if (ch_valid[channel] && $isunknown(ch_hdr[channel]))
          fail($sformatf("ch%0d_hdr is unknown while valid", channel));
        if (channel_held[channel] && !(ch_valid[channel] === 1'b1 && ch_hdr[channel] === channel_held_hdr[channel]))
          fail($sformatf("channel %0d withdrew or changed a translation before it was taken", channel));
      end
      ready = cycle_random.chance(channel_ready_percent);
      ch_ready[channel] = ready;
      if (ch_valid[channel] === 1'b1 && !channel_held[channel])
        channel_first[channel] = cycle;
      if (ch_valid[channel] === 1'b1 && ready) begin
        if (checks_on)
          check_translation(channel, ch_hdr[channel], channel_first[channel]);
        channel_held[channel] = 1'b0;
      end else begin
        channel_held[channel] = ch_valid[channel] === 1'b1;
        channel_held_hdr[channel] = ch_hdr[channel];
      end
    end
  endfunction

  function automatic void watch_completions();
    bit ready;
    if (checks_on) begin
      if ($isunknown(cpl_valid))
        fail("cpl_valid is unknown");
      else if (cpl_valid && $isunknown(cpl_hdr))
        fail("cpl_hdr is unknown while valid");
      if (completion_held && !(cpl_valid === 1'b1 && cpl_hdr === completion_held_hdr))
        fail("cpl withdrew or changed a completion before it was taken");
    end
    ready = cycle_random.chance(completion_ready_percent);
    cpl_ready = ready;
    if (cpl_valid === 1'b1 && !completion_held)
      completion_first = cycle;
    if (cpl_valid === 1'b1 && ready) begin
      if (checks_on)
        check_completion(cpl_hdr, completion_first);
      completion_held = 1'b0;
    end else begin
      completion_held = cpl_valid === 1'b1;
      completion_held_hdr = cpl_hdr;
    end
  endfunction

  // The pass-through has no reset, so it is checked from the third cycle on,
  // through every reset.
  function automatic void drive_passthrough();
    logic [PT_W:0] beat;
    if (cycle >= 3 && {pt_out_valid, pt_out_data} !== passthrough_history[1])
      fail($sformatf("pass-through out is valid %b data 0x%h, expected valid %b data 0x%h from two cycles earlier",
                     pt_out_valid, pt_out_data, passthrough_history[1][PT_W], passthrough_history[1][PT_W-1:0]));
    if (marker_latency < 0 && marker_cycle > 0 && {pt_out_valid, pt_out_data} === marker)
      marker_latency = int'(cycle - marker_cycle);

    if (marker_request) begin
      beat = marker;
      marker_cycle = cycle;
      marker_request = 1'b0;
    end else begin
      beat[PT_W] = cycle_random.chance(passthrough_valid_percent);
      for (int word = 0; word < PT_W / 32; word++)
        beat[32*word +: 32] = cycle_random.next();
    end
    passthrough_history[1] = passthrough_history[0];
    passthrough_history[0] = beat;
    {pt_in_valid, pt_in_data} = beat;
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (!checks_on && !rst_n && cycle >= 4)
      checks_on = 1'b1;
    track_core_reset();
    drive_requests();
    watch_channels();
    watch_completions();
    drive_passthrough();
    if (failures >= FAILURE_STOP)
      end_run();
  end

  // Stimulus helpers
  function automatic logic [2:0] host_fold(input int host);
    logic [3:0] bits;
    bits = 4'(host);
    return bits[2:0] ^ {bits[3], 2'b00};
  endfunction

  // Line number N of a host that falls in the given slice. Lines below 64
  // hold each run's hot pages, fresh lines start above them, and lines from
  // 480 on carry planted faults.
  function automatic logic [LINE_W-1:0] line_in_slice(input int host, input int slice, input int number);
    logic [2:0] middle;
    logic [2:0] low;
    middle = 3'(number);
    low = 3'(slice) ^ middle ^ host_fold(host);
    return {18'(number >> 3), middle, low};
  endfunction

  function automatic page_t line_page(input logic [LINE_W-1:0] line, input int entry);
    return {8'd0, line, 4'(entry)};
  endfunction

  int fresh_count [HOSTS][SLICES];

  function automatic page_t fresh_page(input int host, input int slice, input int entry);
    logic [LINE_W-1:0] line;
    line = line_in_slice(host, slice, 64 + fresh_count[host][slice]);
    fresh_count[host][slice]++;
    return line_page(line, entry);
  endfunction

  function automatic int walks_of(input int host, input page_t page);
    logic [27:0] key;
    key = line_key(4'(host), page_line(page));
    return walk_count.exists(key) ? int'(walk_count[key]) : 0;
  endfunction

  function automatic request send(input int host, input page_t page, input bit write, input int port);
    request item;
    int chosen;
    item = create_request(4'(host), page, write, stimulus);
    chosen = port;
    if (chosen < 0)
      chosen = port_queue[0].size() <= port_queue[1].size() ? 0 : 1;
    port_queue[chosen].push_back(item);
    return item;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit ports_idle();
    return port_queue[0].size() == 0 && port_queue[1].size() == 0 && !presenting[0] && !presenting[1];
  endfunction

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while (!(ports_idle() && outstanding == 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d requests still in flight after %0d cycles (%0d waiting at the ports, %0d walks pending)",
                     outstanding, limit, port_queue[0].size() + port_queue[1].size(), walks_pending));
      report_outstanding(8);
      end_run();
    end
  endtask

  task automatic wait_accepted(input int limit);
    int waited;
    waited = 0;
    while (!ports_idle() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("ports did not take %0d requests within %0d cycles", port_queue[0].size() +
                     port_queue[1].size(), limit));
      end_run();
    end
  endtask

  task automatic wait_taken(input request item, input int limit);
    int waited;
    waited = 0;
    while (!item.accepted && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!item.accepted) begin
      fail($sformatf("the ports did not take %s within %0d cycles", describe(item), limit));
      end_run();
    end
  endtask

  // Resets
  //
  // The link layer drops what it has not handed over when the core resets.
  function automatic void drop_port_requests();
    for (int port = 0; port < PORTS; port++) begin
      foreach (port_queue[port][index])
        by_tag.delete(request_key(port_queue[port][index].host, port_queue[port][index].tag));
      port_queue[port].delete();
      if (presenting[port])
        by_tag.delete(request_key(presented[port].host, presented[port].tag));
      presenting[port] = 1'b0;
    end
  endfunction

  // Reset edges land just after a falling edge, so the bench knows which
  // rising edge first sees them.
  task automatic assert_core_reset();
    @(negedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    drop_port_requests();
    for (int host = 0; host < HOSTS; host++)
      settle(host, 1'b0);
    reset_configuration();
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (core_resetting && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (core_resetting) begin
      fail("req0_ready and req1_ready did not both rise within 2000 cycles of the core reset");
      end_run();
    end
  endtask

  task automatic assert_ring_reset();
    @(negedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
  endtask

  task automatic release_ring_reset();
    @(negedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
  endtask

  task automatic start_run();
    repeat (8)
      @(negedge ring_clk);
    release_ring_reset();
    release_core_reset();
    wait_core_ready();
  endtask

  // Configuration
  function automatic logic [BASE_W-1:0] table_base(input int host, input int generation);
    return BASE_W'(host + 1) << 26 | BASE_W'(generation) << 24;
  endfunction

  // The order of the two writes alternates, so that a base write that also
  // reached the limit, or the other way round, is not hidden by the second.
  task automatic configure_host(input int host, input logic [BASE_W-1:0] base, input logic [LIMIT_W-1:0] limit);
    place_table(4'(host), base, limit);
    if ((host % 2 != 0) != base[24]) begin
      u_ring.write_register(FIELD_LIMIT, host, 40'(limit));
      u_ring.write_register(FIELD_BASE, host, 40'(base));
    end else begin
      u_ring.write_register(FIELD_BASE, host, 40'(base));
      u_ring.write_register(FIELD_LIMIT, host, 40'(limit));
    end
  endtask

  task automatic read_state(input int host, output logic [1:0] state);
    bit aborted;
    aborted = 1'b1;
    while (aborted)
      u_ring.read_status(host, state, aborted);
    note($sformatf("host %0d reads as %s", host, state_name(state)));
  endtask

  task automatic await_enabled(input int host);
    logic [1:0] state;
    int reads;
    reads = 0;
    do begin
      read_state(host, state);
      reads++;
      if (state == HOST_DRAINING)
        fail($sformatf("host %0d reads as draining while it is being enabled", host));
    end while (state != HOST_ENABLED && reads < 400);
    if (state != HOST_ENABLED) begin
      fail($sformatf("host %0d did not become enabled, it reads as %s", host, state_name(state)));
      end_run();
    end
    settle(host, 1'b1);
  endtask

  task automatic enable_hosts(input int first, input int count);
    for (int host = first; host < first + count; host++) begin
      begin_change(host, 1'b1);
      u_ring.write_register(FIELD_CONTROL, host, 40'd1);
    end
    for (int host = first; host < first + count; host++)
      await_enabled(host);
  endtask

  task automatic await_disabled(input int host, output int draining_reads);
    logic [1:0] state;
    int reads;
    reads = 0;
    draining_reads = 0;
    do begin
      read_state(host, state);
      reads++;
      if (state == HOST_DRAINING)
        draining_reads++;
      if (state == HOST_SWEEPING)
        fail($sformatf("host %0d reads as sweeping while it is being disabled", host));
    end while (state != HOST_DISABLED && reads < 400);
    if (state != HOST_DISABLED) begin
      fail($sformatf("host %0d did not become disabled, it reads as %s", host, state_name(state)));
      end_run();
    end
    check_host_drained(host);
    settle(host, 1'b0);
  endtask

  task automatic disable_host(input int host, output int draining_reads);
    begin_change(host, 1'b0);
    u_ring.write_register(FIELD_CONTROL, host, 40'd0);
    await_disabled(host, draining_reads);
  endtask

  task automatic bring_up(input int count);
    for (int host = 0; host < count; host++)
      configure_host(host, table_base(host, 0), TABLE_PAGES);
    enable_hosts(0, count);
  endtask

  // Faults planted in lines 480 and up, before anything is fetched
  logic [4:0] fault_patterns [12];
  page_t fault_pages [HOSTS][$];

  initial begin
    fault_patterns[0] = FAULT_PARITY;
    fault_patterns[1] = FAULT_INVALID;
    fault_patterns[2] = FAULT_OWNER;
    fault_patterns[3] = FAULT_NO_READ;
    fault_patterns[4] = FAULT_NO_WRITE;
    fault_patterns[5] = FAULT_PARITY | FAULT_INVALID;
    fault_patterns[6] = FAULT_INVALID | FAULT_OWNER;
    fault_patterns[7] = FAULT_OWNER | FAULT_NO_READ | FAULT_NO_WRITE;
    fault_patterns[8] = FAULT_NO_READ | FAULT_NO_WRITE;
    fault_patterns[9] = FAULT_PARITY | FAULT_OWNER | FAULT_NO_WRITE;
    fault_patterns[10] = FAULT_INVALID | FAULT_NO_READ;
    fault_patterns[11] = 5'd0;
  end

  function automatic void plant_faults(input int host);
    logic [LINE_W-1:0] line;
    for (int slice = 0; slice < SLICES; slice++) begin
      line = line_in_slice(host, slice, 480 + slice / 4);
      for (int entry = 0; entry < LINE_ENTRIES; entry++) begin
        force_entry(4'(host), line_page(line, entry), fault_patterns[(entry + slice) % 12]);
        fault_pages[host].push_back(line_page(line, entry));
      end
    end
    line = line_in_slice(host, host % SLICES, 490);
    force_walk_error(4'(host), line);
    fault_pages[host].push_back(line_page(line, 3));
    fault_pages[host].push_back(line_page(line, 12));
  endfunction

  // Random traffic
  page_t hot_pages [HOSTS][$];
  int unsigned traffic_hosts [$];
  int unsigned mix_hot;
  int unsigned mix_fresh;
  int unsigned mix_fault;
  int unsigned mix_beyond;
  int unsigned mix_huge;
  int unsigned mix_off;
  int unsigned conflict_percent;
  int off_host;
  int unsigned gap_percent;
  bit background_on;

  function automatic void build_hot_pages(input int host, input int count);
    hot_pages[host].delete();
    for (int number = 0; number < count; number++)
      hot_pages[host].push_back(line_page(line_in_slice(host, number % SLICES, number / SLICES), number * 7 + host));
  endfunction

  function automatic void set_mix(input int hot, input int fresh, input int fault, input int beyond, input int huge,
                                  input int off);
    mix_hot = hot;
    mix_fresh = fresh;
    mix_fault = fault;
    mix_beyond = beyond;
    mix_huge = huge;
    mix_off = off;
  endfunction

  // Eight lines of a host whose pages meet in the same two sets of each
  // bank, so that requests to them keep replacing ways and refetching lines
  function automatic page_t conflict_page(input int host, input int slice, input int tag, input int entry);
    page_t page;
    page = line_page(line_in_slice(host, slice, 40), entry);
    page[TABLE_PAGE_W-1:12] = 16'(tag + 1);
    return page;
  endfunction

  function automatic void random_request();
    int host;
    int pick;
    page_t page;
    bit write;

    host = traffic_hosts[stimulus.below(traffic_hosts.size())];
    pick = stimulus.below(mix_hot + mix_fresh + mix_fault + mix_beyond + mix_huge + mix_off);
    write = stimulus.chance(40);
    if (stimulus.chance(conflict_percent)) begin
      page = conflict_page(host, stimulus.below(SLICES), stimulus.below(8), stimulus.below(4));
    end else if (pick < mix_hot) begin
      page = hot_pages[host][stimulus.below(hot_pages[host].size())];
    end else if (pick < mix_hot + mix_fresh) begin
      page = fresh_page(host, stimulus.below(SLICES), stimulus.below(LINE_ENTRIES));
    end else if (pick < mix_hot + mix_fresh + mix_fault && fault_pages[host].size() != 0) begin
      page = fault_pages[host][stimulus.below(fault_pages[host].size())];
    end else if (pick < mix_hot + mix_fresh + mix_fault + mix_beyond) begin
      page = PAGE_W'(host_limit[host]) + PAGE_W'(stimulus.below(1 << 20));
      page[PAGE_W-1:TABLE_PAGE_W] = '0;
    end else if (pick < mix_hot + mix_fresh + mix_fault + mix_beyond + mix_huge) begin
      page = {8'(1 + stimulus.below(255)), 28'(stimulus.next())};
    end else begin
      host = off_host;
      page = {8'd0, 28'(stimulus.next())};
    end
    void'(send(host, page, write, -1));
  endfunction

  task automatic random_traffic(input int count);
    for (int index = 0; index < count; index++) begin
      while (port_queue[0].size() + port_queue[1].size() > 8)
        @(negedge clk);
      random_request();
      if (stimulus.chance(gap_percent))
        wait_cycles(1 + stimulus.below(3));
    end
  endtask

  bit background_running;

  task automatic background_traffic();
    while (background_on) begin
      while (port_queue[0].size() + port_queue[1].size() > 4)
        @(negedge clk);
      random_request();
      if (stimulus.chance(gap_percent))
        wait_cycles(1 + stimulus.below(4));
    end
    background_running = 1'b0;
  endtask

  task automatic start_background();
    background_on = 1'b1;
    background_running = 1'b1;
    fork
      background_traffic();
    join_none
  endtask

  task automatic stop_background();
    background_on = 1'b0;
    while (background_running)
      @(negedge clk);
  endtask

  // Run: workload
  //
  // The working set has four pages for every slice and channel, each in a
  // line of its own with at most two pages to a set, so that a single pass
  // installs every page in the SRAMs.
  page_t bucket_page [SLICES][CHANNELS][$];
  int bucket_host [SLICES][CHANNELS][$];

  task automatic run_workload();
    int set_use [logic [11:0]];
    int slice_pairs [4][2];
    int walks_before;
    int hit_latency;
    int singles;
    longint window_start;
    int translations_start;
    int translations_per_kcycle;
    int stream_start;
    request item;

    bring_up(4);

    for (int slice = 0; slice < SLICES; slice++)
      for (int number = 0; number < 64; number++)
        for (int host = 0; host < 4; host++) begin
          page_t page;
          logic [11:0] set_key;
          entry_t entry;
          int channel;
          page = line_page(line_in_slice(host, slice, number), (number * 5 + host) % LINE_ENTRIES);
          entry = table_entry(4'(host), page, table_version[host]);
          channel = channel_of(entry[DPAGE_W-1:0]);
          set_key = {3'(slice), bank_of(page), set_of(page)};
          if (bucket_page[slice][channel].size() >= 4 || (set_use.exists(set_key) && set_use[set_key] >= 2))
            continue;
          bucket_page[slice][channel].push_back(page);
          bucket_host[slice][channel].push_back(host);
          set_use[set_key] = set_use.exists(set_key) ? set_use[set_key] + 1 : 1;
        end
    for (int slice = 0; slice < SLICES; slice++)
      for (int channel = 0; channel < CHANNELS; channel++)
        if (bucket_page[slice][channel].size() != 4) begin
          fail($sformatf("workload: found %0d pages for slice %0d channel %0d", bucket_page[slice][channel].size(),
                         slice, channel));
          end_run();
        end

    // Warm-up, then a second pass that must not walk
    for (int pass = 0; pass < 2; pass++) begin
      walks_before = walks_total;
      for (int slice = 0; slice < SLICES; slice++)
        for (int channel = 0; channel < CHANNELS; channel++)
          for (int index = 0; index < 4; index++)
            void'(send(bucket_host[slice][channel][index], bucket_page[slice][channel][index], index[0], -1));
      wait_quiet(20000);
      if (pass == 1 && walks_total != walks_before)
        fail($sformatf("workload: %0d warm pages walked again", walks_total - walks_before));
    end

    // Hit latency, one request at a time on an idle unit
    hit_latency = 0;
    singles = 0;
    for (int slice = 0; slice < SLICES; slice++)
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int port = 0; port < PORTS; port++) begin
          item = send(bucket_host[slice][channel][port], bucket_page[slice][channel][port], 1'b0, port);
          wait_quiet(200);
          if (!item.left) begin
            fail("workload: a single hit did not leave");
            continue;
          end
          singles++;
          if (int'(item.valid_cycle - item.accept_cycle) > hit_latency)
            hit_latency = int'(item.valid_cycle - item.accept_cycle);
        end

    // Pass-through latency
    marker = {1'b1, {(PT_W/32){32'h5ca1ab1e}}};
    marker_request = 1'b1;
    wait_cycles(10);

    // Both ports every cycle: the two requests of a cycle go to slices of
    // different columns and to different channels
    slice_pairs = '{'{0, 3}, '{2, 5}, '{4, 7}, '{6, 1}};
    stream_start = accepted_count;
    for (int step = 0; step < 6000; step++) begin
      int slot;
      int slice;
      int channel;
      int index;
      slot = step / 2;
      slice = slice_pairs[slot % 4][step % 2];
      channel = (2 * slot + step % 2 + slot / 4) % CHANNELS;
      index = (slot / 16) % 4;
      void'(send(bucket_host[slice][channel][index], bucket_page[slice][channel][index], 1'(step / 7), step % 2));
    end
    while (accepted_count < stream_start + 1000)
      @(negedge clk);
    window_start = cycle;
    translations_start = translated_count;
    wait_cycles(2000);
    translations_per_kcycle = int'(longint'(translated_count - translations_start) * 1000 / (cycle - window_start));
    wait_quiet(20000);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel_count[channel] < translated_count / 5)
        fail($sformatf("workload: channel %0d carried %0d of %0d translations", channel, channel_count[channel],
                       translated_count));

    $display("FIGURE hit_translations_per_kcycle %0d", translations_per_kcycle);
    $display("FIGURE hit_latency_cycles %0d", hit_latency);
    $display("FIGURE passthrough_latency_cycles %0d", marker_latency);
    if (singles == 0 || hit_latency > HIT_LATENCY_LIMIT)
      fail($sformatf("hit latency is %0d cycles, the specification allows %0d", hit_latency, HIT_LATENCY_LIMIT));
    if (marker_latency != PASSTHROUGH_LATENCY)
      fail($sformatf("pass-through latency is %0d cycles, expected %0d", marker_latency, PASSTHROUGH_LATENCY));
  endtask

  // The line of every miss entry in the line buffer
  //
  // Each slice misses eight lines of host 1 at once, one for each miss
  // entry, answered 40 cycles apart. Twenty cycles after each answer the
  // entry has been freed, and the line is one of the last two to arrive, so
  // another page of it must hit the line buffer without a walk.
  task automatic line_buffer_entries();
    page_t lines [SLICES][MISS_ENTRIES];
    logic [27:0] key;
    bit probed [SLICES][MISS_ENTRIES];
    int waiting;
    int waited;

    for (int index = 0; index < MISS_ENTRIES; index++)
      for (int slice = 0; slice < SLICES; slice++) begin
        lines[slice][index] = fresh_page(1, slice, 2);
        walk_latency_override[line_key(4'd1, page_line(lines[slice][index]))] = 60 + 40 * index;
        probed[slice][index] = 1'b0;
        void'(send(1, lines[slice][index], 1'b0, -1));
      end
    waiting = SLICES * MISS_ENTRIES;
    waited = 0;
    while (waiting > 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
      for (int index = 0; index < MISS_ENTRIES; index++)
        for (int slice = 0; slice < SLICES; slice++) begin
          key = line_key(4'd1, page_line(lines[slice][index]));
          if (!probed[slice][index] && answered_cycle.exists(key) && cycle >= answered_cycle[key] + 20) begin
            void'(send(1, lines[slice][index] + 1, 1'(index), -1));
            probed[slice][index] = 1'b1;
            waiting--;
          end
        end
    end
    if (waiting > 0)
      fail($sformatf("misses: %0d of the lines missed eight to a slice were not answered", waiting));
    wait_quiet(1000);
    for (int index = 0; index < MISS_ENTRIES; index++)
      for (int slice = 0; slice < SLICES; slice++)
        if (walks_of(1, lines[slice][index]) != 1)
          fail($sformatf("misses: line 0x%0h of host 1, miss %0d of eight in slice %0d, walked %0d times",
                         page_line(lines[slice][index]), index + 1, slice, walks_of(1, lines[slice][index])));
  endtask

  // Fill into the line-buffer slot that a lookup matches
  //
  // Lines A, B and C of host 0 are fetched into slice 0 in turn, so that C
  // lands in A's slot while A is unpinned and the older. A request R for
  // another page of A, which is in the line buffer only, is sent at every
  // offset in the window below around the cycle at which the DRAM model
  // presents C. Up to the edge at which C is written, R matches A in L0 and
  // must leave with A's entry. From the next edge on it misses and walks A
  // again. Each sweep must see both outcomes, so it covers the edge itself,
  // which has fallen at offset -1 in our runs.
  // A trial always makes four fills (R's walk of A or a spare line), so A
  // takes one slot in every trial of a sweep, and the second sweep, one fill
  // later, takes the other slot.
  localparam int FILL_SWEEP_FIRST = -8;
  localparam int FILL_SWEEP_LAST = 6;
  localparam int FILL_SWEEP_LATENCY = 24;

  task automatic fill_edge_sweep();
    page_t line_a;
    page_t line_c;
    logic [27:0] key;
    int walks_before;
    longint presented;
    bit seen_buffer;
    bit seen_walk;

    dram_latency_min = 20;
    dram_latency_max = 20;
    for (int pass = 0; pass < 2; pass++) begin
      seen_buffer = 1'b0;
      seen_walk = 1'b0;
      if (pass == 1) begin
        void'(send(0, fresh_page(0, 0, 0), 1'b0, 0));
        wait_quiet(500);
      end

      for (int offset = FILL_SWEEP_FIRST; offset <= FILL_SWEEP_LAST; offset++) begin
        line_a = fresh_page(0, 0, 3);
        void'(send(0, line_a, 1'b0, 0));
        wait_quiet(500);
        void'(send(0, fresh_page(0, 0, 6), 1'b0, 0));
        wait_quiet(500);

        line_c = fresh_page(0, 0, 9);
        key = line_key(4'd0, page_line(line_c));
        walk_latency_override[key] = FILL_SWEEP_LATENCY;
        walks_before = walks_of(0, line_a);
        void'(send(0, line_c, 1'b0, 0));
        while (!issued_cycle.exists(key))
          @(negedge clk);
        presented = issued_cycle[key] + FILL_SWEEP_LATENCY;
        while (cycle < presented + offset)
          @(negedge clk);
        void'(send(0, line_a + 8, 1'(offset), 1));
        wait_quiet(500);

        if (walks_of(0, line_a) == walks_before) begin
          seen_buffer = 1'b1;
          void'(send(0, fresh_page(0, 0, 12), 1'b0, 0));
          wait_quiet(500);
        end else begin
          seen_walk = 1'b1;
        end
        note($sformatf("fill sweep %0d, offset %0d: %s", pass, offset,
                       walks_of(0, line_a) == walks_before ? "line-buffer hit" : "walked again"));
      end

      if (!seen_buffer || !seen_walk)
        fail($sformatf("misses: fill sweep %0d saw %s only, so it missed the edge at which the fill lands", pass,
                       seen_buffer ? "line-buffer hits" : "walks"));
    end
  endtask

  // Replay order across the ordering buffer
  //
  // Slice 0 parks three requests for page Z, one for page Y, fourteen more
  // for Z and a last one for Y. A single park just before leaves entry 0 or
  // 1 as the next free one, and either way the nineteen requests take
  // ordering-buffer entries 0 to 18 with Y in entries 3 and 18. Y's line
  // returns first, so its two requests are the only ready replays and must
  // leave one at a time, entry 3 first.
  task automatic replay_age_order();
    page_t slow;
    page_t fast;

    dram_latency_min = 20;
    dram_latency_max = 20;
    void'(send(0, fresh_page(0, 0, 1), 1'b0, 0));
    wait_quiet(500);
    slow = fresh_page(0, 0, 4);
    fast = fresh_page(0, 0, 8);
    walk_latency_override[line_key(4'd0, page_line(slow))] = 400;
    walk_latency_override[line_key(4'd0, page_line(fast))] = 150;
    for (int index = 0; index < 19; index++)
      void'(send(0, index == 3 || index == 18 ? fast : slow, 1'(index % 2), 0));
    wait_quiet(2000);
  endtask

  // Run: misses and hit under miss
  task automatic run_misses();
    page_t page;
    page_t other;
    request first;
    request hit;
    request miss;
    page_t neighbour;
    page_t buffered [SLICES][6];
    int hit_latency;
    int walks_before;
    logic [27:0] key;

    bring_up(2);
    dram_latency_min = 60;
    dram_latency_max = 60;

    // Back-to-back misses to one page: same cycle on both ports, then the
    // next cycle, and writes among them
    for (int slice = 0; slice < SLICES; slice++) begin
      page = fresh_page(0, slice, slice);
      void'(send(0, page, 1'b0, 0));
      void'(send(0, page, 1'b1, 1));
      void'(send(0, page, 1'b0, 0));
      void'(send(0, page, 1'b1, 0));
      wait_quiet(1000);
      if (walks_of(0, page) != 1)
        fail($sformatf("misses: %0d walks for four back-to-back misses to page 0x%0h", walks_of(0, page), page));
    end

    // Back-to-back misses to one line, several pages, interleaved
    for (int slice = 0; slice < SLICES; slice++) begin
      page = fresh_page(1, slice, 2);
      for (int index = 0; index < 6; index++)
        void'(send(1, page + PAGE_W'(index % 3), 1'(index / 3), index % 2));
      void'(send(1, page + 1, 1'b0, 0));
      wait_quiet(1000);
      if (walks_of(1, page) != 1)
        fail($sformatf("misses: %0d walks for back-to-back misses to the line of page 0x%0h", walks_of(1, page), page));
    end

    // A request at every offset around the last replay of an entry, in every
    // slice at once. The replays follow the line's arrival, so a sweep of the
    // delay after each slice's answer puts one request right behind the last
    // replay.
    for (int trial = 0; trial < 48; trial++) begin
      page_t pages [SLICES];
      logic [27:0] keys [SLICES];
      bit sent [SLICES];
      int waiting;

      for (int slice = 0; slice < SLICES; slice++) begin
        pages[slice] = fresh_page(0, slice, 5);
        keys[slice] = line_key(4'd0, page_line(pages[slice]));
        sent[slice] = 1'b0;
        void'(send(0, pages[slice], 1'b0, 0));
        void'(send(0, pages[slice], 1'b1, 1));
        void'(send(0, pages[slice], 1'b0, 0));
      end
      waiting = SLICES;
      while (waiting > 0) begin
        @(negedge clk);
        for (int slice = 0; slice < SLICES; slice++)
          if (!sent[slice] && answered_cycle.exists(keys[slice]) &&
              cycle >= answered_cycle[keys[slice]] + longint'(trial / 2)) begin
            void'(send(0, trial % 2 == 0 ? pages[slice] : pages[slice] + 1, 1'b0, (trial / 2 + slice) % 2));
            sent[slice] = 1'b1;
            waiting--;
          end
      end
      wait_quiet(1000);
    end

    line_buffer_entries();
    fill_edge_sweep();
    replay_age_order();

    // Six misses in each slice, answered in order of allocation; the last two
    // lines to arrive are in the line buffer, so their other pages must not
    // walk again
    for (int slice = 0; slice < SLICES; slice++)
      for (int index = 0; index < 6; index++) begin
        page = fresh_page(1, slice, index);
        buffered[slice][index] = page;
        walk_latency_override[line_key(4'd1, page_line(page))] = 60 + 20 * index;
        void'(send(1, page, 1'b0, -1));
      end
    wait_quiet(2000);
    walks_before = walks_total;
    for (int slice = 0; slice < SLICES; slice++)
      for (int index = 4; index < 6; index++)
        for (int entry = 1; entry < 4; entry++)
          void'(send(1, buffered[slice][index] + PAGE_W'(entry), 1'(entry), -1));
    wait_quiet(2000);
    if (walks_total != walks_before)
      fail($sformatf("misses: %0d walks for pages of the two lines last fetched into each slice",
                     walks_total - walks_before));

    // Hit under miss: page A of a line is in the SRAM, the line has left the
    // line buffer, and page B of that line misses with a slow walk
    dram_latency_min = 20;
    dram_latency_max = 20;
    page = fresh_page(0, 3, 1);
    void'(send(0, page, 1'b0, 0));
    wait_quiet(500);
    neighbour = fresh_page(0, 3, 4);
    void'(send(0, fresh_page(0, 3, 4), 1'b0, 0));
    void'(send(0, neighbour, 1'b0, 0));
    wait_quiet(500);
    first = send(0, page, 1'b0, 0);
    wait_quiet(500);
    hit_latency = int'(first.valid_cycle - first.accept_cycle);
    if (walks_of(0, page) != 1)
      fail("misses: a page installed by its walk missed again");

    // Two hits for one slice in one cycle: neither waits at the ports, and
    // port 1's request follows port 0's by one cycle
    first = send(0, neighbour, 1'b0, 0);
    hit = send(0, page, 1'b0, 1);
    wait_quiet(500);
    if (first.accept_cycle != hit.accept_cycle)
      fail("misses: two requests for one slice in one cycle were not taken together");
    if (first.valid_cycle - first.accept_cycle > longint'(hit_latency) ||
        hit.valid_cycle - hit.accept_cycle > longint'(hit_latency + 1))
      fail($sformatf("misses: two hits for one slice in one cycle took %0d and %0d cycles, a lone hit %0d",
                     first.valid_cycle - first.accept_cycle, hit.valid_cycle - hit.accept_cycle, hit_latency));

    other = page + 2;
    walks_before = walks_of(0, other);
    walk_latency_override[line_key(4'd0, page_line(other))] = 300;
    miss = send(0, other, 1'b0, 0);
    hit = send(0, page, 1'b1, 1);
    while (!hit.left && !miss.left)
      @(negedge clk);
    if (miss.left || !hit.left)
      fail("misses: a hit to another page of a line in flight did not leave ahead of the miss");
    else if (hit.valid_cycle - hit.accept_cycle > longint'(hit_latency + 1))
      fail($sformatf("misses: a hit under a miss to its line took %0d cycles, a lone hit %0d",
                     hit.valid_cycle - hit.accept_cycle, hit_latency));
    wait_quiet(1000);
    if (walks_of(0, other) != walks_before + 1)
      fail($sformatf("misses: the miss under test walked %0d times", walks_of(0, other) - walks_before));

    // Full ordering buffer: one page of one slice, a slow walk
    dram_latency_min = 400;
    dram_latency_max = 400;
    page = fresh_page(1, 6, 9);
    for (int index = 0; index < 48; index++)
      void'(send(1, page, 1'(index % 3 == 0), index % 2));
    for (int index = 0; index < 8; index++)
      void'(send(0, fresh_page(0, index, 0), 1'b0, index % 2));
    wait_quiet(4000);
    if (walks_of(1, page) != 1)
      fail("misses: a full ordering buffer walked its page more than once");

    // Full miss table: twelve lines of one slice, two pages each
    for (int index = 0; index < 12; index++) begin
      page = fresh_page(0, 2, index);
      void'(send(0, page, 1'b0, -1));
      void'(send(0, page + 1, 1'b1, -1));
    end
    wait_quiet(6000);

    // Many misses over every slice with slow answers
    dram_latency_min = 100;
    dram_latency_max = 300;
    build_hot_pages(0, 32);
    build_hot_pages(1, 32);
    traffic_hosts = '{0, 1};
    set_mix(30, 70, 0, 0, 0, 0);
    conflict_percent = 30;
    gap_percent = 0;
    random_traffic(600);
    wait_quiet(10000);
  endtask

  // Run: every status
  task automatic run_errors();
    page_t page;
    logic [LINE_W-1:0] line;
    logic [LINE_W-1:0] error_line;
    int cut_first;
    int cut_second;

    // Hosts 1 and 2 have limits that cut a line
    configure_host(0, table_base(0, 0), TABLE_PAGES);
    configure_host(1, table_base(1, 0), 29'(16 * 200 + 7));
    configure_host(2, table_base(2, 0), 29'(16 * 300 + 9));
    line = line_in_slice(0, 5, 100);
    for (int entry = 0; entry < 12; entry++)
      force_entry(4'd0, line_page(line, entry), fault_patterns[entry]);
    for (int entry = 0; entry < 12; entry++)
      force_entry(4'd0, line_page(line_in_slice(0, entry % SLICES, 101 + entry), entry), fault_patterns[entry]);
    error_line = line_in_slice(0, 6, 120);
    force_walk_error(4'd0, error_line);
    enable_hosts(0, 3);

    // DISABLED, before and with every other check
    for (int index = 0; index < 6; index++) begin
      void'(send(DISABLED_HOST, fresh_page(DISABLED_HOST, index, index), 1'(index), index % 2));
      void'(send(3, {8'h80, 28'(index)}, 1'b0, (index + 1) % 2));
    end
    wait_quiet(500);

    // TABLE from the ingress, mixed with good requests on both ports
    for (int index = 0; index < 8; index++) begin
      void'(send(0, {8'(1 << (index % 8)), 28'(index * 4099)}, 1'(index), 0));
      void'(send(0, fresh_page(0, index, index), 1'b0, 1));
      void'(send(DISABLED_HOST, fresh_page(DISABLED_HOST, index, 0), 1'b0, 1));
    end
    wait_quiet(1000);

    // TABLE beyond the limit, and from walk_rsp_err twice
    for (int index = 0; index < 4; index++) begin
      void'(send(1, line_page(24'(201 + index * 37), index), 1'(index), index % 2));
      void'(send(2, line_page(24'(301 + index * 1000), index), 1'(index), index % 2));
      void'(send(0, {8'd0, 28'(TABLE_PAGES) + 28'(index * 16)}, 1'b0, 0));
    end
    void'(send(0, line_page(error_line, 1), 1'b0, 0));
    void'(send(0, line_page(error_line, 2), 1'b1, 1));
    void'(send(0, line_page(error_line, 1), 1'b1, 0));
    wait_quiet(1000);
    void'(send(0, line_page(error_line, 1), 1'b0, 0));
    wait_quiet(1000);
    if (walks_of(0, line_page(error_line, 0)) < 2)
      fail("errors: a line answered with walk_rsp_err was used again without a walk");

    // Entry checks through the miss path, the line buffer and the SRAM
    for (int pass = 0; pass < 2; pass++) begin
      for (int entry = 0; entry < 12; entry++) begin
        void'(send(0, line_page(line, entry), 1'b0, 0));
        void'(send(0, line_page(line, entry), 1'b1, 1));
      end
      wait_quiet(1000);
    end
    for (int entry = 0; entry < 12; entry++) begin
      page = line_page(line_in_slice(0, entry % SLICES, 101 + entry), entry);
      void'(send(0, page, 1'b0, 0));
      void'(send(0, page, 1'b1, 1));
    end
    wait_quiet(1000);
    for (int index = 0; index < 16; index++)
      void'(send(0, fresh_page(0, index % SLICES, 0), 1'b0, index % 2));
    wait_quiet(1000);
    for (int entry = 0; entry < 12; entry++) begin
      page = line_page(line_in_slice(0, entry % SLICES, 101 + entry), entry);
      void'(send(0, page, 1'b1, 1));
      void'(send(0, page, 1'b0, 0));
    end
    wait_quiet(1000);

    // A limit inside a line, both orders: host 1 asks below the limit first,
    // host 2 above it first
    cut_first = 16 * 200 + 3;
    cut_second = 16 * 200 + 10;
    void'(send(1, PAGE_W'(cut_first), 1'b0, 0));
    void'(send(1, PAGE_W'(cut_second), 1'b0, 0));
    void'(send(1, PAGE_W'(16 * 200 + 6), 1'b1, 1));
    void'(send(1, PAGE_W'(16 * 200 + 7), 1'b1, 1));
    wait_quiet(1000);
    void'(send(2, PAGE_W'(16 * 300 + 12), 1'b1, 0));
    void'(send(2, PAGE_W'(16 * 300 + 2), 1'b1, 0));
    void'(send(2, PAGE_W'(16 * 300 + 9), 1'b0, 1));
    void'(send(2, PAGE_W'(16 * 300 + 8), 1'b0, 1));
    wait_quiet(1000);
    void'(send(1, PAGE_W'(cut_second), 1'b1, 0));
    void'(send(1, PAGE_W'(cut_first), 1'b1, 1));
    void'(send(2, PAGE_W'(16 * 300 + 15), 1'b0, 0));
    void'(send(2, PAGE_W'(16 * 300 + 0), 1'b0, 1));
    wait_quiet(1000);
    if (walks_of(1, PAGE_W'(cut_first)) == 0 || walks_of(2, PAGE_W'(16 * 300)) == 0)
      fail("errors: a line that the limit cuts was never read");

    for (int status = int'(STATUS_DISABLED); status <= int'(STATUS_PARITY); status++)
      if (status_count[status] == 0)
        fail($sformatf("errors: no completion with status %s was seen", status_name(3'(status))));
  endtask

  // Run: configuration changes under traffic
  task automatic run_config();
    page_t page;
    page_t slow_page;
    request held;
    int draining_reads;
    logic [1:0] state;
    longint last_accept;
    int accepted_before;
    bit stalled;
    request probes [$];
    longint probe_deadline;

    bring_up(6);
    for (int host = 0; host < 6; host++)
      build_hot_pages(host, 24);
    for (int host = 0; host < 4; host++)
      plant_faults(host);
    dram_latency_min = 10;
    dram_latency_max = 60;
    traffic_hosts = '{0, 1, 2, 3};
    set_mix(70, 15, 5, 3, 2, 5);
    gap_percent = 30;
    start_background();

    // Host 5: base and limit writes while enabled are dropped
    u_ring.write_register(FIELD_BASE, 5, 40'(table_base(5, 3)));
    u_ring.write_register(FIELD_LIMIT, 5, 40'd16);
    for (int index = 0; index < 16; index++)
      void'(send(5, fresh_page(5, index % SLICES, index), 1'(index), -1));

    // Host 4: fill one slice's ordering buffer behind a slow walk, so that
    // later requests wait before the slice, then disable the host
    stop_background();
    wait_accepted(2000);
    slow_page = fresh_page(4, 1, 7);
    walk_latency_override[line_key(4'd4, page_line(slow_page))] = 1500;
    for (int index = 0; index < 48; index++)
      void'(send(4, slow_page, 1'(index % 2), index % 2));
    for (int index = 0; index < 4; index++)
      held = send(4, fresh_page(4, 1, index), 1'b0, index % 2);
    stalled = 1'b0;
    accepted_before = accepted_count;
    last_accept = cycle;
    while (!ports_idle() && cycle - last_accept < 40) begin
      @(negedge clk);
      if (accepted_count != accepted_before) begin
        accepted_before = accepted_count;
        last_accept = cycle;
      end
    end
    stalled = !ports_idle();
    if (!stalled)
      fail("config: 52 requests behind one slow walk never stalled the request ports");

    begin_change(4, 1'b0);
    u_ring.write_register(FIELD_CONTROL, 4, 40'd0);
    start_background();
    for (int reads = 0; reads < 20; reads++) begin
      read_state(4, state);
      if (state != HOST_ENABLED)
        break;
    end
    if (state != HOST_DRAINING)
      fail($sformatf("config: host 4 reads as %s with a walk outstanding, expected draining", state_name(state)));

    // Base, limit and enable writes while draining are dropped
    u_ring.write_register(FIELD_BASE, 4, 40'(table_base(4, 2)));
    u_ring.write_register(FIELD_LIMIT, 4, 40'd32);
    u_ring.write_register(FIELD_CONTROL, 4, 40'd1);
    read_state(4, state);
    if (state != state_after_control(HOST_DRAINING, 1'b1) || register_write_applies(state))
      fail($sformatf("config: host 4 reads as %s after the writes during draining, expected draining",
                     state_name(state)));
    await_disabled(4, draining_reads);
    if (answered_cycle.exists(line_key(4'd4, page_line(slow_page))) == 0)
      fail("config: host 4 became disabled before its slow walk was answered");
    for (int index = 0; index < 8; index++)
      void'(send(4, hot_pages[4][index], 1'b0, -1));

    // Re-enable host 4 with a sweep while the others run. Base and disable
    // writes during the sweep are dropped, and requests are refused. The
    // sweep holds the slices' SRAM ports, so the ports are cleared first and
    // the probes can reach the ingress.
    stop_background();
    wait_accepted(4000);
    begin_change(4, 1'b1);
    u_ring.write_register(FIELD_CONTROL, 4, 40'd1);
    for (int reads = 0; reads < 20; reads++) begin
      read_state(4, state);
      if (state != HOST_DISABLED)
        break;
    end
    if (state != HOST_SWEEPING)
      fail($sformatf("config: host 4 reads as %s after enabling, expected sweeping", state_name(state)));
    for (int index = 0; index < 4; index++)
      probes.push_back(send(4, hot_pages[4][index + 4], 1'b1, -1));
    u_ring.write_register(FIELD_BASE, 4, 40'(table_base(4, 3)));
    u_ring.write_register(FIELD_CONTROL, 4, 40'd0);
    probe_deadline = cycle;
    read_state(4, state);
    if (state != state_after_control(HOST_SWEEPING, 1'b0) || register_write_applies(state))
      fail($sformatf("config: host 4 reads as %s after base and disable writes during its sweep, expected sweeping",
                     state_name(state)));
    check_probes(probes, probe_deadline);
    start_background();
    await_enabled(4);

    // An enable of an enabled host and a disable of a disabled one are
    // dropped: host 0 stays enabled without a sweep, host 7 stays disabled
    u_ring.write_register(FIELD_CONTROL, 0, 40'd1);
    u_ring.write_register(FIELD_CONTROL, 7, 40'd0);
    read_state(0, state);
    if (state != state_after_control(HOST_ENABLED, 1'b1))
      fail($sformatf("config: host 0 reads as %s after a second enable", state_name(state)));
    read_state(7, state);
    if (state != state_after_control(HOST_DISABLED, 1'b0))
      fail($sformatf("config: host 7 reads as %s after a disable", state_name(state)));
    for (int index = 0; index < 24; index++)
      void'(send(4, hot_pages[4][index], 1'(index), -1));
    void'(send(4, slow_page, 1'b0, -1));
    traffic_hosts = '{0, 1, 2, 3, 4, 5};

    // Host 5: reconfiguration with a slow walk outstanding. The old line
    // arrives while the host drains, and nothing of the old table may be
    // used once it is enabled again.
    for (int index = 0; index < 24; index++)
      held = send(5, hot_pages[5][index], 1'b0, -1);
    wait_taken(held, 2000);
    wait_cycles(200);
    slow_page = fresh_page(5, 6, 3);
    walk_latency_override[line_key(4'd5, page_line(slow_page))] = 600;
    void'(send(5, slow_page, 1'b0, 0));
    held = send(5, slow_page + 1, 1'b0, 1);
    wait_taken(held, 400);
    wait_cycles(40);
    stop_background();
    wait_accepted(4000);
    begin_change(5, 1'b0);
    u_ring.write_register(FIELD_CONTROL, 5, 40'd0);
    for (int reads = 0; reads < 20; reads++) begin
      read_state(5, state);
      if (state != HOST_ENABLED)
        break;
    end
    if (state != HOST_DRAINING)
      fail($sformatf("config: host 5 reads as %s with a walk outstanding, expected draining", state_name(state)));
    probes.delete();
    for (int index = 0; index < 4; index++)
      probes.push_back(send(5, hot_pages[5][index], 1'(index), -1));
    wait_cycles(20);
    probe_deadline = cycle;
    read_state(5, state);
    if (state != HOST_DRAINING)
      fail($sformatf("config: host 5 reads as %s right after the draining probes", state_name(state)));
    check_probes(probes, probe_deadline);
    start_background();
    await_disabled(5, draining_reads);
    place_table(4'd5, table_base(5, 1), TABLE_PAGES - 29'd5);
    u_ring.write_register(FIELD_BASE, 5, 40'(table_base(5, 1)));
    u_ring.write_register(FIELD_LIMIT, 5, 40'(TABLE_PAGES - 29'd5));
    enable_hosts(5, 1);
    for (int entry = 0; entry < LINE_ENTRIES; entry++)
      void'(send(5, line_page(page_line(slow_page), entry), 1'(entry), -1));
    for (int index = 0; index < 24; index++)
      void'(send(5, hot_pages[5][index], 1'(index), -1));

    // Every host disabled at once under traffic
    for (int host = 0; host < 6; host++) begin
      begin_change(host, 1'b0);
      u_ring.write_register(FIELD_CONTROL, host, 40'd0);
    end
    for (int host = 0; host < 6; host++)
      await_disabled(host, draining_reads);
    stop_background();
    wait_quiet(8000);

    back_to_back_enables(3, 2);
    if (window_passed == 0 || window_refused == 0)
      fail($sformatf("config: %0d requests passed and %0d were refused during host changes", window_passed,
                     window_refused));

    disable_at_sweep_end(8);
  endtask

  // One request of stream_host on port 0 in every cycle, over its hot pages
  bit stream_on;
  bit stream_running;
  int stream_host;
  request stream_items [$];

  task automatic stream_traffic();
    int index;
    index = 0;
    while (stream_on) begin
      if (port_queue[0].size() < 2) begin
        stream_items.push_back(send(stream_host, hot_pages[stream_host][index % hot_pages[stream_host].size()],
                                    1'(index / 3), 0));
        index++;
      end
      @(negedge clk);
    end
    stream_running = 1'b0;
  endtask

  // A disable write judged while its host sweeps
  //
  // The host is enabled while its requests stream in, and the first one that
  // passes marks the end of its sweep. A first enable times the sweep. In each
  // trial after it a disable write follows the enable, queued so that its last
  // byte is taken a given number of ring_clk cycles before the sweep ends. The
  // host still refuses requests after the write's deadline, so the write was
  // judged while the host was sweeping and must be dropped, and the host must
  // stay enabled.
  task automatic disable_at_sweep_end(input int host);
    int ring_cycles;
    longint sweep_cycles;
    longint enable_mark;
    longint disable_mark;
    longint enable_edge;
    longint disable_edge;
    longint last_refused;
    longint first_passed;
    longint seen_passed;
    int gap;
    int draining_reads;
    logic [1:0] state;

    ring_cycles = int'(RING_PERIOD_NS / period_ns);
    configure_host(host, table_base(host, 0), TABLE_PAGES);
    build_hot_pages(host, 16);
    sweep_cycles = 0;

    for (int lead = 0; lead <= 6; lead = lead == 0 ? 3 : lead + 1) begin
      begin_change(host, 1'b1);
      enable_mark = u_ring.queue_write(FIELD_CONTROL, host, 40'd1);
      u_ring.watch_taken(enable_mark);
      disable_mark = 0;
      if (lead > 0) begin
        gap = int'(sweep_cycles / ring_cycles) - lead;
        for (int index = 0; index < gap - u_ring.WRITE_GAP - FRAME_BYTES; index++)
          u_ring.push_byte(1'b1, 8'h00, -1);
        disable_mark = u_ring.queue_write(FIELD_CONTROL, host, 40'd0);
        u_ring.watch_taken(disable_mark);
      end

      stream_host = host;
      stream_items.delete();
      stream_on = 1'b1;
      stream_running = 1'b1;
      fork
        stream_traffic();
      join_none
      u_ring.wait_taken(enable_mark, enable_edge);
      if (lead > 0)
        u_ring.wait_taken(disable_mark, disable_edge);

      // Stream until a request has passed, and a little longer
      seen_passed = -1;
      while (seen_passed < 0 || cycle < seen_passed + 16) begin
        @(negedge clk);
        if (seen_passed < 0)
          foreach (stream_items[index])
            if (stream_items[index].left && !stream_items[index].may_refuse)
              seen_passed = cycle;
        if (cycle > enable_edge + 4000) begin
          fail($sformatf("config: no request of host %0d passed within 4000 cycles of its enable", host));
          end_run();
        end
      end
      stream_on = 1'b0;
      while (stream_running)
        @(negedge clk);
      wait_quiet(2000);

      first_passed = -1;
      foreach (stream_items[index])
        if (stream_items[index].accepted && !stream_items[index].may_refuse &&
            (first_passed < 0 || stream_items[index].accept_cycle < first_passed))
          first_passed = stream_items[index].accept_cycle;
      last_refused = -1;
      foreach (stream_items[index])
        if (stream_items[index].accepted && !stream_items[index].may_pass &&
            stream_items[index].accept_cycle < first_passed && stream_items[index].accept_cycle > last_refused)
          last_refused = stream_items[index].accept_cycle;
      note($sformatf("sweep of host %0d: enable taken in cycle %0d, disable in cycle %0d, last refusal %0d, first pass %0d",
                     host, enable_edge, lead > 0 ? disable_edge : -1, last_refused, first_passed));

      if (lead == 0) begin
        sweep_cycles = first_passed - enable_edge;
      end else begin
        read_state(host, state);
        repeat (2 * u_ring.WRITE_GAP)
          @(negedge ring_clk);
        if (state == HOST_ENABLED)
          read_state(host, state);
        if (last_refused <= disable_edge + 2 * ring_cycles)
          fail($sformatf("config: host %0d was last refused while sweeping %0d cycles after its disable write was taken, not after the write's deadline",
                         host, last_refused - disable_edge));
        else if (state != HOST_ENABLED)
          fail($sformatf("config: host %0d reads as %s after a disable write taken %0d cycles before its sweep ended, which must be dropped",
                         host, state_name(state), first_passed - disable_edge));
      end
      settle(host, 1'b1);
      disable_host(host, draining_reads);
    end
  endtask

  // Two hosts enabled back to back with new tables
  //
  // Both hosts first fetch a line into every slice, so that each slice holds
  // a line of each in its line buffer and their first pages in the SRAMs.
  // Both are disabled and given new tables, then enabled with the usual gap
  // between the writes. The second sweep may start only when the first has
  // ended, both hosts must end enabled, and every old line is read again and
  // must translate from the new table.
  task automatic back_to_back_enables(input int first, input int second);
    int hosts [2];
    page_t lines [2][SLICES];
    logic [1:0] state;
    longint last_sweeping;
    int draining_reads;
    int reads;
    request probes [$];

    hosts = '{first, second};
    foreach (hosts[index])
      configure_host(hosts[index], table_base(hosts[index], 1), TABLE_PAGES);
    enable_hosts(first, 1);
    enable_hosts(second, 1);
    for (int slice = 0; slice < SLICES; slice++)
      foreach (hosts[index]) begin
        lines[index][slice] = fresh_page(hosts[index], slice, 5);
        void'(send(hosts[index], lines[index][slice], 1'b0, -1));
      end
    wait_quiet(2000);
    foreach (hosts[index])
      disable_host(hosts[index], draining_reads);
    foreach (hosts[index])
      configure_host(hosts[index], table_base(hosts[index], 2), TABLE_PAGES);

    foreach (hosts[index]) begin
      begin_change(hosts[index], 1'b1);
      u_ring.write_register(FIELD_CONTROL, hosts[index], 40'd1);
    end
    foreach (hosts[index])
      probes.push_back(send(hosts[index], lines[index][0], 1'b1, index));

    last_sweeping = cycle;
    reads = 0;
    do begin
      read_state(first, state);
      reads++;
      if (state == HOST_SWEEPING)
        last_sweeping = cycle;
    end while (state != HOST_ENABLED && reads < 400);
    if (state != HOST_ENABLED) begin
      fail($sformatf("config: host %0d did not become enabled, it reads as %s", first, state_name(state)));
      end_run();
    end
    settle(first, 1'b1);
    read_state(second, state);
    if (state != HOST_SWEEPING)
      fail($sformatf("config: host %0d reads as %s when host %0d, enabled just before it, has finished its sweep",
                     second, state_name(state), first));
    await_enabled(second);
    if (cycle < last_sweeping + longint'(HOST_SWEEP_CYCLES))
      fail($sformatf("config: host %0d was enabled %0d cycles after host %0d last read as sweeping, so the sweeps overlapped",
                     second, cycle - last_sweeping, first));
    foreach (probes[index]) begin
      while (!probes[index].left)
        @(negedge clk);
      if (probes[index].may_pass)
        fail($sformatf("config: %s passed while its host was sweeping", describe(probes[index])));
    end

    for (int slice = 0; slice < SLICES; slice++)
      foreach (hosts[index])
        for (int entry = 5; entry < 8; entry++)
          void'(send(hosts[index], lines[index][slice] + PAGE_W'(entry - 5), 1'(entry), -1));
    wait_quiet(2000);
    idle_disable(second, first, lines[0][0]);
  endtask

  // A host with nothing in flight is disabled while hits of another host
  // stream through slice 0 on both ports. Its drain must not wait for the
  // other host's traffic, so it reads as disabled within three reads.
  task automatic idle_disable(input int host, input int other, input page_t page);
    logic [1:0] state;
    int reads;
    request last;

    void'(send(other, page, 1'b0, 0));
    wait_quiet(500);
    for (int index = 0; index < 400; index++)
      last = send(other, page, 1'(index % 3 == 0), index % 2);
    wait_cycles(20);
    begin_change(host, 1'b0);
    u_ring.write_register(FIELD_CONTROL, host, 40'd0);
    reads = 0;
    do begin
      read_state(host, state);
      reads++;
    end while (state != HOST_DISABLED && reads < 3);
    if (state != HOST_DISABLED)
      fail($sformatf("config: idle host %0d still reads as %s while host %0d streams through slice 0", host,
                     state_name(state), other));
    if (last.accepted)
      fail("config: the stream of hits ended before the disabled host was read");
    check_host_drained(host);
    settle(host, 1'b0);
    wait_quiet(2000);
  endtask

  // Probes sent between two reads of the same draining or sweeping state
  // must all be refused.
  task automatic check_probes(input request probes [$], input longint deadline);
    int waited;
    waited = 0;
    foreach (probes[index]) begin
      if (!probes[index].accepted || probes[index].accept_cycle >= deadline) begin
        fail($sformatf("config: %s was not taken before the second state read", describe(probes[index])));
        continue;
      end
      while (!probes[index].left && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (probes[index].may_pass)
        fail($sformatf("config: %s passed while its host was draining or sweeping", describe(probes[index])));
    end
  endtask

  // An enable that reaches the core during the init sweep, sent by the
  // caller. The host must read as sweeping until the init sweep and then its
  // own sweep have run, and requests taken before then are refused.
  task automatic enable_during_init(input int host, input longint released);
    longint earliest;
    logic [1:0] state;
    request probes [$];
    int reads;

    for (int index = 0; index < 4; index++)
      probes.push_back(send(host, fresh_page(host, index, index), 1'(index), -1));
    wait_core_ready();

    earliest = released + longint'(INIT_SWEEP_CYCLES + HOST_SWEEP_CYCLES);
    reads = 0;
    do begin
      read_state(host, state);
      reads++;
      if (state != HOST_SWEEPING && state != HOST_ENABLED)
        fail($sformatf("core_reset: host %0d reads as %s after its enable", host, state_name(state)));
    end while (state != HOST_ENABLED && reads < 400);
    if (state != HOST_ENABLED) begin
      fail($sformatf("core_reset: host %0d enabled during the init sweep never became enabled", host));
      end_run();
    end
    if (cycle < earliest)
      fail($sformatf("core_reset: host %0d read as enabled %0d cycles after the reset, before the init sweep and its own sweep could end",
                     host, cycle - released));
    settle(host, 1'b1);
    note($sformatf("host %0d first read as enabled %0d cycles after the reset", host, cycle - released));

    reads = 0;
    foreach (probes[index]) begin
      if (!probes[index].accepted || probes[index].accept_cycle >= earliest)
        continue;
      reads++;
      while (!probes[index].left)
        @(negedge clk);
      if (probes[index].may_pass)
        fail($sformatf("core_reset: %s passed while its host was waiting for its sweep", describe(probes[index])));
    end
    if (reads == 0)
      fail($sformatf("core_reset: no request of host %0d was taken while it waited for its sweep", host));
  endtask

  // Run: core reset alone in mid-traffic
  task automatic run_core_reset();
    logic [BASE_W-1:0] crossing_base;
    longint mark;
    longint released;
    longint taken;
    request early [PORTS];
    int regions_before;
    page_t page;
    logic [1:0] state;
    bit held;

    bring_up(4);
    for (int host = 0; host < 4; host++)
      build_hot_pages(host, 24);
    dram_latency_min = 80;
    dram_latency_max = 200;
    traffic_hosts = '{0, 1, 2, 3};
    set_mix(50, 40, 0, 4, 2, 4);
    gap_percent = 10;
    passthrough_valid_percent = 80;
    start_background();
    wait_cycles(560);

    // The channels and cpl stop taking beats, so that the reset finds beats
    // held at the ports. Every ready is high again while the reset lasts.
    channel_ready_percent = 0;
    completion_ready_percent = 0;

    // A base write for host 6 that is still crossing when the reset comes
    crossing_base = 34'h2_5a00_0000;
    mark = u_ring.queue_write(FIELD_BASE, 6, 40'(crossing_base));
    u_ring.wait_sent(mark);
    @(negedge ring_clk);
    stop_background();
    if (walks_pending == 0 || outstanding == 0)
      fail($sformatf("core_reset: %0d walks and %0d requests in flight at the reset, expected some of each",
                     walks_pending, outstanding));
    held = completion_held;
    for (int channel = 0; channel < CHANNELS; channel++)
      held |= channel_held[channel];
    if (!held)
      fail("core_reset: no translation or completion was held at a port when the reset came");
    assert_core_reset();
    channel_ready_percent = 100;
    completion_ready_percent = 100;
    wait_cycles(20);

    // The first access after the reset, waiting at both ports
    early[0] = send(0, hot_pages[0][0], 1'b0, 0);
    early[1] = send(1, hot_pages[1][1], 1'b1, 1);
    wait_cycles(20);
    stale_id = {3'd2, 3'd0};
    stale_data = memory_line(regions[0], line_in_slice(0, 2, 5));
    stale_request = 1'b1;
    release_core_reset();
    wait_core_ready();
    for (int port = 0; port < PORTS; port++)
      if (!early[port].accepted || early[port].accept_cycle != first_ready_cycle[port])
        fail($sformatf("core_reset: the request waiting at port %0d was not taken in the first ready cycle %0d (%s)",
                       port, first_ready_cycle[port], early[port].accepted ?
                       $sformatf("taken in cycle %0d", early[port].accept_cycle) : "not taken"));
    wait_quiet(200);
    if (!stale_taken || stale_taken_cycle != first_walk_ready_cycle)
      fail($sformatf("core_reset: the stale table line offered through the reset was taken in cycle %0d, walk_rsp_ready first rose in cycle %0d",
                     stale_taken_cycle, first_walk_ready_cycle));

    // The base write for host 6 was raised across the reset, so the core
    // drops it and host 6 keeps the reset base of zero.
    for (int host = 0; host < 4; host++)
      configure_host(host, table_base(host, 1), TABLE_PAGES);
    u_ring.write_register(FIELD_LIMIT, 6, 40'(TABLE_PAGES));
    host_limit[6] = TABLE_PAGES;
    table_version[6]++;
    add_table(4'd6, '0, TABLE_PAGES);
    enable_hosts(0, 4);
    enable_hosts(6, 1);

    // The line of the stale answer goes first, so a walker that kept it would
    // hand the old line to the miss entry it names.
    for (int index = 0; index < 8; index++) begin
      page = line_page(line_in_slice(0, 2, 5), index);
      void'(send(0, page, 1'b0, -1));
    end
    wait_quiet(1000);

    build_hot_pages(6, 24);
    traffic_hosts = '{0, 1, 2, 3, 6};
    set_mix(60, 40, 0, 0, 0, 0);
    conflict_percent = 20;
    dram_latency_min = 10;
    dram_latency_max = 60;
    random_traffic(600);

    // A second reset with the request ports busy, then host 7 enabled
    // without a limit write: its limit is the reset value of zero, so every
    // request to it ends with TABLE. Its base is zero too, and a walk there
    // would land in the retired table of host 6 and fail. The enable is the
    // first ring access after the reset: its last byte is taken at the first
    // ring_clk edge after rst_n rises, and it must be applied.
    start_background();
    wait_cycles(200 + stimulus.below(200));
    assert_core_reset();
    wait_cycles(10 + stimulus.below(20));
    begin_change(7, 1'b1);
    mark = u_ring.queue_write(FIELD_CONTROL, 7, 40'd1);
    u_ring.watch_taken(mark);
    u_ring.wait_placed(mark);
    release_core_reset();
    released = cycle;
    u_ring.wait_taken(mark, taken);
    if (taken < released || taken >= released + longint'(RING_PERIOD_NS / period_ns))
      fail($sformatf("core_reset: the last byte of the enable of host 7 was taken %0d cycles after the release, not at the first ring_clk edge",
                     taken - released));
    enable_during_init(7, released);
    for (int host = 0; host < 4; host++)
      configure_host(host, table_base(host, 2), TABLE_PAGES);
    enable_hosts(0, 4);
    for (int index = 0; index < 8; index++)
      void'(send(7, fresh_page(7, index, index), 1'(index), -1));
    traffic_hosts = '{0, 1, 2, 3};
    wait_cycles(1500);
    stop_background();
    wait_quiet(4000);

    // A third reset in mid-traffic. The ring keeps working through it: a
    // status read gives the cleared state of host 0, and an enable of host 8
    // whose request is raised inside the reset is found raised afterwards
    // and dropped.
    start_background();
    wait_cycles(200);
    assert_core_reset();
    stop_background();
    wait_cycles(20);
    read_state(0, state);
    if (state != HOST_DISABLED)
      fail($sformatf("core_reset: host 0 reads as %s during the core reset, expected disabled", state_name(state)));
    mark = u_ring.queue_write(FIELD_CONTROL, 8, 40'd1);
    u_ring.watch_taken(mark);
    u_ring.wait_taken(mark, taken);
    repeat (3)
      @(negedge ring_clk);
    release_core_reset();
    wait_core_ready();
    wait_cycles(INIT_SWEEP_CYCLES + HOST_SWEEP_CYCLES + 100);
    for (int index = 0; index < 8; index++)
      void'(send(8, fresh_page(8, index, index), 1'(index), -1));
    wait_quiet(1000);
    read_state(8, state);
    if (state != HOST_DISABLED)
      fail($sformatf("core_reset: host 8 reads as %s after an enable raised inside the reset", state_name(state)));
  endtask

  // Run: ring reset alone in mid-traffic
  task automatic run_ring_reset();
    logic [1:0] state;
    logic [1:0] later;
    bit aborted;
    logic [BASE_W-1:0] crossing_base;
    longint mark;
    int draining_reads;
    request held;
    int accepted_before;
    int translated_before;
    int walks_before;

    bring_up(4);
    configure_host(6, table_base(6, 0), TABLE_PAGES);
    for (int host = 0; host < 4; host++)
      build_hot_pages(host, 24);
    build_hot_pages(6, 24);
    traffic_hosts = '{0, 1, 2, 3};
    set_mix(70, 25, 0, 3, 2, 0);
    gap_percent = 20;
    start_background();
    wait_cycles(300);

    // Reset in the middle of a status read: the node takes the command byte
    // during the synchronizer's delay and is reset before the status byte.
    // The first access after the reset is a status read queued during it.
    // Requests, translations and walks go on meanwhile.
    accepted_before = accepted_count;
    translated_before = translated_count;
    walks_before = walks_total;
    assert_ring_reset();
    u_ring.read_status(0, state, aborted);
    if (!aborted)
      fail("ring_reset: a status read cut by the ring reset completed");
    repeat (6)
      @(negedge ring_clk);
    if (accepted_count == accepted_before || translated_count == translated_before || walks_total == walks_before)
      fail($sformatf("ring_reset: %0d requests, %0d translations and %0d walks while the ring was in reset, expected some of each",
                     accepted_count - accepted_before, translated_count - translated_before, walks_total - walks_before));
    fork
      u_ring.read_status(2, state, aborted);
      release_ring_reset();
    join
    if (aborted || state != HOST_ENABLED)
      fail($sformatf("ring_reset: the first status read after the ring reset gave %s, expected enabled",
                     aborted ? "nothing" : state_name(state)));

    // A write and a status read sent while the node is in reset are ignored,
    // so host 9 stays disabled and ring_out stays zero
    assert_ring_reset();
    repeat (3)
      @(negedge ring_clk);
    u_ring.send_unheard(FIELD_CONTROL, DISABLED_HOST, 40'd1);
    u_ring.send_unheard(FIELD_STATUS, 0, 40'd0);
    u_ring.wait_unheard_sent();
    release_ring_reset();
    read_state(DISABLED_HOST, state);
    if (state != HOST_DISABLED)
      fail($sformatf("ring_reset: host %0d reads as %s after an enable sent while the ring was in reset",
                     DISABLED_HOST, state_name(state)));
    repeat (int'(HOST_SWEEP_CYCLES * period_ns / RING_PERIOD_NS) + 20)
      @(negedge ring_clk);
    for (int index = 0; index < 4; index++)
      void'(send(DISABLED_HOST, fresh_page(DISABLED_HOST, index, index), 1'(index), -1));
    read_state(DISABLED_HOST, state);
    if (state != HOST_DISABLED)
      fail($sformatf("ring_reset: host %0d reads as %s long after an enable sent while the ring was in reset",
                     DISABLED_HOST, state_name(state)));

    // Reset while a base write for host 6 is crossing; the first access
    // after it is the limit write
    crossing_base = 34'h1_a500_0000;
    mark = u_ring.queue_write(FIELD_BASE, 6, 40'(crossing_base));
    u_ring.wait_sent(mark);
    @(negedge ring_clk);
    assert_ring_reset();
    repeat (5)
      @(negedge ring_clk);
    void'(u_ring.queue_write(FIELD_LIMIT, 6, 40'(TABLE_PAGES - 29'd3)));
    release_ring_reset();
    add_table(4'd6, crossing_base, TABLE_PAGES);
    repeat (30)
      @(negedge ring_clk);
    host_limit[6] = TABLE_PAGES - 29'd3;
    foreach (regions[index])
      if (regions[index].host == 6)
        regions[index].limit = TABLE_PAGES - 29'd3;
    enable_hosts(6, 1);
    traffic_hosts = '{0, 1, 2, 3, 6};
    for (int index = 0; index < 24; index++)
      void'(send(6, hot_pages[6][index], 1'(index), -1));
    void'(send(6, PAGE_W'(TABLE_PAGES - 29'd3), 1'b0, -1));
    held = send(6, PAGE_W'(TABLE_PAGES - 29'd4), 1'b0, -1);
    wait_taken(held, 2000);

    // Reset while a disable of host 2 is crossing: the host ends enabled or
    // disabled, and stays so
    begin_change(2, 1'b0);
    mark = u_ring.queue_write(FIELD_CONTROL, 2, 40'd0);
    u_ring.wait_sent(mark);
    @(negedge ring_clk);
    assert_ring_reset();
    repeat (4)
      @(negedge ring_clk);
    release_ring_reset();
    repeat (20)
      @(negedge ring_clk);
    read_state(2, state);
    if (state == HOST_ENABLED) begin
      repeat (40)
        @(negedge ring_clk);
      read_state(2, later);
      if (later != HOST_ENABLED)
        fail($sformatf("ring_reset: host 2 read as enabled after the reset, then %s", state_name(later)));
      settle(2, 1'b1);
    end else begin
      await_disabled(2, draining_reads);
      repeat (40)
        @(negedge ring_clk);
      read_state(2, later);
      if (later != HOST_DISABLED)
        fail($sformatf("ring_reset: host 2 read as disabled, then %s", state_name(later)));
    end

    random_traffic(300);
    stop_background();
    wait_quiet(4000);
  endtask

  // Translation credits withheld
  //
  // Every chN_ready is held low while hits to slice 0 fill the egress, the
  // slice's output queue and its input queue. In the second round host 7
  // first parks a page behind a slow walk in miss entry 0, so that its
  // replays meet full queues, and host 7 is disabled while they wait. That
  // miss entry is then all that reports it, and it must stay draining. The
  // third round sends hits to every slice, which fills every column merge.
  // Every header must leave once and in page order when ready returns.
  task automatic withheld_credits();
    page_t warm [3];
    page_t spread [SLICES];
    page_t cold;
    logic [27:0] key;
    request parked;
    int draining_reads;

    dram_latency_min = 20;
    dram_latency_max = 20;
    for (int index = 0; index < 3; index++) begin
      warm[index] = fresh_page(0, 0, 4 * index + 1);
      void'(send(0, warm[index], 1'b0, -1));
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      spread[slice] = fresh_page(1, slice, 6);
      void'(send(1, spread[slice], 1'b0, -1));
    end
    wait_quiet(500);

    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        miss_entry_zero();
      channel_ready_percent = 0;
      if (round == 1) begin
        cold = fresh_page(7, 0, 2);
        key = line_key(4'd7, page_line(cold));
        walk_latency_override[key] = 80;
        for (int index = 0; index < 7; index++)
          parked = send(7, cold, 1'(index % 2), index % 2);
        wait_taken(parked, 200);
        wait_cycles(4);
      end
      for (int index = 0; index < 30; index++)
        void'(send(0, warm[index % 3], 1'(index % 2), index % 2));
      if (round == 1) begin
        while (!answered_cycle.exists(key))
          @(negedge clk);
        begin_change(7, 1'b0);
        u_ring.write_register(FIELD_CONTROL, 7, 40'd0);
        expect_draining(7, "its replays wait for output room");
      end else begin
        wait_cycles(60);
      end
      if (ports_idle())
        fail("backpressure: the request ports took every hit while no channel was ready");
      channel_ready_percent = 100 - 50 * round;
      if (round == 1)
        await_disabled(7, draining_reads);
      wait_quiet(1000);
    end

    channel_ready_percent = 0;
    for (int index = 0; index < 24 * SLICES; index++)
      void'(send(1, spread[index % SLICES], 1'(index / SLICES), index % 2));
    wait_cycles(80);
    if (ports_idle())
      fail("backpressure: the request ports took every hit while no channel was ready");
    channel_ready_percent = 100;
    wait_quiet(1000);
  endtask

  // Miss entries are offered lowest first, other than the one on offer. Two
  // lines missed together in slice 0 and then a single one leave entry 0 on
  // offer for the next miss, whatever the offer was before.
  task automatic miss_entry_zero();
    void'(send(0, fresh_page(0, 0, 11), 1'b0, 0));
    void'(send(0, fresh_page(0, 0, 12), 1'b0, 1));
    wait_quiet(500);
    void'(send(0, fresh_page(0, 0, 13), 1'b0, 0));
    wait_quiet(500);
  endtask

  // Host 5 is disabled while one completion of it waits in slice 0's error
  // queue behind a held cpl. Four completions of host 0 go first, spaced so
  // that each leaves the slice on a credit and the error merge and cpl port
  // register are full. Host 5's completion is then the only one queued, and
  // four rounds place it in each of the four queue entries in turn.
  task automatic held_completions();
    page_t refused;
    page_t page;
    int draining_reads;

    refused = fresh_page(0, 0, 5);
    page = fresh_page(5, 0, 3);
    force_entry(4'd0, refused, FAULT_NO_WRITE);
    force_entry(4'd5, page, FAULT_OWNER);
    void'(send(0, refused, 1'b1, 0));
    void'(send(5, page, 1'b0, 1));
    wait_quiet(500);

    for (int round = 0; round < 4; round++) begin
      completion_ready_percent = 0;
      for (int index = 0; index < 4; index++) begin
        void'(send(0, refused, 1'b1, 0));
        wait_cycles(10);
      end
      void'(send(5, page, 1'(round % 2), 0));
      wait_cycles(20);
      begin_change(5, 1'b0);
      u_ring.write_register(FIELD_CONTROL, 5, 40'd0);
      expect_draining(5, "its completion waits in the error queue");
      completion_ready_percent = 100;
      await_disabled(5, draining_reads);
      wait_quiet(500);
      enable_hosts(5, 1);
    end
  endtask

  task automatic expect_draining(input int host, input string reason);
    logic [1:0] state;
    for (int reads = 0; reads < 3; reads++) begin
      read_state(host, state);
      if (state != HOST_DRAINING)
        fail($sformatf("%s: host %0d reads as %s while %s", test_name, host, state_name(state), reason));
    end
  endtask

  // Run: drain behind held output queues
  //
  // Host 0 sends hits to one slice and channel while no channel is ready.
  // They fill the egress and then the slice's xlat queue, and a hit of host 1
  // queues behind them. Host 1 is disabled meanwhile and must read as
  // draining until ready returns. The error queue gets the same test behind
  // a held cpl.
  localparam int DRAIN_SLICE = 2;

  task automatic run_drain();
    page_t pages [2];
    page_t refused [2];
    int channel;
    entry_t entry;

    bring_up(2);

    // Pages of both hosts on one channel. Their device page bits [9:8] are
    // not zero, so that the release 1.2 mapping moves them to another channel
    // and make eco-bench-old catches the old mapping in this run too.
    channel = -1;
    for (int host = 0; host < 2; host++) begin
      do begin
        pages[host] = fresh_page(host, DRAIN_SLICE, 4 + host);
        entry = table_entry(4'(host), pages[host], table_version[host]);
      end while (entry[9:8] == 2'd0 || (channel >= 0 && channel_of(entry[DPAGE_W-1:0]) != channel));
      channel = channel_of(entry[DPAGE_W-1:0]);
    end
    for (int host = 0; host < 2; host++) begin
      refused[host] = fresh_page(host, DRAIN_SLICE, 9 + host);
      force_entry(4'(host), refused[host], FAULT_OWNER);
    end

    // The egress holds six beats of one channel: two in the column's receive
    // FIFO, two in its skid buffer, the channel port and its hold register.
    // Eight or nine hits ahead leave host 1's two or three places behind the
    // head of the slice's xlat queue.
    drain_behind(1, pages[1], 0, pages[0], 8, 1'b0);
    drain_behind(1, pages[1], 0, pages[0], 9, 1'b0);

    // The error merge holds four beats of a slice: two in its receive FIFO,
    // the cpl port and its hold register. So six or seven completions ahead
    // do the same in the error queue.
    drain_behind(1, refused[1], 0, refused[0], 6, 1'b1);
    drain_behind(1, refused[1], 0, refused[0], 7, 1'b1);
  endtask

  task automatic drain_behind(input int host, input page_t page, input int other, input page_t other_page,
                              input int ahead, input bit errors);
    request last;
    int draining_reads;
    string what;

    // Both pages cached, so that every request below hits
    void'(send(other, other_page, 1'b0, 0));
    void'(send(host, page, 1'b0, 0));
    wait_quiet(1000);

    if (errors)
      completion_ready_percent = 0;
    else
      channel_ready_percent = 0;
    for (int index = 0; index < ahead; index++)
      void'(send(other, other_page, 1'(index % 2), 0));
    last = send(host, page, 1'b1, 0);
    wait_taken(last, 400);
    wait_cycles(20);

    begin_change(host, 1'b0);
    u_ring.write_register(FIELD_CONTROL, host, 40'd0);
    if (errors)
      what = "completion";
    else
      what = "translation";
    expect_draining(host, $sformatf("its %s waits behind %0d of host %0d", what, ahead, other));
    completion_ready_percent = 100;
    channel_ready_percent = 100;
    await_disabled(host, draining_reads);
    wait_quiet(1000);
    enable_hosts(host, 1);
  endtask

  // Run: random ready everywhere
  task automatic run_backpressure();
    bring_up(4);
    configure_host(5, table_base(5, 0), TABLE_PAGES);
    configure_host(7, table_base(7, 0), TABLE_PAGES);
    enable_hosts(5, 1);
    enable_hosts(7, 1);
    withheld_credits();
    held_completions();
    for (int host = 0; host < 4; host++) begin
      build_hot_pages(host, 32);
      plant_faults(host);
    end
    // Slice errors in a burst while cpl is mostly stalled, so that every
    // slice's error queue fills. The planted lines are fetched first and then
    // hit in the line buffers.
    for (int slice = 0; slice < SLICES; slice++)
      void'(send(0, fault_pages[0][slice * LINE_ENTRIES], 1'b0, -1));
    wait_quiet(2000);
    completion_ready_percent = 10;
    for (int index = 0; index < 320; index++) begin
      while (port_queue[0].size() + port_queue[1].size() > 8)
        @(negedge clk);
      void'(send(0, fault_pages[0][stimulus.below(SLICES * LINE_ENTRIES)], stimulus.chance(50), -1));
    end
    wait_quiet(8000);

    traffic_hosts = '{0, 1, 2, 3};
    set_mix(55, 25, 8, 5, 3, 4);
    conflict_percent = 20;
    gap_percent = 15;
    dram_latency_min = 8;
    dram_latency_max = 120;
    for (int phase = 0; phase < 3; phase++) begin
      channel_ready_percent = 30 + 30 * phase;
      completion_ready_percent = 70 - 25 * phase;
      dram_ready_percent = 40 + 25 * phase;
      random_traffic(900);
    end
    wait_quiet(8000);
  endtask

  // Run: replacement in one set of one bank
  task automatic run_replace();
    page_t low_page;
    page_t pages [$];
    int hosts [$];
    int walks_before;
    int target_slice;
    page_t page;

    for (int host = 0; host < 6; host++)
      configure_host(host, table_base(host, 0), host == 1 ? FULL_TABLE : TABLE_PAGES);
    enable_hosts(0, 6);

    // Six lines into one set: four tags of host 0 and two of host 5, whose
    // fold differs, so the page bits [6:4] in its tag differ too
    target_slice = 3;
    low_page = line_page(line_in_slice(0, target_slice, 9), 6);
    for (int tag = 1; tag <= 4; tag++) begin
      pages.push_back({8'd0, 16'(tag), low_page[11:0]});
      hosts.push_back(0);
    end
    for (int tag = 1; tag <= 2; tag++) begin
      page = {8'd0, 16'(tag * 3), low_page[11:0]};
      page[6:4] = page[6:4] ^ host_fold(0) ^ host_fold(5);
      pages.push_back(page);
      hosts.push_back(5);
    end
    foreach (pages[index])
      if (int'(slice_of(4'(hosts[index]), pages[index])) != target_slice || set_of(pages[index]) != set_of(low_page) ||
          bank_of(pages[index]) != bank_of(low_page))
        fail("replace: the pages chosen do not share one set");

    for (int index = 0; index < 6; index++) begin
      void'(send(hosts[index], pages[index], 1'b0, 0));
      wait_quiet(500);
    end

    // Push the last two lines out of the line buffer
    for (int index = 0; index < 2; index++) begin
      void'(send(1, fresh_page(1, target_slice, 0), 1'b0, 0));
      wait_quiet(500);
    end

    // The two newest fills stay, and at least two of the older four are gone
    walks_before = walks_total;
    void'(send(hosts[5], pages[5], 1'b0, 0));
    void'(send(hosts[4], pages[4], 1'b1, 1));
    wait_quiet(500);
    if (walks_total != walks_before)
      fail("replace: one of the two newest lines in the set missed");
    walks_before = walks_total;
    for (int index = 0; index < 4; index++) begin
      void'(send(hosts[index], pages[index], 1'b0, 0));
      wait_quiet(500);
    end
    if (walks_total - walks_before < 2)
      fail($sformatf("replace: only %0d of four older lines missed in a four-way set that took six",
                     walks_total - walks_before));

    // Every line again, several times, in mixed order
    for (int round = 0; round < 6; round++)
      for (int index = 0; index < 6; index++) begin
        int pick;
        pick = (index * 5 + round) % 6;
        void'(send(hosts[pick], pages[pick], 1'(round), -1));
        if (round % 2 == 0)
          wait_quiet(500);
      end
    wait_quiet(2000);

    // Ten lines of bank 1 spread over two sets, with re-reads mixed in
    pages.delete();
    hosts.delete();
    low_page = line_page(line_in_slice(2, 6, 17), 11);
    for (int tag = 1; tag <= 10; tag++) begin
      page = {8'd0, 16'(tag * 5 + 1), low_page[11:0]};
      if (tag > 5)
        page[3:1] = page[3:1] ^ 3'b010;
      pages.push_back(page);
      hosts.push_back(2);
    end
    for (int round = 0; round < 4; round++)
      for (int index = 0; index < 10; index++)
        void'(send(hosts[(index * 3 + round) % 10], pages[(index * 3 + round) % 10], 1'(index), -1));
    wait_quiet(4000);

    // Tag aliases: four lines of host 1 in a set, which differ in page bit B,
    // in a second bit C, or in both, for every bit B of page[27:12], in both
    // banks of every slice. Host 1 maps the whole 2^28 pages for this. The
    // four are fetched one at a time, so they take ways 0 to 3 of a fresh
    // set, and a second set of each bank takes them with the first two and
    // the last two swapped. Every way then holds a line next to one that
    // differs from it only in bit B, with B set in one and clear in the
    // other. The line buffers are emptied with error lines of host 3, which
    // write no SRAM, and all four are read again. They must hit the SRAMs,
    // and the scoreboard sees any entry handed to the wrong one.
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      for (int round = 0; round < 4; round++) begin
        for (int slice = 0; slice < SLICES; slice++)
          for (int bank = 0; bank < 2; bank++)
            for (int order = 0; order < 2; order++)
              void'(send(1, alias_page(slice, bank, order, bit_index, order == 0 ? round : round ^ 1), 1'(round), -1));
        wait_quiet(2000);
      end
      for (int slice = 0; slice < SLICES; slice++)
        for (int index = 0; index < 2; index++)
          void'(send(3, line_page(line_in_slice(3, slice, 600 + 2 * bit_index + index), 15), 1'b0, -1));
      wait_quiet(2000);
      walks_before = walks_total;
      for (int round = 3; round >= 0; round--)
        for (int slice = 0; slice < SLICES; slice++)
          for (int bank = 0; bank < 2; bank++)
            for (int order = 0; order < 2; order++)
              void'(send(1, alias_page(slice, bank, order, bit_index, round), 1'(round + 1), -1));
      wait_quiet(2000);
      if (walks_total != walks_before)
        fail($sformatf("replace: %0d of the lines that differ in page bit %0d missed on a second read",
                       walks_total - walks_before, 12 + bit_index));
    end
  endtask

  // Alias number 0 to 3 of one set: bit B of page[27:12] from its bit 0 and
  // a second bit from its bit 1. The two orders use lines of their own, and
  // the sets (page bits [11:7] from 20 to 31 and 0 to 3, page bits [3:1]
  // from 0 to 7) are used by nothing else in the run.
  function automatic page_t alias_page(input int slice, input int bank, input int order, input int bit_index,
                                       input int number);
    page_t page;
    page = line_page(line_in_slice(1, slice, 20 + bit_index / 4 + 4 * bank + 8 * order),
                     bank + 2 * (2 * (bit_index % 4) + order));
    page[12 + bit_index] = number[0];
    page[12 + (bit_index + 8) % 16] = number[1];
    return page;
  endfunction

  // Run: random traffic and host changes
  task automatic run_random();
    int draining_reads;
    int host;
    int generation [HOSTS];

    // Fifteen hosts, most with limits that cut a line, and host 15 off
    off_host = 15;
    for (int number = 0; number < 15; number++) begin
      generation[number] = 0;
      configure_host(number, table_base(number, 0), TABLE_PAGES - 29'(number * 5));
    end
    enable_hosts(0, 15);
    traffic_hosts.delete();
    for (int number = 0; number < 15; number++) begin
      build_hot_pages(number, 16 + stimulus.below(32));
      plant_faults(number);
      traffic_hosts.push_back(number);
    end
    set_mix(40 + stimulus.below(40), 10 + stimulus.below(30), stimulus.below(10), stimulus.below(6),
            stimulus.below(4), stimulus.below(6));
    gap_percent = stimulus.below(30);
    conflict_percent = stimulus.below(40);
    dram_latency_min = 4 + stimulus.below(20);
    dram_latency_max = dram_latency_min + stimulus.below(200);
    start_background();

    for (int step = 0; step < 4; step++) begin
      channel_ready_percent = 40 + stimulus.below(61);
      completion_ready_percent = 40 + stimulus.below(61);
      dram_ready_percent = 40 + stimulus.below(61);
      wait_cycles(1500);
      host = stimulus.below(15);
      disable_host(host, draining_reads);
      if (stimulus.chance(50)) begin
        generation[host] = (generation[host] + 1) % 4;
        configure_host(host, table_base(host, generation[host]), TABLE_PAGES - 29'(stimulus.below(64)));
      end
      enable_hosts(host, 1);
    end

    // Every host disabled at once under traffic
    for (int number = 0; number < 15; number++) begin
      begin_change(number, 1'b0);
      u_ring.write_register(FIELD_CONTROL, number, 40'd0);
    end
    for (int number = 0; number < 15; number++)
      await_disabled(number, draining_reads);
    stop_background();
    wait_quiet(8000);
  endtask

  // Run selection
  initial begin
    int watchdog_cycles;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    run_seed = 1;
    void'($value$plusargs("seed=%d", run_seed));
    reset_bench();
    verbose = $test$plusargs("verbose");
    reset_model(run_seed);
    stimulus = new(run_seed);
    cycle_random = new(run_seed ^ 64'hc3c3);
    u_dram.seed(run_seed);
    u_ring.seed(run_seed);
    background_on = 1'b0;
    background_running = 1'b0;
    gap_percent = 0;
    conflict_percent = 0;
    off_host = DISABLED_HOST;
    set_mix(100, 0, 0, 0, 0, 0);
    for (int host = 0; host < HOSTS; host++) begin
      next_tag[host] = TAG_W'(stimulus.next());
      hot_pages[host].delete();
      fault_pages[host].delete();
      for (int slice = 0; slice < SLICES; slice++)
        fresh_count[host][slice] = 0;
    end

    watchdog_cycles = 200000;
    fork
      begin
        repeat (watchdog_cycles)
          @(negedge clk);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
        end_run();
      end
    join_none

    start_run();
    case (test_name)
      "workload": run_workload();
      "misses": run_misses();
      "errors": run_errors();
      "config": run_config();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "backpressure": run_backpressure();
      "drain": run_drain();
      "replace": run_replace();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet(10000);
    if (walks_pending != 0)
      fail($sformatf("%0d walks still unanswered at the end", walks_pending));
    end_run();
  end

endmodule
