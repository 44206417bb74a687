// Subcarrier input unit of ofdmrx.
// We register the pins, count subcarriers and check the framing, then hand each
// accepted subcarrier on with its scattered and continuous pilot marks, its
// reference bit and the running pilot count. A start marker that cuts a symbol
// short is passed along as an abort, so the delay line can drop what is left of it.
module ofdmrx_input
  import ofdmrx_pkg::*;
#(
  localparam int PILOT_COUNT_BITS = $clog2(HISTORY_DEPTH) + 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        sc_valid,
  input  logic                        sc_sos,
  input  logic                        sc_pilot,
  input  logic [11:0]                 sc_ant0_i,
  input  logic [11:0]                 sc_ant0_q,
  input  logic [11:0]                 sc_ant1_i,
  input  logic [11:0]                 sc_ant1_q,

  input  logic [3:0]                  cfg_spacing,
  input  logic [3:0]                  cfg_offset,
  input  logic [3:0]                  cfg_step,
  input  logic [10:0]                 cfg_seed,
  input  logic                        cfg_pilot_load,
  input  logic [159:0]                cfg_cp_pos,
  input  logic [7:0]                  cfg_symnum,
  input  logic                        cfg_symnum_load,
  input  logic [12:0]                 cfg_delay,

  output logic [1:0]                  pred_slot,
  input  logic [11:0]                 pred_cos,
  input  logic [11:0]                 pred_sin,

  output logic                        ev_short,
  output logic                        ev_long,
  output logic                        ev_unframed,

  output logic [15:0]                 cycle_count,
  output logic                        sym_done,
  output logic [7:0]                  sym_number,
  output logic                        sym_pilot,
  output logic [3:0]                  sym_offset,
  output logic [15:0]                 sym_start,
  output logic [12:0]                 sym_delay,

  output logic                        rx_valid,
  output logic                        rx_first,
  output logic                        rx_last,
  output logic                        rx_scattered,
  output logic                        rx_cp,
  output logic                        rx_ref,
  output logic                        rx_abort,
  output logic                        rx_abort_pilot,
  output logic [PILOT_COUNT_BITS-1:0] rx_count,
  output logic                        rx_pilot,
  output logic [3:0]                  rx_offset,
  output logic [7:0]                  rx_symbol,
  output logic [11:0]                 rx_ant0_i,
  output logic [11:0]                 rx_ant0_q,
  output logic [11:0]                 rx_ant1_i,
  output logic [11:0]                 rx_ant1_q,
  output logic [11:0]                 rot_cos,
  output logic [11:0]                 rot_sin
);

  localparam logic [9:0] LAST_K = 10'(SUBCARRIERS - 1);

  // Pin registers
  logic        pin_valid;
  logic        pin_sos;
  logic        pin_pilot;
  logic [11:0] pin_ant0_i;
  logic [11:0] pin_ant0_q;
  logic [11:0] pin_ant1_i;
  logic [11:0] pin_ant1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_sos <= 1'b0;
      pin_pilot <= 1'b0;
    end else begin
      pin_valid <= sc_valid;
      pin_sos <= sc_sos;
      pin_pilot <= sc_pilot;
    end
  end

  always_ff @(posedge clk) begin
    pin_ant0_i <= sc_ant0_i;
    pin_ant0_q <= sc_ant0_q;
    pin_ant1_i <= sc_ant1_i;
    pin_ant1_q <= sc_ant1_q;
  end

  // Second input stage. The pin registers sit at the die edge, far from the
  // framing logic and its wide fan-out, so we take every pin one cycle later
  // through registers placed with that logic.
  logic        in_valid;
  logic        in_sos;
  logic        in_pilot;
  logic [11:0] in_ant0_i;
  logic [11:0] in_ant0_q;
  logic [11:0] in_ant1_i;
  logic [11:0] in_ant1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sos <= 1'b0;
      in_pilot <= 1'b0;
    end else begin
      in_valid <= pin_valid;
      in_sos <= pin_sos;
      in_pilot <= pin_pilot;
    end
  end

  logic in_clk;

  ofdmrx_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (pin_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_ant0_i <= pin_ant0_i;
    in_ant0_q <= pin_ant0_q;
    in_ant1_i <= pin_ant1_i;
    in_ant1_q <= pin_ant1_q;
  end

  // Load pulses and the live delay register, one cycle late like the pins,
  // so the framing sees them as it did one stage earlier
  logic        symnum_load;
  logic        pilot_load;
  logic [12:0] delay_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symnum_load <= 1'b0;
      pilot_load <= 1'b0;
    end else begin
      symnum_load <= cfg_symnum_load;
      pilot_load <= cfg_pilot_load;
    end
  end

  always_ff @(posedge clk) begin
    delay_value <= cfg_delay;
  end

  // Cycle counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // Framing
  logic       framed;
  logic       open;
  logic       finished;
  logic [9:0] next_k;

  logic start;
  logic follow;
  logic accept;
  logic cut_short;
  logic complete;

  assign start = in_valid & in_sos;
  assign follow = in_valid & ~in_sos & open;
  assign accept = start | follow;
  assign cut_short = start & open;
  assign complete = follow & (next_k == LAST_K);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
      open <= 1'b0;
      next_k <= '0;
    end else if (start) begin
      framed <= 1'b1;
      open <= 1'b1;
      next_k <= 10'd1;
    end else if (follow) begin
      open <= ~complete;
      next_k <= next_k + 10'd1;
    end
  end

  // Symbol numbers
  logic [7:0] number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      number <= '0;
      finished <= 1'b0;
    end else if (symnum_load) begin
      number <= cfg_symnum;
      finished <= 1'b0;
    end else if (start) begin
      number <= number + {7'd0, finished};
      finished <= 1'b0;
    end else if (complete) begin
      finished <= 1'b1;
    end
  end

  assign pred_slot = number[1:0] + {1'b0, finished} - 2'd2;

  // Scattered pilot offset
  logic [3:0] offset;
  logic [4:0] offset_sum;

  assign offset_sum = {1'b0, offset} + {1'b0, cfg_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (pilot_load) begin
      offset <= cfg_offset;
    end else if (complete && sym_pilot) begin
      offset <= offset_sum >= {1'b0, cfg_spacing} ? 4'(offset_sum - {1'b0, cfg_spacing}) : offset_sum[3:0];
    end
  end

  // Per-symbol record
  logic symbol_clk;

  ofdmrx_clock_gate u_symbol_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_pilot <= 1'b0;
      sym_offset <= '0;
    end else if (start) begin
      sym_pilot <= in_pilot;
      sym_offset <= offset;
    end
  end

  always_ff @(posedge symbol_clk) begin
    sym_start <= cycle_count - 16'd2;
    sym_delay <= delay_value;
  end

  assign sym_number = number;
  assign rx_pilot = sym_pilot;
  assign rx_offset = sym_offset;
  assign rx_symbol = number;

  // Position in the pilot period, (k - offset) mod spacing
  logic [3:0] phase;
  logic [3:0] phase_now;
  logic       pilot_now;

  assign phase_now = !in_sos ? phase : offset == 4'd0 ? 4'd0 : cfg_spacing - offset;
  assign pilot_now = in_sos ? in_pilot : sym_pilot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (accept) begin
      phase <= phase_now == cfg_spacing - 4'd1 ? 4'd0 : phase_now + 4'd1;
    end
  end

  // Running pilot count
  logic [PILOT_COUNT_BITS-1:0] pilot_count;
  logic                        scattered_now;

  assign scattered_now = pilot_now & (phase_now == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_count <= '0;
    end else if (accept && scattered_now) begin
      pilot_count <= pilot_count + 1'b1;
    end
  end

  // Reference bits
  logic [10:0] prbs;
  logic [10:0] prbs_now;

  assign prbs_now = in_sos ? cfg_seed : prbs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prbs <= '0;
    end else if (accept) begin
      prbs <= {prbs_now[9:0], prbs_now[10] ^ prbs_now[8]};
    end
  end

  // Continuous pilots
  logic [9:0]              k_now;
  logic [CONT_PILOTS-1:0]  cp_hit;

  assign k_now = in_sos ? 10'd0 : next_k;

  always_comb begin
    for (int i = 0; i < CONT_PILOTS; i++) begin
      cp_hit[i] = cfg_cp_pos[10*i +: 10] == k_now;
    end
  end

  // Arrival stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_first <= 1'b0;
      rx_last <= 1'b0;
      rx_scattered <= 1'b0;
      rx_cp <= 1'b0;
      rx_ref <= 1'b0;
      rx_abort <= 1'b0;
      rx_abort_pilot <= 1'b0;
      rx_count <= '0;
    end else begin
      rx_valid <= accept;
      rx_first <= start;
      rx_last <= complete;
      rx_scattered <= accept & scattered_now;
      rx_cp <= accept & (|cp_hit);
      rx_ref <= accept & prbs_now[10];
      rx_abort <= cut_short;
      rx_abort_pilot <= cut_short & sym_pilot;
      rx_count <= pilot_count;
    end
  end

  logic sample_clk;

  ofdmrx_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    rx_ant0_i <= in_ant0_i;
    rx_ant0_q <= in_ant0_q;
    rx_ant1_i <= in_ant1_i;
    rx_ant1_q <= in_ant1_q;
  end

  // Predicted phasor, taken at the start of a pilot symbol
  logic phasor_clk;

  ofdmrx_clock_gate u_phasor_gate (
    .clk       (clk),
    .enable    (start & in_pilot),
    .scan_en   (scan_en),
    .gated_clk (phasor_clk)
  );

  always_ff @(posedge phasor_clk) begin
    rot_cos <= pred_cos;
    rot_sin <= pred_sin;
  end

  // Symbol record and framing events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_done <= 1'b0;
      ev_short <= 1'b0;
      ev_long <= 1'b0;
      ev_unframed <= 1'b0;
    end else begin
      sym_done <= complete;
      ev_short <= cut_short;
      ev_long <= in_valid & ~in_sos & ~open & framed;
      ev_unframed <= in_valid & ~in_sos & ~framed;
    end
  end

endmodule
