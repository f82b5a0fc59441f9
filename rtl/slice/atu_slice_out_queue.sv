// Output queue with credit flow control. A beat leaves for one cycle when a
// credit is held, from the queue head or, with the queue empty, straight from
// L2. L0 admission keeps the four entries from overflowing.
module atu_slice_out_queue #(
  parameter int WIDTH = 96,
  parameter int CREDITS = 2,
  parameter int HOST_LSB = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             credit_return,
  output logic [2:0]       count,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [15:0]      host_busy
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       credits;
  logic             send;
  logic             from_queue;
  logic             enqueue;

  assign send = (credits != '0) && ((count != '0) || push);
  assign from_queue = count != '0;
  assign enqueue = push && (from_queue || !send);

  always_ff @(posedge clk) begin
    if (enqueue) begin
      entry[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= 3'(CREDITS);
      out_valid <= 1'b0;
    end else begin
      if (enqueue) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (send && from_queue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {2'b00, enqueue} - {2'b00, send && from_queue};
      credits <= credits + {2'b00, credit_return} - {2'b00, send};
      out_valid <= send;
    end
  end

  // Hosts waiting in the queue
  always_comb begin
    host_busy = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if ({1'b0, 2'(i) - read_pointer} < count) begin
        host_busy[entry[i][HOST_LSB +: 4]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= from_queue ? entry[read_pointer] : push_data;
    end
  end

endmodule
