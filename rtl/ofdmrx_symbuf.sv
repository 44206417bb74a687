// Symbol buffer and output scheduler
//
// Combined symbols are written into four slots (slot = symbol number mod 4)
// and read back as 800-cycle bursts at a fixed delay after their start
// marker. A FIFO of start times, compared with the free-running cycle count,
// starts each burst READ_LEAD cycles before its first LLR reaches the pins,
// or drops it when it would overlap the previous one. We also track, per
// slot, how far the next symbol of that slot has overwritten the data still
// to be read, and flag reads of rewritten word pairs.
module ofdmrx_symbuf
  import ofdmrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] cycle_count,

  input  logic        sym_done,
  input  logic [7:0]  sym_number,
  input  logic        sym_pilot,
  input  logic [3:0]  sym_offset,
  input  logic [15:0] sym_start,
  input  logic [12:0] sym_delay,

  input  logic        cmb_valid,
  input  logic        cmb_last,
  input  logic [9:0]  cmb_index,
  input  logic [7:0]  cmb_symbol,
  input  logic [11:0] cmb_z_i,
  input  logic [11:0] cmb_z_q,
  input  logic [7:0]  cmb_gain,

  output logic        burst_start,
  output logic [7:0]  burst_symbol,
  output logic [5:0]  lookup_group,

  output logic        buf_valid,
  output logic        buf_sos,
  output logic [9:0]  buf_index,
  output logic [7:0]  buf_symbol,
  output logic        buf_pilot,
  output logic [3:0]  buf_offset,
  output logic [1:0]  buf_slot,
  output logic [11:0] buf_z_i,
  output logic [11:0] buf_z_q,
  output logic [7:0]  buf_gain,

  output logic        ev_burst_drop,
  output logic        ev_start_full,
  output logic        ev_overrun
);

  localparam int FIFO_DEPTH = 4;
  localparam logic [9:0] LAST_INDEX = 10'(SUBCARRIERS - 1);

  // Write stage
  logic [3:0]  write_slots;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [7:0]  write_symbol;
  logic        write_last;
  logic        clk_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_slots <= '0;
    else if (cmb_valid)
      write_slots <= 4'b0001 << cmb_symbol[1:0];
    else
      write_slots <= '0;
  end

  ofdmrx_clock_gate u_gate_write (
    .clk       (clk),
    .enable    (cmb_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_write)
  );

  always_ff @(posedge clk_write) begin
    write_index <= cmb_index;
    write_data <= {cmb_gain, cmb_z_q, cmb_z_i};
    write_symbol <= cmb_symbol;
    write_last <= cmb_last;
  end

  // Rewrite tracking
  // Each slot remembers the last symbol completed in it and how many of its
  // word pairs a later symbol has overwritten since. A short symbol followed
  // by its replacement only raises the count, never lowers it.
  logic [7:0] slot_owner [4];
  logic [8:0] slot_rewritten [4];

  for (genvar q = 0; q < 4; q++) begin : g_track
    logic       clk_track;
    logic [7:0] owner;
    logic [8:0] rewritten;

    ofdmrx_clock_gate u_gate_track (
      .clk       (clk),
      .enable    (write_slots[q] & write_index[0]),
      .scan_en   (scan_en),
      .gated_clk (clk_track)
    );

    always_ff @(posedge clk_track or negedge rst_n) begin
      if (!rst_n) begin
        owner <= '0;
        rewritten <= '0;
      end else if (write_last) begin
        owner <= write_symbol;
        rewritten <= '0;
      end else if (write_symbol != owner && write_index[9:1] >= rewritten) begin
        rewritten <= write_index[9:1] + 9'd1;
      end
    end

    assign slot_owner[q] = owner;
    assign slot_rewritten[q] = rewritten;
  end

  // Start-time FIFO
  // Entries hold the cycle of the address stage of the burst, READ_LEAD
  // cycles ahead of its first LLR at the pins, and the symbol's record. We
  // keep the record with the entry rather than with the slot, because with
  // LLR_DELAY above 4P symbol n + 4 completes before the burst of n starts.
  logic [7:0]  fifo_number [FIFO_DEPTH];
  logic        fifo_pilot [FIFO_DEPTH];
  logic [3:0]  fifo_offset [FIFO_DEPTH];
  logic        fifo_hit [FIFO_DEPTH];
  logic        fifo_late [FIFO_DEPTH];
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [2:0]  fifo_count;
  logic        fifo_empty;
  logic [1:0]  head_slot;
  logic [15:0] new_time;
  logic [15:0] new_waited;
  logic        push;
  logic        due;
  logic        overdue;
  logic        pop;
  logic        full_drop;

  assign fifo_empty = fifo_count == 0;
  assign head_slot = fifo_number[fifo_head][1:0];
  assign due = !fifo_empty && fifo_hit[fifo_head];

  // A head whose time has already passed was due before the burst ahead of
  // it started, or was pushed too late. We drop it at once rather than let
  // it wait for the counter to wrap.
  assign overdue = !fifo_empty && fifo_late[fifo_head];
  assign pop = due | overdue;
  assign push = sym_done && (fifo_count != 3'(FIFO_DEPTH) || pop);
  assign full_drop = sym_done && fifo_count == 3'(FIFO_DEPTH) && !pop;

  // Entry times against the cycle count
  // We compare every entry with the count of the next cycle and register
  // the outcome, so the head needs only a one-bit select. This relies on
  // cycle_count running freely, reset together with this block. An entry
  // written in this cycle is compared from the inputs it is written with.
  assign new_time = sym_start + 16'(sym_delay) - 16'(READ_LEAD);
  assign new_waited = cycle_count + 16'(READ_LEAD + 1) - sym_start - 16'(sym_delay);

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic        clk_entry;
    logic        write;
    logic [15:0] start_time;
    logic [7:0]  number;
    logic        pilot;
    logic [3:0]  offset;
    logic [15:0] old_waited;
    logic [15:0] waited;
    logic        hit;
    logic        late;

    assign write = push && fifo_tail == 2'(e);
    assign old_waited = cycle_count + 16'd1 - start_time;
    assign waited = write ? new_waited : old_waited;

    ofdmrx_clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      start_time <= new_time;
      number <= sym_number;
      pilot <= sym_pilot;
      offset <= sym_offset;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hit <= 1'b0;
        late <= 1'b0;
      end else begin
        hit <= waited == 0;
        late <= waited != 0 && !waited[15];
      end
    end

    assign fifo_hit[e] = hit;
    assign fifo_late[e] = late;
    assign fifo_number[e] = number;
    assign fifo_pilot[e] = pilot;
    assign fifo_offset[e] = offset;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (pop)
        fifo_head <= fifo_head + 2'd1;
      if (push)
        fifo_tail <= fifo_tail + 2'd1;
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  // Burst start or drop
  logic [3:0] read_slots;
  logic       read_enable;
  logic [9:0] read_addr;
  logic [1:0] read_slot;
  logic       continuing;
  logic       start;
  logic       drop;
  logic       burst_pilot;
  logic [3:0] burst_offset;

  assign read_enable = |read_slots;
  assign continuing = read_enable && read_addr != LAST_INDEX;
  assign start = due && !continuing;
  assign drop = (due && continuing) || overdue;

  // Address stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slots <= '0;
      read_addr <= '0;
      read_slot <= '0;
    end else if (start) begin
      read_slots <= 4'b0001 << head_slot;
      read_addr <= '0;
      read_slot <= head_slot;
    end else if (read_enable) begin
      if (read_addr == LAST_INDEX)
        read_slots <= '0;
      else
        read_addr <= read_addr + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_start <= 1'b0;
      burst_symbol <= '0;
      burst_pilot <= 1'b0;
      burst_offset <= '0;
    end else begin
      burst_start <= start;
      if (start) begin
        burst_symbol <= fifo_number[fifo_head];
        burst_pilot <= fifo_pilot[fifo_head];
        burst_offset <= fifo_offset[fifo_head];
      end
    end
  end

  // Overrun check, once per word pair
  logic overrun;

  assign overrun = read_enable && !read_addr[0]
                   && (slot_owner[read_slot] != burst_symbol
                       || slot_rewritten[read_slot] > read_addr[9:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_burst_drop <= 1'b0;
      ev_start_full <= 1'b0;
      ev_overrun <= 1'b0;
    end else begin
      ev_burst_drop <= drop;
      ev_start_full <= full_drop;
      ev_overrun <= overrun;
    end
  end

  // Slot memories
  logic [31:0] slot_data [4];

  ofdmrx_buf_ram u_slot0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (write_slots[0]),
    .wr_addr (write_index),
    .wr_data (write_data),
    .rd_en   (read_slots[0]),
    .rd_addr (read_addr),
    .rd_data (slot_data[0])
  );

  ofdmrx_buf_ram u_slot1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (write_slots[1]),
    .wr_addr (write_index),
    .wr_data (write_data),
    .rd_en   (read_slots[1]),
    .rd_addr (read_addr),
    .rd_data (slot_data[1])
  );

  ofdmrx_buf_ram u_slot2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (write_slots[2]),
    .wr_addr (write_index),
    .wr_data (write_data),
    .rd_en   (read_slots[2]),
    .rd_addr (read_addr),
    .rd_data (slot_data[2])
  );

  ofdmrx_buf_ram u_slot3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (write_slots[3]),
    .wr_addr (write_index),
    .wr_data (write_data),
    .rd_en   (read_slots[3]),
    .rd_addr (read_addr),
    .rd_data (slot_data[3])
  );

  // Macro and wrapper register stages
  logic       macro_valid;
  logic [9:0] macro_index;
  logic [1:0] macro_slot;
  logic       wrapper_valid;
  logic [9:0] wrapper_index;
  logic [1:0] wrapper_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_index <= '0;
      macro_slot <= '0;
      wrapper_valid <= 1'b0;
      wrapper_index <= '0;
      wrapper_slot <= '0;
    end else begin
      macro_valid <= read_enable;
      macro_index <= read_addr;
      macro_slot <= read_slot;
      wrapper_valid <= macro_valid;
      wrapper_index <= macro_index;
      wrapper_slot <= macro_slot;
    end
  end

  assign lookup_group = wrapper_index[9:4];

  // The phasor of the slot goes through a register in the phase tracker and
  // another in the derotator, so buf_slot leads the entry by two cycles.
  assign buf_slot = macro_slot;

  // Slot multiplexer
  logic        first_entry;
  logic [31:0] entry;
  logic        clk_mux;

  assign first_entry = wrapper_valid && wrapper_index == '0;
  assign entry = slot_data[wrapper_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_valid <= 1'b0;
      buf_sos <= 1'b0;
      buf_symbol <= '0;
      buf_pilot <= 1'b0;
      buf_offset <= '0;
    end else begin
      buf_valid <= wrapper_valid;
      buf_sos <= first_entry;
      if (first_entry) begin
        buf_symbol <= burst_symbol;
        buf_pilot <= burst_pilot;
        buf_offset <= burst_offset;
      end
    end
  end

  ofdmrx_clock_gate u_gate_mux (
    .clk       (clk),
    .enable    (wrapper_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_mux)
  );

  always_ff @(posedge clk_mux) begin
    buf_index <= wrapper_index;
    buf_z_i <= entry[11:0];
    buf_z_q <= entry[23:12];
    buf_gain <= entry[31:24];
  end

endmodule
