// ofdmrx top level
module ofdmrx
  import ofdmrx_pkg::*;
(
  // Core clock and reset
  input  logic core_clk,
  input  logic core_rst_n,

  // Subcarrier input
  input  logic sc_valid,
  input  logic sc_sos,
  input  logic sc_pilot,
  input  logic [11:0] sc_ant0_i,
  input  logic [11:0] sc_ant0_q,
  input  logic [11:0] sc_ant1_i,
  input  logic [11:0] sc_ant1_q,

  // LLR output
  output logic llr_valid,
  output logic llr_sos,
  output logic [7:0] llr_symbol,
  output logic [3:0] llr_count,
  output logic [39:0] llr_data,

  // Map port
  input  logic map_valid,
  input  logic map_first,
  input  logic map_last,
  input  logic [31:0] map_data,

  // Fabric clock and reset
  input  logic fab_clk,
  input  logic fab_rst_n,

  // AHB-Lite slave
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic irq,

  // Test
  input  logic scan_en,
  input  logic test_mode,
  // Chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0] scan_out
);

  // Clocks and resets
  logic clk;
  logic rst_n;
  logic fab_rst_n_synced;

  assign clk = core_clk;

  ofdmrx_reset_sync u_core_rst (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  ofdmrx_reset_sync u_fab_rst (
    .clk(fab_clk),
    .rst_n_in(fab_rst_n),
    .test_mode(test_mode),
    .rst_n_out(fab_rst_n_synced)
  );

  // Core reset state as seen by the fabric
  logic core_ready;

  ofdmrx_sync u_core_state_sync (
    .clk(fab_clk),
    .rst_n(fab_rst_n_synced),
    .d(rst_n),
    .q(core_ready)
  );

  // Register outputs
  logic [3:0] cfg_spacing;
  logic [3:0] cfg_offset;
  logic [3:0] cfg_step;
  logic [10:0] cfg_seed;
  logic cfg_pilot_load;
  logic [159:0] cfg_cp_pos;
  logic [2:0] cfg_alpha;
  logic [4:0] cfg_shift;
  logic [2:0] cfg_kp;
  logic [3:0] cfg_ki;
  logic [12:0] cfg_delay;
  logic [31:0] cfg_thresh;
  logic [3:0] cfg_llr_shift;
  logic [7:0] cfg_symnum;
  logic cfg_symnum_load;
  logic [COEF_ROW_BITS-1:0] coef_row;
  logic [NUM_TAPS*12-1:0] coef_taps;

  // Events and status into the register file
  logic ev_short;
  logic ev_long;
  logic ev_unframed;
  logic ev_saturation;
  logic ev_map_late;
  logic ev_map_early;
  logic ev_map_malformed;
  logic ev_map_full;
  logic ev_map_order;
  logic ev_burst_drop;
  logic ev_start_full;
  logic ev_overrun;
  logic [15:0] st_theta;
  logic [15:0] st_omega;
  logic [1:0] st_est_valid;

  // Phase prediction from the back end
  logic [11:0] pred_cos;
  logic [11:0] pred_sin;

  // Front end: input, delay line, channel estimators and combiner
  localparam int PILOT_COUNT_BITS = $clog2(HISTORY_DEPTH) + 2;

  // Leaving the front end
  logic [15:0]              cycle_count;
  logic                     sym_done;
  logic [7:0]               sym_number;
  logic                     sym_pilot;
  logic [3:0]               sym_offset;
  logic [15:0]              sym_start;
  logic [12:0]              sym_delay;
  logic [1:0]               pred_slot;
  logic                     cmb_valid;
  logic                     cmb_first;
  logic                     cmb_last;
  logic [9:0]               cmb_index;
  logic [7:0]               cmb_symbol;
  logic                     cmb_pilot;
  logic                     cmb_h_ok;
  logic                     cmb_cp;
  logic                     cmb_ref;
  logic [11:0]              cmb_z_i;
  logic [11:0]              cmb_z_q;
  logic [7:0]               cmb_gain;

  // Arrival stream
  logic                        rx_valid;
  logic                        rx_first;
  logic                        rx_last;
  logic                        rx_scattered;
  logic                        rx_cp;
  logic                        rx_ref;
  logic                        rx_abort;
  logic                        rx_abort_pilot;
  logic [PILOT_COUNT_BITS-1:0] rx_count;
  logic                        rx_pilot;
  logic [3:0]                  rx_offset;
  logic [7:0]                  rx_symbol;
  logic [11:0]                 rx_ant0_i;
  logic [11:0]                 rx_ant0_q;
  logic [11:0]                 rx_ant1_i;
  logic [11:0]                 rx_ant1_q;
  logic [11:0]                 rot_cos;
  logic [11:0]                 rot_sin;

  // Window of each leaving subcarrier
  logic                        window_valid;
  logic                        window_first;
  logic                        window_last;
  logic                        window_pilot;
  logic                        window_clear;
  logic [9:0]                  window_k;
  logic [PILOT_COUNT_BITS-1:0] window_index;

  // Leaving subcarriers in step with the estimates
  logic                        aligned_valid;
  logic                        aligned_first;
  logic                        aligned_last;
  logic                        aligned_pilot;
  logic                        aligned_cp;
  logic                        aligned_ref;
  logic [9:0]                  aligned_k;
  logic [7:0]                  aligned_symbol;
  logic [11:0]                 aligned_ant0_i;
  logic [11:0]                 aligned_ant0_q;
  logic [11:0]                 aligned_ant1_i;
  logic [11:0]                 aligned_ant1_q;

  // Estimates
  logic        h0_valid;
  logic        h0_ok;
  logic [15:0] h0_i;
  logic [15:0] h0_q;
  logic        h1_valid;
  logic        h1_ok;
  logic [15:0] h1_i;
  logic [15:0] h1_q;

  ofdmrx_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sc_valid        (sc_valid),
    .sc_sos          (sc_sos),
    .sc_pilot        (sc_pilot),
    .sc_ant0_i       (sc_ant0_i),
    .sc_ant0_q       (sc_ant0_q),
    .sc_ant1_i       (sc_ant1_i),
    .sc_ant1_q       (sc_ant1_q),
    .cfg_spacing     (cfg_spacing),
    .cfg_offset      (cfg_offset),
    .cfg_step        (cfg_step),
    .cfg_seed        (cfg_seed),
    .cfg_pilot_load  (cfg_pilot_load),
    .cfg_cp_pos      (cfg_cp_pos),
    .cfg_symnum      (cfg_symnum),
    .cfg_symnum_load (cfg_symnum_load),
    .cfg_delay       (cfg_delay),
    .pred_slot       (pred_slot),
    .pred_cos        (pred_cos),
    .pred_sin        (pred_sin),
    .ev_short        (ev_short),
    .ev_long         (ev_long),
    .ev_unframed     (ev_unframed),
    .cycle_count     (cycle_count),
    .sym_done        (sym_done),
    .sym_number      (sym_number),
    .sym_pilot       (sym_pilot),
    .sym_offset      (sym_offset),
    .sym_start       (sym_start),
    .sym_delay       (sym_delay),
    .rx_valid        (rx_valid),
    .rx_first        (rx_first),
    .rx_last         (rx_last),
    .rx_scattered    (rx_scattered),
    .rx_cp           (rx_cp),
    .rx_ref          (rx_ref),
    .rx_abort        (rx_abort),
    .rx_abort_pilot  (rx_abort_pilot),
    .rx_count        (rx_count),
    .rx_pilot        (rx_pilot),
    .rx_offset       (rx_offset),
    .rx_symbol       (rx_symbol),
    .rx_ant0_i       (rx_ant0_i),
    .rx_ant0_q       (rx_ant0_q),
    .rx_ant1_i       (rx_ant1_i),
    .rx_ant1_q       (rx_ant1_q),
    .rot_cos         (rot_cos),
    .rot_sin         (rot_sin)
  );

  ofdmrx_delay u_delay (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_spacing    (cfg_spacing),
    .cfg_seed       (cfg_seed),
    .rx_valid       (rx_valid),
    .rx_first       (rx_first),
    .rx_last        (rx_last),
    .rx_scattered   (rx_scattered),
    .rx_cp          (rx_cp),
    .rx_abort       (rx_abort),
    .rx_abort_pilot (rx_abort_pilot),
    .rx_count       (rx_count),
    .rx_pilot       (rx_pilot),
    .rx_offset      (rx_offset),
    .rx_symbol      (rx_symbol),
    .rx_ant0_i      (rx_ant0_i),
    .rx_ant0_q      (rx_ant0_q),
    .rx_ant1_i      (rx_ant1_i),
    .rx_ant1_q      (rx_ant1_q),
    .coef_row       (coef_row),
    .window_valid   (window_valid),
    .window_first   (window_first),
    .window_last    (window_last),
    .window_pilot   (window_pilot),
    .window_clear   (window_clear),
    .window_k       (window_k),
    .window_index   (window_index),
    .aligned_valid  (aligned_valid),
    .aligned_first  (aligned_first),
    .aligned_last   (aligned_last),
    .aligned_pilot  (aligned_pilot),
    .aligned_cp     (aligned_cp),
    .aligned_ref    (aligned_ref),
    .aligned_k      (aligned_k),
    .aligned_symbol (aligned_symbol),
    .aligned_ant0_i (aligned_ant0_i),
    .aligned_ant0_q (aligned_ant0_q),
    .aligned_ant1_i (aligned_ant1_i),
    .aligned_ant1_q (aligned_ant1_q)
  );

  ofdmrx_chest u_chest0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_alpha    (cfg_alpha),
    .rx_valid     (rx_valid),
    .rx_scattered (rx_scattered),
    .rx_ref       (rx_ref),
    .rx_count     (rx_count),
    .rx_i         (rx_ant0_i),
    .rx_q         (rx_ant0_q),
    .rot_cos      (rot_cos),
    .rot_sin      (rot_sin),
    .window_valid (window_valid),
    .window_first (window_first),
    .window_last  (window_last),
    .window_pilot (window_pilot),
    .window_clear (window_clear),
    .window_k     (window_k),
    .window_index (window_index),
    .coef_taps    (coef_taps),
    .h_valid      (h0_valid),
    .h_ok         (h0_ok),
    .h_i          (h0_i),
    .h_q          (h0_q),
    .est_valid    (st_est_valid[0])
  );

  ofdmrx_chest u_chest1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_alpha    (cfg_alpha),
    .rx_valid     (rx_valid),
    .rx_scattered (rx_scattered),
    .rx_ref       (rx_ref),
    .rx_count     (rx_count),
    .rx_i         (rx_ant1_i),
    .rx_q         (rx_ant1_q),
    .rot_cos      (rot_cos),
    .rot_sin      (rot_sin),
    .window_valid (window_valid),
    .window_first (window_first),
    .window_last  (window_last),
    .window_pilot (window_pilot),
    .window_clear (window_clear),
    .window_k     (window_k),
    .window_index (window_index),
    .coef_taps    (coef_taps),
    .h_valid      (h1_valid),
    .h_ok         (h1_ok),
    .h_i          (h1_i),
    .h_q          (h1_q),
    .est_valid    (st_est_valid[1])
  );

  ofdmrx_mrc u_mrc (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_shift      (cfg_shift),
    .aligned_valid  (aligned_valid),
    .aligned_first  (aligned_first),
    .aligned_last   (aligned_last),
    .aligned_pilot  (aligned_pilot),
    .aligned_cp     (aligned_cp),
    .aligned_ref    (aligned_ref),
    .aligned_k      (aligned_k),
    .aligned_symbol (aligned_symbol),
    .aligned_ant0_i (aligned_ant0_i),
    .aligned_ant0_q (aligned_ant0_q),
    .aligned_ant1_i (aligned_ant1_i),
    .aligned_ant1_q (aligned_ant1_q),
    .h0_valid       (h0_valid),
    .h0_ok          (h0_ok),
    .h0_i           (h0_i),
    .h0_q           (h0_q),
    .h1_valid       (h1_valid),
    .h1_i           (h1_i),
    .h1_q           (h1_q),
    .cmb_valid      (cmb_valid),
    .cmb_first      (cmb_first),
    .cmb_last       (cmb_last),
    .cmb_index      (cmb_index),
    .cmb_symbol     (cmb_symbol),
    .cmb_pilot      (cmb_pilot),
    .cmb_h_ok       (cmb_h_ok),
    .cmb_cp         (cmb_cp),
    .cmb_ref        (cmb_ref),
    .cmb_z_i        (cmb_z_i),
    .cmb_z_q        (cmb_z_q),
    .cmb_gain       (cmb_gain),
    .ev_saturation  (ev_saturation)
  );

  // Back end: symbol buffer, phase tracker, derotator, map table, demapper

  // Burst start towards the map table
  logic burst_start;
  logic [7:0] burst_symbol;
  logic [5:0] lookup_group;
  logic [3:0] lookup_count;

  // Read stream out of the symbol buffer
  logic buf_valid;
  logic buf_sos;
  logic [9:0] buf_index;
  logic [7:0] buf_symbol;
  logic buf_pilot;
  logic [3:0] buf_offset;
  logic [1:0] buf_slot;
  logic [11:0] buf_z_i;
  logic [11:0] buf_z_q;
  logic [7:0] buf_gain;

  // Derotation
  logic [11:0] theta_cos;
  logic [11:0] theta_sin;
  logic [11:0] derot_i;
  logic [11:0] derot_q;

  ofdmrx_symbuf u_symbuf (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cycle_count(cycle_count),
    .sym_done(sym_done),
    .sym_number(sym_number),
    .sym_pilot(sym_pilot),
    .sym_offset(sym_offset),
    .sym_start(sym_start),
    .sym_delay(sym_delay),
    .cmb_valid(cmb_valid),
    .cmb_last(cmb_last),
    .cmb_index(cmb_index),
    .cmb_symbol(cmb_symbol),
    .cmb_z_i(cmb_z_i),
    .cmb_z_q(cmb_z_q),
    .cmb_gain(cmb_gain),
    .burst_start(burst_start),
    .burst_symbol(burst_symbol),
    .lookup_group(lookup_group),
    .buf_valid(buf_valid),
    .buf_sos(buf_sos),
    .buf_index(buf_index),
    .buf_symbol(buf_symbol),
    .buf_pilot(buf_pilot),
    .buf_offset(buf_offset),
    .buf_slot(buf_slot),
    .buf_z_i(buf_z_i),
    .buf_z_q(buf_z_q),
    .buf_gain(buf_gain),
    .ev_burst_drop(ev_burst_drop),
    .ev_start_full(ev_start_full),
    .ev_overrun(ev_overrun)
  );

  ofdmrx_cpe u_cpe (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cmb_valid(cmb_valid),
    .cmb_first(cmb_first),
    .cmb_last(cmb_last),
    .cmb_slot(cmb_symbol[1:0]),
    .cmb_h_ok(cmb_h_ok),
    .cmb_cp(cmb_cp),
    .cmb_ref(cmb_ref),
    .cmb_z_i(cmb_z_i),
    .cmb_z_q(cmb_z_q),
    .cfg_kp(cfg_kp),
    .cfg_ki(cfg_ki),
    .pred_slot(pred_slot),
    .pred_cos(pred_cos),
    .pred_sin(pred_sin),
    .buf_slot(buf_slot),
    .theta_cos(theta_cos),
    .theta_sin(theta_sin),
    .st_theta(st_theta),
    .st_omega(st_omega)
  );

  ofdmrx_derot u_derot (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(buf_valid),
    .z_i(buf_z_i),
    .z_q(buf_z_q),
    .phasor_cos(theta_cos),
    .phasor_sin(theta_sin),
    .derot_i(derot_i),
    .derot_q(derot_q)
  );

  ofdmrx_maptab u_maptab (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .map_valid(map_valid),
    .map_first(map_first),
    .map_last(map_last),
    .map_data(map_data),
    .cfg_symnum(cfg_symnum),
    .cfg_symnum_load(cfg_symnum_load),
    .burst_start(burst_start),
    .burst_symbol(burst_symbol),
    .lookup_group(lookup_group),
    .lookup_count(lookup_count),
    .ev_map_late(ev_map_late),
    .ev_map_early(ev_map_early),
    .ev_map_malformed(ev_map_malformed),
    .ev_map_full(ev_map_full),
    .ev_map_order(ev_map_order)
  );

  ofdmrx_demap u_demap (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .buf_valid(buf_valid),
    .buf_sos(buf_sos),
    .buf_index(buf_index),
    .buf_symbol(buf_symbol),
    .buf_pilot(buf_pilot),
    .buf_offset(buf_offset),
    .buf_gain(buf_gain),
    .lookup_count(lookup_count),
    .derot_i(derot_i),
    .derot_q(derot_q),
    .cfg_spacing(cfg_spacing),
    .cfg_cp_pos(cfg_cp_pos),
    .cfg_thresh(cfg_thresh),
    .cfg_llr_shift(cfg_llr_shift),
    .llr_valid(llr_valid),
    .llr_sos(llr_sos),
    .llr_symbol(llr_symbol),
    .llr_count(llr_count),
    .llr_data(llr_data)
  );

  // Read pipeline, burst start to first LLR at the pins
  a_read_lead: assert property (
    @(posedge clk) !$past(burst_start, READ_LEAD - 1) || llr_sos
  );

  // AHB slave
  logic fab_start;
  logic fab_stop;
  logic [9:0] fab_address;
  logic fab_write;
  logic [31:0] fab_wdata;
  logic fab_idle;
  logic fab_done;
  logic [31:0] fab_rdata;
  logic irq_pending;

  ofdmrx_ahb u_ahb (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n_synced),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .core_ready(core_ready),
    .irq_pending(irq_pending),
    .irq(irq),
    .fab_start(fab_start),
    .fab_stop(fab_stop),
    .fab_address(fab_address),
    .fab_write(fab_write),
    .fab_wdata(fab_wdata),
    .fab_idle(fab_idle),
    .fab_done(fab_done),
    .fab_rdata(fab_rdata)
  );

  // Handshake between the clocks
  logic reg_access;
  logic reg_write;
  logic [9:0] reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  ofdmrx_cdc u_cdc (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n_synced),
    .fab_start(fab_start),
    .fab_stop(fab_stop),
    .fab_address(fab_address),
    .fab_write(fab_write),
    .fab_wdata(fab_wdata),
    .fab_idle(fab_idle),
    .fab_done(fab_done),
    .fab_rdata(fab_rdata),
    .clk(clk),
    .rst_n(rst_n),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // Register file
  logic irq_core;

  ofdmrx_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reg_access(reg_access),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .cfg_spacing(cfg_spacing),
    .cfg_offset(cfg_offset),
    .cfg_step(cfg_step),
    .cfg_seed(cfg_seed),
    .cfg_pilot_load(cfg_pilot_load),
    .cfg_cp_pos(cfg_cp_pos),
    .cfg_alpha(cfg_alpha),
    .cfg_shift(cfg_shift),
    .cfg_kp(cfg_kp),
    .cfg_ki(cfg_ki),
    .cfg_delay(cfg_delay),
    .cfg_thresh(cfg_thresh),
    .cfg_llr_shift(cfg_llr_shift),
    .cfg_symnum(cfg_symnum),
    .cfg_symnum_load(cfg_symnum_load),
    .coef_row(coef_row),
    .coef_taps(coef_taps),
    .ev_short(ev_short),
    .ev_long(ev_long),
    .ev_unframed(ev_unframed),
    .ev_saturation(ev_saturation),
    .ev_map_late(ev_map_late),
    .ev_map_early(ev_map_early),
    .ev_map_malformed(ev_map_malformed),
    .ev_map_full(ev_map_full),
    .ev_map_order(ev_map_order),
    .ev_burst_drop(ev_burst_drop),
    .ev_start_full(ev_start_full),
    .ev_overrun(ev_overrun),
    .st_theta(st_theta),
    .st_omega(st_omega),
    .st_est_valid(st_est_valid),
    .irq_core(irq_core)
  );

  // Interrupt into the fabric domain
  ofdmrx_sync u_irq_sync (
    .clk(fab_clk),
    .rst_n(fab_rst_n_synced),
    .d(irq_core),
    .q(irq_pending)
  );

  assign scan_out = '0;

endmodule
