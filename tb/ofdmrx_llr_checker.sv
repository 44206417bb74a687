// Burst timing and shape of the LLR output, independent of the vectors
`timescale 1ns / 1ps

module ofdmrx_llr_checker
  import ofdmrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        enable,
  input  logic        strict,
  input  int          llr_delay,
  input  logic        sc_valid,
  input  logic        sc_sos,
  input  logic        llr_valid,
  input  logic        llr_sos,
  input  logic [7:0]  llr_symbol,
  input  logic [3:0]  llr_count,
  input  logic [39:0] llr_data,
  output int          errors,
  output int          bursts
);

  // Expected burst starts
  bit due[longint];
  longint symbol_due = -1;
  int subcarriers = 0;
  int markers = 0;

  logic in_burst = 0;
  int beats = 0;
  logic [7:0] burst_symbol = 0;

  initial begin
    errors = 0;
    bursts = 0;
  end

  function automatic void fail(string text);
    if (errors < 8)
      $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  function automatic void forget_symbols();
    due.delete();
    symbol_due = -1;
    subcarriers = 0;
    markers = 0;
    in_burst = 0;
    beats = 0;
  endfunction

  function automatic void track_input();
    if (!sc_valid)
      return;
    if (sc_sos) begin
      // A short symbol gets no burst.
      if (symbol_due >= 0 && subcarriers < SUBCARRIERS)
        due.delete(symbol_due);
      symbol_due = cycle + llr_delay;
      due[symbol_due] = 1;
      subcarriers = 1;
      markers++;
    end else if (symbol_due >= 0) begin
      subcarriers++;
    end
  endfunction

  function automatic void check_output();
    longint start;

    if (!llr_valid) begin
      if (llr_sos || llr_symbol != 0 || llr_count != 0 || llr_data != 0)
        fail($sformatf("llr_* not zero while llr_valid is low (sos %b symbol %0d count %0d data %010h)",
                       llr_sos, llr_symbol, llr_count, llr_data));
      if (in_burst && beats != SUBCARRIERS)
        fail($sformatf("burst of symbol %0d ends after %0d beats", burst_symbol, beats));
      in_burst = 0;
    end else begin
      if (markers == 0)
        fail("llr_valid before any symbol was given");
      if (llr_sos) begin
        if (in_burst && beats != SUBCARRIERS)
          fail($sformatf("burst of symbol %0d cut after %0d beats by the next", burst_symbol, beats));
        if (due.exists(cycle))
          due.delete(cycle);
        else
          fail($sformatf("burst of symbol %0d starts at no start marker plus LLR_DELAY", llr_symbol));
        in_burst = 1;
        beats = 1;
        burst_symbol = llr_symbol;
        bursts++;
      end else if (!in_burst) begin
        fail("llr_valid without a burst started by llr_sos");
        in_burst = 1;
        beats = SUBCARRIERS + 1;
        burst_symbol = llr_symbol;
      end else begin
        beats++;
        if (beats == SUBCARRIERS + 1)
          fail($sformatf("burst of symbol %0d runs past %0d beats", burst_symbol, SUBCARRIERS));
        if (llr_symbol != burst_symbol)
          fail($sformatf("llr_symbol changes from %0d to %0d inside a burst", burst_symbol, llr_symbol));
      end
    end

    // passed starts
    while (due.first(start) != 0 && start < cycle) begin
      if (strict)
        fail($sformatf("no burst in cycle %0d", start));
      due.delete(start);
    end
  endfunction

  // We sample at the falling edge, where the inputs and the registered
  // outputs of the cycle are both settled.
  always @(negedge clk) begin
    if (!rst_n) begin
      if (enable && (llr_valid || llr_sos || llr_symbol != 0 || llr_count != 0 || llr_data != 0))
        fail("LLR output during core reset");
      forget_symbols();
    end else begin
      track_input();
      if (enable)
        check_output();
    end
  end

endmodule
