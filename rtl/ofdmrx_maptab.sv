// Map receiver, pending maps, active map and bit-count lookup
//
// Beats are assembled into a map and checked when the last one arrives. A
// map that passes is appended to up to four pending maps, kept as a ring in
// arrival order. At each burst start we drop every pending map for that
// symbol or before it, and the newest of those becomes the active map, which
// gives each group of 16 subcarriers its bit count for the lookup.
module ofdmrx_maptab
  import ofdmrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        map_valid,
  input  logic        map_first,
  input  logic        map_last,
  input  logic [31:0] map_data,

  input  logic [7:0]  cfg_symnum,
  input  logic        cfg_symnum_load,

  input  logic        burst_start,
  input  logic [7:0]  burst_symbol,

  input  logic [5:0]  lookup_group,
  output logic [3:0]  lookup_count,

  output logic        ev_map_late,
  output logic        ev_map_early,
  output logic        ev_map_malformed,
  output logic        ev_map_full,
  output logic        ev_map_order
);

  localparam int CODE_BITS = 4 * GROUPS;
  localparam int LAST_BEAT = 7;

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    DISCARD
  } receiver_t;

  // Pin registers
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [31:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_data <= '0;
    end else begin
      beat_valid <= map_valid;
      beat_first <= map_first;
      beat_last <= map_last;
      beat_data <= map_data;
    end
  end

  // Beat checks
  receiver_t  receiver;
  logic [2:0] beat_number;
  logic [7:0] code_bad;
  logic       codes_bad;
  logic       framing_bad;
  logic       malformed;
  logic       complete;

  always_comb begin
    for (int g = 0; g < 8; g++)
      code_bad[g] = beat_data[4*g + 3] && beat_data[4*g +: 3] != 3'd0;
  end

  assign codes_bad = beat_number == 3'(LAST_BEAT) ? |code_bad[1:0] : |code_bad;
  assign framing_bad = beat_last != (beat_number == 3'(LAST_BEAT));

  // A map_first always opens a new map, and the partial map it cuts off
  // counts as malformed. If the new header also carries map_last, both maps
  // are malformed and we owe the second event to the next cycle.
  logic double_fault;
  logic owed;

  assign double_fault = beat_valid && beat_first && beat_last && receiver == RECEIVE;

  always_comb begin
    malformed = 1'b0;
    complete = 1'b0;
    if (beat_valid) begin
      if (beat_first)
        malformed = receiver == RECEIVE || beat_last;
      else if (receiver == IDLE)
        malformed = 1'b1;
      else if (receiver == RECEIVE) begin
        malformed = framing_bad || codes_bad;
        complete = !malformed && beat_number == 3'(LAST_BEAT);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiver <= DISCARD;
      beat_number <= '0;
    end else if (beat_valid) begin
      if (beat_first) begin
        receiver <= beat_last ? DISCARD : RECEIVE;
        beat_number <= 3'd1;
      end else if (receiver == IDLE)
        receiver <= DISCARD;
      else if (receiver == RECEIVE) begin
        if (malformed)
          receiver <= DISCARD;
        else if (complete)
          receiver <= IDLE;
        else
          beat_number <= beat_number + 3'd1;
      end
    end
  end

  // Assembly of the header and beats 1 to 6
  logic [7:0]  map_number;
  logic [31:0] assembly [6];
  logic        clk_header;

  ofdmrx_clock_gate u_gate_header (
    .clk       (clk),
    .enable    (beat_valid & beat_first),
    .scan_en   (scan_en),
    .gated_clk (clk_header)
  );

  always_ff @(posedge clk_header) begin
    map_number <= beat_data[7:0];
  end

  for (genvar b = 0; b < 6; b++) begin : g_beat
    logic clk_beat;

    ofdmrx_clock_gate u_gate_beat (
      .clk       (clk),
      .enable    (beat_valid && !beat_first && receiver == RECEIVE && beat_number == 3'(b + 1)),
      .scan_en   (scan_en),
      .gated_clk (clk_beat)
    );

    logic [31:0] data;

    always_ff @(posedge clk_beat) begin
      data <= beat_data;
    end

    assign assembly[b] = data;
  end

  // Next symbol to demap
  logic [7:0] next_stored;
  logic       next_from_register;
  logic [7:0] next_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_stored <= '0;
      next_from_register <= 1'b1;
    end else begin
      if (burst_start) begin
        next_stored <= burst_symbol + 8'd1;
        next_from_register <= 1'b0;
      end
      if (cfg_symnum_load)
        next_from_register <= 1'b1;
    end
  end

  assign next_symbol = next_from_register ? cfg_symnum : next_stored;

  // Pending maps
  // A map whose last beat reaches the pins MAP_LEAD cycles before the burst
  // must still apply from subcarrier 0. Its checks run in the cycle after the
  // pins, together with the burst-start pulse, the swap runs one cycle later
  // and the first lookup one cycle after that.
  logic [7:0]           row_number [PENDING_MAPS];
  logic [CODE_BITS-1:0] row_codes [PENDING_MAPS];
  logic [1:0]           head;
  logic [2:0]           pending;
  logic                 swap;
  logic [3:0]           behind;
  logic [2:0]           removed;
  logic [1:0]           tail;
  logic [1:0]           newest;
  logic                 accept;
  logic                 full;

  assign tail = head + pending[1:0];
  assign newest = tail - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      swap <= 1'b0;
    else
      swap <= burst_start;
  end

  // Queue position p is at or behind the burst's symbol
  // We compare every row with the burst's symbol in the cycle of the
  // burst-start pulse and register the outcome for the swap. A row written
  // in that cycle is compared with the map being written. When the checks
  // reject that map, the row lies outside the pending ones and its flag is
  // never looked at.
  logic row_behind [PENDING_MAPS];

  for (genvar r = 0; r < PENDING_MAPS; r++) begin : g_distance
    logic [7:0] number;
    logic [7:0] distance;
    logic       at_or_behind;

    assign number = complete && !full && tail == 2'(r) ? map_number : row_number[r];
    assign distance = burst_symbol - number;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        at_or_behind <= 1'b0;
      else
        at_or_behind <= distance < 8'd128;
    end

    assign row_behind[r] = at_or_behind;
  end

  for (genvar p = 0; p < PENDING_MAPS; p++) begin : g_behind
    assign behind[p] = swap && 3'(p) < pending && row_behind[head + 2'(p)];
  end

  always_comb begin
    if (!behind[0])
      removed = 3'd0;
    else if (!behind[1])
      removed = 3'd1;
    else if (!behind[2])
      removed = 3'd2;
    else if (!behind[3])
      removed = 3'd3;
    else
      removed = 3'd4;
  end

  // Map checks, in order
  logic [7:0] ahead;
  logic [7:0] after_newest;
  logic       late;
  logic       early;
  logic       order;

  assign ahead = map_number - next_symbol;
  assign after_newest = map_number - row_number[newest];
  assign late = ahead[7];
  assign early = !ahead[7] && ahead >= 8'(MAP_WINDOW);
  assign order = pending != 0 && (after_newest == 0 || after_newest[7]);

  // The swap of this cycle already counts, as it happens at the pins one
  // cycle before the map we are checking.
  assign full = pending - removed == 3'(PENDING_MAPS);
  assign accept = complete && !late && !early && !order && !full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      owed <= 1'b0;
    else
      owed <= double_fault || (owed && malformed);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_map_malformed <= 1'b0;
      ev_map_late <= 1'b0;
      ev_map_early <= 1'b0;
      ev_map_order <= 1'b0;
      ev_map_full <= 1'b0;
    end else begin
      ev_map_malformed <= malformed || owed;
      ev_map_late <= complete && late;
      ev_map_early <= complete && !late && early;
      ev_map_order <= complete && !late && !early && order;
      ev_map_full <= complete && !late && !early && !order && full;
    end
  end

  for (genvar r = 0; r < PENDING_MAPS; r++) begin : g_row
    logic clk_row;

    ofdmrx_clock_gate u_gate_row (
      .clk       (clk),
      .enable    (accept && tail == 2'(r)),
      .scan_en   (scan_en),
      .gated_clk (clk_row)
    );

    logic [7:0]           number;
    logic [CODE_BITS-1:0] codes;

    always_ff @(posedge clk_row) begin
      number <= map_number;
      codes <= {beat_data[7:0], assembly[5], assembly[4], assembly[3],
                assembly[2], assembly[1], assembly[0]};
    end

    assign row_number[r] = number;
    assign row_codes[r] = codes;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      pending <= '0;
    end else begin
      head <= head + removed[1:0];
      pending <= pending - removed + 3'(accept);
    end
  end

  // Active map
  logic [CODE_BITS-1:0] active;
  logic                 clk_active;

  // Open during reset too, so the map is all off even after a reset that
  // was low from time zero and gave no edge in simulation
  ofdmrx_clock_gate u_gate_active (
    .clk       (clk),
    .enable    (removed != 0 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_active)
  );

  always_ff @(posedge clk_active or negedge rst_n) begin
    if (!rst_n)
      active <= '0;
    else
      active <= row_codes[head + removed[1:0] - 2'd1];
  end

  // Lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lookup_count <= '0;
    else
      lookup_count <= active[4*lookup_group +: 4];
  end

endmodule
