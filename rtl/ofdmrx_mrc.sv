// Maximum-ratio combiner of ofdmrx.
// We multiply each antenna's sample by its conjugate estimate and add the
// antennas, along with the gain sum of |H|^2, then round both by the combiner
// shift and saturate. Samples and estimates are registered here first, the
// multiplies are split on 4-bit pieces of one operand, and the products,
// their sums, the final add and the shift each get a stage of their own.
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

  // Shift and rounding constants, from a local copy of the shift. The shift
  // is static and changes only while the block is idle, so taking it a cycle
  // or two late behaves exactly like using the register itself.
  logic [4:0]         shift;
  logic [5:0]         shift_g;
  logic signed [32:0] half_z;
  logic signed [35:0] half_g;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      shift_g <= 6'd3;
      half_z <= '0;
      half_g <= 36'sd4;
    end else begin
      shift <= cfg_shift;
      shift_g <= 6'(shift) + 6'd3;
      half_z <= shift == 5'd0 ? 33'sd0 : 33'sd1 <<< (shift - 5'd1);
      half_g <= 36'sd4 <<< shift;
    end
  end

  // Stage 1: samples and estimates registered next to the multipliers
  logic                    in_valid;
  logic [CONTROL_BITS-1:0] in_control;
  logic signed [15:0]      h_i [2];
  logic signed [15:0]      h_q [2];
  logic signed [11:0]      y_i [2];
  logic signed [11:0]      y_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= aligned_valid;
    end
  end

  logic in_clk;

  ofdmrx_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (aligned_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_control <= {aligned_first, aligned_last, aligned_pilot, aligned_cp, aligned_ref, h0_ok,
                   aligned_k, aligned_symbol};
    h_i[0] <= h0_i;
    h_q[0] <= h0_q;
    h_i[1] <= h1_i;
    h_q[1] <= h1_q;
    y_i[0] <= aligned_ant0_i;
    y_q[0] <= aligned_ant0_q;
    y_i[1] <= aligned_ant1_i;
    y_q[1] <= aligned_ant1_q;
  end

  // Stage 2: products on 4-bit pieces of Y (z) and of H (g), 16 x 5 each
  logic                    part_valid;
  logic [CONTROL_BITS-1:0] part_control;
  logic signed [20:0]      part_ii [2][3];
  logic signed [20:0]      part_qq [2][3];
  logic signed [20:0]      part_iq [2][3];
  logic signed [20:0]      part_qi [2][3];
  logic signed [20:0]      part_gi [2][4];
  logic signed [20:0]      part_gq [2][4];

  function automatic logic signed [4:0] piece(input logic [15:0] value, input int index, input int top);
    return index == top ? 5'($signed(value[4*index +: 4])) : $signed({1'b0, value[4*index +: 4]});
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= in_valid;
    end
  end

  logic part_clk;

  ofdmrx_clock_gate u_part_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_control <= in_control;
    for (int a = 0; a < 2; a++) begin
      for (int p = 0; p < 3; p++) begin
        part_ii[a][p] <= 21'(h_i[a] * piece(16'(y_i[a]), p, 2));
        part_qq[a][p] <= 21'(h_q[a] * piece(16'(y_q[a]), p, 2));
        part_iq[a][p] <= 21'(h_i[a] * piece(16'(y_q[a]), p, 2));
        part_qi[a][p] <= 21'(h_q[a] * piece(16'(y_i[a]), p, 2));
      end
      for (int p = 0; p < 4; p++) begin
        part_gi[a][p] <= 21'(h_i[a] * piece(h_i[a], p, 3));
        part_gq[a][p] <= 21'(h_q[a] * piece(h_q[a], p, 3));
      end
    end
  end

  // Stage 3: sums over the products of each antenna, one a piece
  logic                    pair_valid;
  logic [CONTROL_BITS-1:0] pair_control;
  logic signed [21:0]      pair_zi [2][3];
  logic signed [21:0]      pair_zq [2][3];
  logic signed [21:0]      pair_g [2][4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= part_valid;
    end
  end

  logic pair_clk;

  ofdmrx_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (part_valid),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_control <= part_control;
    for (int a = 0; a < 2; a++) begin
      for (int p = 0; p < 3; p++) begin
        pair_zi[a][p] <= 22'(part_ii[a][p]) + 22'(part_qq[a][p]);
        pair_zq[a][p] <= 22'(part_iq[a][p]) - 22'(part_qi[a][p]);
      end
      for (int p = 0; p < 4; p++) begin
        pair_g[a][p] <= 22'(part_gi[a][p]) + 22'(part_gq[a][p]);
      end
    end
  end

  // Stage 4: sums over the antennas
  logic                    both_valid;
  logic [CONTROL_BITS-1:0] both_control;
  logic signed [22:0]      both_zi [3];
  logic signed [22:0]      both_zq [3];
  logic signed [22:0]      both_g [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      both_valid <= 1'b0;
    end else begin
      both_valid <= pair_valid;
    end
  end

  logic both_clk;

  ofdmrx_clock_gate u_both_gate (
    .clk       (clk),
    .enable    (pair_valid),
    .scan_en   (scan_en),
    .gated_clk (both_clk)
  );

  always_ff @(posedge both_clk) begin
    both_control <= pair_control;
    for (int p = 0; p < 3; p++) begin
      both_zi[p] <= 23'(pair_zi[0][p]) + 23'(pair_zi[1][p]);
      both_zq[p] <= 23'(pair_zq[0][p]) + 23'(pair_zq[1][p]);
    end
    for (int p = 0; p < 4; p++) begin
      both_g[p] <= 23'(pair_g[0][p]) + 23'(pair_g[1][p]);
    end
  end

  // Stage 5: neighbouring pieces together, the low ones with the rounding constants
  logic                    join_valid;
  logic [CONTROL_BITS-1:0] join_control;
  logic signed [27:0]      join_zi_high;
  logic signed [32:0]      join_zi_low;
  logic signed [27:0]      join_zq_high;
  logic signed [32:0]      join_zq_low;
  logic signed [27:0]      join_g_high;
  logic signed [35:0]      join_g_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
    end else begin
      join_valid <= both_valid;
    end
  end

  logic join_clk;

  ofdmrx_clock_gate u_join_gate (
    .clk       (clk),
    .enable    (both_valid),
    .scan_en   (scan_en),
    .gated_clk (join_clk)
  );

  always_ff @(posedge join_clk) begin
    join_control <= both_control;
    join_zi_high <= (28'(both_zi[2]) <<< 4) + 28'(both_zi[1]);
    join_zi_low <= 33'(both_zi[0]) + half_z;
    join_zq_high <= (28'(both_zq[2]) <<< 4) + 28'(both_zq[1]);
    join_zq_low <= 33'(both_zq[0]) + half_z;
    join_g_high <= (28'(both_g[3]) <<< 4) + 28'(both_g[2]);
    join_g_low <= (36'(both_g[1]) <<< 4) + 36'(both_g[0]) + half_g;
  end

  // Stage 6: final add
  logic                    sum_valid;
  logic [CONTROL_BITS-1:0] sum_control;
  logic signed [32:0]      sum_zi;
  logic signed [32:0]      sum_zq;
  logic signed [35:0]      sum_g;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= join_valid;
    end
  end

  logic sum_clk;

  ofdmrx_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (join_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_control <= join_control;
    sum_zi <= (33'(join_zi_high) <<< 4) + join_zi_low;
    sum_zq <= (33'(join_zq_high) <<< 4) + join_zq_low;
    sum_g <= (36'(join_g_high) <<< 8) + join_g_low;
  end

  // Stage 7: shift and saturate
  logic signed [32:0] shifted_zi;
  logic signed [32:0] shifted_zq;
  logic signed [35:0] shifted_g;
  logic               clamp_zi;
  logic               clamp_zq;
  logic               clamp_g;

  assign shifted_zi = sum_zi >>> shift;
  assign shifted_zq = sum_zq >>> shift;
  assign shifted_g = sum_g >>> shift_g;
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
