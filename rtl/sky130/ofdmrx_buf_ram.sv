// Buffer slot memory, 800 x 32 on two 512 x 32 dual-port macros
//
// Even entries go to u_lo and odd entries to u_hi at the same word address.
// We keep the schedule of the IHP build, with the write of a pair held back
// when it meets a read, so the two builds match cycle for cycle at the ports.
// The macros read after the falling edge and we register the data on the
// next rising edge, as the IHP build does.
module ofdmrx_buf_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        read_now;
  logic        write_due;
  logic        write_now;
  logic        held;
  logic [8:0]  held_word;
  logic [31:0] even_data;
  logic [31:0] odd_data;
  logic        read_done;
  logic        upper_next;
  logic        upper;
  logic [8:0]  write_word;
  logic [31:0] lo_dout;
  logic [31:0] hi_dout;
  logic [31:0] lo_unused;
  logic [31:0] hi_unused;
  logic [63:0] read_word;
  logic        clk_even;
  logic        clk_odd;
  logic        clk_read;

  // Macro schedule
  assign read_now = rd_en & ~rd_addr[0];
  assign write_due = wr_en & wr_addr[0];
  assign write_now = held | (write_due & ~read_now);
  assign write_word = held ? held_word : wr_addr[9:1];

  // Even entry and held write
  ofdmrx_clock_gate u_gate_even (
    .clk       (clk),
    .enable    (wr_en & ~wr_addr[0]),
    .scan_en   (scan_en),
    .gated_clk (clk_even)
  );

  always_ff @(posedge clk_even) begin
    even_data <= wr_data;
  end

  ofdmrx_clock_gate u_gate_odd (
    .clk       (clk),
    .enable    (write_due & read_now),
    .scan_en   (scan_en),
    .gated_clk (clk_odd)
  );

  always_ff @(posedge clk_odd) begin
    odd_data <= wr_data;
    held_word <= wr_addr[9:1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held <= 1'b0;
    else
      held <= write_due & read_now;
  end

  // Macros, port 0 writes and port 1 reads
  sky130_sram_2kbyte_1rw1r_32x512_8 u_lo (
    .clk0   (clk),
    .csb0   (~write_now),
    .web0   (~write_now),
    .wmask0 (4'hF),
    .addr0  (write_word),
    .din0   (even_data),
    .dout0  (lo_unused),
    .clk1   (clk),
    .csb1   (~read_now),
    .addr1  (rd_addr[9:1]),
    .dout1  (lo_dout)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_hi (
    .clk0   (clk),
    .csb0   (~write_now),
    .web0   (~write_now),
    .wmask0 (4'hF),
    .addr0  (write_word),
    .din0   (held ? odd_data : wr_data),
    .dout0  (hi_unused),
    .clk1   (clk),
    .csb1   (~read_now),
    .addr1  (rd_addr[9:1]),
    .dout1  (hi_dout)
  );

  // Read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      upper_next <= 1'b0;
      upper <= 1'b0;
    end else begin
      read_done <= read_now;
      upper_next <= rd_addr[0];
      upper <= upper_next;
    end
  end

  ofdmrx_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (clk_read)
  );

  always_ff @(posedge clk_read) begin
    read_word <= {hi_dout, lo_dout};
  end

  assign rd_data = upper ? read_word[63:32] : read_word[31:0];

endmodule
