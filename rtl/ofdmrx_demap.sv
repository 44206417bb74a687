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

  // Threshold scale ts_m of an axis with m bits
  function automatic logic [7:0] scale(input logic [2:0] bits);
    case (bits)
      3'd1: return cfg_thresh[7:0];
      3'd2: return cfg_thresh[15:8];
      3'd3: return cfg_thresh[23:16];
      3'd4: return cfg_thresh[31:24];
      default: return 8'd0;
    endcase
  endfunction

  // level - abs(value) and level + abs(value)
  function automatic logic signed [17:0] minus_abs(input logic signed [17:0] level,
                                                   input logic signed [17:0] value);
    return value[17] ? level + value : level - value;
  endfunction

  function automatic logic signed [17:0] plus_abs(input logic signed [17:0] level,
                                                  input logic signed [17:0] value);
    return value[17] ? level - value : level + value;
  endfunction

  // sat(biased >>> shift, 5), the bias holding the rounding offset
  function automatic logic [4:0] llr(input logic signed [17:0] biased, input logic [3:0] shift);
    logic signed [17:0] value;
    value = biased >>> shift;
    if (value > 18'sd15)
      return 5'sd15;
    else if (value < -18'sd16)
      return -5'sd16;
    else
      return value[4:0];
  endfunction

  // Rounding offset of the LLR shift
  logic signed [17:0] half;

  assign half = cfg_llr_shift == 4'd0 ? 18'sd0 : 18'sd1 <<< (cfg_llr_shift - 4'd1);

  // Stage 1: pilot marks and threshold products
  logic        valid_1;
  logic        sos_1;
  logic [7:0]  symbol_1;
  logic [3:0]  count_1;
  logic        pilot_1;
  logic [3:0]  offset_1;
  logic        cp_1;
  logic [3:0]  phase_1;
  logic [11:0] u_i_1;
  logic [11:0] u_q_1;
  logic        cp_hit;
  logic        clk_1;

  always_comb begin
    cp_hit = 1'b0;
    for (int p = 0; p < CONT_PILOTS; p++)
      cp_hit |= buf_index == cfg_cp_pos[10*p +: 10];
  end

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

  // The burst runs through k = 0 .. 799 without a gap, so we count k mod D
  // instead of dividing.
  always_ff @(posedge clk_1) begin
    sos_1 <= buf_sos;
    symbol_1 <= buf_symbol;
    count_1 <= lookup_count;
    pilot_1 <= buf_pilot;
    offset_1 <= buf_offset;
    cp_1 <= cp_hit;
    if (buf_sos || phase_1 == cfg_spacing - 4'd1)
      phase_1 <= '0;
    else
      phase_1 <= phase_1 + 4'd1;
    u_i_1 <= 12'((buf_gain * scale(3'((lookup_count + 4'd1) >> 1)) + 16'd8) >> 4);
    u_q_1 <= 12'((buf_gain * scale(lookup_count[3:1]) + 16'd8) >> 4);
  end

  // Stage 2: pilot positions and levels
  // For an axis of m bits, A = u << (m - 1), B = u << (m - 2) = A / 2 and
  // C = u << 1. Since L2 = A - |y|, we get L3 = B - |L2| = |y| - B when
  // L2 >= 0 and 3B - |y| otherwise.
  logic               pilot_position;
  logic [3:0]         count;
  logic [2:0]         bits [2];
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

  assign pilot_position = cp_1 || (pilot_1 && phase_1 == offset_1);
  assign count = pilot_position ? 4'd0 : count_1;
  assign bits[0] = 3'((count + 4'd1) >> 1);
  assign bits[1] = count[3:1];
  assign u[0] = 18'(u_i_1);
  assign u[1] = 18'(u_q_1);

  for (genvar x = 0; x < 2; x++) begin : g_level
    assign level_a[x] = u[x] <<< 2'(bits[x] - 3'd1);
    assign level_b[x] = u[x] <<< 2'(bits[x] - 3'd2);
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
    count_2 <= count;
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
  logic signed [17:0] third_3 [2];
  logic signed [17:0] c_half_3 [2];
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
    third_3 <= third;
    c_half_3 <= c_half_2;
  end

  // Stage 4: fourth LLR, shift, slot order and output registers
  logic [2:0]  bits_i_3;
  logic [4:0]  llr_axis [2][4];
  logic [39:0] slots;

  assign bits_i_3 = 3'((count_3 + 4'd1) >> 1);

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      for (int j = 0; j < 3; j++)
        llr_axis[x][j] = llr(metric_3[x][j], cfg_llr_shift);
      llr_axis[x][3] = llr(minus_abs(c_half_3[x], third_3[x]), cfg_llr_shift);
    end
    for (int j = 0; j < 8; j++) begin
      if (j < int'(bits_i_3))
        slots[5*j +: 5] = llr_axis[0][j[1:0]];
      else if (j < int'(count_3))
        slots[5*j +: 5] = llr_axis[1][2'(j - int'(bits_i_3))];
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
