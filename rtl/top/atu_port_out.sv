// Output port register with a hold register behind it. The pin's ready
// drives only the port register's enable, and the room toward the logic is a
// register.
module atu_port_out #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_room,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             hold_valid;
  logic [WIDTH-1:0] hold_data;
  logic             out_load;
  logic             hold_load;
  logic             out_clk;
  logic             hold_clk;

  assign out_load = out_ready || !out_valid;
  assign hold_load = !out_load && !hold_valid;
  assign in_room = !hold_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= hold_valid || in_valid;
        hold_valid <= 1'b0;
      end else if (in_valid) begin
        hold_valid <= 1'b1;
      end
    end
  end

  atu_icg u_out_gate (
    .clk(clk),
    .enable(out_load),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  atu_icg u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= hold_valid ? hold_data : in_data;
  end

  always_ff @(posedge hold_clk) begin
    hold_data <= in_data;
  end

endmodule
