// Scan shift through every chain of a placed netlist, checked at each scan_out
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int PERIOD_NS = 10;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode: scan_en and test_mode held at 1, every clock on the shift clock
  `SCAN_DESIGN dut (
    .clk(clk),
`ifdef SCAN_RING_CLOCK
    // The ring flops end one top chain behind core flops, so ring_clk runs with clk
    .ring_clk(clk),
    .ring_rst_n(1'b1),
`endif
    .rst_n(1'b1),
    .scan_en(1'b1),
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

  always #(PERIOD_NS / 2.0) clk = !clk;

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
    if (errors == 0 && checked > 0)
      $display("SCAN-SHIFT PASS: %0d chains, %0d shifts, %0d output bits checked", CHAINS, shifts, checked);
    else
      $display("SCAN-SHIFT FAIL: %0d of %0d output bits wrong", errors, checked);
    $finish;
  end

endmodule
