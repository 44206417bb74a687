// Derotator, z times the conjugate of the theta phasor in two stages
module ofdmrx_derot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [11:0] z_i,
  input  logic [11:0] z_q,
  input  logic [11:0] phasor_cos,
  input  logic [11:0] phasor_sin,

  output logic [11:0] derot_i,
  output logic [11:0] derot_q
);

  localparam logic signed [24:0] HALF = 25'sd512;
  localparam logic signed [14:0] MAX = 15'sd2047;
  localparam logic signed [14:0] MIN = -15'sd2048;

  // Local phasor copy
  // The phasor arrives a cycle ahead of z and is held for the whole burst,
  // so we register it next to the multipliers rather than drive them from
  // the phase tracker's table across the die.
  logic [11:0] local_cos;
  logic [11:0] local_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_cos <= 12'd1024;
      local_sin <= '0;
    end else begin
      local_cos <= phasor_cos;
      local_sin <= phasor_sin;
    end
  end

  // Half products
  // Each 12 x 12 product is split at bit 6 of the phasor, a signed upper
  // half and an unsigned lower half, so the first stage holds only 12 x 6
  // multiplies and the second stage adds all eight halves at once.
  logic signed [5:0]  cos_high;
  logic signed [6:0]  cos_low;
  logic signed [5:0]  sin_high;
  logic signed [6:0]  sin_low;
  logic signed [17:0] i_cos_high;
  logic signed [17:0] i_cos_low;
  logic signed [17:0] q_sin_high;
  logic signed [17:0] q_sin_low;
  logic signed [17:0] q_cos_high;
  logic signed [17:0] q_cos_low;
  logic signed [17:0] i_sin_high;
  logic signed [17:0] i_sin_low;
  logic               product_valid;
  logic               clk_product;

  assign cos_high = signed'(local_cos[11:6]);
  assign cos_low = signed'({1'b0, local_cos[5:0]});
  assign sin_high = signed'(local_sin[11:6]);
  assign sin_low = signed'({1'b0, local_sin[5:0]});

  ofdmrx_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_product)
  );

  always_ff @(posedge clk_product) begin
    i_cos_high <= signed'(z_i) * cos_high;
    i_cos_low <= signed'(z_i) * cos_low;
    q_sin_high <= signed'(z_q) * sin_high;
    q_sin_low <= signed'(z_q) * sin_low;
    q_cos_high <= signed'(z_q) * cos_high;
    q_cos_low <= signed'(z_q) * cos_low;
    i_sin_high <= signed'(z_i) * sin_high;
    i_sin_low <= signed'(z_i) * sin_low;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= in_valid;
  end

  // Sums, rounding and saturation
  logic signed [24:0] total_i;
  logic signed [24:0] total_q;
  logic signed [14:0] sum_i;
  logic signed [14:0] sum_q;
  logic               clk_sum;

  assign total_i = (25'(i_cos_high) <<< 6) + 25'(i_cos_low)
                   + (25'(q_sin_high) <<< 6) + 25'(q_sin_low) + HALF;
  assign total_q = (25'(q_cos_high) <<< 6) + 25'(q_cos_low)
                   - (25'(i_sin_high) <<< 6) - 25'(i_sin_low) + HALF;
  assign sum_i = 15'(total_i >>> 10);
  assign sum_q = 15'(total_q >>> 10);

  ofdmrx_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    derot_i <= sum_i > MAX ? 12'(MAX) : (sum_i < MIN ? 12'(MIN) : sum_i[11:0]);
    derot_q <= sum_q > MAX ? 12'(MAX) : (sum_q < MIN ? 12'(MIN) : sum_q[11:0]);
  end

endmodule
