// Maximum-ratio combiner of ofdmrx.
// We multiply each antenna's sample by its conjugate estimate and add the
// antennas, along with the gain sum of |H|^2, then round both by the combiner
// shift and saturate. Samples and estimates are registered here first, the
// multiplies are split on 4-bit pieces of one operand and on the bytes of H,
// and the products, their sums, the final add and the shift each get a stage
// of their own.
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
  logic [4:0]         shift_i;
  logic [4:0]         shift_q_not;
  logic signed [32:0] half_z;
  logic signed [35:0] half_g;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      shift_g <= 6'd3;
      shift_i <= '1;
      shift_q_not <= '1;
      half_z <= '0;
      half_g <= 36'sd4;
    end else begin
      shift <= cfg_shift;
      shift_i <= cfg_shift;
      shift_q_not <= ~cfg_shift;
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

  // Second copies of the operands, one a product, so no register drives
  // more than one multiplier. Yosys merges equal registers, so we keep the
  // copies inverted, and the estimates for the gain products also get a reset.
  logic signed [15:0]      h_i_not [2];
  logic signed [15:0]      h_q_not [2];
  logic signed [11:0]      y_i_not [2];
  logic signed [11:0]      y_q_not [2];
  logic signed [15:0]      h_i_gain [2];
  logic signed [15:0]      h_q_gain [2];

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
    h_i_not[0] <= ~h0_i;
    h_q_not[0] <= ~h0_q;
    h_i_not[1] <= ~h1_i;
    h_q_not[1] <= ~h1_q;
    y_i_not[0] <= ~aligned_ant0_i;
    y_q_not[0] <= ~aligned_ant0_q;
    y_i_not[1] <= ~aligned_ant1_i;
    y_q_not[1] <= ~aligned_ant1_q;
  end

  always_ff @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      h_i_gain <= '{default: '0};
      h_q_gain <= '{default: '0};
    end else begin
      h_i_gain[0] <= h0_i;
      h_q_gain[0] <= h0_q;
      h_i_gain[1] <= h1_i;
      h_q_gain[1] <= h1_q;
    end
  end

  // Stage 2: products on 4-bit pieces of Y (z) and of H (g), each split
  // again into the two bytes of H, 8 x 5 and 9 x 5
  logic                    part_valid;
  logic [CONTROL_BITS-1:0] part_control;
  logic signed [12:0]      part_ii_high [2][3];
  logic signed [13:0]      part_ii_low [2][3];
  logic signed [12:0]      part_qq_high [2][3];
  logic signed [13:0]      part_qq_low [2][3];
  logic signed [12:0]      part_iq_high [2][3];
  logic signed [13:0]      part_iq_low [2][3];
  logic signed [12:0]      part_qi_high [2][3];
  logic signed [13:0]      part_qi_low [2][3];
  logic signed [12:0]      part_gi_high [2][4];
  logic signed [13:0]      part_gi_low [2][4];
  logic signed [12:0]      part_gq_high [2][4];
  logic signed [13:0]      part_gq_low [2][4];

  function automatic logic signed [4:0] piece(input logic [15:0] value, input int index, input int top);
    return index == top ? 5'($signed(value[4*index +: 4])) : $signed({1'b0, value[4*index +: 4]});
  endfunction

  function automatic logic signed [12:0] times_high(input logic [15:0] value, input logic signed [4:0] digit);
    return 13'($signed(value[15:8]) * digit);
  endfunction

  function automatic logic signed [13:0] times_low(input logic [15:0] value, input logic signed [4:0] digit);
    return 14'($signed({1'b0, value[7:0]}) * digit);
  endfunction

  // Two split products summed, the high bytes eight bits up: two rows of
  // full adders, then the carry-select adder. With subtract set, the caller
  // passes the second product inverted, and we fill the bits below its
  // shifted high byte with ones and add the two ones here.
  function automatic logic [23:0] add_products(input logic [23:0] first_high, input logic [23:0] first_low,
                                               input logic [23:0] second_high, input logic [23:0] second_low,
                                               input logic subtract);
    logic [23:0] a;
    logic [23:0] c;
    logic [23:0] sum_1;
    logic [23:0] carry_1;
    logic [23:0] sum_2;
    logic [23:0] carry_2;
    a = first_high << 8;
    c = (second_high << 8) | {16'd0, {8{subtract}}};
    sum_1 = a ^ first_low ^ c;
    carry_1 = (((a & first_low) | (a & c) | (first_low & c)) << 1) | 24'(subtract);
    sum_2 = sum_1 ^ carry_1 ^ second_low;
    carry_2 = ((sum_1 & carry_1) | (sum_1 & second_low) | (carry_1 & second_low)) << 1;
    return add_narrow(sum_2, carry_2, subtract);
  endfunction

  // Carry-select adders. Yosys maps adders as ripple carry, so we add the
  // halves side by side and pick the upper one by the lower carry. The pick
  // is written as gates, since a mux would let opt_share fold the two upper
  // adders back into one.
  function automatic logic [35:0] add_wide(input logic [35:0] a, input logic [35:0] b, input logic carry_in);
    logic [18:0] low;
    logic [17:0] high_0;
    logic [17:0] high_1;
    low = {1'b0, a[17:0]} + {1'b0, b[17:0]} + 19'(carry_in);
    high_0 = a[35:18] + b[35:18];
    high_1 = a[35:18] + b[35:18] + 18'd1;
    return {({18{low[18]}} & high_1) | ({18{!low[18]}} & high_0), low[17:0]};
  endfunction

  function automatic logic [23:0] add_narrow(input logic [23:0] a, input logic [23:0] b, input logic carry_in);
    logic [12:0] low;
    logic [11:0] high_0;
    logic [11:0] high_1;
    low = {1'b0, a[11:0]} + {1'b0, b[11:0]} + 13'(carry_in);
    high_0 = a[23:12] + b[23:12];
    high_1 = a[23:12] + b[23:12] + 12'd1;
    return {({12{low[12]}} & high_1) | ({12{!low[12]}} & high_0), low[11:0]};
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
        part_ii_high[a][p] <= times_high(h_i[a], piece(16'(y_i[a]), p, 2));
        part_ii_low[a][p] <= times_low(h_i[a], piece(16'(y_i[a]), p, 2));
        part_qq_high[a][p] <= times_high(h_q[a], piece(16'(y_q[a]), p, 2));
        part_qq_low[a][p] <= times_low(h_q[a], piece(16'(y_q[a]), p, 2));
        part_iq_high[a][p] <= times_high(~h_i_not[a], piece(16'(~y_q_not[a]), p, 2));
        part_iq_low[a][p] <= times_low(~h_i_not[a], piece(16'(~y_q_not[a]), p, 2));
        part_qi_high[a][p] <= times_high(~h_q_not[a], piece(16'(~y_i_not[a]), p, 2));
        part_qi_low[a][p] <= times_low(~h_q_not[a], piece(16'(~y_i_not[a]), p, 2));
      end
      for (int p = 0; p < 4; p++) begin
        part_gi_high[a][p] <= times_high(h_i_gain[a], piece(h_i_gain[a], p, 3));
        part_gi_low[a][p] <= times_low(h_i_gain[a], piece(h_i_gain[a], p, 3));
        part_gq_high[a][p] <= times_high(h_q_gain[a], piece(h_q_gain[a], p, 3));
        part_gq_low[a][p] <= times_low(h_q_gain[a], piece(h_q_gain[a], p, 3));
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
        pair_zi[a][p] <= 22'(add_products(24'(part_ii_high[a][p]), 24'(part_ii_low[a][p]),
                                          24'(part_qq_high[a][p]), 24'(part_qq_low[a][p]), 1'b0));
        pair_zq[a][p] <= 22'(add_products(24'(part_iq_high[a][p]), 24'(part_iq_low[a][p]),
                                          ~24'(part_qi_high[a][p]), ~24'(part_qi_low[a][p]), 1'b1));
      end
      for (int p = 0; p < 4; p++) begin
        pair_g[a][p] <= 22'(add_products(24'(part_gi_high[a][p]), 24'(part_gi_low[a][p]),
                                         24'(part_gq_high[a][p]), 24'(part_gq_low[a][p]), 1'b0));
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
      both_zi[p] <= 23'(add_narrow(24'(pair_zi[0][p]), 24'(pair_zi[1][p]), 1'b0));
      both_zq[p] <= 23'(add_narrow(24'(pair_zq[0][p]), 24'(pair_zq[1][p]), 1'b0));
    end
    for (int p = 0; p < 4; p++) begin
      both_g[p] <= 23'(add_narrow(24'(pair_g[0][p]), 24'(pair_g[1][p]), 1'b0));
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
    join_zi_low <= 33'(add_wide(36'(both_zi[0]), 36'(half_z), 1'b0));
    join_zq_high <= (28'(both_zq[2]) <<< 4) + 28'(both_zq[1]);
    join_zq_low <= 33'(add_wide(36'(both_zq[0]), 36'(half_z), 1'b0));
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
    sum_zi <= 33'(add_wide(36'(33'(join_zi_high) <<< 4), 36'(join_zi_low), 1'b0));
    sum_zq <= 33'(add_wide(36'(33'(join_zq_high) <<< 4), 36'(join_zq_low), 1'b0));
    sum_g <= add_wide(36'(join_g_high) <<< 8, join_g_low, 1'b0);
  end

  // Stage 7: shift and saturate
  logic signed [32:0] shifted_zi;
  logic signed [32:0] shifted_zq;
  logic signed [35:0] shifted_g;
  logic               clamp_zi;
  logic               clamp_zq;
  logic               clamp_g;

  // Each shifter has its own copy of the shift. The copies differ from the
  // first register in reset value or polarity, so that Yosys keeps them apart;
  // nothing reaches the outputs before the shift is loaded.
  assign shifted_zi = sum_zi >>> shift_i;
  assign shifted_zq = sum_zq >>> ~shift_q_not;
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
