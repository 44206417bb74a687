// Maximum-ratio combiner of ofdmrx.
// We multiply each antenna's sample by its conjugate estimate and add the
// antennas, along with the gain sum of |H|^2, then round both by the combiner
// shift and saturate. The multiplies are split on the halves of one operand so
// that partial sums and the final add sit in separate stages.
module ofdmrx_mrc
  import ofdmrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [4:0]  cfg_shift,

  input  logic        aligned_valid,
  input  logic        aligned_first,
  input  logic        aligned_last,
  input  logic        aligned_pilot,
  input  logic        aligned_cp,
  input  logic        aligned_ref,
  input  logic [9:0]  aligned_k,
  input  logic [7:0]  aligned_symbol,
  input  logic [11:0] aligned_ant0_i,
  input  logic [11:0] aligned_ant0_q,
  input  logic [11:0] aligned_ant1_i,
  input  logic [11:0] aligned_ant1_q,

  input  logic        h0_valid,
  input  logic        h0_ok,
  input  logic [15:0] h0_i,
  input  logic [15:0] h0_q,
  input  logic        h1_valid,
  input  logic [15:0] h1_i,
  input  logic [15:0] h1_q,

  output logic        cmb_valid,
  output logic        cmb_first,
  output logic        cmb_last,
  output logic [9:0]  cmb_index,
  output logic [7:0]  cmb_symbol,
  output logic        cmb_pilot,
  output logic        cmb_h_ok,
  output logic        cmb_cp,
  output logic        cmb_ref,
  output logic [11:0] cmb_z_i,
  output logic [11:0] cmb_z_q,
  output logic [7:0]  cmb_gain,
  output logic        ev_saturation
);

  localparam int CONTROL_BITS = 6 + 10 + 8;

  logic signed [15:0] h_i [2];
  logic signed [15:0] h_q [2];
  logic signed [11:0] y_i [2];
  logic signed [11:0] y_q [2];

  assign h_i[0] = h0_i;
  assign h_q[0] = h0_q;
  assign h_i[1] = h1_i;
  assign h_q[1] = h1_q;
  assign y_i[0] = aligned_ant0_i;
  assign y_q[0] = aligned_ant0_q;
  assign y_i[1] = aligned_ant1_i;
  assign y_q[1] = aligned_ant1_q;

  // Stage 1: per-antenna partial sums on the low and high halves of Y and of H
  logic                    part_valid;
  logic [CONTROL_BITS-1:0] part_control;
  logic signed [22:0]      part_zi_low [2];
  logic signed [22:0]      part_zi_high [2];
  logic signed [22:0]      part_zq_low [2];
  logic signed [22:0]      part_zq_high [2];
  logic signed [24:0]      part_g_low [2];
  logic signed [24:0]      part_g_high [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= aligned_valid;
    end
  end

  logic part_clk;

  ofdmrx_clock_gate u_part_gate (
    .clk       (clk),
    .enable    (aligned_valid),
    .scan_en   (scan_en),
    .gated_clk (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_control <= {aligned_first, aligned_last, aligned_pilot, aligned_cp, aligned_ref, h0_ok,
                     aligned_k, aligned_symbol};
    for (int a = 0; a < 2; a++) begin
      part_zi_low[a] <= 23'(h_i[a] * $signed({1'b0, y_i[a][5:0]})) + 23'(h_q[a] * $signed({1'b0, y_q[a][5:0]}));
      part_zi_high[a] <= 23'(h_i[a] * $signed(y_i[a][11:6])) + 23'(h_q[a] * $signed(y_q[a][11:6]));
      part_zq_low[a] <= 23'(h_i[a] * $signed({1'b0, y_q[a][5:0]})) - 23'(h_q[a] * $signed({1'b0, y_i[a][5:0]}));
      part_zq_high[a] <= 23'(h_i[a] * $signed(y_q[a][11:6])) - 23'(h_q[a] * $signed(y_i[a][11:6]));
      part_g_low[a] <= 25'(h_i[a] * $signed({1'b0, h_i[a][7:0]})) + 25'(h_q[a] * $signed({1'b0, h_q[a][7:0]}));
      part_g_high[a] <= 25'(h_i[a] * $signed(h_i[a][15:8])) + 25'(h_q[a] * $signed(h_q[a][15:8]));
    end
  end

  // Stage 2: sums over the antennas with the rounding constants
  logic signed [32:0] half_z;
  logic signed [35:0] half_g;

  assign half_z = cfg_shift == 5'd0 ? 33'sd0 : 33'sd1 <<< (cfg_shift - 5'd1);
  assign half_g = 36'sd4 <<< cfg_shift;

  logic                    sum_valid;
  logic [CONTROL_BITS-1:0] sum_control;
  logic signed [32:0]      sum_zi;
  logic signed [32:0]      sum_zq;
  logic signed [35:0]      sum_g;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= part_valid;
    end
  end

  logic sum_clk;

  ofdmrx_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (part_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_control <= part_control;
    sum_zi <= (33'(part_zi_high[0]) <<< 6) + (33'(part_zi_high[1]) <<< 6)
              + 33'(part_zi_low[0]) + 33'(part_zi_low[1]) + half_z;
    sum_zq <= (33'(part_zq_high[0]) <<< 6) + (33'(part_zq_high[1]) <<< 6)
              + 33'(part_zq_low[0]) + 33'(part_zq_low[1]) + half_z;
    sum_g <= (36'(part_g_high[0]) <<< 8) + (36'(part_g_high[1]) <<< 8)
             + 36'(part_g_low[0]) + 36'(part_g_low[1]) + half_g;
  end

  // Stage 3: shift and saturate
  logic signed [32:0] shifted_zi;
  logic signed [32:0] shifted_zq;
  logic signed [35:0] shifted_g;
  logic               clamp_zi;
  logic               clamp_zq;
  logic               clamp_g;

  assign shifted_zi = sum_zi >>> cfg_shift;
  assign shifted_zq = sum_zq >>> cfg_shift;
  assign shifted_g = sum_g >>> (6'(cfg_shift) + 6'd3);
  assign clamp_zi = shifted_zi > 33'sd2047 || shifted_zi < -33'sd2048;
  assign clamp_zq = shifted_zq > 33'sd2047 || shifted_zq < -33'sd2048;
  assign clamp_g = shifted_g > 36'sd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmb_valid <= 1'b0;
      ev_saturation <= 1'b0;
    end else begin
      cmb_valid <= sum_valid;
      ev_saturation <= sum_valid & (clamp_zi | clamp_zq | clamp_g);
    end
  end

  logic out_clk;

  ofdmrx_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {cmb_first, cmb_last, cmb_pilot, cmb_cp, cmb_ref, cmb_h_ok, cmb_index, cmb_symbol} <= sum_control;
    cmb_z_i <= !clamp_zi ? shifted_zi[11:0] : sum_zi[32] ? 12'h800 : 12'h7ff;
    cmb_z_q <= !clamp_zq ? shifted_zq[11:0] : sum_zq[32] ? 12'h800 : 12'h7ff;
    cmb_gain <= clamp_g ? 8'hff : shifted_g[7:0];
  end

  // Estimates and samples meet in the same cycle
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) h0_valid == aligned_valid && h1_valid == aligned_valid)
    else $error("combiner inputs out of step");
  /* verilator lint_on SYNCASYNCNET */

endmodule
