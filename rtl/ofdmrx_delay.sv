// Delay line of ofdmrx.
// Every accepted subcarrier waits in a FIFO of clock-gated rows until its
// interpolation window is complete, then leaves (at most one a cycle) with the
// history index of its window and the coefficient row for its position. We
// track k, the pilot period and the reference bits again on the leaving side,
// so a row only holds the samples and three flags, and a second pipeline
// carries each leaving subcarrier alongside the estimators to the combiner.
module ofdmrx_delay
  import ofdmrx_pkg::*;
#(
  localparam int PILOT_COUNT_BITS = $clog2(HISTORY_DEPTH) + 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [3:0]                  cfg_spacing,
  input  logic [10:0]                 cfg_seed,

  input  logic                        rx_valid,
  input  logic                        rx_first,
  input  logic                        rx_last,
  input  logic                        rx_scattered,
  input  logic                        rx_cp,
  input  logic                        rx_abort,
  input  logic                        rx_abort_pilot,
  input  logic [PILOT_COUNT_BITS-1:0] rx_count,
  input  logic                        rx_pilot,
  input  logic [3:0]                  rx_offset,
  input  logic [7:0]                  rx_symbol,
  input  logic [11:0]                 rx_ant0_i,
  input  logic [11:0]                 rx_ant0_q,
  input  logic [11:0]                 rx_ant1_i,
  input  logic [11:0]                 rx_ant1_q,

  output logic [COEF_ROW_BITS-1:0]    coef_row,

  output logic                        window_valid,
  output logic                        window_first,
  output logic                        window_last,
  output logic                        window_pilot,
  output logic                        window_clear,
  output logic [9:0]                  window_k,
  output logic [PILOT_COUNT_BITS-1:0] window_index,

  output logic                        aligned_valid,
  output logic                        aligned_first,
  output logic                        aligned_last,
  output logic                        aligned_pilot,
  output logic                        aligned_cp,
  output logic                        aligned_ref,
  output logic [9:0]                  aligned_k,
  output logic [7:0]                  aligned_symbol,
  output logic [11:0]                 aligned_ant0_i,
  output logic [11:0]                 aligned_ant0_q,
  output logic [11:0]                 aligned_ant1_i,
  output logic [11:0]                 aligned_ant1_q
);

  localparam int N = NUM_TAPS;
  localparam int F = (NUM_TAPS - 1) / 2;
  localparam int DEPTH = DELAY_DEPTH;
  localparam int POINTER_BITS = $clog2(DELAY_DEPTH);
  localparam int ROW_BITS = 48 + 3;
  localparam int CARRY_BITS = 5 + 10 + 8 + 48;

  // Cycles from the window outputs to the estimators' H, matched in the carry pipeline
  localparam int CHEST_STAGES = 8;

  localparam logic [9:0] LAST_K = 10'(SUBCARRIERS - 1);

  function automatic logic [POINTER_BITS-1:0] step_pointer(input logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [POINTER_BITS:0] distance(input logic [POINTER_BITS-1:0] to,
                                                    input logic [POINTER_BITS-1:0] from);
    return to >= from ? {1'b0, to - from} : (POINTER_BITS + 1)'(DEPTH) - {1'b0, from - to};
  endfunction

  // Local copy of the pilot spacing. It is static and changes only while the
  // block is idle, so a copy one or two cycles late behaves exactly the same.
  logic [3:0] spacing;
  logic [3:0] spacing_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= '0;
      spacing_last <= '0;
    end else begin
      spacing <= cfg_spacing;
      spacing_last <= spacing - 4'd1;
    end
  end

  // Arrival side
  logic       current_tag;
  logic [9:0] arrived;
  logic [9:0] arrived_now;
  logic [9:0] last_span;

  assign arrived_now = (rx_first ? 10'd0 : arrived) + {9'd0, rx_scattered};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_tag <= 1'b0;
      arrived <= '0;
      last_span <= '0;
    end else if (rx_valid) begin
      arrived <= arrived_now;
      if (rx_last) begin
        current_tag <= ~current_tag;
        last_span <= arrived_now - 10'(N);
      end
    end
  end

  // Symbol banks, one per tag, with the pilot period position of subcarrier 0
  logic                        bank_pilot [2];
  logic [3:0]                  bank_phase [2];
  logic                        bank_leading [2];
  logic [7:0]                  bank_symbol [2];
  logic [PILOT_COUNT_BITS-1:0] bank_base [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_clk;

    ofdmrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (rx_valid & rx_first & (current_tag == 1'(b))),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    logic                        pilot;
    logic [3:0]                  phase;
    logic                        leading;
    logic [7:0]                  symbol;
    logic [PILOT_COUNT_BITS-1:0] base;

    always_ff @(posedge bank_clk) begin
      pilot <= rx_pilot;
      phase <= rx_offset == 4'd0 ? 4'd0 : spacing - rx_offset;
      leading <= rx_offset != 4'd0;
      symbol <= rx_symbol;
      base <= rx_count;
    end

    assign bank_pilot[b] = pilot;
    assign bank_phase[b] = phase;
    assign bank_leading[b] = leading;
    assign bank_symbol[b] = symbol;
    assign bank_base[b] = base;
  end

  // FIFO control
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] start_pointer;
  logic [POINTER_BITS-1:0] push_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   kept;
  logic [POINTER_BITS:0]   count_next;

  logic [ROW_BITS-1:0] head;
  logic                head_cp;
  logic                head_first;
  logic                head_tag;
  logic [47:0]         head_samples;
  logic                row_first;
  logic                row_tag;

  logic       empty;
  logic       head_current;
  logic       head_dropped;
  logic       head_pilot;
  logic [9:0] need;
  logic [9:0] next_need;
  logic       pop;
  logic       all_short;

  assign {head_cp, row_first, row_tag, head_samples} = head;

  assign empty = count == '0;
  assign head_current = head_tag == current_tag;
  assign head_dropped = rx_abort & head_current;
  assign head_pilot = bank_pilot[head_tag];
  assign need = head_first ? 10'(N - 1) : next_need;
  assign pop = ~empty & ~head_dropped & (~head_pilot | ~head_current | (arrived > need));

  // On an abort the rows of the short symbol are given back and the new symbol starts where it started
  assign all_short = empty | head_current;
  assign push_pointer = !rx_abort ? write_pointer : all_short ? read_pointer : start_pointer;

  always_comb begin
    if (!rx_abort) begin
      kept = count - {{POINTER_BITS{1'b0}}, pop};
    end else if (all_short) begin
      kept = '0;
    end else begin
      kept = distance(start_pointer, read_pointer) - {{POINTER_BITS{1'b0}}, pop};
    end
  end

  assign count_next = kept + {{POINTER_BITS{1'b0}}, rx_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      start_pointer <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (pop) begin
        read_pointer <= step_pointer(read_pointer);
      end
      if (rx_valid) begin
        write_pointer <= step_pointer(push_pointer);
      end
      if (rx_valid && rx_first) begin
        start_pointer <= push_pointer;
      end
    end
  end

  // FIFO rows
  logic [ROW_BITS-1:0] rows [DEPTH];

  for (genvar r = 0; r < DEPTH; r++) begin : g_row
    logic row_clk;

    ofdmrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (rx_valid & (push_pointer == POINTER_BITS'(r))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    logic [ROW_BITS-1:0] row;

    always_ff @(posedge row_clk) begin
      row <= {rx_cp, rx_first, current_tag, rx_ant1_q, rx_ant1_i, rx_ant0_q, rx_ant0_i};
    end

    assign rows[r] = row;
  end

  assign head = rows[read_pointer];

  // Head flags, a register copy of the head row's first and tag bits. They
  // decide the release, and reading them through the row multiplexer made
  // the release too slow, so we load the copy from the row that will be the
  // head in the next cycle, or from the arriving subcarrier if it is written there.
  logic [1:0]              row_flags [DEPTH];
  logic [1:0]              arriving_flags;
  logic [POINTER_BITS-1:0] read_step;
  logic [1:0]              flags_stay;
  logic [1:0]              flags_step;

  for (genvar r = 0; r < DEPTH; r++) begin : g_flags
    assign row_flags[r] = rows[r][49:48];
  end

  assign arriving_flags = {rx_first, current_tag};
  assign read_step = step_pointer(read_pointer);
  assign flags_stay = rx_valid && push_pointer == read_pointer ? arriving_flags : row_flags[read_pointer];
  assign flags_step = rx_valid && push_pointer == read_step ? arriving_flags : row_flags[read_step];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_first <= 1'b0;
      head_tag <= 1'b0;
    end else begin
      {head_first, head_tag} <= pop ? flags_step : flags_stay;
    end
  end

  // The copy must always match the row it stands for
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) empty || {head_first, head_tag} == {row_first, row_tag})
    else $error("delay line head flags out of step");
  /* verilator lint_on SYNCASYNCNET */

  // Position of the leaving subcarrier
  logic              [9:0]  next_k;
  logic              [3:0]  next_phase;
  logic signed       [9:0]  next_j0;
  logic              [10:0] prbs;

  logic       [9:0]  k_now;
  logic       [3:0]  phase_now;
  logic signed [9:0] j0_now;
  logic signed [9:0] j0_after;
  logic signed [10:0] low_after;
  logic       [10:0] prbs_now;
  logic              wrap;

  assign k_now = head_first ? 10'd0 : next_k;
  assign phase_now = head_first ? bank_phase[head_tag] : next_phase;
  assign j0_now = !head_first ? next_j0 : bank_leading[head_tag] ? -10'sd1 : 10'sd0;
  assign prbs_now = head_first ? cfg_seed : prbs;
  assign wrap = phase_now == spacing_last;
  assign j0_after = j0_now + (wrap ? 10'sd1 : 10'sd0);
  assign low_after = 11'(next_j0) + (next_phase == spacing_last ? 11'sd1 : 11'sd0) - 11'(F);

  logic position_clk;

  ofdmrx_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    next_k <= k_now + 10'd1;
    next_phase <= wrap ? 4'd0 : phase_now + 4'd1;
    next_j0 <= j0_after;
    // Subcarrier 1 always needs pilot N - 1, like subcarrier 0, so only the other case is computed
    next_need <= (head_first || low_after[10] ? 10'd0 : low_after[9:0]) + 10'(N - 1);
    prbs <= {prbs_now[9:0], prbs_now[10] ^ prbs_now[8]};
  end

  // Stage 1: left the FIFO
  logic                        left_valid;
  logic                        left_clear;
  logic                        left_first;
  logic                        left_complete;
  logic                        left_pilot;
  logic                        left_cp;
  logic                        left_ref;
  logic [9:0]                  left_k;
  logic [3:0]                  left_phase;
  logic signed [9:0]           left_j0;
  logic [7:0]                  left_symbol;
  logic [PILOT_COUNT_BITS-1:0] left_base;
  logic [47:0]                 left_samples;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_valid <= 1'b0;
      left_clear <= 1'b0;
    end else begin
      left_valid <= pop;
      left_clear <= rx_abort & rx_abort_pilot;
    end
  end

  always_ff @(posedge position_clk) begin
    left_first <= head_first;
    left_complete <= ~head_current;
    left_pilot <= head_pilot;
    left_cp <= head_cp;
    left_ref <= prbs_now[10];
    left_k <= k_now;
    left_phase <= phase_now;
    left_j0 <= j0_now;
    left_symbol <= bank_symbol[head_tag];
    left_base <= bank_base[head_tag];
    left_samples <= head_samples;
  end

  // Stage 2: window start, clamped at both band edges
  logic signed [10:0] low;
  logic        [9:0]  start_low;
  logic        [9:0]  window_start;
  logic signed [3:0]  shift;

  assign low = 11'(left_j0) - 11'(F);
  assign start_low = low[10] ? 10'd0 : low[9:0];
  assign window_start = left_complete && start_low > last_span ? last_span : start_low;
  assign shift = 4'(left_j0 - $signed(window_start));

  logic                        clamp_valid;
  logic                        clamp_clear;
  logic signed [3:0]           clamp_shift;
  logic [3:0]                  clamp_phase;
  logic [PILOT_COUNT_BITS-1:0] clamp_index;
  logic [CARRY_BITS-1:0]       clamp_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_valid <= 1'b0;
      clamp_clear <= 1'b0;
    end else begin
      clamp_valid <= left_valid;
      clamp_clear <= left_clear;
    end
  end

  logic clamp_clk;

  ofdmrx_clock_gate u_clamp_gate (
    .clk       (clk),
    .enable    (left_valid),
    .scan_en   (scan_en),
    .gated_clk (clamp_clk)
  );

  always_ff @(posedge clamp_clk) begin
    clamp_shift <= shift;
    clamp_phase <= left_phase;
    clamp_index <= left_base + PILOT_COUNT_BITS'(window_start);
    clamp_carry <= {left_first, left_k == LAST_K, left_pilot, left_cp, left_ref, left_k, left_symbol, left_samples};
  end

  // Stage 3: coefficient row, t + 11 with t = k - p(window start)
  logic [CARRY_BITS-1:0] window_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_clear <= 1'b0;
    end else begin
      window_valid <= clamp_valid;
      window_clear <= clamp_clear;
    end
  end

  logic window_clk;

  ofdmrx_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (clamp_valid),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    coef_row <= COEF_ROW_BITS'(8'(clamp_shift) * $signed({4'd0, spacing}) + $signed({4'd0, clamp_phase}) + 8'sd11);
    window_index <= clamp_index;
    window_carry <= clamp_carry;
  end

  assign window_first = window_carry[CARRY_BITS-1];
  assign window_last = window_carry[CARRY_BITS-2];
  assign window_pilot = window_carry[CARRY_BITS-3];
  assign window_k = window_carry[65:56];

  // Carry pipeline to the combiner
  logic                  carry_valid [CHEST_STAGES+1];
  logic [CARRY_BITS-1:0] carry [CHEST_STAGES+1];

  assign carry_valid[0] = window_valid;
  assign carry[0] = window_carry;

  for (genvar s = 1; s <= CHEST_STAGES; s++) begin : g_carry
    logic stage_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        carry_valid[s] <= 1'b0;
      end else begin
        carry_valid[s] <= carry_valid[s-1];
      end
    end

    ofdmrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (carry_valid[s-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    logic [CARRY_BITS-1:0] stage;

    always_ff @(posedge stage_clk) begin
      stage <= carry[s-1];
    end

    assign carry[s] = stage;
  end

  assign aligned_valid = carry_valid[CHEST_STAGES];
  assign {aligned_first, aligned_last, aligned_pilot, aligned_cp, aligned_ref, aligned_k, aligned_symbol,
          aligned_ant1_q, aligned_ant1_i, aligned_ant0_q, aligned_ant0_i} = carry[CHEST_STAGES];

  // FIFO bound
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) count_next <= (POINTER_BITS + 1)'(DEPTH))
    else $error("delay line overflow");
  /* verilator lint_on SYNCASYNCNET */

endmodule
