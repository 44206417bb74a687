// Bit-loading demapper and LLR output registers
//
// Each subcarrier gets max-log LLRs of a Gray-coded PAM on each axis, with
// ceil(b/2) bits on I and floor(b/2) on Q for the bit count b of its group.
// The thresholds scale with the channel gain. To keep the chain of
// absolute values short, we prepare every level it needs a stage early,
// with the rounding offset of the LLR shift already added, and pick between
// candidates by the sign of the previous LLR.
module ofdmrx_demap
  import ofdmrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         buf_valid,
  input  logic         buf_sos,
  input  logic [9:0]   buf_index,
  input  logic [7:0]   buf_symbol,
  input  logic         buf_pilot,
  input  logic [3:0]   buf_offset,
  input  logic [7:0]   buf_gain,
  input  logic [3:0]   lookup_count,

  input  logic [11:0]  derot_i,
  input  logic [11:0]  derot_q,

  input  logic [3:0]   cfg_spacing,
  input  logic [159:0] cfg_cp_pos,
  input  logic [31:0]  cfg_thresh,
  input  logic [3:0]   cfg_llr_shift,

  output logic         llr_valid,
  output logic         llr_sos,
  output logic [7:0]   llr_symbol,
  output logic [3:0]   llr_count,
  output logic [39:0]  llr_data
);

  // level - abs(value) and level + abs(value)
  // The magnitude is taken as value ^ sign plus the sign, with the sign as
  // the carry of the one adder, so the sign bit drives a row of XORs shared
  // by every level instead of the add/subtract select of each adder.
  function automatic logic signed [17:0] minus_abs(input logic signed [17:0] level,
                                                   input logic signed [17:0] value);
    return level - (value ^ {18{value[17]}}) - 18'(value[17]);
  endfunction

  function automatic logic signed [17:0] plus_abs(input logic signed [17:0] level,
                                                  input logic signed [17:0] value);
    return level + (value ^ {18{value[17]}}) + 18'(value[17]);
  endfunction

  // Local copies of the static configuration
  // The demapper takes these registers a cycle after u_regs. They change
  // only while the block is idle, so the late copy behaves the same, and it
  // turns the LLR shift into ready-made selects and masks next to the
  // arithmetic. Sign_mask keeps the bits at and above shift + 4 of a biased
  // LLR, which must all equal its sign for the shifted value to fit 5 bits.
  logic [3:0]         shift;
  logic [17:0]        sign_mask;
  logic signed [17:0] half;
  logic [3:0]         spacing_last;
  logic [7:0]         thresh [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      sign_mask <= '0;
      half <= '0;
      spacing_last <= '0;
      for (int m = 1; m <= 4; m++)
        thresh[m] <= '0;
    end else begin
      shift <= cfg_llr_shift;
      sign_mask <= 18'h3FFFF << (5'(cfg_llr_shift) + 5'd4);
      half <= cfg_llr_shift == 4'd0 ? 18'sd0 : 18'sd1 <<< (cfg_llr_shift - 4'd1);
      spacing_last <= cfg_spacing - 4'd1;
      for (int m = 1; m <= 4; m++)
        thresh[m] <= cfg_thresh[8*m-8 +: 8];
    end
  end

  // sat(biased >>> shift, 5), the bias holding the rounding offset
  function automatic logic [4:0] llr(input logic signed [17:0] biased);
    logic signed [17:0] value;
    logic [17:0]        upper;
    value = biased >>> shift;
    upper = biased & sign_mask;
    if (upper == '0 || upper == sign_mask)
      return value[4:0];
    else if (biased[17])
      return -5'sd16;
    else
      return 5'sd15;
  endfunction

  // Stage 1: pilot marks and threshold products
  // We find the pilots here from the phase this entry will have, and form
  // u = rnd(g * ts_m, 4) for all four bit counts, so stage 2 only selects.
  logic        valid_1;
  logic        sos_1;
  logic [7:0]  symbol_1;
  logic [3:0]  count_1;
  logic [4:1]  select_1 [2];
  logic [3:0]  phase_1;
  logic [11:0] u_1 [1:4];
  logic        cp_hit;
  logic [3:0]  phase;
  logic        pilot_position;
  logic [3:0]  count;
  logic [2:0]  bits [2];
  logic        clk_1;

  always_comb begin
    cp_hit = 1'b0;
    for (int p = 0; p < CONT_PILOTS; p++)
      cp_hit |= buf_index == cfg_cp_pos[10*p +: 10];
  end

  // The burst runs through k = 0 .. 799 without a gap, so we count k mod D
  // instead of dividing.
  assign phase = buf_sos || phase_1 == spacing_last ? 4'd0 : phase_1 + 4'd1;
  assign pilot_position = cp_hit || (buf_pilot && phase == buf_offset);
  assign count = pilot_position ? 4'd0 : lookup_count;
  assign bits[0] = 3'((count + 4'd1) >> 1);
  assign bits[1] = count[3:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= buf_valid;
  end

  ofdmrx_clock_gate u_gate_1 (
    .clk       (clk),
    .enable    (buf_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_1)
  );

  always_ff @(posedge clk_1) begin
    sos_1 <= buf_sos;
    symbol_1 <= buf_symbol;
    count_1 <= count;
    phase_1 <= phase;
    for (int x = 0; x < 2; x++)
      for (int m = 1; m <= 4; m++)
        select_1[x][m] <= bits[x] == 3'(m);
    for (int m = 1; m <= 4; m++)
      u_1[m] <= 12'((buf_gain * thresh[m] + 16'd8) >> 4);
  end

  // Stage 2: levels
  // For an axis of m bits, A = u << (m - 1), B = u << (m - 2) = A / 2 and
  // C = u << 1. Since L2 = A - |y|, we get L3 = B - |L2| = |y| - B when
  // L2 >= 0 and 3B - |y| otherwise. B is left at zero for m = 1, where no
  // LLR uses it.
  logic signed [17:0] u [2];
  logic signed [17:0] level_a [2];
  logic signed [17:0] level_b [2];
  logic               valid_2;
  logic               sos_2;
  logic [7:0]         symbol_2;
  logic [3:0]         count_2;
  logic signed [17:0] a_2 [2];
  logic signed [17:0] a_half_2 [2];
  logic signed [17:0] b_negative_2 [2];
  logic signed [17:0] b_low_2 [2];
  logic signed [17:0] b_triple_2 [2];
  logic signed [17:0] b_triple_half_2 [2];
  logic signed [17:0] c_half_2 [2];
  logic               clk_2;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      u[x] = '0;
      level_a[x] = '0;
      level_b[x] = '0;
      for (int m = 1; m <= 4; m++) begin
        if (select_1[x][m]) begin
          u[x] |= 18'(u_1[m]);
          level_a[x] |= 18'(u_1[m]) << (m - 1);
        end
      end
      for (int m = 2; m <= 4; m++) begin
        if (select_1[x][m])
          level_b[x] |= 18'(u_1[m]) << (m - 2);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  ofdmrx_clock_gate u_gate_2 (
    .clk       (clk),
    .enable    (valid_1),
    .scan_en   (scan_en),
    .gated_clk (clk_2)
  );

  always_ff @(posedge clk_2) begin
    sos_2 <= sos_1;
    symbol_2 <= symbol_1;
    count_2 <= count_1;
    for (int x = 0; x < 2; x++) begin
      a_2[x] <= level_a[x];
      a_half_2[x] <= level_a[x] + half;
      b_negative_2[x] <= -level_b[x];
      b_low_2[x] <= half - level_b[x];
      b_triple_2[x] <= level_a[x] + level_b[x];
      b_triple_half_2[x] <= level_a[x] + level_b[x] + half;
      c_half_2[x] <= (u[x] <<< 1) + half;
    end
  end

  // Stage 3: first three LLRs of each axis, biased for rounding
  logic signed [17:0] y [2];
  logic signed [17:0] second [2];
  logic signed [17:0] metric [2][3];
  logic signed [17:0] third [2];
  logic               valid_3;
  logic               sos_3;
  logic [7:0]         symbol_3;
  logic [3:0]         count_3;
  logic signed [17:0] metric_3 [2][3];
  logic [17:0]        third_flip_3 [2];
  logic               third_sign_3 [2];
  logic signed [17:0] c_half_3 [2];
  logic [7:0]         take_i_3;
  logic [7:0]         take_q_3;
  logic [1:0]         pick_q_3 [8];
  logic [2:0]         bits_i_2;
  logic [7:0]         take_i;
  logic [7:0]         take_q;
  logic [1:0]         pick_q [8];
  logic               clk_3;

  assign y[0] = 18'(signed'(derot_i));
  assign y[1] = 18'(signed'(derot_q));

  for (genvar x = 0; x < 2; x++) begin : g_chain
    assign second[x] = minus_abs(a_2[x], y[x]);
    assign metric[x][0] = y[x] + half;
    assign metric[x][1] = minus_abs(a_half_2[x], y[x]);
    assign metric[x][2] = second[x][17] ? minus_abs(b_triple_half_2[x], y[x])
                                        : plus_abs(b_low_2[x], y[x]);
    assign third[x] = second[x][17] ? minus_abs(b_triple_2[x], y[x])
                                    : plus_abs(b_negative_2[x], y[x]);
  end

  // Slot order of the output word
  assign bits_i_2 = 3'((count_2 + 4'd1) >> 1);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      take_i[j] = j < int'(bits_i_2);
      take_q[j] = !take_i[j] && j < int'(count_2);
      pick_q[j] = 2'(j - int'(bits_i_2));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;
  end

  ofdmrx_clock_gate u_gate_3 (
    .clk       (clk),
    .enable    (valid_2),
    .scan_en   (scan_en),
    .gated_clk (clk_3)
  );

  always_ff @(posedge clk_3) begin
    sos_3 <= sos_2;
    symbol_3 <= symbol_2;
    count_3 <= count_2;
    metric_3 <= metric;
    for (int x = 0; x < 2; x++) begin
      third_flip_3[x] <= third[x] ^ {18{third[x][17]}};
      third_sign_3[x] <= third[x][17];
    end
    c_half_3 <= c_half_2;
    take_i_3 <= take_i;
    take_q_3 <= take_q;
    pick_q_3 <= pick_q;
  end

  // Stage 4: fourth LLR, shift, slot order and output registers
  // The magnitude of the third LLR comes from stage 3 as its flipped bits
  // and sign, which leaves one adder here.
  logic [4:0]  llr_axis [2][4];
  logic [39:0] slots;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      for (int j = 0; j < 3; j++)
        llr_axis[x][j] = llr(metric_3[x][j]);
      llr_axis[x][3] = llr(c_half_3[x] - third_flip_3[x] - 18'(third_sign_3[x]));
    end
    for (int j = 0; j < 8; j++) begin
      if (take_i_3[j])
        slots[5*j +: 5] = llr_axis[0][j[1:0]];
      else if (take_q_3[j])
        slots[5*j +: 5] = llr_axis[1][pick_q_3[j]];
      else
        slots[5*j +: 5] = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_sos <= 1'b0;
      llr_symbol <= '0;
      llr_count <= '0;
      llr_data <= '0;
    end else if (valid_3) begin
      llr_valid <= 1'b1;
      llr_sos <= sos_3;
      llr_symbol <= symbol_3;
      llr_count <= count_3;
      llr_data <= slots;
    end else begin
      llr_valid <= 1'b0;
      llr_sos <= 1'b0;
      llr_symbol <= '0;
      llr_count <= '0;
      llr_data <= '0;
    end
  end

endmodule
