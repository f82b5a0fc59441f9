// Four-state check of the top's control outputs through reset and the init sweep
`timescale 1ns/1ps
module four_state_tb;
  import atu_pkg::*;

  localparam int RESET_RING_CYCLES = 16;
  localparam int SETTLE_EDGES = 4;
  localparam int IDLE_CYCLES = 200;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam int PRINT_LIMIT = 20;

  // Clocks, with the ring clock started off the core clock's edges
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.625 clk = !clk;

  initial begin
    #1.3;
    forever #5.0 ring_clk = !ring_clk;
  end

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Every input known from time zero
  logic                   req0_ready;
  logic                   req1_ready;
  logic                   cpl_valid;
  logic [CPL_W-1:0]       cpl_hdr;
  logic [3:0]             ch_valid;
  logic [3:0][HDR_W-1:0]  ch_hdr;
  logic                   walk_req_valid;
  logic [WALK_ADDR_W-1:0] walk_req_addr;
  logic [5:0]             walk_req_id;
  logic                   walk_rsp_ready;
  logic                   pt_out_valid;
  logic [575:0]           pt_out_data;
  logic [7:0]             ring_out;
  logic [15:0]            scan_out;

  ganymede_atu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req0_valid(1'b0),
    .req0_ready(req0_ready),
    .req0_hdr({HDR_W{1'b0}}),
    .req1_valid(1'b0),
    .req1_ready(req1_ready),
    .req1_hdr({HDR_W{1'b0}}),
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
    .walk_rsp_id(6'd0),
    .walk_rsp_err(1'b0),
    .walk_rsp_data({LINE_BITS{1'b0}}),
    .pt_in_valid(1'b0),
    .pt_in_data(576'd0),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .ring_in(8'd0),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Slice control outputs where the top takes them in
  logic [SLICES-1:0]       slice_lookup_ready;
  logic [SLICES-1:0]       slice_xlat_valid;
  logic [SLICES-1:0]       slice_error_valid;
  logic [SLICES-1:0]       slice_miss_valid;
  logic [SLICES-1:0]       slice_fill_ready;
  logic [SLICES-1:0]       slice_sweep_done;
  logic [SLICES*16-1:0]    slice_sweep_busy;

  assign slice_lookup_ready = dut.lookup_ready;
  assign slice_xlat_valid = dut.xlat_valid;
  assign slice_error_valid = dut.error_valid;
  assign slice_miss_valid = dut.miss_valid;
  assign slice_fill_ready = dut.fill_ready;
  assign slice_sweep_done = dut.sweep_done;
  assign slice_sweep_busy = dut.sweep_busy;

  // Failure count and report
  int failures = 0;
  int core_samples = 0;
  int ring_samples = 0;

  // Each signal is reduced on its own, because Icarus was seen to call a
  // fully known concatenation unknown
  function automatic bit is_known(input logic [HDR_W-1:0] value);
    return (^value) !== 1'bx;
  endfunction

  task automatic expect_known(input string name, input logic [HDR_W-1:0] value, input string domain, input int cycle);
    if (!is_known(value)) begin
      failures++;
      if (failures <= PRINT_LIMIT)
        $display("FOUR-STATE FAIL %s = %0h at %0t ps, %s cycle %0d", name, value, $time, domain, cycle);
    end
  endtask

  task automatic expect_known_with_valid(input string name, input logic valid, input logic [HDR_W-1:0] value, input int cycle);
    if (valid === 1'b1)
      expect_known(name, value, "core", cycle);
  endtask

  // Core domain, sampled between edges from a few edges after rst_n falls
  bit core_checking = 1'b0;
  int core_cycle = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      expect_known("req0_ready", req0_ready, "core", core_cycle);
      expect_known("req1_ready", req1_ready, "core", core_cycle);
      expect_known("cpl_valid", cpl_valid, "core", core_cycle);
      expect_known("walk_req_valid", walk_req_valid, "core", core_cycle);
      expect_known("walk_rsp_ready", walk_rsp_ready, "core", core_cycle);
      expect_known("pt_out_valid", pt_out_valid, "core", core_cycle);
      for (int bit_index = 0; bit_index < 16; bit_index++)
        expect_known($sformatf("scan_out[%0d]", bit_index), scan_out[bit_index], "core", core_cycle);
      for (int channel = 0; channel < 4; channel++)
        expect_known($sformatf("ch%0d_valid", channel), ch_valid[channel], "core", core_cycle);

      expect_known_with_valid("cpl_hdr", cpl_valid, cpl_hdr, core_cycle);
      expect_known_with_valid("walk_req_addr", walk_req_valid, walk_req_addr, core_cycle);
      expect_known_with_valid("walk_req_id", walk_req_valid, walk_req_id, core_cycle);
      expect_known_with_valid("pt_out_data", pt_out_valid, pt_out_data[HDR_W-1:0], core_cycle);
      for (int channel = 0; channel < 4; channel++)
        expect_known_with_valid($sformatf("ch%0d_hdr", channel), ch_valid[channel], ch_hdr[channel], core_cycle);

      for (int slice = 0; slice < SLICES; slice++) begin
        expect_known($sformatf("u_slice_%0d.lookup_ready", slice), slice_lookup_ready[slice], "core", core_cycle);
        expect_known($sformatf("u_slice_%0d.xlat_valid", slice), slice_xlat_valid[slice], "core", core_cycle);
        expect_known($sformatf("u_slice_%0d.error_valid", slice), slice_error_valid[slice], "core", core_cycle);
        expect_known($sformatf("u_slice_%0d.miss_valid", slice), slice_miss_valid[slice], "core", core_cycle);
        expect_known($sformatf("u_slice_%0d.fill_ready", slice), slice_fill_ready[slice], "core", core_cycle);
        expect_known($sformatf("u_slice_%0d.sweep_done", slice), slice_sweep_done[slice], "core", core_cycle);
        for (int host = 0; host < 16; host++)
          expect_known($sformatf("u_slice_%0d.sweep_busy[%0d]", slice, host), slice_sweep_busy[16*slice+host], "core", core_cycle);
      end
    end
  end

  // Ring domain
  bit ring_checking = 1'b0;
  int ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_samples++;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        expect_known($sformatf("ring_out[%0d]", bit_index), ring_out[bit_index], "ring", ring_cycle);
    end
  end

  // Reset sequence
  int release_cycle;

  initial begin
    repeat (SETTLE_EDGES) @(posedge clk);
    @(negedge clk);
    core_checking = 1'b1;
  end

  initial begin
    repeat (SETTLE_EDGES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_checking = 1'b1;
  end

  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = core_cycle;
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // The init sweep ends when the request and table-line ports open
    while (!(req0_ready === 1'b1 && req1_ready === 1'b1 && walk_rsp_ready === 1'b1) && core_cycle - release_cycle < TIMEOUT_CYCLES)
      @(negedge clk);
    if (core_cycle - release_cycle >= TIMEOUT_CYCLES) begin
      failures++;
      $display("FOUR-STATE FAIL request and table-line ports still closed %0d cycles after rst_n rose", TIMEOUT_CYCLES);
    end else begin
      $display("four-state: ports open %0d cycles after rst_n rose", core_cycle - release_cycle);
    end

    repeat (IDLE_CYCLES) @(negedge clk);
    @(negedge ring_clk);

    if (failures > PRINT_LIMIT)
      $display("four-state: %0d more failures not printed", failures - PRINT_LIMIT);
    if (failures == 0 && core_samples > 0 && ring_samples > 0)
      $display("FOUR-STATE PASS: every control output known in %0d core and %0d ring cycles", core_samples, ring_samples);
    else
      $display("FOUR-STATE FAIL: %0d unknown samples in %0d core and %0d ring cycles", failures, core_samples, ring_samples);
    $finish;
  end

endmodule
