// Estimate memory of one antenna on IHP SG13G2, two 512 x 32 two-port macros
module ofdmrx_est_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data
);

  localparam logic [9:0] HALF = 10'd400;

  // Subcarriers 0 to 399 in u_lo, 400 to 799 in u_hi
  logic       write_high;
  logic [8:0] write_row;
  logic       read_high;
  logic [8:0] read_row;

  assign write_high = write_address >= HALF;
  assign write_row = write_high ? 9'(write_address - HALF) : write_address[8:0];
  assign read_high = read_address >= HALF;
  assign read_row = read_high ? 9'(read_address - HALF) : read_address[8:0];

  logic write_low_enable;
  logic write_high_enable;
  logic read_low_enable;
  logic read_high_enable;

  assign write_low_enable = write_enable & ~write_high;
  assign write_high_enable = write_enable & write_high;
  assign read_low_enable = read_enable & ~read_high;
  assign read_high_enable = read_enable & read_high;

  logic [31:0] low_data;
  logic [31:0] high_data;

  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_512x32_c2_bm_bist u_lo (
    .A_CLK       (clk),
    .A_MEN       (write_low_enable),
    .A_WEN       (write_low_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_row),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_low_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_low_enable),
    .B_ADDR      (read_row),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (low_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  RM_IHPSG13_2P_512x32_c2_bm_bist u_hi (
    .A_CLK       (clk),
    .A_MEN       (write_high_enable),
    .A_WEN       (write_high_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_row),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_high_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_high_enable),
    .B_ADDR      (read_row),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (high_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Read registers, one a macro, each loaded only in the cycle after a read
  // of its half. The multiplexer comes after them, so the macro output goes
  // straight into a flop, and its select follows the loads so the read data
  // holds its value on idle cycles.
  logic read_pending;
  logic read_from_high;
  logic select_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_from_high <= 1'b0;
      select_high <= 1'b0;
    end else begin
      read_pending <= read_enable;
      if (read_enable) begin
        read_from_high <= read_high;
      end
      if (read_pending) begin
        select_high <= read_from_high;
      end
    end
  end

  logic        low_clk;
  logic        high_clk;
  logic [31:0] low_read;
  logic [31:0] high_read;

  ofdmrx_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (read_pending & ~read_from_high),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  ofdmrx_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (read_pending & read_from_high),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_read <= low_data;
  end

  always_ff @(posedge high_clk) begin
    high_read <= high_data;
  end

  assign read_data = select_high ? high_read : low_read;

endmodule
