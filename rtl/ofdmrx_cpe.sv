// Common phase tracker
//
// We correlate the continuous pilots of each combined symbol with their
// reference signs and, once the symbol is complete, run one iterative CORDIC
// three times: vectoring for the angle of the correlation, then rotation for
// the phasors of the new loop phase and of the phase two symbols ahead.
// Between the two passes the second-order loop is updated. The phasors go
// into a four-entry table indexed by slot, read by the derotator and by the
// channel estimators.
module ofdmrx_cpe
  import ofdmrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmb_valid,
  input  logic        cmb_first,
  input  logic        cmb_last,
  input  logic [1:0]  cmb_slot,
  input  logic        cmb_h_ok,
  input  logic        cmb_cp,
  input  logic        cmb_ref,
  input  logic [11:0] cmb_z_i,
  input  logic [11:0] cmb_z_q,

  input  logic [2:0]  cfg_kp,
  input  logic [3:0]  cfg_ki,

  input  logic [1:0]  pred_slot,
  output logic [11:0] pred_cos,
  output logic [11:0] pred_sin,

  input  logic [1:0]  buf_slot,
  output logic [11:0] theta_cos,
  output logic [11:0] theta_sin,

  output logic [15:0] st_theta,
  output logic [15:0] st_omega
);

  localparam logic [15:0] ANGLES [14] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };
  localparam logic signed [19:0] ROTATION_START = 20'sd2487;
  localparam logic signed [11:0] UNIT = 12'sd1024;

  typedef enum logic [2:0] {
    IDLE,
    ITERATE,
    ERROR,
    UPDATE,
    LOAD,
    FINISH
  } state_t;

  // rnd(value, shift) on a signed 16-bit value
  function automatic logic [15:0] round_shift(input logic [15:0] value, input logic [3:0] shift);
    logic signed [16:0] scaled;
    scaled = $signed({value, 1'b0}) >>> shift;
    return 16'((scaled + 17'(shift != 0)) >>> 1);
  endfunction

  // Pilot correlation
  logic signed [16:0] term_i;
  logic signed [16:0] term_q;
  logic signed [16:0] corr_i;
  logic signed [16:0] corr_q;
  logic               clk_corr;

  assign term_i = cmb_ref ? -17'(signed'(cmb_z_i)) : 17'(signed'(cmb_z_i));
  assign term_q = cmb_ref ? -17'(signed'(cmb_z_q)) : 17'(signed'(cmb_z_q));

  ofdmrx_clock_gate u_gate_corr (
    .clk       (clk),
    .enable    (cmb_valid & (cmb_first | cmb_cp)),
    .scan_en   (scan_en),
    .gated_clk (clk_corr)
  );

  always_ff @(posedge clk_corr) begin
    corr_i <= (cmb_first ? 17'sd0 : corr_i) + (cmb_cp ? term_i : 17'sd0);
    corr_q <= (cmb_first ? 17'sd0 : corr_q) + (cmb_cp ? term_q : 17'sd0);
  end

  // Commit at the last subcarrier
  logic       commit;
  logic       update_h_ok;
  logic [1:0] update_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
      update_h_ok <= 1'b0;
      update_slot <= '0;
    end else begin
      commit <= cmb_valid & cmb_last;
      if (cmb_valid && cmb_last) begin
        update_h_ok <= cmb_h_ok;
        update_slot <= cmb_slot;
      end
    end
  end

  // Sequencer
  // Each iteration takes two cycles, the shift in the first and the add in
  // the second, since the barrel shift and the 20-bit add do not fit in one.
  state_t     state;
  logic [3:0] step;
  logic       adding;
  logic       vectoring;
  logic       second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      adding <= 1'b0;
      vectoring <= 1'b0;
      second <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (commit) begin
            state <= ITERATE;
            step <= '0;
            adding <= 1'b0;
            vectoring <= 1'b1;
          end
        end
        ITERATE: begin
          adding <= !adding;
          if (adding) begin
            step <= step + 4'd1;
            if (step == 4'd13)
              state <= vectoring ? ERROR : FINISH;
          end
        end
        ERROR:
          state <= UPDATE;
        UPDATE:
          state <= LOAD;
        LOAD: begin
          state <= ITERATE;
          step <= '0;
          adding <= 1'b0;
          vectoring <= 1'b0;
        end
        FINISH: begin
          second <= !second;
          state <= second ? IDLE : LOAD;
        end
        default:
          state <= IDLE;
      endcase
    end
  end

  // CORDIC datapath
  // Vectoring turns towards y = 0 and rotation towards v = 0, so both share
  // one step with the direction taken from the sign of y or of v.
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [15:0]        angle;
  logic               negate;
  logic               turn_left;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [19:0] x_step;
  logic signed [19:0] y_step;
  logic [15:0]        angle_step;
  logic [15:0]        phase;
  logic               folded;
  logic               clk_shift;
  logic               clk_cordic;

  assign turn_left = vectoring ? y[19] : !angle[15];
  assign phase = second ? st_theta + {st_omega[14:0], 1'b0} : st_theta;
  assign folded = phase[15] ^ phase[14];

  // Shift cycle
  // We also take the direction here and store the signed steps, so the add
  // cycle is a plain sum. x, y and angle hold still during this cycle.
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  ofdmrx_clock_gate u_gate_shift (
    .clk       (clk),
    .enable    (state == ITERATE && !adding),
    .scan_en   (scan_en),
    .gated_clk (clk_shift)
  );

  always_ff @(posedge clk_shift) begin
    x_step <= turn_left ? -y_shifted : y_shifted;
    y_step <= turn_left ? x_shifted : -x_shifted;
    angle_step <= turn_left ? -ANGLES[step] : ANGLES[step];
  end

  // Add cycle, or the start of a pass
  ofdmrx_clock_gate u_gate_cordic (
    .clk       (clk),
    .enable    ((state == IDLE && commit) || (state == ITERATE && adding) || state == LOAD),
    .scan_en   (scan_en),
    .gated_clk (clk_cordic)
  );

  always_ff @(posedge clk_cordic) begin
    if (state == IDLE) begin
      x <= corr_i[16] ? -20'(corr_i) : 20'(corr_i);
      y <= corr_i[16] ? -20'(corr_q) : 20'(corr_q);
      angle <= corr_i[16] ? 16'd32768 : 16'd0;
    end else if (state == LOAD) begin
      x <= ROTATION_START;
      y <= '0;
      angle <= {phase[15] ^ folded, phase[14:0]};
      negate <= folded;
    end else begin
      x <= x + x_step;
      y <= y + y_step;
      angle <= angle + angle_step;
    end
  end

  // Loop filter
  logic [15:0] pred;
  logic [15:0] error;
  logic        clk_error;

  ofdmrx_clock_gate u_gate_error (
    .clk       (clk),
    .enable    (state == ERROR),
    .scan_en   (scan_en),
    .gated_clk (clk_error)
  );

  always_ff @(posedge clk_error) begin
    pred <= st_theta + st_omega;
    error <= angle - st_theta - st_omega;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_theta <= '0;
      st_omega <= '0;
    end else if (state == UPDATE && update_h_ok) begin
      st_theta <= pred + round_shift(error, {1'b0, cfg_kp});
      st_omega <= st_omega + round_shift(error, cfg_ki);
    end
  end

  // Phasor rounding
  logic signed [11:0] x_round;
  logic signed [11:0] y_round;
  logic signed [11:0] rotated_cos;
  logic signed [11:0] rotated_sin;
  logic signed [11:0] saved_cos;
  logic signed [11:0] saved_sin;
  logic               clk_saved;

  assign x_round = 12'((x + 20'sd2) >>> 2);
  assign y_round = 12'((y + 20'sd2) >>> 2);
  assign rotated_cos = negate ? -x_round : x_round;
  assign rotated_sin = negate ? -y_round : y_round;

  ofdmrx_clock_gate u_gate_saved (
    .clk       (clk),
    .enable    (state == FINISH && !second),
    .scan_en   (scan_en),
    .gated_clk (clk_saved)
  );

  always_ff @(posedge clk_saved) begin
    saved_cos <= rotated_cos;
    saved_sin <= rotated_sin;
  end

  // Phasor table
  logic signed [11:0] table_theta_cos [4];
  logic signed [11:0] table_theta_sin [4];
  logic signed [11:0] table_pred_cos [4];
  logic signed [11:0] table_pred_sin [4];

  for (genvar q = 0; q < 4; q++) begin : g_table
    logic               clk_row;
    logic signed [11:0] row_theta_cos;
    logic signed [11:0] row_theta_sin;
    logic signed [11:0] row_pred_cos;
    logic signed [11:0] row_pred_sin;

    // The gate also opens during reset. A reset held low from time zero
    // gives no edge in simulation, and the rows would then miss their 1.0.
    ofdmrx_clock_gate u_gate_row (
      .clk       (clk),
      .enable    (state == FINISH && second && update_slot == 2'(q) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (clk_row)
    );

    always_ff @(posedge clk_row or negedge rst_n) begin
      if (!rst_n) begin
        row_theta_cos <= UNIT;
        row_theta_sin <= '0;
        row_pred_cos <= UNIT;
        row_pred_sin <= '0;
      end else begin
        row_theta_cos <= saved_cos;
        row_theta_sin <= saved_sin;
        row_pred_cos <= rotated_cos;
        row_pred_sin <= rotated_sin;
      end
    end

    assign table_theta_cos[q] = row_theta_cos;
    assign table_theta_sin[q] = row_theta_sin;
    assign table_pred_cos[q] = row_pred_cos;
    assign table_pred_sin[q] = row_pred_sin;
  end

  assign pred_cos = table_pred_cos[pred_slot];
  assign pred_sin = table_pred_sin[pred_slot];

  // Derotator phasor
  // buf_slot runs two cycles ahead of the entry, as the phasor passes this
  // register and a local copy in the derotator. A row is never rewritten
  // during a burst of its slot, so the earlier read sees the same value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta_cos <= UNIT;
      theta_sin <= '0;
    end else begin
      theta_cos <= table_theta_cos[buf_slot];
      theta_sin <= table_theta_sin[buf_slot];
    end
  end

  // Update time
  /* verilator lint_off TICKCOUNT */
  a_update_time: assert property (
    @(posedge clk) !$past(commit, SUBCARRIERS) || state == IDLE
  );
  /* verilator lint_on TICKCOUNT */

endmodule
