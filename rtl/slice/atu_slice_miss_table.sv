// Miss table: one entry for each table line in flight, with the count of its
// parked requests and the page that asked first. Allocated entries
// queue in order for the walk port, which sends the oldest unissued one
// whenever a miss credit is held. An entry is freed when its last parked
// request is replayed through L1.
module atu_slice_miss_table
  import atu_pkg::*;
#(
  parameter int OB_DEPTH = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // L0 match of the input queue head
  input  logic [HOST_W-1:0]       match_host,
  input  logic [LINE_W-1:0]       match_line,
  output logic [MISS_ENTRIES-1:0] match,

  // L1 decision
  input  logic                    prepare,
  input  logic [HOST_W-1:0]       prepare_host,
  input  logic [LINE_W-1:0]       prepare_line,
  input  logic [3:0]              prepare_page,
  input  logic                    alloc,
  input  logic                    park,
  input  logic [MISS_ENTRIES-1:0] park_select,
  input  logic                    replay_decide,
  input  logic [MISS_ID_W-1:0]    replay_entry,
  output logic [MISS_ENTRIES-1:0] free_select,
  output logic [MISS_ENTRIES-1:0] alloc_select,
  output logic                    room_one,
  output logic                    room_two,

  // Table line arrival
  input  logic                    fill_mark,
  input  logic [MISS_ID_W-1:0]    fill_entry,
  output logic [MISS_ENTRIES-1:0] valid,
  output logic [MISS_ENTRIES-1:0] filled,
  output logic [HOST_W-1:0]       entry_host [MISS_ENTRIES],
  output logic [LINE_W-1:0]       entry_line [MISS_ENTRIES],
  output logic [3:0]              entry_page [MISS_ENTRIES],
  output logic [15:0]             host_busy,

  // Walk request port
  input  logic                    credit_return,
  output logic                    miss_valid,
  output logic [MISS_ID_W-1:0]    miss_entry,
  output logic [HOST_W-1:0]       miss_host,
  output logic [LINE_W-1:0]       miss_line
);

  localparam int COUNT_W = $clog2(OB_DEPTH + 1);

  logic [COUNT_W-1:0]      parked [MISS_ENTRIES];
  logic [MISS_ID_W-1:0]    alloc_entry;
  logic [MISS_ENTRIES-1:0] one_left;
  logic [MISS_ENTRIES-1:0] next_alloc;
  logic [3:0]              used;
  logic [MISS_ID_W-1:0]    issue_queue [MISS_ENTRIES];
  logic [MISS_ID_W-1:0]    issue_write;
  logic [MISS_ID_W-1:0]    issue_read;
  logic [3:0]              issue_count;
  logic [1:0]              credits;
  logic                    issue;

  // L0 match on host and line
  always_comb begin
    for (int m = 0; m < MISS_ENTRIES; m++) begin
      match[m] = valid[m] && (entry_host[m] == match_host) && (entry_line[m] == match_line);
    end
  end

  // Free on the last replay
  always_comb begin
    for (int m = 0; m < MISS_ENTRIES; m++) begin
      one_left[m] = parked[m] == COUNT_W'(1);
      free_select[m] = replay_decide && (replay_entry == MISS_ID_W'(m)) && one_left[m];
    end
  end

  // Next entry to allocate, other than the one already offered
  always_comb begin
    next_alloc = '0;
    for (int m = MISS_ENTRIES - 1; m >= 0; m--) begin
      if (!valid[m] && !alloc_select[m]) begin
        next_alloc = '0;
        next_alloc[m] = 1'b1;
      end
    end
  end

  always_comb begin
    alloc_entry = '0;
    for (int m = 0; m < MISS_ENTRIES; m++) begin
      if (alloc_select[m]) begin
        alloc_entry = MISS_ID_W'(m);
      end
    end
  end

  // Entries
  for (genvar m = 0; m < MISS_ENTRIES; m++) begin : g_entry
    logic parked_here;
    logic replayed_here;

    assign parked_here = park && park_select[m];
    assign replayed_here = replay_decide && (replay_entry == MISS_ID_W'(m));

    // Host, line and first page go into the offered entry ahead of the decision
    always_ff @(posedge clk) begin
      if (prepare && alloc_select[m]) begin
        entry_host[m] <= prepare_host;
        entry_line[m] <= prepare_line;
        entry_page[m] <= prepare_page;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[m] <= 1'b0;
        filled[m] <= 1'b0;
        parked[m] <= '0;
      end else begin
        if (alloc && alloc_select[m]) begin
          valid[m] <= 1'b1;
        end else if (free_select[m]) begin
          valid[m] <= 1'b0;
        end

        if (free_select[m]) begin
          filled[m] <= 1'b0;
        end else if (fill_mark && (fill_entry == MISS_ID_W'(m))) begin
          filled[m] <= 1'b1;
        end

        if (parked_here) begin
          parked[m] <= parked[m] + 1'b1;
        end else if (replayed_here) begin
          parked[m] <= parked[m] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_select <= MISS_ENTRIES'(1);
      used <= '0;
    end else begin
      if (alloc || alloc_select == '0) begin
        alloc_select <= next_alloc;
      end
      if (alloc) begin
        used <= used + 1'b1;
      end else if (|free_select) begin
        used <= used - 1'b1;
      end
    end
  end

  assign room_one = used < 4'(MISS_ENTRIES);
  assign room_two = used < 4'(MISS_ENTRIES - 1);

  // Issue order
  assign issue = (issue_count != '0) && (credits != '0);

  always_ff @(posedge clk) begin
    if (alloc) begin
      issue_queue[issue_write] <= alloc_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_write <= '0;
      issue_read <= '0;
      issue_count <= '0;
      credits <= 2'(MISS_CREDITS);
      miss_valid <= 1'b0;
    end else begin
      if (alloc) begin
        issue_write <= issue_write + 1'b1;
      end
      if (issue) begin
        issue_read <= issue_read + 1'b1;
      end
      issue_count <= issue_count + {3'd0, alloc} - {3'd0, issue};
      credits <= credits + {1'b0, credit_return} - {1'b0, issue};
      miss_valid <= issue;
    end
  end

  // Walk request register
  always_ff @(posedge clk) begin
    if (issue) begin
      miss_entry <= issue_queue[issue_read];
      miss_host <= entry_host[issue_queue[issue_read]];
      miss_line <= entry_line[issue_queue[issue_read]];
    end
  end

  // Hosts present
  always_comb begin
    host_busy = '0;
    for (int m = 0; m < MISS_ENTRIES; m++) begin
      if (valid[m]) begin
        host_busy[entry_host[m]] = 1'b1;
      end
    end
  end

endmodule
