// Configuration ring master and ring_out monitor
module atu_ring_agent
  import atu_pkg::*;
  import atu_ref_pkg::*;
  import atu_bench_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in,
  input  logic [7:0] ring_out
);

  localparam int WRITE_GAP = 12;

  typedef struct {
    bit idle;
    logic [7:0] value;
    int read;
  } slot_t;

  slot_t transmit [$];
  longint queued;
  longint sent;
  random_source source;

  // Bytes sent only while the node is in reset, which it must ignore
  logic [7:0] unheard [$];

  // Core cycle at which the node took a given byte, for the bytes watched
  longint taken_cycle [longint];

  // Byte that the node took at the last edge
  logic [7:0] taken_byte;
  int taken_read;
  bit taken_valid;

  // ring_rst_n as taken at the last three edges. Through the two-flop
  // synchronizer, the node works at an edge only if ring_rst_n was high two
  // edges earlier.
  logic [2:0] reset_samples;
  int unsigned edges;
  bit node_active;

  // Frame parser of the bytes the node takes
  int data_left;
  int data_index;
  logic [2:0] frame_field;
  int frame_read;

  // Status reads
  int next_read;
  bit read_done [int];
  bit read_aborted [int];
  logic [1:0] read_state [int];
  int unsigned status_reads;

  initial begin
    ring_in = 8'h00;
    queued = 0;
    sent = 0;
    taken_byte = 8'h00;
    taken_read = -1;
    taken_valid = 1'b0;
    reset_samples = 3'b000;
    edges = 0;
    node_active = 1'b0;
    data_left = 0;
    data_index = 0;
    frame_field = '0;
    frame_read = -1;
    next_read = 0;
    status_reads = 0;
    source = new(64'h5109);
  end

  function automatic void seed(input logic [63:0] value);
    source = new(value ^ 64'h5109);
  endfunction

  always @(posedge ring_clk) begin
    reset_samples = {reset_samples[1:0], ring_rst_n};
    edges++;
    if (taken_valid)
      foreach (taken_cycle[mark])
        if (taken_cycle[mark] < 0 && sent >= mark)
          taken_cycle[mark] = cycle;
  end

  function automatic void abort_reads();
    foreach (read_done[read])
      if (!read_done[read]) begin
        read_done[read] = 1'b1;
        read_aborted[read] = 1'b1;
      end
  endfunction

  function automatic void take_byte();
    logic [7:0] expected;
    bit replaced;

    replaced = 1'b0;
    expected = taken_byte;
    if (data_left == 0) begin
      if (taken_byte[7]) begin
        data_left = FRAME_DATA_BYTES;
        data_index = 0;
        frame_field = taken_byte[6:4];
        frame_read = taken_read;
      end
    end else begin
      if (data_index == 0 && frame_field == FIELD_STATUS) begin
        replaced = 1'b1;
        if ($isunknown(ring_out) || ring_out[7:2] != 6'd0)
          fail($sformatf("status byte on ring_out is 0x%h, expected {6'b0, state}", ring_out));
        if (frame_read >= 0) begin
          read_state[frame_read] = ring_out[1:0];
          read_done[frame_read] = 1'b1;
        end
        status_reads++;
      end
      data_index++;
      data_left--;
    end
    if (!replaced && ring_out !== expected)
      fail($sformatf("ring_out is 0x%h, expected 0x%h from ring_in one ring cycle earlier", ring_out, expected));
  endfunction

  always @(negedge ring_clk) begin
    slot_t slot;

    // What the node did at the last edge
    if (node_active && !reset_samples[2]) begin
      transmit.delete();
      sent = queued;
      abort_reads();
      data_left = 0;
    end
    node_active = reset_samples[2];
    if (!node_active && edges > 3 && ring_out !== 8'h00)
      fail($sformatf("ring_out is 0x%h while the ring is in reset", ring_out));
    if (node_active && taken_valid)
      take_byte();

    // Next byte, only when the node will take it
    taken_valid = reset_samples[1];
    taken_read = -1;
    if (taken_valid && transmit.size() != 0) begin
      slot = transmit.pop_front();
      sent++;
      taken_byte = slot.idle ? {1'b0, 7'(source.next())} : slot.value;
      taken_read = slot.read;
    end else if (!taken_valid && unheard.size() != 0) begin
      taken_byte = unheard.pop_front();
    end else begin
      taken_byte = {1'b0, 7'(source.next())};
    end
    ring_in = taken_byte;
  end

  function automatic void push_byte(input bit idle, input logic [7:0] value, input int read);
    slot_t slot;
    slot.idle = idle;
    slot.value = value;
    slot.read = read;
    transmit.push_back(slot);
    queued++;
  endfunction

  // Queue a frame and return the count of bytes up to its last one
  function automatic longint queue_frame(input logic [2:0] field, input int host, input logic [39:0] data,
                                         input int read);
    logic [8*FRAME_BYTES-1:0] frame;
    longint mark;
    frame = ring_frame(field, 4'(host), data);
    for (int index = 0; index < FRAME_BYTES; index++)
      push_byte(1'b0, frame[8*index +: 8], read);
    mark = queued;
    if (field != FIELD_STATUS)
      for (int index = 0; index < WRITE_GAP; index++)
        push_byte(1'b1, 8'h00, -1);
    return mark;
  endfunction

  function automatic longint queue_write(input logic [2:0] field, input int host, input logic [39:0] data);
    return queue_frame(field, host, data, -1);
  endfunction

  task automatic wait_sent(input longint mark);
    while (sent < mark)
      @(negedge ring_clk);
  endtask

  // Returns once the frame and its idle gap have gone out, by when the write
  // has crossed into the core.
  task automatic write_register(input logic [2:0] field, input int host, input logic [39:0] data);
    longint mark;
    void'(queue_write(field, host, data));
    mark = queued;
    wait_sent(mark);
    @(negedge ring_clk);
  endtask

  // The core cycle of the ring_clk edge at which the node takes byte number
  // mark, which must not have been taken yet when this is called
  function automatic void watch_taken(input longint mark);
    taken_cycle[mark] = -1;
  endfunction

  task automatic wait_taken(input longint mark, output longint edge_cycle);
    while (taken_cycle[mark] < 0) begin
      @(posedge ring_clk);
      #0.1;
    end
    edge_cycle = taken_cycle[mark];
    taken_cycle.delete(mark);
  endtask

  // Returns while byte number mark is on ring_in, half a ring_clk cycle
  // before the edge that takes it
  task automatic wait_placed(input longint mark);
    while (sent < mark) begin
      @(negedge ring_clk);
      #0.1;
    end
  endtask

  // A frame for the node to ignore, sent in the ring_clk cycles in which the
  // node is in reset
  function automatic void send_unheard(input logic [2:0] field, input int host, input logic [39:0] data);
    logic [8*FRAME_BYTES-1:0] frame;
    frame = ring_frame(field, 4'(host), data);
    for (int index = 0; index < FRAME_BYTES; index++)
      unheard.push_back(frame[8*index +: 8]);
  endfunction

  task automatic wait_unheard_sent();
    while (unheard.size() != 0)
      @(negedge ring_clk);
  endtask

  task automatic read_status(input int host, output logic [1:0] state, output bit aborted);
    int read;
    logic [39:0] data;

    read = next_read++;
    read_done[read] = 1'b0;
    read_aborted[read] = 1'b0;
    data = {source.next(), 8'(source.next())};
    void'(queue_frame(FIELD_STATUS, host, data, read));
    while (!read_done[read])
      @(negedge ring_clk);
    state = read_aborted[read] ? 2'bxx : read_state[read];
    aborted = read_aborted[read];
    read_done.delete(read);
    read_aborted.delete(read);
    read_state.delete(read);
  endtask

endmodule
