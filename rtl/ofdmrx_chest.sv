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

  // Rotation, stage 1: partial products on the 6-bit halves of the phasor
  logic                        pilot_in;
  logic                        turn_valid;
  logic                        turn_ref;
  logic [PILOT_COUNT_BITS-1:0] turn_count;
  logic signed [17:0]          turn_ic_low;
  logic signed [17:0]          turn_ic_high;
  logic signed [17:0]          turn_qs_low;
  logic signed [17:0]          turn_qs_high;
  logic signed [17:0]          turn_qc_low;
  logic signed [17:0]          turn_qc_high;
  logic signed [17:0]          turn_is_low;
  logic signed [17:0]          turn_is_high;

  assign pilot_in = rx_valid & rx_scattered;

  logic turn_clk;

  ofdmrx_clock_gate u_turn_gate (
    .clk       (clk),
    .enable    (pilot_in),
    .scan_en   (scan_en),
    .gated_clk (turn_clk)
  );

  always_ff @(posedge turn_clk) begin
    turn_ref <= rx_ref;
    turn_count <= rx_count;
    turn_ic_low <= 18'($signed(rx_i) * $signed({1'b0, rot_cos[5:0]}));
    turn_ic_high <= 18'($signed(rx_i) * $signed(rot_cos[11:6]));
    turn_qs_low <= 18'($signed(rx_q) * $signed({1'b0, rot_sin[5:0]}));
    turn_qs_high <= 18'($signed(rx_q) * $signed(rot_sin[11:6]));
    turn_qc_low <= 18'($signed(rx_q) * $signed({1'b0, rot_cos[5:0]}));
    turn_qc_high <= 18'($signed(rx_q) * $signed(rot_cos[11:6]));
    turn_is_low <= 18'($signed(rx_i) * $signed({1'b0, rot_sin[5:0]}));
    turn_is_high <= 18'($signed(rx_i) * $signed(rot_sin[11:6]));
  end

  // Rotation, stage 2: Y I c + Y Q s and Y Q c - Y I s
  logic                        sum_valid;
  logic                        sum_ref;
  logic [PILOT_COUNT_BITS-1:0] sum_count;
  logic signed [24:0]          sum_i;
  logic signed [24:0]          sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      turn_valid <= pilot_in;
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
    sum_ref <= turn_ref;
    sum_count <= turn_count;
    sum_i <= ((25'(turn_ic_high) + 25'(turn_qs_high)) <<< 6) + 25'(turn_ic_low) + 25'(turn_qs_low);
    sum_q <= ((25'(turn_qc_high) - 25'(turn_is_high)) <<< 6) + 25'(turn_qc_low) - 25'(turn_is_low);
  end

  // Rotation, stage 3: reference sign and rounding, into the history
  logic signed [24:0] signed_i;
  logic signed [24:0] signed_q;
  logic signed [12:0] rotated_i;
  logic signed [12:0] rotated_q;

  assign signed_i = sum_ref ? -sum_i : sum_i;
  assign signed_q = sum_ref ? -sum_q : sum_q;
  assign rotated_i = 13'((signed_i + 25'sd512) >>> 10);
  assign rotated_q = 13'((signed_q + 25'sd512) >>> 10);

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

  // Stage 2: coefficient times pilot, split on the 6-bit halves of the coefficient
  logic                    product_valid;
  logic                    product_pilot;
  logic                    product_blend;
  logic                    product_use;
  logic [9:0]              product_k;
  logic signed [19:0]      product_i_low [N];
  logic signed [19:0]      product_i_high [N];
  logic signed [19:0]      product_q_low [N];
  logic signed [19:0]      product_q_high [N];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= read_valid;
    end
  end

  logic product_clk;
  logic product_data_clk;

  ofdmrx_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  ofdmrx_clock_gate u_product_data_gate (
    .clk       (clk),
    .enable    (read_valid & read_pilot),
    .scan_en   (scan_en),
    .gated_clk (product_data_clk)
  );

  always_ff @(posedge product_clk) begin
    product_pilot <= read_pilot;
    product_blend <= read_blend;
    product_use <= read_use;
    product_k <= read_k;
  end

  always_ff @(posedge product_data_clk) begin
    for (int i = 0; i < N; i++) begin
      product_i_low[i] <= 20'($signed(read_window[i][12:0]) * $signed({1'b0, coef_taps[12*i +: 6]}));
      product_i_high[i] <= 20'($signed(read_window[i][12:0]) * $signed(coef_taps[12*i+6 +: 6]));
      product_q_low[i] <= 20'($signed(read_window[i][25:13]) * $signed({1'b0, coef_taps[12*i +: 6]}));
      product_q_high[i] <= 20'($signed(read_window[i][25:13]) * $signed(coef_taps[12*i+6 +: 6]));
    end
  end

  // Stage 3: sum over the taps, low and high halves apart
  logic               total_valid;
  logic               total_pilot;
  logic               total_blend;
  logic               total_use;
  logic [9:0]         total_k;
  logic signed [22:0] total_i_low;
  logic signed [22:0] total_i_high;
  logic signed [22:0] total_q_low;
  logic signed [22:0] total_q_high;

  logic signed [22:0] add_i_low;
  logic signed [22:0] add_i_high;
  logic signed [22:0] add_q_low;
  logic signed [22:0] add_q_high;

  always_comb begin
    add_i_low = '0;
    add_i_high = '0;
    add_q_low = '0;
    add_q_high = '0;
    for (int i = 0; i < N; i++) begin
      add_i_low = add_i_low + 23'(product_i_low[i]);
      add_i_high = add_i_high + 23'(product_i_high[i]);
      add_q_low = add_q_low + 23'(product_q_low[i]);
      add_q_high = add_q_high + 23'(product_q_high[i]);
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
    total_i_low <= add_i_low;
    total_i_high <= add_i_high;
    total_q_low <= add_q_low;
    total_q_high <= add_q_high;
  end

  // Estimate memory, read from stage 2 and written from the output stage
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

  // Stage 4: round and saturate the interpolation
  function automatic logic signed [15:0] interpolate(input logic signed [22:0] low,
                                                     input logic signed [22:0] high);
    logic signed [19:0] rounded;
    rounded = 20'(((30'(high) <<< 6) + 30'(low) + 30'sd512) >>> 10);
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
    fresh_i <= interpolate(total_i_low, total_i_high);
    fresh_q <= interpolate(total_q_low, total_q_high);
  end

  // Stage 5: time smoothing, difference with its rounding constant
  logic signed [15:0] old_i;
  logic signed [15:0] old_q;
  logic [2:0]         alpha_now;
  logic signed [17:0] half;

  assign old_i = stored[15:0];
  assign old_q = stored[31:16];
  assign alpha_now = fresh_blend ? cfg_alpha : 3'd0;
  assign half = alpha_now == 3'd0 ? 18'sd0 : 18'sd1 <<< (alpha_now - 3'd1);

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

  // Stage 6: new estimate, written back in pilot symbols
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
