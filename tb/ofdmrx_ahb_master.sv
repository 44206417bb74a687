// AHB-Lite master for the ofdmrx register port
`timescale 1ns / 1ps

module ofdmrx_ahb_master #(
  parameter real DRIVE_DELAY = 1.0,
  parameter int HANG_CYCLES = 200
) (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp,
  output int          errors
);

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int resets = 0;

  initial begin
    errors = 0;
    hsel = 0;
    haddr = 0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = 0;
  end

  // The bus goes idle at once when the fabric reset is asserted, as a master
  // in the same reset domain would. A transfer in flight is abandoned.
  always @(negedge hresetn) begin
    resets++;
    hsel = 0;
    htrans = IDLE;
  end

  function automatic void go_idle();
    hsel = 0;
    htrans = IDLE;
    hwdata = 0;
  endfunction

  function automatic void protocol_error(string text);
    if (errors < 8)
      $display("ERROR %0.1f ns: AHB %s", $realtime, text);
    errors++;
  endfunction

  // One single transfer. It starts in the next fabric cycle and returns at
  // the edge that ends its data phase.
  task automatic transfer(input logic [11:0] address, input logic write, input logic [2:0] size,
                          input logic [31:0] write_data, output logic [31:0] read_data, output int response);
    int resets_at_start;
    int cycles;
    logic ready;
    logic error_now;
    logic error_before;
    logic [31:0] data;

    read_data = 0;
    response = RESP_ABORTED;
    cycles = 0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    resets_at_start = resets;
    if (!hresetn) begin
      go_idle();
      return;
    end

    // address phase
    hsel = 1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    do begin
      @(negedge hclk);
      ready = hreadyout;
      @(posedge hclk);
      if (!hresetn || resets != resets_at_start) begin
        go_idle();
        return;
      end
      cycles++;
      if (cycles > HANG_CYCLES) begin
        $display("BENCH FAIL AHB transfer to %03h hangs in its address phase", address);
        $finish;
      end
    end while (!ready);

    // data phase
    #(DRIVE_DELAY);
    if (!hresetn || resets != resets_at_start) begin
      go_idle();
      return;
    end
    hsel = 0;
    htrans = IDLE;
    hwdata = write ? write_data : 32'h0;
    error_before = 0;
    forever begin
      @(negedge hclk);
      ready = hreadyout;
      error_now = hresp;
      data = hrdata;
      @(posedge hclk);
      if (!hresetn || resets != resets_at_start) begin
        go_idle();
        return;
      end
      if (ready) begin
        if (error_now && !error_before)
          protocol_error($sformatf("one-cycle ERROR response to %03h", address));
        response = error_now ? RESP_ERROR : RESP_OKAY;
        read_data = data;
        break;
      end
      error_before = error_now;
      cycles++;
      if (cycles > HANG_CYCLES) begin
        $display("BENCH FAIL AHB transfer to %03h hangs in its data phase", address);
        $finish;
      end
    end
  endtask

endmodule
