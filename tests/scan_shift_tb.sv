// Scan shift of the netlist: test mode, every chain shifted from a stimulus file, scan_out recorded
`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 9
);

  localparam real PERIOD = 40.0;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 2;
  localparam int MAX_CYCLES = 65536;

  // Clocks

  // Both domains shift on the same 25 MHz tester clock, in phase
  logic core_clk = 0;
  logic fab_clk = 0;

  always #(PERIOD / 2.0) core_clk = ~core_clk;
  always #(PERIOD / 2.0) fab_clk = ~fab_clk;

  // Device

  logic core_rst_n = 0;
  logic fab_rst_n = 0;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

  ofdmrx dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sc_valid(1'b0),
    .sc_sos(1'b0),
    .sc_pilot(1'b0),
    .sc_ant0_i(12'd0),
    .sc_ant0_q(12'd0),
    .sc_ant1_i(12'd0),
    .sc_ant1_q(12'd0),
    .llr_valid(),
    .llr_sos(),
    .llr_symbol(),
    .llr_count(),
    .llr_data(),
    .map_valid(1'b0),
    .map_first(1'b0),
    .map_last(1'b0),
    .map_data(32'd0),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .irq(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Resets held

  // Both resets must be released before the first shift and stay high to the end of the run, because
  // shift.sdc holds them at 1 by case analysis and never times a reset edge against a test clock edge.
  logic shifting = 0;

  always @(core_rst_n, fab_rst_n, shifting)
    if (shifting && (core_rst_n !== 1'b1 || fab_rst_n !== 1'b1))
      $display("SCAN_SHIFT RESET core_rst_n %b fab_rst_n %b at %0d ns", core_rst_n, fab_rst_n, $time);

  // Stimulus and trace

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  string trace_file;
  int cycles;
  int trace;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN_SHIFT ERROR +stimulus, +trace and +cycles are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN_SHIFT ERROR %0d cycles, the bench holds at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("SCAN_SHIFT ERROR cannot write %s", trace_file);
      $finish;
    end

    // Reset in test mode, then release both resets for the shift
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1;
    fab_rst_n = 1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    shifting = 1;

    // Shift: scan_out is read away from the rising edges, before the next bit goes in
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      $fdisplay(trace, "%b", scan_out);
      scan_in = stimulus[cycle];
    end
    $fdisplay(trace, "# end %0d", cycles);
    $fclose(trace);
    $display("SCAN_SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
