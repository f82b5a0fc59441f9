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
  logic                   fill_land;
  logic                   fill_good;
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

  // A fill for an entry that is not waiting for one is taken and dropped
  assign fill_land = fill_valid && (target != '0);
  assign fill_good = entry_valid[fill_entry] && !entry_filled[fill_entry];
  assign fill_mark = fill_land && fill_good;

  // Unpin on the last replay
  always_comb begin
    for (int s = 0; s < LINE_SLOTS; s++) begin
      unpin[s] = pinned[s] && free_select[slot_entry[s]];
    end
  end

  for (genvar s = 0; s < LINE_SLOTS; s++) begin : g_slot
    logic gated_clk;

    atu_icg u_icg (
      .clk(clk),
      .enable(fill_valid && target[s]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    logic [LINE_BITS-1:0] stored_data;

    always_ff @(posedge gated_clk) begin
      stored_data <= fill_data;
    end

    assign data[s] = stored_data;

    always_ff @(posedge clk) begin
      if (fill_land && target[s]) begin
        host[s] <= entry_host[fill_entry];
        line[s] <= entry_line[fill_entry];
        err[s] <= fill_err;
        slot_entry[s] <= fill_entry;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[s] <= 1'b0;
        pinned[s] <= 1'b0;
        write_pending[s] <= 1'b0;
      end else begin
        if (fill_land && target[s]) begin
          valid[s] <= fill_good;
          pinned[s] <= fill_good;
          write_pending[s] <= fill_good && !fill_err;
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
    end else if (fill_land) begin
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
      credits_owed <= credits_owed + {1'b0, |unpin} + {1'b0, fill_land && !fill_good} - {1'b0, credit_now};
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
