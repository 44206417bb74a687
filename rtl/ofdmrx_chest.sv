// Channel estimator of one antenna.
// Arriving scattered pilots are turned into rotated least-squares values and
// kept in a small circular history. When the delay line lets a subcarrier go,
// we read its window from the history, interpolate with the coefficient row,
// blend the result into the stored estimate and write it back, so the combiner
// gets H for every subcarrier in release order.
module ofdmrx_chest
  import ofdmrx_pkg::*;
#(
  localparam int PILOT_COUNT_BITS = $clog2(HISTORY_DEPTH) + 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [2:0]                  cfg_alpha,

  input  logic                        rx_valid,
  input  logic                        rx_scattered,
  input  logic                        rx_ref,
  input  logic [PILOT_COUNT_BITS-1:0] rx_count,
  input  logic [11:0]                 rx_i,
  input  logic [11:0]                 rx_q,
  input  logic [11:0]                 rot_cos,
  input  logic [11:0]                 rot_sin,

  input  logic                        window_valid,
  input  logic                        window_first,
  input  logic                        window_last,
  input  logic                        window_pilot,
  input  logic                        window_clear,
  input  logic [9:0]                  window_k,
  input  logic [PILOT_COUNT_BITS-1:0] window_index,
  input  logic [NUM_TAPS*12-1:0]      coef_taps,

  output logic                        h_valid,
  output logic                        h_ok,
  output logic [15:0]                 h_i,
  output logic [15:0]                 h_q,
  output logic                        est_valid
);

  localparam int N = NUM_TAPS;
  localparam int SLOT_BITS = $clog2(HISTORY_DEPTH);

  // Arriving pilot registered next to the multipliers, with the reference sign
  // taken into the sample, so the products come out already negated
  logic                        pilot_in;
  logic                        arrive_valid;
  logic [PILOT_COUNT_BITS-1:0] arrive_count;
  logic signed [12:0]          arrive_i;
  logic signed [12:0]          arrive_q;
  logic signed [11:0]          arrive_cos;
  logic signed [11:0]          arrive_sin;

  // Inverted second copies for the other products, one register a multiplier.
  // They are inverted so that Yosys does not merge them with the first ones.
  logic signed [12:0]          arrive_i_not;
  logic signed [12:0]          arrive_q_not;
  logic signed [11:0]          arrive_cos_not;
  logic signed [11:0]          arrive_sin_not;

  assign pilot_in = rx_valid & rx_scattered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= pilot_in;
    end
  end

  logic arrive_clk;

  ofdmrx_clock_gate u_arrive_gate (
    .clk       (clk),
    .enable    (pilot_in),
    .scan_en   (scan_en),
    .gated_clk (arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    arrive_count <= rx_count;
    arrive_i <= rx_ref ? -13'(signed'(rx_i)) : 13'(signed'(rx_i));
    arrive_q <= rx_ref ? -13'(signed'(rx_q)) : 13'(signed'(rx_q));
    arrive_cos <= rot_cos;
    arrive_sin <= rot_sin;
    arrive_i_not <= ~(rx_ref ? -13'(signed'(rx_i)) : 13'(signed'(rx_i)));
    arrive_q_not <= ~(rx_ref ? -13'(signed'(rx_q)) : 13'(signed'(rx_q)));
    arrive_cos_not <= ~rot_cos;
    arrive_sin_not <= ~rot_sin;
  end

  // Rotation, stage 1: products on the 6-bit halves of the phasor
  logic                        turn_valid;
  logic [PILOT_COUNT_BITS-1:0] turn_count;
  logic signed [18:0]          turn_ic_low;
  logic signed [18:0]          turn_ic_high;
  logic signed [18:0]          turn_qs_low;
  logic signed [18:0]          turn_qs_high;
  logic signed [18:0]          turn_qc_low;
  logic signed [18:0]          turn_qc_high;
  logic signed [18:0]          turn_is_low;
  logic signed [18:0]          turn_is_high;

  logic turn_clk;

  ofdmrx_clock_gate u_turn_gate (
    .clk       (clk),
    .enable    (arrive_valid),
    .scan_en   (scan_en),
    .gated_clk (turn_clk)
  );

  always_ff @(posedge turn_clk) begin
    turn_count <= arrive_count;
    turn_ic_low <= 19'(arrive_i * $signed({1'b0, arrive_cos[5:0]}));
    turn_ic_high <= 19'(arrive_i * $signed(arrive_cos[11:6]));
    turn_qs_low <= 19'(arrive_q * $signed({1'b0, arrive_sin[5:0]}));
    turn_qs_high <= 19'(arrive_q * $signed(arrive_sin[11:6]));
    turn_qc_low <= 19'(~arrive_q_not * $signed({1'b0, ~arrive_cos_not[5:0]}));
    turn_qc_high <= 19'(~arrive_q_not * $signed(~arrive_cos_not[11:6]));
    turn_is_low <= 19'(~arrive_i_not * $signed({1'b0, ~arrive_sin_not[5:0]}));
    turn_is_high <= 19'(~arrive_i_not * $signed(~arrive_sin_not[11:6]));
  end

  // Rotation, stage 2: pair sums, the low ones with the rounding constant
  logic                        sum_valid;
  logic [PILOT_COUNT_BITS-1:0] sum_count;
  logic signed [19:0]          sum_i_high;
  logic signed [19:0]          sum_i_low;
  logic signed [19:0]          sum_q_high;
  logic signed [19:0]          sum_q_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      turn_valid <= arrive_valid;
      sum_valid <= turn_valid;
    end
  end

  logic sum_clk;

  ofdmrx_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (turn_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_count <= turn_count;
    sum_i_high <= 20'(turn_ic_high) + 20'(turn_qs_high);
    sum_i_low <= 20'(turn_ic_low) + 20'(turn_qs_low) + 20'sd512;
    sum_q_high <= 20'(turn_qc_high) - 20'(turn_is_high);
    sum_q_low <= 20'(turn_qc_low) - 20'(turn_is_low) + 20'sd512;
  end

  // Rotation, stage 3: high and low halves together, rounded into the history.
  // The high sum sits six bits up, so we add only the low sum's upper bits to
  // it, which gives the same bits above the rounding point.
  logic signed [20:0] joined_i;
  logic signed [20:0] joined_q;
  logic signed [12:0] rotated_i;
  logic signed [12:0] rotated_q;

  assign joined_i = 21'(sum_i_high) + 21'($signed(sum_i_low[19:6]));
  assign joined_q = 21'(sum_q_high) + 21'($signed(sum_q_low[19:6]));
  assign rotated_i = 13'(joined_i >>> 4);
  assign rotated_q = 13'(joined_q >>> 4);

  logic [25:0] history [HISTORY_DEPTH];

  for (genvar e = 0; e < HISTORY_DEPTH; e++) begin : g_history
    logic entry_clk;

    ofdmrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (sum_valid & (sum_count[SLOT_BITS-1:0] == SLOT_BITS'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [25:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {rotated_q, rotated_i};
    end

    assign history[e] = entry;
  end

  // Estimate valid flag
  logic flag_set;

  assign flag_set = window_valid & window_last & window_pilot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
    end else if (flag_set) begin
      est_valid <= 1'b1;
    end else if (window_clear) begin
      est_valid <= 1'b0;
    end
  end

  // Blend and use, fixed when subcarrier 0 leaves the delay line
  logic symbol_blend;
  logic symbol_use;
  logic blend_now;
  logic use_now;

  assign blend_now = window_first ? est_valid : symbol_blend;
  assign use_now = window_first ? window_pilot | est_valid : symbol_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_blend <= 1'b0;
      symbol_use <= 1'b0;
    end else if (window_valid && window_first) begin
      symbol_blend <= est_valid;
      symbol_use <= window_pilot | est_valid;
    end
  end

  // Stage 1: window read from the history
  logic        read_valid;
  logic        read_pilot;
  logic        read_blend;
  logic        read_use;
  logic [9:0]  read_k;
  logic [25:0] read_window [N];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= window_valid;
    end
  end

  logic read_clk;
  logic read_data_clk;

  ofdmrx_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (window_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  ofdmrx_clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (window_valid & window_pilot),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_clk) begin
    read_pilot <= window_pilot;
    read_blend <= blend_now;
    read_use <= use_now;
    read_k <= window_k;
  end

  always_ff @(posedge read_data_clk) begin
    for (int i = 0; i < N; i++) begin
      read_window[i] <= history[SLOT_BITS'(window_index[SLOT_BITS-1:0] + SLOT_BITS'(i))];
    end
  end

  // Stages 2 and 3: the window waits for its coefficients, which the register
  // file returns two cycles after the row and which we register here again
  logic        hold_valid;
  logic        hold_pilot;
  logic        hold_blend;
  logic        hold_use;
  logic [9:0]  hold_k;
  logic [25:0] hold_window [N];
  logic        align_valid;
  logic        align_pilot;
  logic        align_blend;
  logic        align_use;
  logic [9:0]  align_k;
  logic [25:0] align_window [N];
  logic [N*12-1:0] coef;
  logic [N*12-1:0] coef_not;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      align_valid <= 1'b0;
    end else begin
      hold_valid <= read_valid;
      align_valid <= hold_valid;
    end
  end

  logic hold_clk;
  logic hold_data_clk;
  logic align_clk;
  logic align_data_clk;

  ofdmrx_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  ofdmrx_clock_gate u_hold_data_gate (
    .clk       (clk),
    .enable    (read_valid & read_pilot),
    .scan_en   (scan_en),
    .gated_clk (hold_data_clk)
  );

  ofdmrx_clock_gate u_align_gate (
    .clk       (clk),
    .enable    (hold_valid),
    .scan_en   (scan_en),
    .gated_clk (align_clk)
  );

  ofdmrx_clock_gate u_align_data_gate (
    .clk       (clk),
    .enable    (hold_valid & hold_pilot),
    .scan_en   (scan_en),
    .gated_clk (align_data_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_pilot <= read_pilot;
    hold_blend <= read_blend;
    hold_use <= read_use;
    hold_k <= read_k;
  end

  always_ff @(posedge hold_data_clk) begin
    hold_window <= read_window;
  end

  always_ff @(posedge align_clk) begin
    align_pilot <= hold_pilot;
    align_blend <= hold_blend;
    align_use <= hold_use;
    align_k <= hold_k;
  end

  always_ff @(posedge align_data_clk) begin
    align_window <= hold_window;
    coef <= coef_taps;
    coef_not <= ~coef_taps;
  end

  function automatic logic signed [4:0] piece(input logic [11:0] value, input int index);
    return index == 2 ? 5'($signed(value[11:8])) : $signed({1'b0, value[4*index +: 4]});
  endfunction

  // Stage 4: coefficient times pilot, the Q products from the inverted copy of
  // the coefficients, on 4-bit pieces of the coefficient
  logic                    product_valid;
  logic                    product_pilot;
  logic                    product_blend;
  logic                    product_use;
  logic [9:0]              product_k;
  logic signed [17:0]      product_i [N][3];
  logic signed [17:0]      product_q [N][3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= align_valid;
    end
  end

  logic product_clk;
  logic product_data_clk;

  ofdmrx_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (align_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  ofdmrx_clock_gate u_product_data_gate (
    .clk       (clk),
    .enable    (align_valid & align_pilot),
    .scan_en   (scan_en),
    .gated_clk (product_data_clk)
  );

  always_ff @(posedge product_clk) begin
    product_pilot <= align_pilot;
    product_blend <= align_blend;
    product_use <= align_use;
    product_k <= align_k;
  end

  always_ff @(posedge product_data_clk) begin
    for (int i = 0; i < N; i++) begin
      for (int p = 0; p < 3; p++) begin
        product_i[i][p] <= 18'($signed(align_window[i][12:0]) * piece(coef[12*i +: 12], p));
        product_q[i][p] <= 18'($signed(align_window[i][25:13]) * piece(~coef_not[12*i +: 12], p));
      end
    end
  end

  // Stage 5: sum over the taps, one a piece
  logic               total_valid;
  logic               total_pilot;
  logic               total_blend;
  logic               total_use;
  logic [9:0]         total_k;
  logic signed [20:0] total_i [3];
  logic signed [20:0] total_q [3];

  logic signed [20:0] add_i [3];
  logic signed [20:0] add_q [3];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      add_i[p] = '0;
      add_q[p] = '0;
      for (int i = 0; i < N; i++) begin
        add_i[p] = add_i[p] + 21'(product_i[i][p]);
        add_q[p] = add_q[p] + 21'(product_q[i][p]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= product_valid;
    end
  end

  logic total_clk;
  logic total_data_clk;

  ofdmrx_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  ofdmrx_clock_gate u_total_data_gate (
    .clk       (clk),
    .enable    (product_valid & product_pilot),
    .scan_en   (scan_en),
    .gated_clk (total_data_clk)
  );

  always_ff @(posedge total_clk) begin
    total_pilot <= product_pilot;
    total_blend <= product_blend;
    total_use <= product_use;
    total_k <= product_k;
  end

  always_ff @(posedge total_data_clk) begin
    total_i <= add_i;
    total_q <= add_q;
  end

  // Estimate memory, read from stage 4 and written from the output stage
  logic        write_enable;
  logic [9:0]  h_k;
  logic        h_pilot;
  logic [31:0] stored;

  ofdmrx_est_ram u_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (h_k),
    .write_data    ({h_q, h_i}),
    .read_enable   (product_valid & (product_pilot ? product_blend : product_use)),
    .read_address  (product_k),
    .read_data     (stored)
  );

  // Stage 6: round and saturate the interpolation
  // The pieces and the rounding constant go through two rows of full adders
  // before the carry adder
  function automatic logic signed [15:0] interpolate(input logic signed [20:0] total [3]);
    logic [29:0]        first;
    logic [29:0]        second;
    logic [29:0]        third;
    logic [29:0]        sum_1;
    logic [29:0]        carry_1;
    logic [29:0]        sum_2;
    logic [29:0]        carry_2;
    logic signed [19:0] rounded;
    first = 30'(total[2]) <<< 8;
    second = 30'(total[1]) <<< 4;
    third = 30'(total[0]);
    sum_1 = first ^ second ^ third;
    carry_1 = ((first & second) | (first & third) | (second & third)) << 1;
    sum_2 = sum_1 ^ carry_1 ^ 30'd512;
    carry_2 = ((sum_1 & carry_1) | ((sum_1 | carry_1) & 30'd512)) << 1;
    rounded = 20'($signed(sum_2 + carry_2) >>> 10);
    if (rounded > 20'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -20'sd32768) begin
      return -16'sh8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  logic               fresh_valid;
  logic               fresh_pilot;
  logic               fresh_blend;
  logic               fresh_use;
  logic [9:0]         fresh_k;
  logic signed [15:0] fresh_i;
  logic signed [15:0] fresh_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_valid <= 1'b0;
    end else begin
      fresh_valid <= total_valid;
    end
  end

  logic fresh_clk;
  logic fresh_data_clk;

  ofdmrx_clock_gate u_fresh_gate (
    .clk       (clk),
    .enable    (total_valid),
    .scan_en   (scan_en),
    .gated_clk (fresh_clk)
  );

  ofdmrx_clock_gate u_fresh_data_gate (
    .clk       (clk),
    .enable    (total_valid & total_pilot),
    .scan_en   (scan_en),
    .gated_clk (fresh_data_clk)
  );

  always_ff @(posedge fresh_clk) begin
    fresh_pilot <= total_pilot;
    fresh_blend <= total_blend;
    fresh_use <= total_use;
    fresh_k <= total_k;
  end

  always_ff @(posedge fresh_data_clk) begin
    fresh_i <= interpolate(total_i);
    fresh_q <= interpolate(total_q);
  end

  // Stage 7: time smoothing, difference with its rounding constant
  logic signed [15:0] old_i;
  logic signed [15:0] old_q;
  logic [2:0]         alpha_now;
  logic signed [17:0] half;

  // Local copy of the smoothing factor and its rounding constant. Alpha is
  // static and changes only while the block is idle, so the copy a cycle or
  // two behind gives exactly the same estimates.
  logic [2:0] alpha;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha <= '0;
      half <= '0;
    end else begin
      alpha <= cfg_alpha;
      half <= alpha == 3'd0 ? 18'sd0 : 18'sd1 <<< (alpha - 3'd1);
    end
  end

  assign old_i = stored[15:0];
  assign old_q = stored[31:16];
  assign alpha_now = fresh_blend ? alpha : 3'd0;

  logic               blend_valid;
  logic               blend_pilot;
  logic               blend_use;
  logic [9:0]         blend_k;
  logic [2:0]         blend_alpha;
  logic signed [15:0] blend_base_i;
  logic signed [15:0] blend_base_q;
  logic signed [17:0] blend_step_i;
  logic signed [17:0] blend_step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= fresh_valid;
    end
  end

  logic blend_clk;

  ofdmrx_clock_gate u_blend_gate (
    .clk       (clk),
    .enable    (fresh_valid),
    .scan_en   (scan_en),
    .gated_clk (blend_clk)
  );

  // A data symbol takes the stored estimate through the same adder, with a zero step
  always_ff @(posedge blend_clk) begin
    blend_pilot <= fresh_pilot;
    blend_use <= fresh_use;
    blend_k <= fresh_k;
    blend_alpha <= alpha_now;
    if (!fresh_pilot) begin
      blend_base_i <= fresh_use ? old_i : 16'sd0;
      blend_base_q <= fresh_use ? old_q : 16'sd0;
      blend_step_i <= '0;
      blend_step_q <= '0;
    end else if (fresh_blend) begin
      blend_base_i <= old_i;
      blend_base_q <= old_q;
      blend_step_i <= 18'(fresh_i) - 18'(old_i) + half;
      blend_step_q <= 18'(fresh_q) - 18'(old_q) + half;
    end else begin
      blend_base_i <= '0;
      blend_base_q <= '0;
      blend_step_i <= 18'(fresh_i);
      blend_step_q <= 18'(fresh_q);
    end
  end

  // Stage 8: new estimate, written back in pilot symbols
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= blend_valid;
    end
  end

  logic h_clk;

  ofdmrx_clock_gate u_h_gate (
    .clk       (clk),
    .enable    (blend_valid),
    .scan_en   (scan_en),
    .gated_clk (h_clk)
  );

  always_ff @(posedge h_clk) begin
    h_pilot <= blend_pilot;
    h_ok <= blend_use;
    h_k <= blend_k;
    h_i <= 16'(blend_base_i + 16'(blend_step_i >>> blend_alpha));
    h_q <= 16'(blend_base_q + 16'(blend_step_q >>> blend_alpha));
  end

  assign write_enable = h_valid & h_pilot;

  // Window pilots still in the history
  logic [PILOT_COUNT_BITS-1:0] written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (sum_valid) begin
      written <= sum_count + 1'b1;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(window_valid && window_pilot) ||
                   PILOT_COUNT_BITS'(written - window_index) >= PILOT_COUNT_BITS'(N) &&
                   PILOT_COUNT_BITS'(written - window_index) <= PILOT_COUNT_BITS'(HISTORY_DEPTH))
    else $error("window pilots missing from the history");
  /* verilator lint_on SYNCASYNCNET */

endmodule
