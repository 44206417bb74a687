// Estimate memory of one antenna on sky130, two 512 x 32 OpenRAM macros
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

  logic [31:0] low_data;
  logic [31:0] high_data;

  // Port 0 only writes and port 1 only reads. The macro samples its inputs on
  // the rising edge and drives dout1 after the following falling edge, so the
  // data is ready for our read register at the next rising edge, as on IHP.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_lo (
    .clk0   (clk),
    .csb0   (~(write_enable & ~write_high)),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_row),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~(read_enable & ~read_high)),
    .addr1  (read_row),
    .dout1  (low_data)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_hi (
    .clk0   (clk),
    .csb0   (~(write_enable & write_high)),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_row),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~(read_enable & read_high)),
    .addr1  (read_row),
    .dout1  (high_data)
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
