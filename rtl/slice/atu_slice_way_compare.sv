// Way compare of one bank: the four tag ways against the expected way and the
// checks of the four data entries run side by side, and the hitting way picks
// the result. An exact compare that includes the parity bit also rejects a way
// whose parity fails. It sits between the bank's tag and data SRAMs, so only
// the hit, status and device page travel to the decision.
module atu_slice_way_compare
  import atu_pkg::*;
(
  // Bits above each way's parity hold the replacement pointer, read only by the engine
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ROW_W-1:0]    tag_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ROW_W-1:0]    data_row,
  input  logic [24:0]         expected_way,
  input  logic [HOST_W-1:0]   host,
  input  logic                write,
  output logic                hit,
  output logic [STATUS_W-1:0] status,
  output logic [DPAGE_W-1:0]  dpage
);

  logic [WAYS-1:0]     way_hit;
  logic [STATUS_W-1:0] way_status [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign way_hit[w] = tag_row[w * 32 +: 25] == expected_way;

    atu_slice_entry_check u_check (
      .entry(data_row[w * 32 +: ENTRY_W]),
      .host(host),
      .write(write),
      .status(way_status[w])
    );
  end

  always_comb begin
    status = '0;
    dpage = '0;
    for (int w = 0; w < WAYS; w++) begin
      status = status | (way_status[w] & {STATUS_W{way_hit[w]}});
      dpage = dpage | (data_row[w * 32 +: DPAGE_W] & {DPAGE_W{way_hit[w]}});
    end
  end

  assign hit = |way_hit;

endmodule
