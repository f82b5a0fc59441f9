// Two-entry FIFO with a clock gate per entry. The free entry may be loaded
// without a push, which lets a caller load on a shallow condition and decide
// the push later in the cycle.
module atu_fifo2 #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [1:0]       valid;
  logic             write_slot;
  logic             read_slot;
  logic [WIDTH-1:0] entry_0;
  logic [WIDTH-1:0] entry_1;
  logic             entry_0_clk;
  logic             entry_1_clk;

  // Entries
  atu_icg u_entry_0_gate (
    .clk(clk),
    .enable(load && !write_slot),
    .scan_en(scan_en),
    .gated_clk(entry_0_clk)
  );

  atu_icg u_entry_1_gate (
    .clk(clk),
    .enable(load && write_slot),
    .scan_en(scan_en),
    .gated_clk(entry_1_clk)
  );

  always_ff @(posedge entry_0_clk) begin
    entry_0 <= push_data;
  end

  always_ff @(posedge entry_1_clk) begin
    entry_1 <= push_data;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (push && write_slot == 1'(slot)) begin
          valid[slot] <= 1'b1;
        end else if (pop && read_slot == 1'(slot)) begin
          valid[slot] <= 1'b0;
        end
      end
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  assign head_valid = valid[read_slot];
  assign head_data = read_slot ? entry_1 : entry_0;

endmodule
