// Table entry checks in the interface's order, status 0 when the entry may be used
module atu_slice_entry_check
  import atu_pkg::*;
(
  input  logic [ENTRY_W-1:0]  entry,
  input  logic [HOST_W-1:0]   host,
  input  logic                write,
  output logic [STATUS_W-1:0] status
);

  always_comb begin
    if (!entry_parity_ok(entry)) begin
      status = STATUS_PARITY;
    end else if (!entry[ENTRY_VALID_BIT]) begin
      status = STATUS_INVALID;
    end else if (entry[ENTRY_OWNER_LSB +: HOST_W] != host) begin
      status = STATUS_OWNER;
    end else if (write ? !entry[ENTRY_WRITE_BIT] : !entry[ENTRY_READ_BIT]) begin
      status = STATUS_PERMISSION;
    end else begin
      status = '0;
    end
  end

endmodule
