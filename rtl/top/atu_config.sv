// Host configuration in the core domain. A ring write arrives through a
// four-phase handshake, and we apply it once as we acknowledge it. After a
// core reset we acknowledge any request that we find raised without applying
// it. Each host moves through disabled, sweeping, enabled and draining, and
// the ports open once every slice has finished its init sweep.
module atu_config
  import atu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       ring_request,
  output logic                       ring_ack,
  input  logic [HOST_W-1:0]          ring_host,
  input  logic [2:0]                 ring_field,
  input  logic [BASE_W-1:0]          ring_data,

  output logic [15:0][2:0]           state_code,
  output logic [15:0]                host_enabled,

  output logic                       table_write_valid,
  output logic [HOST_W-1:0]          table_write_host,
  output logic [2:0]                 table_write_field,
  output logic [BASE_W-1:0]          table_write_data,

  output logic                       sweep_valid,
  output logic [HOST_W-1:0]          sweep_host,
  input  logic [SLICES-1:0]          sweep_done,
  input  logic [SLICES-1:0][15:0]    slice_busy,
  input  logic [15:0]                ingress_busy,
  input  logic [15:0]                walker_busy,

  output logic                       init_done
);

  logic [15:0][1:0] host_state;

  // Request synchronizer and the settling time after reset
  logic       request_seen;
  logic [1:0] settle;
  logic       settled;
  logic       discard;
  logic       accepted;

  atu_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(ring_request),
    .sync_out(request_seen)
  );

  assign settled = settle == 2'd3;
  assign accepted = settled && request_seen && !ring_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'd0;
      ring_ack <= 1'b0;
      discard <= 1'b1;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end else begin
      if (accepted) begin
        ring_ack <= 1'b1;
      end else if (!request_seen) begin
        ring_ack <= 1'b0;
        discard <= 1'b0;
      end
    end
  end

  // Held ring data is stable while the request is raised
  logic                write_valid;
  logic [HOST_W-1:0]   write_host;
  logic [2:0]          write_field;
  logic [BASE_W-1:0]   write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accepted && !discard;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      write_host <= ring_host;
      write_field <= ring_field;
      write_data <= ring_data;
    end
  end

  // Decoded write
  logic [1:0] written_state;
  logic       enable_write;
  logic       disable_write;
  logic       table_write;

  assign written_state = host_state[write_host];
  assign enable_write = write_valid && write_field == FIELD_CONTROL && write_data[0]
                     && written_state == HOST_DISABLED;
  assign disable_write = write_valid && write_field == FIELD_CONTROL && !write_data[0]
                      && written_state == HOST_ENABLED;
  assign table_write = write_valid && (write_field == FIELD_BASE || write_field == FIELD_LIMIT)
                    && written_state == HOST_DISABLED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write_valid <= 1'b0;
    end else begin
      table_write_valid <= table_write;
    end
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      table_write_host <= write_host;
      table_write_field <= write_field;
      table_write_data <= write_data;
    end
  end

  // Sweeps run one at a time after the init sweep. A host that is enabled
  // while another sweep runs, or before init ends, waits in the sweeping
  // state for its turn, lowest host first.
  logic [15:0]       waiting;
  logic [HOST_W-1:0] next_host;
  logic              sweep_active;
  logic              sweep_start;

  for (genvar host = 0; host < 16; host++) begin : g_waiting
    assign waiting[host] = host_state[host] == HOST_SWEEPING
                        && !(sweep_active && sweep_host == 4'(host));
  end

  always_comb begin
    next_host = '0;
    for (int host = 15; host >= 0; host--) begin
      if (waiting[host]) begin
        next_host = 4'(host);
      end
    end
  end

  assign sweep_start = init_done && !sweep_active && |waiting;

  // Sweep done collection, for the init sweep and for host sweeps
  logic [SLICES-1:0] done_pulse;
  logic [SLICES-1:0] done_seen;
  logic [SLICES-1:0] done_all;
  logic              collecting;
  logic              sweep_finished;

  assign collecting = !init_done || sweep_active;
  assign done_all = done_seen | done_pulse;
  assign sweep_finished = sweep_active && &done_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pulse <= '0;
      done_seen <= '0;
      init_done <= 1'b0;
      sweep_active <= 1'b0;
      sweep_valid <= 1'b0;
    end else begin
      done_pulse <= sweep_done;
      sweep_valid <= sweep_start;
      if (collecting && &done_all) begin
        done_seen <= '0;
        init_done <= 1'b1;
        sweep_active <= 1'b0;
      end else if (collecting) begin
        done_seen <= done_all;
      end
      if (sweep_start) begin
        sweep_active <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_host <= next_host;
    end
  end

  // Four quiet cycles in a row end a drain
  logic [15:0]      quiet;
  logic [15:0][1:0] quiet_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= '0;
    end else begin
      quiet <= ~(ingress_busy | walker_busy | slice_busy[0] | slice_busy[1] | slice_busy[2]
                 | slice_busy[3] | slice_busy[4] | slice_busy[5] | slice_busy[6] | slice_busy[7]);
    end
  end

  // Host states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_state <= {16{HOST_DISABLED}};
      quiet_count <= '0;
    end else begin
      for (int host = 0; host < 16; host++) begin
        if (host_state[host] == HOST_DRAINING && quiet[host]) begin
          quiet_count[host] <= quiet_count[host] + 2'd1;
        end else begin
          quiet_count[host] <= 2'd0;
        end

        case (host_state[host])
          HOST_DISABLED: begin
            if (enable_write && write_host == 4'(host)) begin
              host_state[host] <= HOST_SWEEPING;
            end
          end
          HOST_SWEEPING: begin
            if (sweep_finished && sweep_host == 4'(host)) begin
              host_state[host] <= HOST_ENABLED;
            end
          end
          HOST_ENABLED: begin
            if (disable_write && write_host == 4'(host)) begin
              host_state[host] <= HOST_DRAINING;
            end
          end
          default: begin
            if (quiet[host] && quiet_count[host] == 2'd3) begin
              host_state[host] <= HOST_DISABLED;
            end
          end
        endcase
      end
    end
  end

  for (genvar host = 0; host < 16; host++) begin : g_enabled
    assign host_enabled[host] = host_state[host] == HOST_ENABLED;
  end

  // State code for the ring node, one cycle behind the state. The low bits
  // are the state, inverted while the top bit is set. A core reset moves an
  // enabled host from 011 to 111 or from 100 to 000 instead of clearing two
  // bits, so every change the ring node can see moves one bit. Both 000 and
  // 111 read as disabled, and the reset picks the one next to the old code.
  function automatic logic [2:0] reset_code(input logic [2:0] code);
    if ((code[2] && code[1]) || (code[2] && code[0]) || (code[1] && code[0])) begin
      return 3'b111;
    end
    return 3'b000;
  endfunction

  function automatic logic [2:0] next_code(input logic [2:0] code, input logic [1:0] state);
    return {code[2], state ^ {2{code[2]}}};
  endfunction

  always_ff @(posedge clk) begin
    for (int host = 0; host < 16; host++) begin
      if (!rst_n) begin
        state_code[host] <= reset_code(state_code[host]);
      end else begin
        state_code[host] <= next_code(state_code[host], host_state[host]);
      end
    end
  end

endmodule
