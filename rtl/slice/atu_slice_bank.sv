// One cache bank: tag and data SRAM, shared by the engine and L0 reads
module atu_slice_bank
  import atu_pkg::*;
(
  input  logic              clk,
  input  logic              lookup_read,
  input  logic [SET_W-1:0]  lookup_addr,
  input  logic              port_active,
  input  logic              tag_enable,
  input  logic              data_enable,
  input  logic              port_write,
  input  logic [SET_W-1:0]  port_addr,
  input  logic [ROW_W-1:0]  tag_wdata,
  input  logic [ROW_W-1:0]  data_wdata,
  output logic [ROW_W-1:0]  tag_rdata,
  output logic [ROW_W-1:0]  data_rdata
);

  logic [SET_W-1:0] addr;

  assign addr = port_active ? port_addr : lookup_addr;

  atu_sram u_tag (
    .clk(clk),
    .enable(port_active ? tag_enable : lookup_read),
    .write(port_active && port_write),
    .addr(addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata)
  );

  atu_sram u_data (
    .clk(clk),
    .enable(port_active ? data_enable : lookup_read),
    .write(port_active && port_write),
    .addr(addr),
    .wdata(data_wdata),
    .rdata(data_rdata)
  );

endmodule
