// Register access handshake between the fabric clock and the core clock.
// The fabric side loads address, write flag and write data into its payload
// registers and raises the request. The core side makes the access one cycle
// after the synchronized request rises, keeps read data in its own register
// and echoes the request as the acknowledge, so a four-phase cycle ends when
// both sides have seen the request fall.
module ofdmrx_cdc (
  // Fabric side
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic fab_start,
  input  logic fab_stop,
  input  logic [9:0] fab_address,
  input  logic fab_write,
  input  logic [31:0] fab_wdata,
  output logic fab_idle,
  output logic fab_done,
  output logic [31:0] fab_rdata,

  // Core side
  input  logic clk,
  input  logic rst_n,
  output logic reg_access,
  output logic reg_write,
  output logic [9:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic request;
  logic [9:0] address;
  logic write;
  logic [31:0] wdata;
  logic acknowledge_seen;
  logic request_seen;
  logic acknowledge;
  logic [31:0] rdata;

  // Fabric request
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      request <= 1'b0;
    end else if (fab_stop) begin
      request <= 1'b0;
    end else if (fab_start) begin
      request <= 1'b1;
    end
  end

  // The payload has no reset, so a fabric reset in the middle of a
  // transfer cannot change what the core may still be about to write.
  always_ff @(posedge fab_clk) begin
    if (fab_start) begin
      address <= fab_address;
      write <= fab_write;
      wdata <= fab_wdata;
    end
  end

  ofdmrx_sync u_acknowledge_sync (
    .clk(fab_clk),
    .rst_n(fab_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  assign fab_idle = !request && !acknowledge_seen;
  assign fab_done = request && acknowledge_seen;
  assign fab_rdata = rdata;

  // Core access
  ofdmrx_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  assign reg_access = request_seen && !acknowledge;
  assign reg_write = write;
  assign reg_address = address;
  assign reg_wdata = wdata;

  // Read data
  always_ff @(posedge clk) begin
    if (reg_access && !write) begin
      rdata <= reg_rdata;
    end
  end

endmodule
