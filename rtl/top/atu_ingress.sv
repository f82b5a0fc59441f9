// Request ingress at the west end of the spine. Each port lands in a
// two-entry skid (I0), so req_ready is a register, and the host's enable is
// sampled as the request is accepted. The head of I0 goes either to the
// broadcast register I1 with a valid for its slice, in a cycle where that
// slice's lookup_ready is high, or to a small error queue as a DISABLED or
// TABLE completion. An entry never passes an older entry of the other port
// that is bound for the same slice or for the error queue, so both keep
// acceptance order across the ports.
module atu_ingress
  import atu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         init_done,
  input  logic [15:0]                  host_enabled,

  input  logic [1:0]                   req_valid,
  output logic [1:0]                   req_ready,
  input  logic [1:0][HDR_W-1:0]        req_hdr,

  input  logic [SLICES-1:0]            lookup_ready,
  output logic [1:0][SLICES-1:0]       lookup_valid,
  output logic [1:0][HDR_W-1:0]        lookup_hdr,

  output logic                         error_valid,
  output logic [CPL_W-1:0]             error_hdr,
  input  logic                         error_take,

  output logic [15:0]                  busy_hosts
);

  // Lane of an entry: its slice, or the error queue
  localparam logic [3:0] ERROR_LANE = 4'b1000;

  // I0 skid per port. The older counts give how many entries of the other
  // port were accepted before this one, and a tie counts port 0 as older.
  logic [1:0]            main_valid;
  logic [1:0][HDR_W-1:0] main_hdr;
  logic [1:0]            main_denied;
  logic [1:0][1:0]       main_older;
  logic [1:0]            skid_valid;
  logic [1:0][HDR_W-1:0] skid_hdr;
  logic [1:0]            skid_denied;
  logic [1:0][1:0]       skid_older;

  logic [1:0]            accept;
  logic [1:0]            arrival_denied;
  logic [1:0][2:0]       main_slice;
  logic [1:0]            refused;
  logic [1:0][3:0]       main_lane;
  logic [1:0][3:0]       skid_lane;
  logic [1:0]            blocked;
  logic [1:0]            go;
  logic [1:0]            go_error;
  logic [1:0][CPL_W-1:0] completion;

  // Error queue state
  logic queue_head_valid;
  logic queue_tail_valid;

  for (genvar port = 0; port < 2; port++) begin : g_check
    logic [HOST_W-1:0] host;
    logic [PAGE_W-1:0] page;
    logic [PAGE_W-1:0] skid_page;
    logic              beyond;
    logic              skid_refused;

    assign accept[port] = req_valid[port] && req_ready[port];
    assign arrival_denied[port] = !host_enabled[hdr_host(req_hdr[port])];

    assign host = hdr_host(main_hdr[port]);
    assign page = hdr_page(main_hdr[port]);
    assign beyond = page[PAGE_W-1:TABLE_PAGE_W] != '0;
    assign main_slice[port] = slice_of(host, page);
    assign refused[port] = main_denied[port] || beyond;
    assign main_lane[port] = refused[port] ? ERROR_LANE : {1'b0, main_slice[port]};
    assign completion[port] = {main_denied[port] ? STATUS_DISABLED : STATUS_TABLE, hdr_tag(main_hdr[port]), host};

    assign skid_page = hdr_page(skid_hdr[port]);
    assign skid_refused = skid_denied[port] || skid_page[PAGE_W-1:TABLE_PAGE_W] != '0;
    assign skid_lane[port] = skid_refused ? ERROR_LANE : {1'b0, slice_of(hdr_host(skid_hdr[port]), skid_page)};
  end

  // Cross-port order. Port 0 waits for any older port 1 entry of its lane.
  // Port 1 may leave with an older port 0 head of its lane only in the same
  // cycle, because the slice and the error queue both take port 0 first.
  assign blocked[0] = (main_older[0] != 2'd0 && main_lane[1] == main_lane[0])
                   || (main_older[0] == 2'd2 && skid_lane[1] == main_lane[0]);
  assign blocked[1] = (main_older[1] != 2'd0 && main_lane[0] == main_lane[1] && !go[0])
                   || (main_older[1] == 2'd2 && skid_lane[0] == main_lane[1]);

  // Leaving I0. The error queue room is taken from its registered state only.
  assign go[0] = main_valid[0] && !blocked[0]
              && (refused[0] ? !queue_tail_valid : lookup_ready[main_slice[0]]);
  assign go_error[0] = go[0] && refused[0];
  assign go[1] = main_valid[1] && !blocked[1]
              && (refused[1] ? (go_error[0] ? !queue_head_valid : !queue_tail_valid)
                             : lookup_ready[main_slice[1]]);
  assign go_error[1] = go[1] && refused[1];

  // I0 update
  for (genvar port = 0; port < 2; port++) begin : g_skid
    localparam int OTHER = 1 - port;
    logic       head_load;
    logic [1:0] other_left;
    logic [1:0] arrival_older;
    logic [1:0] main_older_next;
    logic [1:0] skid_older_next;
    logic       skid_clk;
    logic [HDR_W-1:0] skid_stored;

    assign head_load = !main_valid[port] || go[port];

    // Entries of the other port older than a new arrival, after this cycle's departures
    assign other_left = 2'(main_valid[OTHER]) + 2'(skid_valid[OTHER]) - 2'(go[OTHER]);
    if (port == 0) begin : g_first
      assign arrival_older = other_left;
    end else begin : g_second
      assign arrival_older = other_left + 2'(accept[0]);
    end

    assign main_older_next = main_older[port] - 2'(go[OTHER] && main_older[port] != 2'd0);
    assign skid_older_next = skid_older[port] - 2'(go[OTHER] && skid_older[port] != 2'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid[port] <= 1'b0;
        skid_valid[port] <= 1'b0;
        main_older[port] <= 2'd0;
        skid_older[port] <= 2'd0;
        req_ready[port] <= 1'b0;
      end else begin
        if (head_load) begin
          main_valid[port] <= skid_valid[port] || accept[port];
          main_older[port] <= skid_valid[port] ? skid_older_next : arrival_older;
          skid_valid[port] <= 1'b0;
          req_ready[port] <= init_done;
        end else begin
          main_older[port] <= main_older_next;
          if (accept[port]) begin
            skid_valid[port] <= 1'b1;
            skid_older[port] <= arrival_older;
            req_ready[port] <= 1'b0;
          end else begin
            skid_older[port] <= skid_older_next;
            req_ready[port] <= init_done && !skid_valid[port];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (head_load) begin
        main_hdr[port] <= skid_valid[port] ? skid_hdr[port] : req_hdr[port];
        main_denied[port] <= skid_valid[port] ? skid_denied[port] : arrival_denied[port];
      end
      if (!skid_valid[port]) begin
        skid_denied[port] <= arrival_denied[port];
      end
    end

    // The skid loads on a register condition, ahead of the late head_load
    atu_icg u_skid_gate (
      .clk(clk),
      .enable(main_valid[port] && !skid_valid[port]),
      .scan_en(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_stored <= req_hdr[port];
    end

    assign skid_hdr[port] = skid_stored;
  end

  // I1 broadcast register
  for (genvar port = 0; port < 2; port++) begin : g_broadcast
    logic             broadcast_clk;
    logic [HDR_W-1:0] broadcast_hdr;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lookup_valid[port] <= '0;
      end else begin
        lookup_valid[port] <= (go[port] && !refused[port]) ? SLICES'(1) << main_slice[port] : '0;
      end
    end

    atu_icg u_broadcast_gate (
      .clk(clk),
      .enable(main_valid[port]),
      .scan_en(scan_en),
      .gated_clk(broadcast_clk)
    );

    always_ff @(posedge broadcast_clk) begin
      broadcast_hdr <= main_hdr[port];
    end

    assign lookup_hdr[port] = broadcast_hdr;
  end

  // Hosts past the enable check in I0 or I1, for the drain condition
  logic [15:0] busy_now;

  always_comb begin
    for (int host = 0; host < 16; host++) begin
      busy_now[host] = (main_valid[0] && !main_denied[0] && hdr_host(main_hdr[0]) == 4'(host))
                    || (main_valid[1] && !main_denied[1] && hdr_host(main_hdr[1]) == 4'(host))
                    || (skid_valid[0] && !skid_denied[0] && hdr_host(skid_hdr[0]) == 4'(host))
                    || (skid_valid[1] && !skid_denied[1] && hdr_host(skid_hdr[1]) == 4'(host))
                    || (|lookup_valid[0] && hdr_host(lookup_hdr[0]) == 4'(host))
                    || (|lookup_valid[1] && hdr_host(lookup_hdr[1]) == 4'(host));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_hosts <= '0;
    end else begin
      busy_hosts <= busy_now;
    end
  end

  // Error queue of two entries, port 0 first when both ports refuse in one cycle
  logic [CPL_W-1:0] queue_head;
  logic [CPL_W-1:0] queue_tail;
  logic             queue_pop;
  logic [1:0]       queue_kept;
  logic [CPL_W-1:0] first_new;

  assign queue_pop = error_take && queue_head_valid;
  assign queue_kept = 2'(queue_head_valid) + 2'(queue_tail_valid) - 2'(queue_pop);
  assign first_new = go_error[0] ? completion[0] : completion[1];
  assign error_valid = queue_head_valid;
  assign error_hdr = queue_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_valid <= 1'b0;
      queue_tail_valid <= 1'b0;
    end else begin
      case (queue_kept)
        2'd0: begin
          queue_head_valid <= go_error[0] || go_error[1];
          queue_tail_valid <= go_error[0] && go_error[1];
        end
        2'd1: begin
          queue_head_valid <= 1'b1;
          queue_tail_valid <= go_error[0] || go_error[1];
        end
        default: begin
          queue_head_valid <= 1'b1;
          queue_tail_valid <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (queue_kept)
      2'd0: begin
        queue_head <= first_new;
        queue_tail <= completion[1];
      end
      2'd1: begin
        if (queue_pop) begin
          queue_head <= queue_tail;
        end
        queue_tail <= first_new;
      end
      default: begin
      end
    endcase
  end

endmodule
