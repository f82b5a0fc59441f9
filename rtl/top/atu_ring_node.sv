// Configuration ring node on ring_clk. Every byte passes through one
// register, except the first data byte of a status frame, which we replace
// with the host's state read through synchronizers. A complete control, base
// or limit frame is copied into hold registers that the ring reset leaves
// alone and handed to the core by a four-phase request and acknowledge.
module atu_ring_node
  import atu_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic [7:0]           ring_in,
  output logic [7:0]           ring_out,

  input  logic [15:0][2:0]     state_code,

  output logic                 request,
  input  logic                 ack,
  output logic [HOST_W-1:0]    write_host,
  output logic [2:0]           write_field,
  output logic [BASE_W-1:0]    write_data
);

  // Host state codes, one bit changing at a time, so each bit is synchronized
  // on its own. These synchronizers and the acknowledge's are left out of the
  // ring reset, so that they still follow the core when it ends. A status read
  // right after the reset then sees the true state, and a new write waits for
  // an acknowledge that is still high.
  logic [15:0][2:0] code_seen;
  logic [15:0][1:0] state_seen;

  for (genvar host = 0; host < 16; host++) begin : g_state
    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_bit
      atu_sync u_sync (
        .clk(ring_clk),
        .rst_n(1'b1),
        .async_in(state_code[host][bit_index]),
        .sync_out(code_seen[host][bit_index])
      );
    end

    assign state_seen[host] = code_seen[host][1:0] ^ {2{code_seen[host][2]}};
  end

  logic ack_seen;

  atu_sync u_ack_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .async_in(ack),
    .sync_out(ack_seen)
  );

  // Frame parser
  logic [2:0]          byte_index;
  logic [2:0]          frame_field;
  logic [HOST_W-1:0]   frame_host;
  logic [31:0]         frame_data;
  logic                frame_start;
  logic                frame_end;
  logic                status_byte;
  logic                writable;
  logic                idle;
  logic                launch;
  logic                take_write;

  assign frame_start = byte_index == 3'd0 && ring_in[7];
  assign frame_end = byte_index == 3'(FRAME_DATA_BYTES);
  assign status_byte = byte_index == 3'd1 && frame_field == FIELD_STATUS;
  assign writable = frame_field == FIELD_CONTROL || frame_field == FIELD_BASE
                 || frame_field == FIELD_LIMIT;
  assign idle = !request && !launch && !ack_seen;

  // A write frame that arrives while the previous write is crossing is dropped
  assign take_write = frame_end && writable && idle;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_index <= 3'd0;
      ring_out <= 8'd0;
      launch <= 1'b0;
      request <= 1'b0;
    end else begin
      ring_out <= status_byte ? {6'd0, state_seen[frame_host]} : ring_in;

      if (frame_start) begin
        byte_index <= 3'd1;
      end else if (frame_end) begin
        byte_index <= 3'd0;
      end else if (byte_index != 3'd0) begin
        byte_index <= byte_index + 3'd1;
      end

      launch <= take_write;
      if (launch) begin
        request <= 1'b1;
      end else if (ack_seen) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_start) begin
      frame_field <= ring_in[6:4];
      frame_host <= ring_in[3:0];
    end
    for (int index = 1; index < FRAME_DATA_BYTES; index++) begin
      if (byte_index == 3'(index)) begin
        frame_data[(index-1)*8 +: 8] <= ring_in;
      end
    end
  end

  // Hold registers, raised into the request one cycle after they load
  always_ff @(posedge ring_clk) begin
    if (take_write) begin
      write_host <= frame_host;
      write_field <= frame_field;
      write_data <= {ring_in[BASE_W-33:0], frame_data};
    end
  end

endmodule
