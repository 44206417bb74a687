// Register file in the core clock domain.
// Accesses arrive from the handshake as a one-cycle strobe, with address and
// data held steady by the fabric side. Configuration registers and
// coefficients sit behind clock gates that open only on their own write,
// while status flags and counters follow the datapath's event pulses.
module ofdmrx_regs
  import ofdmrx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Register access
  input  logic reg_access,
  input  logic reg_write,
  input  logic [9:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Configuration
  output logic [3:0] cfg_spacing,
  output logic [3:0] cfg_offset,
  output logic [3:0] cfg_step,
  output logic [10:0] cfg_seed,
  output logic cfg_pilot_load,
  output logic [159:0] cfg_cp_pos,
  output logic [2:0] cfg_alpha,
  output logic [4:0] cfg_shift,
  output logic [2:0] cfg_kp,
  output logic [3:0] cfg_ki,
  output logic [12:0] cfg_delay,
  output logic [31:0] cfg_thresh,
  output logic [3:0] cfg_llr_shift,
  output logic [7:0] cfg_symnum,
  output logic cfg_symnum_load,

  // Coefficient read port
  input  logic [COEF_ROW_BITS-1:0] coef_row,
  output logic [NUM_TAPS*12-1:0] coef_taps,

  // Events
  input  logic ev_short,
  input  logic ev_long,
  input  logic ev_unframed,
  input  logic ev_saturation,
  input  logic ev_map_late,
  input  logic ev_map_early,
  input  logic ev_map_malformed,
  input  logic ev_map_full,
  input  logic ev_map_order,
  input  logic ev_burst_drop,
  input  logic ev_start_full,
  input  logic ev_overrun,

  // Status
  input  logic [15:0] st_theta,
  input  logic [15:0] st_omega,
  input  logic [1:0] st_est_valid,

  // Interrupt, before synchronization
  output logic irq_core
);

  localparam int ROW_BITS = NUM_TAPS * 12;

  // Word addresses
  localparam logic [9:0] ADDR_ID = REG_ID[11:2];
  localparam logic [9:0] ADDR_PILOT = REG_PILOT[11:2];
  localparam logic [9:0] ADDR_CP_POS = REG_CP_POS[11:2];
  localparam logic [9:0] ADDR_EST = REG_EST[11:2];
  localparam logic [9:0] ADDR_MRC = REG_MRC[11:2];
  localparam logic [9:0] ADDR_LOOP = REG_LOOP[11:2];
  localparam logic [9:0] ADDR_DELAY = REG_DELAY[11:2];
  localparam logic [9:0] ADDR_THRESH = REG_THRESH[11:2];
  localparam logic [9:0] ADDR_LLR = REG_LLR[11:2];
  localparam logic [9:0] ADDR_SYMNUM = REG_SYMNUM[11:2];
  localparam logic [9:0] ADDR_STATUS = REG_STATUS[11:2];
  localparam logic [9:0] ADDR_IRQ_EN = REG_IRQ_EN[11:2];
  localparam logic [9:0] ADDR_SATCOUNT = REG_SATCOUNT[11:2];
  localparam logic [9:0] ADDR_DROPS = REG_DROPS[11:2];
  localparam logic [9:0] ADDR_PHASE = REG_PHASE[11:2];
  localparam logic [9:0] ADDR_STATE = REG_STATE[11:2];
  localparam logic [9:0] ADDR_COEF = REG_COEF[11:2];

  // Reset values
  localparam logic [22:0] PILOT_RESET = 23'h7F_F30C;
  localparam logic [2:0] ALPHA_RESET = 3'd2;
  localparam logic [4:0] SHIFT_RESET = 5'd10;
  localparam logic [2:0] KP_RESET = 3'd2;
  localparam logic [3:0] KI_RESET = 4'd5;
  localparam logic [12:0] DELAY_RESET = 13'd2800;
  localparam logic [31:0] THRESH_RESET = 32'h1020_4080;
  localparam logic [3:0] LLR_SHIFT_RESET = 4'd4;

  // Address decode
  logic write_access;
  logic [9:0] cp_index;
  logic cp_hit;
  logic [9:0] coef_index;
  logic [6:0] coef_select_row;
  logic [2:0] coef_select_tap;
  logic coef_hit;

  assign write_access = reg_access && reg_write;

  assign cp_index = reg_address - ADDR_CP_POS;
  assign cp_hit = cp_index < 10'd8;

  assign coef_index = reg_address - ADDR_COEF;
  assign coef_select_row = coef_index[9:3];
  assign coef_select_tap = coef_index[2:0];
  assign coef_hit = reg_address >= ADDR_COEF && coef_select_row < 7'(COEF_ROWS) && coef_select_tap < 3'(NUM_TAPS);

  // Write strobes
  logic write_pilot;
  logic write_est;
  logic write_mrc;
  logic write_loop;
  logic write_delay;
  logic write_thresh;
  logic write_llr;
  logic write_symnum;
  logic write_status;
  logic write_irq_en;
  logic write_satcount;
  logic write_drops;
  logic write_coef;

  assign write_pilot = write_access && reg_address == ADDR_PILOT;
  assign write_est = write_access && reg_address == ADDR_EST;
  assign write_mrc = write_access && reg_address == ADDR_MRC;
  assign write_loop = write_access && reg_address == ADDR_LOOP;
  assign write_delay = write_access && reg_address == ADDR_DELAY;
  assign write_thresh = write_access && reg_address == ADDR_THRESH;
  assign write_llr = write_access && reg_address == ADDR_LLR;
  assign write_symnum = write_access && reg_address == ADDR_SYMNUM;
  assign write_status = write_access && reg_address == ADDR_STATUS;
  assign write_irq_en = write_access && reg_address == ADDR_IRQ_EN;
  assign write_satcount = write_access && reg_address == ADDR_SATCOUNT;
  assign write_drops = write_access && reg_address == ADDR_DROPS;
  assign write_coef = write_access && coef_hit;

  // The gates also open during reset. A reset that is already low at time
  // zero gives no edge in simulation, so the gated flops rely on a clock edge
  // to take their reset values there.
  logic in_reset;

  assign in_reset = !rst_n;

  // PILOT
  logic pilot_clk;
  logic [22:0] pilot;

  ofdmrx_clock_gate u_pilot_gate (
    .clk(clk),
    .enable(write_pilot || in_reset),
    .scan_en(scan_en),
    .gated_clk(pilot_clk)
  );

  always_ff @(posedge pilot_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot <= PILOT_RESET;
    end else begin
      pilot <= reg_wdata[22:0];
    end
  end

  assign cfg_spacing = pilot[3:0];
  assign cfg_offset = pilot[7:4];
  assign cfg_step = pilot[11:8];
  assign cfg_seed = pilot[22:12];

  // CP_POS, two positions a register
  logic [19:0] cp_pos [8];

  for (genvar i = 0; i < 8; i++) begin : g_cp_pos
    localparam logic [9:0] LOW_RESET = 10'(25 + 100 * i);
    localparam logic [9:0] HIGH_RESET = 10'(75 + 100 * i);

    logic cp_clk;
    logic [19:0] positions;

    ofdmrx_clock_gate u_gate (
      .clk(clk),
      .enable(write_access && cp_hit && cp_index[2:0] == 3'(i) || in_reset),
      .scan_en(scan_en),
      .gated_clk(cp_clk)
    );

    always_ff @(posedge cp_clk or negedge rst_n) begin
      if (!rst_n) begin
        positions <= {HIGH_RESET, LOW_RESET};
      end else begin
        positions <= {reg_wdata[25:16], reg_wdata[9:0]};
      end
    end

    assign cp_pos[i] = positions;
    assign cfg_cp_pos[20*i +: 20] = positions;
  end

  // EST, MRC, LOOP, LLR and SYMNUM are too small to gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_alpha <= ALPHA_RESET;
      cfg_shift <= SHIFT_RESET;
      cfg_kp <= KP_RESET;
      cfg_ki <= KI_RESET;
      cfg_llr_shift <= LLR_SHIFT_RESET;
      cfg_symnum <= '0;
    end else begin
      if (write_est) begin
        cfg_alpha <= reg_wdata[2:0];
      end
      if (write_mrc) begin
        cfg_shift <= reg_wdata[4:0];
      end
      if (write_loop) begin
        cfg_kp <= reg_wdata[2:0];
        cfg_ki <= reg_wdata[11:8];
      end
      if (write_llr) begin
        cfg_llr_shift <= reg_wdata[3:0];
      end
      if (write_symnum) begin
        cfg_symnum <= reg_wdata[7:0];
      end
    end
  end

  // Load pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pilot_load <= 1'b0;
      cfg_symnum_load <= 1'b0;
    end else begin
      cfg_pilot_load <= write_pilot;
      cfg_symnum_load <= write_symnum;
    end
  end

  // DELAY
  logic delay_clk;

  ofdmrx_clock_gate u_delay_gate (
    .clk(clk),
    .enable(write_delay || in_reset),
    .scan_en(scan_en),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_delay <= DELAY_RESET;
    end else begin
      cfg_delay <= reg_wdata[12:0];
    end
  end

  // THRESH
  logic thresh_clk;

  ofdmrx_clock_gate u_thresh_gate (
    .clk(clk),
    .enable(write_thresh || in_reset),
    .scan_en(scan_en),
    .gated_clk(thresh_clk)
  );

  always_ff @(posedge thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_thresh <= THRESH_RESET;
    end else begin
      cfg_thresh <= reg_wdata;
    end
  end

  // IRQ_EN
  logic irq_en_clk;
  logic [STATUS_BITS-1:0] irq_enable;

  ofdmrx_clock_gate u_irq_en_gate (
    .clk(clk),
    .enable(write_irq_en || in_reset),
    .scan_en(scan_en),
    .gated_clk(irq_en_clk)
  );

  always_ff @(posedge irq_en_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= reg_wdata[STATUS_BITS-1:0];
    end
  end

  // STATUS, where a new event beats a clear in the same cycle
  logic [STATUS_BITS-1:0] events;
  logic [STATUS_BITS-1:0] status_clear;
  logic [STATUS_BITS-1:0] status;

  assign events[ST_SHORT] = ev_short;
  assign events[ST_LONG] = ev_long;
  assign events[ST_UNFRAMED] = ev_unframed;
  assign events[ST_MAP_LATE] = ev_map_late;
  assign events[ST_MAP_EARLY] = ev_map_early;
  assign events[ST_MAP_MALFORMED] = ev_map_malformed;
  assign events[ST_MAP_FULL] = ev_map_full;
  assign events[ST_MAP_ORDER] = ev_map_order;
  assign events[ST_BURST_DROP] = ev_burst_drop;
  assign events[ST_START_FULL] = ev_start_full;
  assign events[ST_OVERRUN] = ev_overrun;
  assign events[ST_SATURATION] = ev_saturation;

  assign status_clear = write_status ? reg_wdata[STATUS_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | events;
    end
  end

  // Interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= |(status & irq_enable);
    end
  end

  // Saturating counters, where an event in the clearing cycle still counts
  logic map_drop;
  logic [15:0] satcount;
  logic [7:0] short_count;
  logic [7:0] burst_drop_count;
  logic [7:0] map_drop_count;

  assign map_drop = ev_map_late || ev_map_early || ev_map_malformed || ev_map_full || ev_map_order;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      satcount <= '0;
    end else if (write_satcount) begin
      satcount <= 16'(ev_saturation);
    end else if (ev_saturation && satcount != '1) begin
      satcount <= satcount + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_count <= '0;
      burst_drop_count <= '0;
      map_drop_count <= '0;
    end else if (write_drops) begin
      short_count <= 8'(ev_short);
      burst_drop_count <= 8'(ev_burst_drop);
      map_drop_count <= 8'(map_drop);
    end else begin
      if (ev_short && short_count != '1) begin
        short_count <= short_count + 8'd1;
      end
      if (ev_burst_drop && burst_drop_count != '1) begin
        burst_drop_count <= burst_drop_count + 8'd1;
      end
      if (map_drop && map_drop_count != '1) begin
        map_drop_count <= map_drop_count + 8'd1;
      end
    end
  end

  // Coefficient table. Every tap has its own gate, which costs fewer cells
  // than the hold multiplexers a gate per row would need.
  logic [ROW_BITS-1:0] coef_table [COEF_ROWS];

  for (genvar r = 0; r < COEF_ROWS; r++) begin : g_coef
    for (genvar i = 0; i < NUM_TAPS; i++) begin : g_tap
      logic tap_clk;
      logic [11:0] tap;

      ofdmrx_clock_gate u_gate (
        .clk(clk),
        .enable(write_coef && coef_select_row == 7'(r) && coef_select_tap == 3'(i) || in_reset),
        .scan_en(scan_en),
        .gated_clk(tap_clk)
      );

      always_ff @(posedge tap_clk or negedge rst_n) begin
        if (!rst_n) begin
          tap <= '0;
        end else begin
          tap <= reg_wdata[11:0];
        end
      end

      assign coef_table[r][12*i +: 12] = tap;
    end
  end

  // Coefficient read port. The row comes from across the die and selects in
  // every row, so we register it here first and the taps of a row come out
  // two cycles after it.
  logic [COEF_ROW_BITS-1:0] coef_select;

  always_ff @(posedge clk) begin
    coef_select <= coef_row;
  end

  always_ff @(posedge clk) begin
    if (coef_select < COEF_ROW_BITS'(COEF_ROWS)) begin
      coef_taps <= coef_table[coef_select];
    end else begin
      coef_taps <= '0;
    end
  end

  // Read data
  logic [ROW_BITS-1:0] coef_read_row;
  logic [11:0] coef_read;

  always_comb begin
    coef_read_row = '0;
    for (int r = 0; r < COEF_ROWS; r++) begin
      if (coef_select_row == 7'(r)) begin
        coef_read_row = coef_table[r];
      end
    end
  end

  always_comb begin
    coef_read = '0;
    for (int i = 0; i < NUM_TAPS; i++) begin
      if (coef_select_tap == 3'(i)) begin
        coef_read = coef_read_row[12*i +: 12];
      end
    end
  end

  always_comb begin
    reg_rdata = '0;
    if (coef_hit) begin
      reg_rdata[11:0] = coef_read;
    end else if (cp_hit) begin
      reg_rdata[9:0] = cp_pos[cp_index[2:0]][9:0];
      reg_rdata[25:16] = cp_pos[cp_index[2:0]][19:10];
    end else begin
      case (reg_address)
        ADDR_ID: reg_rdata = BLOCK_ID;
        ADDR_PILOT: reg_rdata[22:0] = pilot;
        ADDR_EST: reg_rdata[2:0] = cfg_alpha;
        ADDR_MRC: reg_rdata[4:0] = cfg_shift;
        ADDR_LOOP: reg_rdata = {20'd0, cfg_ki, 5'd0, cfg_kp};
        ADDR_DELAY: reg_rdata[12:0] = cfg_delay;
        ADDR_THRESH: reg_rdata = cfg_thresh;
        ADDR_LLR: reg_rdata[3:0] = cfg_llr_shift;
        ADDR_SYMNUM: reg_rdata[7:0] = cfg_symnum;
        ADDR_STATUS: reg_rdata[STATUS_BITS-1:0] = status;
        ADDR_IRQ_EN: reg_rdata[STATUS_BITS-1:0] = irq_enable;
        ADDR_SATCOUNT: reg_rdata[15:0] = satcount;
        ADDR_DROPS: reg_rdata[23:0] = {map_drop_count, burst_drop_count, short_count};
        ADDR_PHASE: reg_rdata = {st_omega, st_theta};
        ADDR_STATE: reg_rdata[1:0] = st_est_valid;
        default: reg_rdata = '0;
      endcase
    end
  end

endmodule
