// Slice input queue. Both lookup ports write straight into an eight-entry
// ring, port 0 ahead of port 1, so the queue is the slice's input register.
// L0 reads the head through a one-hot pointer. lookup_ready is registered
// and stays high only while four entries will be free after this cycle's
// arrivals, which covers two more beats from each port.
module atu_slice_input_queue
  import atu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              accept_enable,
  input  logic              lookup0_valid,
  input  logic [HDR_W-1:0]  lookup0_hdr,
  input  logic              lookup1_valid,
  input  logic [HDR_W-1:0]  lookup1_hdr,
  output logic              lookup_ready,
  input  logic              take,
  output logic              head_valid,
  output logic [HDR_W-1:0]  head_hdr,
  output logic [15:0]       host_busy
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0]       write_select;
  logic [DEPTH-1:0]       write_select_next;
  logic [DEPTH-1:0]       read_select;
  logic [3:0]             count;
  logic [3:0]             count_base;
  logic [3:0]             count_next;
  logic                   ready_next;
  logic [DEPTH-1:0]       entry_valid;
  logic [HDR_W-1:0]       entry_hdr [DEPTH];
  logic [DEPTH-1:0]       write_port0;
  logic [DEPTH-1:0]       write_port1;
  logic [DEPTH-1:0]       write_entry;

  // Write decode from a one-hot pointer, so the valids drive two gate levels
  assign write_select_next = {write_select[DEPTH-2:0], write_select[DEPTH-1]};
  assign write_port0 = write_select & {DEPTH{lookup0_valid}};
  assign write_port1 = (lookup0_valid ? write_select_next : write_select) & {DEPTH{lookup1_valid}};
  assign write_entry = write_port0 | write_port1;

  // Entry storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gated_clk;
    logic [HDR_W-1:0] stored_hdr;

    atu_icg u_icg (
      .clk(clk),
      .enable(write_entry[i]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_hdr <= write_port0[i] ? lookup0_hdr : lookup1_hdr;
    end

    assign entry_hdr[i] = stored_hdr;
  end

  // Occupancy and ready, with the arrivals applied last
  assign count_base = count - {3'd0, take};

  always_comb begin
    if (lookup0_valid && lookup1_valid) begin
      count_next = count_base + 4'd2;
      ready_next = count_base <= 4'd2;
    end else if (lookup0_valid || lookup1_valid) begin
      count_next = count_base + 4'd1;
      ready_next = count_base <= 4'd3;
    end else begin
      count_next = count_base;
      ready_next = count_base <= 4'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      entry_valid <= '0;
      lookup_ready <= 1'b0;
    end else begin
      if (lookup0_valid && lookup1_valid) begin
        write_select <= {write_select_next[DEPTH-2:0], write_select_next[DEPTH-1]};
      end else if (lookup0_valid || lookup1_valid) begin
        write_select <= write_select_next;
      end
      if (take) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
      entry_valid <= (entry_valid & ~(read_select & {DEPTH{take}})) | write_entry;
      lookup_ready <= accept_enable && ready_next;
    end
  end

  // Head
  always_comb begin
    head_hdr = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_hdr = head_hdr | (entry_hdr[i] & {HDR_W{read_select[i]}});
    end
  end

  assign head_valid = |(entry_valid & read_select);

  // Hosts present
  always_comb begin
    host_busy = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i]) begin
        host_busy[hdr_host(entry_hdr[i])] = 1'b1;
      end
    end
  end

endmodule
