// The maintenance engine is the only writer of the SRAMs. After reset it
// zeroes all 256 rows of the four macros, then it serves table write-backs
// and host sweeps, each a read and a write of one row, while L0 waits. A
// write-back spends one extra cycle first, reading its entry out of the line
// buffer through the L0 entry select.
module atu_slice_maint
  import atu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Host sweep request
  input  logic                    sweep_valid,
  input  logic [HOST_W-1:0]       sweep_host,
  output logic                    sweep_done,
  output logic                    sweep_clear,
  output logic [HOST_W-1:0]       sweep_clear_host,
  output logic                    init_done,

  // Write-back of a filled entry
  input  logic [LINE_SLOTS-1:0]   write_pending,
  input  logic [MISS_ID_W-1:0]    slot_entry [LINE_SLOTS],
  input  logic [HOST_W-1:0]       entry_host [MISS_ENTRIES],
  input  logic [LINE_W-1:0]       entry_line [MISS_ENTRIES],
  input  logic [3:0]              entry_page [MISS_ENTRIES],
  output logic [LINE_SLOTS-1:0]   write_taken,
  output logic                    buffer_read,
  output logic                    buffer_slot,
  output logic [3:0]              buffer_page,
  input  logic [ENTRY_W-1:0]      buffer_entry,

  // SRAM port
  output logic                    lookup_allowed,
  output logic                    port_active,
  output logic [1:0]              tag_enable,
  output logic [1:0]              data_enable,
  output logic                    port_write,
  output logic [SET_W-1:0]        port_addr,
  output logic [ROW_W-1:0]        tag_wdata [2],
  output logic [ROW_W-1:0]        data_wdata [2],
  input  logic [ROW_W-1:0]        tag_rdata [2],
  input  logic [ROW_W-1:0]        data_rdata [2]
);

  typedef enum logic [2:0] {
    INIT,
    IDLE,
    PREPARE,
    FILL_READ,
    FILL_WRITE,
    SWEEP_READ,
    SWEEP_WRITE
  } state_t;

  state_t              state;
  state_t              state_next;
  state_t              state_after;
  logic                fill_phase;
  logic                fill_write;
  logic                sweep_phase;
  logic                sweep_write;
  logic [SET_W-1:0]    row;
  logic [15:0]         sweep_pending;
  logic                sweep_active;
  logic [HOST_W-1:0]   active_host;
  logic [HOST_W-1:0]   pending_host;
  logic                start_sweep;
  logic                decide;
  logic                sweep_continues;
  logic                write_slot;
  logic [MISS_ID_W-1:0] write_entry;
  logic                fill_bank;
  logic [SET_W-1:0]    fill_set;
  logic [24:0]         fill_way;
  logic [ENTRY_W-1:0]  fill_entry_word;
  logic                last_row;
  logic [PAGE_W-1:0]   write_page;
  logic [24:0]         write_way;

  assign last_row = row == '1;

  // Lowest pending sweep
  always_comb begin
    pending_host = '0;
    for (int h = 15; h >= 0; h--) begin
      if (sweep_pending[h]) begin
        pending_host = HOST_W'(h);
      end
    end
  end

  // Next operation: write-backs first, then the current or next sweep
  assign decide = state == IDLE || state == FILL_WRITE || state == SWEEP_WRITE;
  assign sweep_continues = sweep_active && !(state == SWEEP_WRITE && last_row);

  always_comb begin
    start_sweep = 1'b0;
    if (|write_pending) begin
      state_next = PREPARE;
    end else if (sweep_continues) begin
      state_next = SWEEP_READ;
    end else if (sweep_pending != '0) begin
      state_next = SWEEP_READ;
      start_sweep = 1'b1;
    end else begin
      state_next = IDLE;
    end
  end

  assign sweep_clear = decide && start_sweep;
  assign sweep_clear_host = pending_host;

  always_comb begin
    case (state)
      INIT: begin
        if (last_row) begin
          state_after = IDLE;
        end else begin
          state_after = INIT;
        end
      end
      PREPARE: begin
        state_after = FILL_READ;
      end
      FILL_READ: begin
        state_after = FILL_WRITE;
      end
      SWEEP_READ: begin
        state_after = SWEEP_WRITE;
      end
      default: begin
        state_after = state_next;
      end
    endcase
  end

  // Sequencing, with the port controls decoded into their own registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      lookup_allowed <= 1'b0;
      port_active <= 1'b1;
      port_write <= 1'b1;
      fill_phase <= 1'b0;
      fill_write <= 1'b0;
      sweep_phase <= 1'b0;
      sweep_write <= 1'b0;
      row <= '0;
      sweep_pending <= '0;
      sweep_active <= 1'b0;
      sweep_done <= 1'b0;
      init_done <= 1'b0;
    end else begin
      state <= state_after;
      lookup_allowed <= state_after == IDLE;
      port_active <= state_after != IDLE && state_after != PREPARE;
      port_write <= state_after == INIT || state_after == FILL_WRITE || state_after == SWEEP_WRITE;
      fill_phase <= state_after == FILL_READ || state_after == FILL_WRITE;
      fill_write <= state_after == FILL_WRITE;
      sweep_phase <= state_after == SWEEP_READ || state_after == SWEEP_WRITE;
      sweep_write <= state_after == SWEEP_WRITE;

      if (state == INIT || state == SWEEP_WRITE) begin
        row <= row + 1'b1;
      end

      if (state == INIT && last_row) begin
        init_done <= 1'b1;
      end

      sweep_done <= (state == INIT || (state == SWEEP_WRITE && sweep_active)) && last_row;

      if (sweep_clear) begin
        sweep_active <= 1'b1;
      end else if (state == SWEEP_WRITE && last_row) begin
        sweep_active <= 1'b0;
      end

      // A sweep asked for while another runs waits its turn
      sweep_pending <= (sweep_pending & ~(sweep_clear ? 16'(1) << pending_host : 16'd0))
                     | (sweep_valid ? 16'(1) << sweep_host : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_clear) begin
      active_host <= pending_host;
    end
  end

  // Write-back set-up, one slot at a time
  assign write_slot = !write_pending[0];
  assign write_entry = slot_entry[write_slot];
  assign write_page = PAGE_W'({entry_line[write_entry], entry_page[write_entry]});
  assign write_way = 25'(tag_way(entry_host[write_entry], write_page));

  assign buffer_read = state == PREPARE;
  assign buffer_slot = write_slot;
  assign buffer_page = entry_page[write_entry];
  assign write_taken = (state == PREPARE) ? (write_slot ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      fill_bank <= bank_of(write_page);
      fill_set <= set_of(write_page);
      fill_way <= write_way;
      fill_entry_word <= buffer_entry;
    end
  end

  // SRAM port
  assign port_addr = fill_phase ? fill_set : row;

  always_comb begin
    if (fill_phase) begin
      tag_enable = fill_bank ? 2'b10 : 2'b01;
      data_enable = fill_bank ? 2'b10 : 2'b01;
    end else if (sweep_phase) begin
      tag_enable = 2'b11;
      data_enable = 2'b00;
    end else begin
      tag_enable = {2{port_active}};
      data_enable = {2{port_active}};
    end
  end

  // Write data: zero at init, the new way on a write-back, cleared ways on a sweep
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [WAYS-1:0] way_valid;
    logic [WAYS-1:0] first_invalid;
    logic [1:0]      victim_pointer;
    logic [WAYS-1:0] victim;
    logic [ROW_W-1:0] fill_tag_row;
    logic [ROW_W-1:0] fill_data_row;
    logic [ROW_W-1:0] sweep_tag_row;

    always_comb begin
      for (int w = 0; w < WAYS; w++) begin
        way_valid[w] = tag_rdata[b][w * 32 + TAG_VALID_BIT];
      end
      first_invalid[0] = !way_valid[0];
      first_invalid[1] = way_valid[0] && !way_valid[1];
      first_invalid[2] = &way_valid[1:0] && !way_valid[2];
      first_invalid[3] = &way_valid[2:0] && !way_valid[3];
      victim_pointer = tag_rdata[b][TAG_VICTIM_LSB +: 2];
      victim = (first_invalid != '0) ? first_invalid : WAYS'(1) << victim_pointer;

      fill_tag_row = tag_rdata[b];
      fill_data_row = data_rdata[b];
      for (int w = 0; w < WAYS; w++) begin
        if (victim[w]) begin
          fill_tag_row[w * 32 +: 25] = fill_way;
          fill_data_row[w * 32 +: 32] = fill_entry_word;
        end
      end
      fill_tag_row[TAG_VICTIM_LSB +: 2] = victim_pointer + 1'b1;

      sweep_tag_row = tag_rdata[b];
      for (int w = 0; w < WAYS; w++) begin
        if (tag_rdata[b][w * 32 + TAG_HOST_LSB +: HOST_W] == active_host) begin
          sweep_tag_row[w * 32 +: 25] = '0;
        end
      end

      if (fill_write) begin
        tag_wdata[b] = fill_tag_row;
        data_wdata[b] = fill_data_row;
      end else if (sweep_write) begin
        tag_wdata[b] = sweep_tag_row;
        data_wdata[b] = '0;
      end else begin
        tag_wdata[b] = '0;
        data_wdata[b] = '0;
      end
    end
  end

endmodule
