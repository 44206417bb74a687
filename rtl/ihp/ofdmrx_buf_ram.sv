// Buffer slot memory, 800 x 32 on one 512 x 64 single-port macro
//
// Word j of the macro holds entries 2j and 2j + 1. We write a word when its
// odd entry arrives and read it at the even address of the burst, so the
// macro is busy at most every other cycle for each direction. A write that
// meets a read waits one cycle in the hold registers, and the odd entry of a
// read is served from the read register.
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
  logic [63:0] macro_dout;
  logic [63:0] read_word;
  logic        clk_even;
  logic        clk_odd;
  logic        clk_read;

  // Macro schedule
  // Reads take the macro whenever they come. Two reads are never in
  // consecutive cycles, so a held write always finds the next cycle free.
  assign read_now = rd_en & ~rd_addr[0];
  assign write_due = wr_en & wr_addr[0];
  assign write_now = held | (write_due & ~read_now);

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

  // Macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (read_now | write_now),
    .A_WEN       (write_now),
    .A_REN       (read_now),
    .A_ADDR      (held ? held_word : (write_now ? wr_addr[9:1] : rd_addr[9:1])),
    .A_DIN       ({(held ? odd_data : wr_data), even_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read register
  // The macro output also follows writes, so we load only after a read.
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
    read_word <= macro_dout;
  end

  assign rd_data = upper ? read_word[63:32] : read_word[31:0];

endmodule
