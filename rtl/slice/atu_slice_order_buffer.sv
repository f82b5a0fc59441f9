// Requests that wait for a table line are parked here with their miss entry,
// and replay oldest first once that entry is filled. An age matrix keeps
// arrival order, and the next replay and the next free entry are registered
// one-hot vectors, so L0 only has to mux. The header, miss entry and age row
// of the free entry are written whenever L1 holds a new request, and only the
// valid bit waits for the decision.
module atu_slice_order_buffer
  import atu_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  prepare,
  input  logic [HDR_W-1:0]      prepare_hdr,
  input  logic [MISS_ID_W-1:0]  prepare_entry,
  input  logic                  park,
  input  logic [MISS_ENTRIES-1:0] filled,
  input  logic                  take_replay,
  input  logic [MISS_ENTRIES-1:0] match,
  input  logic [3:0]            match_page,
  output logic                  same_page,
  output logic                  replay_valid,
  output logic [HDR_W-1:0]      replay_hdr,
  output logic [MISS_ID_W-1:0]  replay_entry,
  output logic                  room_one,
  output logic                  room_two
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  logic [DEPTH-1:0]       valid;
  logic [MISS_ID_W-1:0]   entry [DEPTH];
  logic [HDR_W-1:0]       hdr [DEPTH];
  logic [DEPTH-1:0]       replay_select;
  logic [DEPTH-1:0]       free_select;
  logic [COUNT_W-1:0]     used;
  logic [DEPTH-1:0]       older [DEPTH];
  logic [PAIRS-1:0]       age_pair;
  logic [DEPTH-1:0]       ready;
  logic [DEPTH-1:0]       oldest_ready;
  logic [DEPTH-1:0]       taken;
  logic [DEPTH-1:0]       next_free;

  // Entry storage, written speculatively into the free entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gated_clk;

    atu_icg u_icg (
      .clk(clk),
      .enable(prepare && free_select[i]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    logic [HDR_W-1:0]     stored_hdr;
    logic [MISS_ID_W-1:0] stored_entry;

    always_ff @(posedge gated_clk) begin
      stored_hdr <= prepare_hdr;
      stored_entry <= prepare_entry;
    end

    assign hdr[i] = stored_hdr;
    assign entry[i] = stored_entry;
  end

  // Age matrix: one bit per pair, set when the lower-numbered entry is older
  for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_age_pair
      localparam int PAIR = i * DEPTH - i * (i + 1) / 2 + j - i - 1;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          age_pair[PAIR] <= 1'b0;
        end else if (prepare && free_select[j]) begin
          age_pair[PAIR] <= 1'b1;
        end else if (prepare && free_select[i]) begin
          age_pair[PAIR] <= 1'b0;
        end
      end

      assign older[i][j] = age_pair[PAIR];
      assign older[j][i] = !age_pair[PAIR];
    end
    assign older[i][i] = 1'b1;
  end

  // Oldest ready replay
  assign taken = replay_select & {DEPTH{take_replay}};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ready[i] = valid[i] && filled[entry[i]] && !taken[i];
    end
    for (int i = 0; i < DEPTH; i++) begin
      oldest_ready[i] = ready[i] && ((~ready | older[i]) == '1);
    end
  end

  // Next free entry, other than the one already offered
  always_comb begin
    next_free = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i] && !free_select[i]) begin
        next_free = '0;
        next_free[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      replay_select <= '0;
      replay_valid <= 1'b0;
      free_select <= DEPTH'(1);
      used <= '0;
    end else begin
      valid <= (valid & ~taken) | (free_select & {DEPTH{park}});
      replay_select <= oldest_ready;
      replay_valid <= |ready;
      if (park || free_select == '0) begin
        free_select <= next_free;
      end
      used <= park ? (take_replay ? used : used + 1'b1) : (take_replay ? used - 1'b1 : used);
    end
  end

  assign room_one = used < COUNT_W'(DEPTH);
  assign room_two = used < COUNT_W'(DEPTH - 1);

  // Same-page match of the input queue head: a parked request on the miss
  // entry of the head's line, with the head's page
  always_comb begin
    same_page = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      same_page = same_page || (valid[i] && match[entry[i]] && hdr[i][PAGE_LSB +: 4] == match_page);
    end
  end

  // Replay read-out
  always_comb begin
    replay_hdr = '0;
    replay_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      replay_hdr = replay_hdr | (hdr[i] & {HDR_W{replay_select[i]}});
      replay_entry = replay_entry | (entry[i] & {MISS_ID_W{replay_select[i]}});
    end
  end

endmodule
