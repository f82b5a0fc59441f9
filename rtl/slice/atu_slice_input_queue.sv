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

  logic [2:0]             write_pointer;
  logic [DEPTH-1:0]       read_select;
  logic [3:0]             count;
  logic [DEPTH-1:0]       entry_valid;
  logic [HDR_W-1:0]       entry_hdr [DEPTH];
  logic [DEPTH-1:0]       write_port0;
  logic [DEPTH-1:0]       write_port1;
  logic [DEPTH-1:0]       write_entry;
  logic [2:0]             second_pointer;
  logic [3:0]             count_next;

  // Write decode
  assign second_pointer = write_pointer + {2'b00, lookup0_valid};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_port0[i] = lookup0_valid && (write_pointer == 3'(i));
      write_port1[i] = lookup1_valid && (second_pointer == 3'(i));
    end
  end

  assign write_entry = write_port0 | write_port1;

  // Entry storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gated_clk;

    atu_icg u_icg (
      .clk(clk),
      .enable(write_entry[i]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    logic [HDR_W-1:0] stored_hdr;

    always_ff @(posedge gated_clk) begin
      stored_hdr <= write_port0[i] ? lookup0_hdr : lookup1_hdr;
    end

    assign entry_hdr[i] = stored_hdr;
  end

  // Pointers and valid bits
  assign count_next = count + {3'd0, lookup0_valid} + {3'd0, lookup1_valid} - {3'd0, take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
      entry_valid <= '0;
      lookup_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'b00, lookup0_valid} + {2'b00, lookup1_valid};
      if (take) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
      entry_valid <= (entry_valid & ~(read_select & {DEPTH{take}})) | write_entry;
      lookup_ready <= accept_enable && (count_next <= 4'd4);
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
