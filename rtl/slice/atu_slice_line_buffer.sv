// Line buffer: the last two table lines, written straight from the fill port
// into the older unpinned slot and pinned to their miss entry until its last
// replay. L0 selects one 32-bit entry out of the matching slot, by host and
// line for a new request and by the pinned miss entry for a replay, so a fill
// landing a cycle later cannot change what the request uses. Every unpin
// returns one fill credit.
module atu_slice_line_buffer
  import atu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Fill port
  input  logic                    fill_valid,
  input  logic [MISS_ID_W-1:0]    fill_entry,
  input  logic                    fill_err,
  input  logic [LINE_BITS-1:0]    fill_data,
  output logic                    fill_ready,
  output logic                    fill_mark,
  output logic [MISS_ID_W-1:0]    fill_mark_entry,
  input  logic [MISS_ENTRIES-1:0] entry_valid,
  input  logic [MISS_ENTRIES-1:0] entry_filled,
  input  logic [HOST_W-1:0]       entry_host [MISS_ENTRIES],
  input  logic [LINE_W-1:0]       entry_line [MISS_ENTRIES],

  // L0 selection
  input  logic [HOST_W-1:0]       lookup_host,
  input  logic [LINE_W-1:0]       lookup_line,
  input  logic [3:0]              lookup_page,
  input  logic                    replay,
  input  logic [MISS_ID_W-1:0]    replay_entry,
  input  logic [3:0]              replay_page,
  input  logic                    maint_read,
  input  logic                    maint_slot,
  input  logic [3:0]              maint_page,
  output logic                    hit,
  output logic                    hit_err,
  output logic [ENTRY_W-1:0]      hit_entry,

  // Unpin, sweep and table write-back
  input  logic [MISS_ENTRIES-1:0] free_select,
  input  logic                    sweep_clear,
  input  logic [HOST_W-1:0]       sweep_host,
  output logic [LINE_SLOTS-1:0]   write_pending,
  output logic [MISS_ID_W-1:0]    slot_entry [LINE_SLOTS],
  input  logic [LINE_SLOTS-1:0]   write_taken
);

  logic [LINE_SLOTS-1:0]  valid;
  logic [LINE_SLOTS-1:0]  pinned;
  logic [LINE_SLOTS-1:0]  err;
  logic [HOST_W-1:0]      host [LINE_SLOTS];
  logic [LINE_W-1:0]      line [LINE_SLOTS];
  logic [LINE_BITS-1:0]   data [LINE_SLOTS];
  logic                   older_slot;
  logic [LINE_SLOTS-1:0]  target;
  logic [LINE_SLOTS-1:0]  land;
  logic [LINE_SLOTS-1:0]  landed;
  logic [MISS_ID_W-1:0]   landed_entry;
  logic                   landed_good;
  logic [LINE_SLOTS-1:0]  unpin;
  logic [LINE_SLOTS-1:0]  slot_hit;
  logic [3:0]             select_page;
  logic [ENTRY_W-1:0]     slot_word [LINE_SLOTS];
  logic [1:0]             credits_owed;
  logic                   credit_now;

  // Fill target: the older slot when both are free
  always_comb begin
    if (!pinned[0] && !pinned[1]) begin
      target = older_slot ? 2'b10 : 2'b01;
    end else if (!pinned[0]) begin
      target = 2'b01;
    end else if (!pinned[1]) begin
      target = 2'b10;
    end else begin
      target = 2'b00;
    end
  end

  // The line lands straight from the port with the slot invalid and pinned.
  // Host, line and the check of its miss entry follow a cycle later, so that
  // the port drives nothing deeper than a write enable.
  assign land = target & {LINE_SLOTS{fill_valid}};
  assign landed_entry = slot_entry[landed[1]];
  assign landed_good = entry_valid[landed_entry] && !entry_filled[landed_entry];
  assign fill_mark = (landed != '0) && landed_good;
  assign fill_mark_entry = landed_entry;

  // Unpin on the last replay
  always_comb begin
    for (int s = 0; s < LINE_SLOTS; s++) begin
      unpin[s] = pinned[s] && free_select[slot_entry[s]];
    end
  end

  for (genvar s = 0; s < LINE_SLOTS; s++) begin : g_slot
    logic gated_clk;
    logic [LINE_BITS-1:0] stored_data;

    atu_icg u_icg (
      .clk(clk),
      .enable(land[s]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_data <= fill_data;
    end

    assign data[s] = stored_data;

    always_ff @(posedge clk) begin
      if (land[s]) begin
        err[s] <= fill_err;
        slot_entry[s] <= fill_entry;
      end
      if (landed[s]) begin
        host[s] <= entry_host[landed_entry];
        line[s] <= entry_line[landed_entry];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[s] <= 1'b0;
        pinned[s] <= 1'b0;
        landed[s] <= 1'b0;
        write_pending[s] <= 1'b0;
      end else begin
        landed[s] <= land[s];
        if (land[s]) begin
          valid[s] <= 1'b0;
          pinned[s] <= 1'b1;
        end else if (landed[s]) begin
          valid[s] <= landed_good;
          pinned[s] <= landed_good;
          write_pending[s] <= landed_good && !err[s];
        end else begin
          if ((unpin[s] && err[s]) || (sweep_clear && host[s] == sweep_host)) begin
            valid[s] <= 1'b0;
          end
          if (unpin[s]) begin
            pinned[s] <= 1'b0;
          end
          if (write_taken[s]) begin
            write_pending[s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_slot <= 1'b0;
    end else if (land != '0) begin
      older_slot <= target[0];
    end
  end

  // Fill credits, one a cycle
  assign credit_now = credits_owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= '0;
      fill_ready <= 1'b0;
    end else begin
      credits_owed <= credits_owed + {1'b0, |unpin} + {1'b0, (landed != '0) && !landed_good} - {1'b0, credit_now};
      fill_ready <= credit_now;
    end
  end

  // Entry selection
  always_comb begin
    for (int s = 0; s < LINE_SLOTS; s++) begin
      if (maint_read) begin
        slot_hit[s] = maint_slot == 1'(s);
      end else if (replay) begin
        slot_hit[s] = pinned[s] && (slot_entry[s] == replay_entry);
      end else begin
        slot_hit[s] = valid[s] && (host[s] == lookup_host) && (line[s] == lookup_line);
      end
    end
  end

  assign select_page = maint_read ? maint_page : (replay ? replay_page : lookup_page);

  always_comb begin
    for (int s = 0; s < LINE_SLOTS; s++) begin
      slot_word[s] = data[s][select_page * ENTRY_W +: ENTRY_W];
    end
  end

  assign hit = |slot_hit;
  assign hit_err = slot_hit[1] ? err[1] : err[0];
  assign hit_entry = slot_hit[1] ? slot_word[1] : slot_word[0];

endmodule
