// AHB-Lite slave for the register file, on the fabric clock.
// Every word access waits with hreadyout low while the handshake reaches the
// core and comes back. Other sizes, and any access while the core is in
// reset, end with the two-cycle ERROR response. All outputs come from flops.
module ofdmrx_ahb (
  input  logic fab_clk,
  input  logic fab_rst_n,

  // AHB-Lite slave
  input  logic ahb_hsel,
  // We decode neither the byte address bits nor SEQ against NONSEQ, and take
  // every beat of a burst as a single transfer without checking protection.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // Synchronized core state and interrupt
  input  logic core_ready,
  input  logic irq_pending,
  output logic irq,

  // Handshake
  output logic fab_start,
  output logic fab_stop,
  output logic [9:0] fab_address,
  output logic fab_write,
  output logic [31:0] fab_wdata,
  input  logic fab_idle,
  input  logic fab_done,
  input  logic [31:0] fab_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic accept;
  logic word;
  logic [9:0] address;
  logic write;

  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word = ahb_hsize == 3'd2;

  // Address phase
  always_ff @(posedge fab_clk) begin
    if (state == IDLE && accept) begin
      address <= ahb_haddr[11:2];
      write <= ahb_hwrite;
    end
  end

  // Handshake control
  assign fab_start = state == WAIT && fab_idle;
  assign fab_stop = state == WAIT && (fab_done || !core_ready);
  assign fab_address = address;
  assign fab_write = write;
  assign fab_wdata = ahb_hwdata;

  // Transfer state and response
  // We hold hreadyout low in reset, so that a transfer presented while the
  // reset synchronizer is still releasing waits instead of being lost.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        WAIT: begin
          if (!core_ready) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (fab_done) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
        ERROR: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          if (accept && !word) begin
            state <= ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (accept) begin
            state <= WAIT;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read data
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      ahb_hrdata <= '0;
    end else if (state == WAIT && core_ready && fab_done && !write) begin
      ahb_hrdata <= fab_rdata;
    end
  end

  // Interrupt pin
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_pending;
    end
  end

endmodule
