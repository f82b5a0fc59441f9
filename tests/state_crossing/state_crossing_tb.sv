// Host state reads across core resets, with one state bit synchronized late
module state_crossing_tb;
  import atu_pkg::*;
  import atu_ref_pkg::*;
  import atu_bench_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int HOST_COUNT = 3;
  localparam int RESETS = 12;
  localparam int LEAD_RING_CYCLES = 18;
  localparam int READS_PER_RESET = 18;
  localparam int ENABLE_READS = 400;
  localparam int WATCHDOG_CYCLES = 100000;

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

  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
  end

  always @(negedge clk)
    cycle++;

  // Design, idle apart from the ring
  logic req0_ready;
  logic req1_ready;
  logic cpl_valid;
  completion_t cpl_hdr;
  logic [3:0] ch_valid;
  header_t ch_hdr [4];
  logic walk_req_valid;
  logic [WALK_ADDR_W-1:0] walk_req_addr;
  logic [5:0] walk_req_id;
  logic walk_rsp_ready;
  logic pt_out_valid;
  logic [575:0] pt_out_data;
  logic [7:0] ring_in;
  logic [7:0] ring_out;
  logic [15:0] scan_out;

  ganymede_atu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req0_valid(1'b0),
    .req0_ready(req0_ready),
    .req0_hdr('0),
    .req1_valid(1'b0),
    .req1_ready(req1_ready),
    .req1_hdr('0),
    .cpl_valid(cpl_valid),
    .cpl_ready(1'b1),
    .cpl_hdr(cpl_hdr),
    .ch0_valid(ch_valid[0]),
    .ch0_ready(1'b1),
    .ch0_hdr(ch_hdr[0]),
    .ch1_valid(ch_valid[1]),
    .ch1_ready(1'b1),
    .ch1_hdr(ch_hdr[1]),
    .ch2_valid(ch_valid[2]),
    .ch2_ready(1'b1),
    .ch2_hdr(ch_hdr[2]),
    .ch3_valid(ch_valid[3]),
    .ch3_ready(1'b1),
    .ch3_hdr(ch_hdr[3]),
    .walk_req_valid(walk_req_valid),
    .walk_req_ready(1'b1),
    .walk_req_addr(walk_req_addr),
    .walk_req_id(walk_req_id),
    .walk_rsp_valid(1'b0),
    .walk_rsp_ready(walk_rsp_ready),
    .walk_rsp_id('0),
    .walk_rsp_err(1'b0),
    .walk_rsp_data('0),
    .pt_in_valid(1'b0),
    .pt_in_data('0),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  atu_ring_agent u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  // Late state bit
  //
  // A zero-delay simulation changes every state bit at one clk edge, and the
  // synchronizers take them at one ring_clk edge. Bit 0 of every host is made
  // to arrive one ring_clk edge after the others, as a slow wire or a
  // metastable first stage would. At each falling ring_clk edge its first
  // stage is forced to the value it would have held one cycle earlier. A
  // force with a changing right-hand side lagged a further edge in Verilator,
  // so every force here is of a constant.
  logic [15:0] bit_zero_now;
  logic [15:0] bit_zero_late;

  initial begin
    bit_zero_now = '0;
    bit_zero_late = '0;
  end

  for (genvar host = 0; host < 16; host++) begin : g_late
    always @(posedge ring_clk) begin
      bit_zero_now[host] <= dut.u_ring_node.g_state[host].g_bit[0].u_sync.async_in;
      bit_zero_late[host] <= bit_zero_now[host];
    end

    always @(negedge ring_clk) begin
      if (bit_zero_late[host])
        force dut.u_ring_node.g_state[host].g_bit[0].u_sync.first_stage = 1'b1;
      else
        force dut.u_ring_node.g_state[host].g_bit[0].u_sync.first_stage = 1'b0;
    end
  end

  // Hosts under test
  int hosts [HOST_COUNT] = '{1, 6, 11};
  int unsigned resets_done;
  int unsigned reads_done;

  function automatic void end_run();
    $display("RUN state_crossing: %0d cycles, %0d core resets, %0d status reads", cycle, resets_done, reads_done);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endfunction

  task automatic read_host(input int host, output logic [1:0] state);
    bit aborted;
    u_ring.read_status(host, state, aborted);
    reads_done++;
    if (aborted)
      fail($sformatf("status read of host %0d aborted with the ring out of reset", host));
  endtask

  task automatic enable_hosts();
    logic [1:0] state;
    int reads;

    foreach (hosts[index])
      u_ring.write_register(FIELD_CONTROL, hosts[index], 40'd1);
    foreach (hosts[index]) begin
      reads = 0;
      do begin
        read_host(hosts[index], state);
        reads++;
      end while (state != HOST_ENABLED && reads < ENABLE_READS);
      if (state != HOST_ENABLED) begin
        fail($sformatf("host %0d did not become enabled, it reads as %s", hosts[index], state_name(state)));
        end_run();
      end
    end
  endtask

  // Back-to-back status reads of the hosts in turn. An enabled host may read
  // as enabled until the reset reaches it and as disabled after, and nothing
  // else.
  task automatic read_through_reset(input int number);
    logic [1:0] state;
    logic [1:0] first_state [HOST_COUNT];
    logic [1:0] last_state [HOST_COUNT];
    bit cleared [HOST_COUNT];

    foreach (hosts[index])
      cleared[index] = 1'b0;
    for (int read = 0; read < READS_PER_RESET; read++) begin
      int index;
      index = read % HOST_COUNT;
      read_host(hosts[index], state);
      if (read < HOST_COUNT)
        first_state[index] = state;
      last_state[index] = state;
      if (state != HOST_ENABLED && state != HOST_DISABLED)
        fail($sformatf("reset %0d: host %0d reads as %s around a core reset, expected enabled or disabled", number,
                       hosts[index], state_name(state)));
      else if (cleared[index] && state == HOST_ENABLED)
        fail($sformatf("reset %0d: host %0d reads as enabled after it read as disabled", number, hosts[index]));
      if (state == HOST_DISABLED)
        cleared[index] = 1'b1;
    end
    foreach (hosts[index]) begin
      if (first_state[index] != HOST_ENABLED)
        fail($sformatf("reset %0d: host %0d first reads as %s, before the reset could reach it", number,
                       hosts[index], state_name(first_state[index])));
      if (last_state[index] != HOST_DISABLED)
        fail($sformatf("reset %0d: host %0d ends as %s after the core reset", number, hosts[index],
                       state_name(last_state[index])));
    end
  endtask

  // The reset lands a given number of ring_clk cycles and core cycles after
  // the first read. Six ring_clk offsets in a row move it over every byte of
  // a status frame, and each group of six uses another core phase.
  task automatic pulse_core_reset(input int number);
    repeat (LEAD_RING_CYCLES + number % 6)
      @(negedge ring_clk);
    repeat (1 + 3 * (number / 6))
      @(negedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    repeat (8 + number)
      @(negedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b1;
  endtask

  initial begin
    reset_bench();
    resets_done = 0;
    reads_done = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    fork
      begin
        repeat (WATCHDOG_CYCLES)
          @(negedge clk);
        fail($sformatf("watchdog: still going after %0d cycles", WATCHDOG_CYCLES));
        end_run();
      end
    join_none

    repeat (8)
      @(negedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    @(negedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b1;

    for (int number = 0; number < RESETS; number++) begin
      enable_hosts();
      fork
        read_through_reset(number);
        pulse_core_reset(number);
      join
      resets_done++;
    end
    end_run();
  end

endmodule
