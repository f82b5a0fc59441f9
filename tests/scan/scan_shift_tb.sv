// Scan shift through every chain of a placed netlist, checked at each scan_out
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int PERIOD_NS = 10;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode: test_mode held at 1, scan_en raised before the clocks start
  `SCAN_DESIGN dut (
    .clk(clk),
`ifdef SCAN_RING_CLOCK
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
`endif
    .rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain lengths and output inversions as counted in the netlist
  int length [CHAINS];
  bit inverts [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), value)) begin
        $display("SCAN-SHIFT FAIL no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("chain%0d_inverts=%%d", chain), value)) begin
        $display("SCAN-SHIFT FAIL no inversion given for chain %0d", chain);
        $finish;
      end
      inverts[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // Pattern: a 31-bit LFSR for each chain, seeded by its number
  localparam int MAX_SHIFT = 16384;

  bit pattern [CHAINS][MAX_SHIFT];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] state;
      state = 31'h1234567 ^ (31'(chain + 1) << 7);
      for (int cycle = 0; cycle < MAX_SHIFT; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {state[0] ^ state[3], state[30:1]};
      end
    end
  end

  // Tester clocks
  // The ring flops sit at the end of one top chain, behind core flops and a
  // lockup latch. ring_clk comes from its own tester pin, so +ring_skew_ps
  // moves it against clk (a negative skew makes it lead) to show that the
  // latch carries the hop across a skew of up to half a period.
  localparam real START_NS = 20.0;
  real ring_skew_ns = 0.0;

  initial begin
    #(START_NS);
    forever #(PERIOD_NS / 2.0) clk = !clk;
  end

`ifdef SCAN_RING_CLOCK
  initial begin
    int skew_ps;
    if ($value$plusargs("ring_skew_ps=%d", skew_ps))
      ring_skew_ns = skew_ps / 1000.0;
    if (ring_skew_ns <= -PERIOD_NS / 2.0 || ring_skew_ns >= PERIOD_NS / 2.0) begin
      $display("SCAN-SHIFT FAIL ring clock skew %0.3f ns is not within half a period", ring_skew_ns);
      $finish;
    end
    #(START_NS + ring_skew_ns);
    forever #(PERIOD_NS / 2.0) ring_clk = !ring_clk;
  end
`endif

  // scan_en setup
  // The flow gives scan_en eight core periods of setup from its port, which
  // holds only while scan_en never changes less than one shift period before
  // a rising clock edge. +scan_en_rise_ns raises it later than the default.
  realtime scan_en_change = -1.0e9;
  realtime last_rise = -1.0e9;
  int scan_en_errors = 0;

  initial begin
    int rise_ns;
    if (!$value$plusargs("scan_en_rise_ns=%d", rise_ns))
      rise_ns = 1;
    #(rise_ns);
    scan_en = 1'b1;
  end

  task automatic check_scan_en(input string clock_name);
    if ($realtime - scan_en_change < PERIOD_NS) begin
      scan_en_errors++;
      $display("SCAN-SHIFT FAIL scan_en changed at %0.3f ns, %0.3f ns before the rising %0s edge at %0.3f ns",
               scan_en_change, $realtime - scan_en_change, clock_name, $realtime);
    end
  endtask

  always @(posedge clk) begin
    last_rise = $realtime;
    check_scan_en("clk");
  end

`ifdef SCAN_RING_CLOCK
  always @(posedge ring_clk) begin
    last_rise = $realtime;
    check_scan_en("ring_clk");
  end
`endif

  // A change in the time step of an edge that has already been checked
  always @(scan_en) begin
    scan_en_change = $realtime;
    if (last_rise == $realtime)
      check_scan_en("clock");
  end

  // Shift the chains full, then as many cycles again, checking each output
  // bit from the cycle in which the first pattern bit reaches it
  int errors = 0;
  int checked = 0;
  int shifts;

  initial begin
    #1;
    shifts = 2 * longest + 64;
    if (longest == 0 || shifts > MAX_SHIFT) begin
      $display("SCAN-SHIFT FAIL chain lengths out of range (longest %0d)", longest);
      $finish;
    end

    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          bit expected;
          expected = pattern[chain][cycle - length[chain]] ^ inverts[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10)
              $display("SCAN-SHIFT FAIL chain %0d after %0d shifts: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan-shift: chain %0d, %0d flops, %0s", chain, length[chain], inverts[chain] ? "inverted" : "not inverted");
    if (errors == 0 && checked > 0 && scan_en_errors == 0)
`ifdef SCAN_RING_CLOCK
      $display("SCAN-SHIFT PASS: %0d chains, %0d shifts, %0d output bits checked, ring_clk skew %0.3f ns",
               CHAINS, shifts, checked, ring_skew_ns);
`else
      $display("SCAN-SHIFT PASS: %0d chains, %0d shifts, %0d output bits checked", CHAINS, shifts, checked);
`endif
    else
      $display("SCAN-SHIFT FAIL: %0d of %0d output bits wrong, %0d scan_en changes too close to a clock edge",
               errors, checked, scan_en_errors);
    $finish;
  end

endmodule
