// Output trace of the top, one line for every core cycle
module ofdmrx_trace (
  input logic        core_clk,
  input logic        llr_valid,
  input logic        llr_sos,
  input logic [7:0]  llr_symbol,
  input logic [3:0]  llr_count,
  input logic [39:0] llr_data,
  input logic [31:0] ahb_hrdata,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic        irq,
  input logic [8:0]  scan_out
);

  int file = 0;
  longint cycle = 0;
  string path;

  initial begin
    if (!$value$plusargs("trace=%s", path))
      $fatal(1, "TRACE no +trace=FILE given");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "TRACE cannot write %s", path);
    $fdisplay(file, "# cycle valid sos symbol count data hrdata hreadyout hresp irq scan_out");
  end

  // Fabric outputs never change on a falling core edge at 8.7 ns against
  // 20 ns, so every pin is stable where we sample it.
  always @(negedge core_clk) begin
    $fdisplay(file, "%0d %b %b %h %h %h %h %b %b %b %h", cycle, llr_valid, llr_sos, llr_symbol, llr_count,
              llr_data, ahb_hrdata, ahb_hreadyout, ahb_hresp, irq, scan_out);
    cycle <= cycle + 1;
  end

  final begin
    $fdisplay(file, "# end %0d", cycle);
    $fclose(file);
  end

endmodule

bind ofdmrx_tb ofdmrx_trace u_trace (
  .core_clk(core_clk),
  .llr_valid(llr_valid),
  .llr_sos(llr_sos),
  .llr_symbol(llr_symbol),
  .llr_count(llr_count),
  .llr_data(llr_data),
  .ahb_hrdata(ahb_hrdata),
  .ahb_hreadyout(ahb_hreadyout),
  .ahb_hresp(ahb_hresp),
  .irq(irq),
  .scan_out(scan_out)
);
