// Per-host table base and limit, written from the configuration, read by the walker
module atu_host_tables
  import atu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                write_valid,
  input  logic [HOST_W-1:0]   write_host,
  input  logic [2:0]          write_field,
  input  logic [BASE_W-1:0]   write_data,

  input  logic [HOST_W-1:0]   read_host,
  output logic [BASE_W-1:0]   read_base,
  output logic [LIMIT_W-1:0]  read_limit
);

  logic [15:0][BASE_W-1:0]  base;
  logic [15:0][LIMIT_W-1:0] limit;

  // Each register has its own clock gate, held open during reset so that it clears
  for (genvar host = 0; host < 16; host++) begin : g_host
    logic               base_clk;
    logic               limit_clk;
    logic               selected;
    logic [BASE_W-1:0]  base_value;
    logic [LIMIT_W-1:0] limit_value;

    assign selected = write_valid && write_host == 4'(host);

    atu_icg u_base_gate (
      .clk(clk),
      .enable(!rst_n || (selected && write_field == FIELD_BASE)),
      .scan_en(scan_en),
      .gated_clk(base_clk)
    );

    atu_icg u_limit_gate (
      .clk(clk),
      .enable(!rst_n || (selected && write_field == FIELD_LIMIT)),
      .scan_en(scan_en),
      .gated_clk(limit_clk)
    );

    always_ff @(posedge base_clk) begin
      if (!rst_n) begin
        base_value <= '0;
      end else begin
        base_value <= write_data;
      end
    end

    always_ff @(posedge limit_clk) begin
      if (!rst_n) begin
        limit_value <= '0;
      end else begin
        limit_value <= write_data[LIMIT_W-1:0];
      end
    end

    assign base[host] = base_value;
    assign limit[host] = limit_value;
  end

  assign read_base = base[read_host];
  assign read_limit = limit[read_host];

endmodule
