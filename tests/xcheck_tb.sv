// Four-state check of the top: resets, idle, one register write and read
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.7;
  localparam real FABRIC_PERIOD = 20.0;
  localparam real RESET_LENGTH = 80.0;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 100;
  localparam int BUS_TIMEOUT = 200;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LLR = 12'h044;
  localparam logic [31:0] BLOCK_ID = 32'h4F46_4452;

  // Clocks

  logic core_clk = 0;
  logic fab_clk = 0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.137;
    forever #(FABRIC_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // Device

  logic core_rst_n = 1;
  logic fab_rst_n = 1;

  logic sc_valid = 0;
  logic sc_sos = 0;
  logic sc_pilot = 0;
  logic [11:0] sc_ant0_i = 0;
  logic [11:0] sc_ant0_q = 0;
  logic [11:0] sc_ant1_i = 0;
  logic [11:0] sc_ant1_q = 0;
  logic map_valid = 0;
  logic map_first = 0;
  logic map_last = 0;
  logic [31:0] map_data = 0;

  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = 0;

  logic scan_en = 0;
  logic test_mode = 0;
  logic [8:0] scan_in = 0;

  wire llr_valid;
  wire llr_sos;
  wire [7:0] llr_symbol;
  wire [3:0] llr_count;
  wire [39:0] llr_data;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;
  wire [8:0] scan_out;

  ofdmrx dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sc_valid(sc_valid),
    .sc_sos(sc_sos),
    .sc_pilot(sc_pilot),
    .sc_ant0_i(sc_ant0_i),
    .sc_ant0_q(sc_ant0_q),
    .sc_ant1_i(sc_ant1_i),
    .sc_ant1_q(sc_ant1_q),
    .llr_valid(llr_valid),
    .llr_sos(llr_sos),
    .llr_symbol(llr_symbol),
    .llr_count(llr_count),
    .llr_data(llr_data),
    .map_valid(map_valid),
    .map_first(map_first),
    .map_last(map_last),
    .map_data(map_data),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Output checks
  // Outputs change only after clock edges, so we look at them on falling edges.

  logic checking = 0;
  int failures = 0;
  int core_checks = 0;
  int fabric_checks = 0;

  task report_unknown(input string name, input string value);
    begin
      if (failures < 10)
        $display("XCHECK UNKNOWN %0s = %0s at %0.3f ns", name, value, $realtime);
      failures = failures + 1;
    end
  endtask

  always @(negedge core_clk)
    if (checking) begin
      core_checks = core_checks + 1;
      if (^llr_valid === 1'bx) report_unknown("llr_valid", $sformatf("%b", llr_valid));
      if (^llr_sos === 1'bx) report_unknown("llr_sos", $sformatf("%b", llr_sos));
      if (^llr_count === 1'bx) report_unknown("llr_count", $sformatf("%b", llr_count));
      if (^llr_symbol === 1'bx) report_unknown("llr_symbol", $sformatf("%b", llr_symbol));
      if (^llr_data === 1'bx) report_unknown("llr_data", $sformatf("%b", llr_data));
    end

  always @(negedge fab_clk)
    if (checking) begin
      fabric_checks = fabric_checks + 1;
      if (^ahb_hreadyout === 1'bx) report_unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if (^ahb_hresp === 1'bx) report_unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
      if (^irq === 1'bx) report_unknown("irq", $sformatf("%b", irq));
    end

  // Bus access
  // A transfer completes at the rising edge after a falling edge that saw
  // hreadyout high.

  task wait_ready(output ok);
    integer cycles;
    begin
      ok = 0;
      for (cycles = 0; cycles < BUS_TIMEOUT && !ok; cycles = cycles + 1) begin
        @(negedge fab_clk);
        if (ahb_hreadyout === 1'b1)
          ok = 1;
      end
      @(posedge fab_clk);
    end
  endtask

  task ahb_access(input write, input [11:0] address, input [31:0] wdata, output [31:0] rdata,
                  output response, output ok);
    begin
      @(posedge fab_clk);
      #1.0;
      ahb_hsel = 1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = write;
      wait_ready(ok);
      #1.0;
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_hwdata = wdata;
      if (ok)
        wait_ready(ok);
      rdata = ahb_hrdata;
      response = ahb_hresp;
      #1.0;
      ahb_hwdata = 0;
    end
  endtask

  task check_access(input write, input [11:0] address, input [31:0] wdata, input [31:0] expected);
    reg [31:0] rdata;
    reg response;
    reg ok;
    begin
      ahb_access(write, address, wdata, rdata, response, ok);
      if (!ok) begin
        $display("XCHECK BUS %s of %03h timed out", write ? "write" : "read", address);
        failures = failures + 1;
      end else if (response !== 1'b0) begin
        $display("XCHECK BUS %s of %03h got response %b", write ? "write" : "read", address, response);
        failures = failures + 1;
      end else if (!write && rdata !== expected) begin
        $display("XCHECK BUS read of %03h gave %h, expected %h", address, rdata, expected);
        failures = failures + 1;
      end
    end
  endtask

  // Sequence

  initial begin
    #20.0;
    core_rst_n = 0;
    fab_rst_n = 0;
    #(RESET_LENGTH);
    checking = 1;
    core_rst_n = 1;
    fab_rst_n = 1;

    repeat (IDLE_CYCLES)
      @(posedge core_clk);

    check_access(1'b0, REG_ID, 32'h0, BLOCK_ID);
    check_access(1'b1, REG_LLR, 32'h0000_0009, 32'h0);
    check_access(1'b0, REG_LLR, 32'h0, 32'h0000_0009);

    repeat (TAIL_CYCLES)
      @(posedge core_clk);
    @(negedge core_clk);
    @(negedge fab_clk);

    $display("XCHECK %0d core and %0d fabric cycles checked, %0d failures", core_checks, fabric_checks, failures);
    if (failures == 0 && core_checks > IDLE_CYCLES)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
