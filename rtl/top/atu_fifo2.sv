// Two-entry FIFO whose head is always in the same register
module atu_fifo2 #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic head_load;
  logic push_to_tail;

  assign head_load = pop || !head_valid;
  assign push_to_tail = push && (!head_load || tail_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= tail_valid || push;
      end
      if (tail_valid) begin
        if (head_load) begin
          tail_valid <= push;
        end
      end else begin
        tail_valid <= push_to_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= tail_valid ? tail_data : push_data;
    end
    if (push_to_tail) begin
      tail_data <= push_data;
    end
  end

endmodule
