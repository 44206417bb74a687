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

  // Products
  logic signed [23:0] i_cos;
  logic signed [23:0] q_sin;
  logic signed [23:0] q_cos;
  logic signed [23:0] i_sin;
  logic               product_valid;
  logic               clk_product;

  ofdmrx_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_product)
  );

  always_ff @(posedge clk_product) begin
    i_cos <= signed'(z_i) * signed'(phasor_cos);
    q_sin <= signed'(z_q) * signed'(phasor_sin);
    q_cos <= signed'(z_q) * signed'(phasor_cos);
    i_sin <= signed'(z_i) * signed'(phasor_sin);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= in_valid;
  end

  // Sums, rounding and saturation
  logic signed [14:0] sum_i;
  logic signed [14:0] sum_q;
  logic               clk_sum;

  assign sum_i = 15'((25'(i_cos) + 25'(q_sin) + HALF) >>> 10);
  assign sum_q = 15'((25'(q_cos) - 25'(i_sin) + HALF) >>> 10);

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
