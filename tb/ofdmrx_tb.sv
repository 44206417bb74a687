// Top-level testbench of ofdmrx
`timescale 1ns / 1ps

module ofdmrx_tb;

  import ofdmrx_pkg::*;

  localparam real FABRIC_PERIOD = 20.0;
  localparam real FABRIC_PHASE = 3.137;
  localparam real CORE_DRIVE = 1.0;
  localparam real FABRIC_DRIVE = 1.0;
  localparam real RESET_MIN = 80.0;

  localparam int MAX_STIMULUS = 1 << 19;
  localparam int MAX_BEATS = 1 << 19;
  localparam int MAX_SETUP = 1 << 12;
  localparam int INFO_WORDS = 10;
  localparam int SHOWN = 8;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  localparam int DELAY_AT_RESET = 2800;
  localparam logic [23:0] BEFORE_STIMULUS = 24'hFF_FFFF;
  localparam logic [31:0] NO_CHECK = 32'hFFFF_FFFF;
  localparam logic [31:0] DROP_FLAGS = (1 << ST_SHORT) | (1 << ST_LONG) | (1 << ST_UNFRAMED)
                                     | (1 << ST_BURST_DROP) | (1 << ST_START_FULL);

  localparam int RO = 0;
  localparam int RW = 1;
  localparam int W1C = 2;
  localparam int WC = 3;

  typedef logic [GROUPS-1:0][3:0] map_t;

  typedef struct packed {
    logic [11:0] offset;
    logic [1:0]  kind;
    logic [31:0] mask;
    logic [31:0] reset;
  } register_t;

  // Clocks

  real core_period = 8.7;
  logic core_clk = 0;
  logic fab_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // Device under test

  logic core_reset_by_bench = 1;
  logic core_reset_by_stimulus = 0;
  logic fab_reset_by_bench = 1;
  logic core_rst_n;
  logic fab_rst_n;

  assign core_rst_n = !(core_reset_by_bench || core_reset_by_stimulus);
  assign fab_rst_n = !fab_reset_by_bench;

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

  logic llr_valid;
  logic llr_sos;
  logic [7:0] llr_symbol;
  logic [3:0] llr_count;
  logic [39:0] llr_data;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;

  logic scan_en = 0;
  logic test_mode = 0;
  logic [8:0] scan_in = 0;
  logic [8:0] scan_out;

  // The block is the only slave, so the bus ready is its own.
  assign ahb_hready = ahb_hreadyout;

  ofdmrx dut (
    .core_clk,
    .core_rst_n,
    .sc_valid,
    .sc_sos,
    .sc_pilot,
    .sc_ant0_i,
    .sc_ant0_q,
    .sc_ant1_i,
    .sc_ant1_q,
    .llr_valid,
    .llr_sos,
    .llr_symbol,
    .llr_count,
    .llr_data,
    .map_valid,
    .map_first,
    .map_last,
    .map_data,
    .fab_clk,
    .fab_rst_n,
    .ahb_hsel,
    .ahb_haddr,
    .ahb_htrans,
    .ahb_hwrite,
    .ahb_hsize,
    .ahb_hburst,
    .ahb_hprot,
    .ahb_hwdata,
    .ahb_hready,
    .ahb_hrdata,
    .ahb_hreadyout,
    .ahb_hresp,
    .irq,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // Bench parts

  int bus_errors;
  int stream_errors;
  int bursts_seen;
  logic stream_checks = 0;
  logic strict_bursts = 0;
  int llr_delay_now = DELAY_AT_RESET;
  longint core_cycle = 0;
  longint stimulus_origin = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  ofdmrx_ahb_master #(
    .DRIVE_DELAY(FABRIC_DRIVE)
  ) ahb (
    .hclk(fab_clk),
    .hresetn(fab_rst_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .errors(bus_errors)
  );

  ofdmrx_llr_checker stream (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .cycle(core_cycle - stimulus_origin),
    .enable(stream_checks),
    .strict(strict_bursts),
    .llr_delay(llr_delay_now),
    .sc_valid,
    .sc_sos,
    .llr_valid,
    .llr_sos,
    .llr_symbol,
    .llr_count,
    .llr_data,
    .errors(stream_errors),
    .bursts(bursts_seen)
  );

  // Errors and watchdog

  int errors = 0;
  string first_error = "";
  longint watchdog_cycle = 400000;

  function automatic void fail(string text);
    if (errors < SHOWN)
      $display("ERROR %0.1f ns: %s", $realtime, text);
    if (errors == 0)
      first_error = text;
    errors++;
  endfunction

  function automatic void fatal(string text);
    $display("BENCH FAIL %s", text);
    $finish;
  endfunction

  always @(posedge core_clk)
    if (core_cycle > watchdog_cycle)
      fatal($sformatf("watchdog, still running after %0d core cycles", core_cycle));

  task automatic finish();
    int total;

    @(negedge core_clk);
    total = errors + stream_errors + bus_errors;
    $display("%0d bursts seen, %0d core cycles", bursts_seen, core_cycle);
    if (total == 0)
      $display("BENCH PASS");
    else if (errors != 0)
      $display("BENCH FAIL %0d errors (%0d output stream, %0d bus), first: %s",
               total, stream_errors, bus_errors, first_error);
    else
      $display("BENCH FAIL %0d errors (%0d output stream, %0d bus)", total, stream_errors, bus_errors);
    $finish;
  endtask

  // Register map

  register_t registers[$];
  register_t sweep_registers[$];
  logic [31:0] shadow[int];

  function automatic logic [11:0] coef_offset(int row, int tap);
    return REG_COEF + 12'(32 * row + 4 * tap);
  endfunction

  function automatic void add_register(logic [11:0] offset, int kind, logic [31:0] mask, logic [31:0] reset);
    registers.push_back({offset, 2'(kind), mask, reset});
  endfunction

  function automatic void build_register_map();
    add_register(REG_ID, RO, 32'hFFFF_FFFF, BLOCK_ID);
    add_register(REG_PILOT, RW, 32'h007F_FFFF, 32'h007F_F30C);
    for (int i = 0; i < 8; i++)
      add_register(REG_CP_POS + 12'(4 * i), RW, 32'h03FF_03FF, ((75 + 100 * i) << 16) | (25 + 100 * i));
    add_register(REG_EST, RW, 32'h7, 2);
    add_register(REG_MRC, RW, 32'h1F, 10);
    add_register(REG_LOOP, RW, 32'hF07, 32'h502);
    add_register(REG_DELAY, RW, 32'h1FFF, DELAY_AT_RESET);
    add_register(REG_THRESH, RW, 32'hFFFF_FFFF, 32'h1020_4080);
    add_register(REG_LLR, RW, 32'hF, 4);
    add_register(REG_SYMNUM, RW, 32'hFF, 0);
    add_register(REG_STATUS, W1C, 32'hFFF, 0);
    add_register(REG_IRQ_EN, RW, 32'hFFF, 0);
    add_register(REG_SATCOUNT, WC, 32'hFFFF, 0);
    add_register(REG_DROPS, WC, 32'hFF_FFFF, 0);
    add_register(REG_PHASE, RO, 32'hFFFF_FFFF, 0);
    add_register(REG_STATE, RO, 32'h3, 0);

    foreach (registers[i])
      if (registers[i].kind == RW && registers[i].offset != REG_IRQ_EN)
        sweep_registers.push_back(registers[i]);
    sweep_registers.push_back({coef_offset(0, 0), 2'(RW), 32'hFFF, 32'h0});
    sweep_registers.push_back({coef_offset(COEF_ROWS - 1, NUM_TAPS - 1), 2'(RW), 32'hFFF, 32'h0});
  endfunction

  function automatic register_t register_at(logic [11:0] offset);
    foreach (registers[i])
      if (registers[i].offset == offset)
        return registers[i];
    if (offset >= REG_COEF)
      return {offset, 2'(RW), 32'hFFF, 32'h0};
    return {offset, 2'(RO), 32'h0, 32'h0};
  endfunction

  function automatic string register_name(logic [11:0] offset);
    case (offset)
      REG_ID: return "ID";
      REG_PILOT: return "PILOT";
      REG_EST: return "EST";
      REG_MRC: return "MRC";
      REG_LOOP: return "LOOP";
      REG_DELAY: return "DELAY";
      REG_THRESH: return "THRESH";
      REG_LLR: return "LLR";
      REG_SYMNUM: return "SYMNUM";
      REG_STATUS: return "STATUS";
      REG_IRQ_EN: return "IRQ_EN";
      REG_SATCOUNT: return "SATCOUNT";
      REG_DROPS: return "DROPS";
      REG_PHASE: return "PHASE";
      REG_STATE: return "STATE";
      default: ;
    endcase
    if (offset >= REG_CP_POS && offset < REG_CP_POS + 32)
      return $sformatf("CP_POS%0d", (offset - REG_CP_POS) / 4);
    if (offset >= REG_COEF)
      return $sformatf("COEF %0d,%0d", (offset - REG_COEF) / 32, (offset % 32) / 4);
    return $sformatf("offset %03h", offset);
  endfunction

  // Tracked core configuration

  logic [11:0] irq_enable_now = 0;
  logic irq_enable_writing = 0;
  realtime irq_enable_since = 0;
  logic [9:0] pilot_positions[CONT_PILOTS];
  logic pilot_at[SUBCARRIERS];

  function automatic void mark_pilots();
    foreach (pilot_at[k])
      pilot_at[k] = 0;
    foreach (pilot_positions[i])
      if (pilot_positions[i] < SUBCARRIERS)
        pilot_at[pilot_positions[i]] = 1;
  endfunction

  function automatic void note_write(logic [11:0] offset, logic [31:0] data);
    register_t target = register_at(offset);
    int index;

    if (target.kind == RW)
      shadow[offset] = data & target.mask;
    if (offset == REG_DELAY)
      llr_delay_now = int'(data[12:0]);
    if (offset == REG_IRQ_EN) begin
      irq_enable_now = data[11:0];
      irq_enable_since = $realtime;
    end
    if (offset >= REG_CP_POS && offset < REG_CP_POS + 32) begin
      index = (offset - REG_CP_POS) / 4;
      pilot_positions[2 * index] = data[9:0];
      pilot_positions[2 * index + 1] = data[25:16];
      mark_pilots();
    end
  endfunction

  function automatic void note_core_reset();
    llr_delay_now = DELAY_AT_RESET;
    irq_enable_now = 0;
    irq_enable_since = $realtime;
    foreach (registers[i])
      if (registers[i].kind == RW)
        shadow[registers[i].offset] = registers[i].reset;
    foreach (pilot_positions[i])
      pilot_positions[i] = 10'(25 + 50 * i);
    mark_pilots();
  endfunction

  always @(negedge core_rst_n)
    note_core_reset();

  // The core takes an IRQ_EN write before the bus transfer ends, and irq
  // passes two sync stages, so we hold the check during and just after it.
  always @(negedge fab_clk)
    if (stream_checks && fab_rst_n && irq && irq_enable_now == 0 && !irq_enable_writing
        && $realtime - irq_enable_since > 10 * FABRIC_PERIOD)
      fail("irq is high while IRQ_EN is clear");

  // Register access

  function automatic string response_name(int response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      default: return "no response (aborted)";
    endcase
  endfunction

  task automatic try_write(input logic [11:0] offset, input logic [31:0] data, output int response);
    logic [31:0] unused;

    irq_enable_writing = offset == REG_IRQ_EN;
    ahb.transfer(offset, 1'b1, 3'd2, data, unused, response);
    irq_enable_writing = 0;
    if (response == RESP_OKAY)
      note_write(offset, data);
  endtask

  task automatic write_register(input logic [11:0] offset, input logic [31:0] data);
    int response;

    try_write(offset, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("write of %08h to %s got %s", data, register_name(offset), response_name(response)));
  endtask

  task automatic read_register(input logic [11:0] offset, output logic [31:0] data);
    int response;

    ahb.transfer(offset, 1'b0, 3'd2, 32'h0, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("read of %s got %s", register_name(offset), response_name(response)));
  endtask

  task automatic expect_register(input logic [11:0] offset, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;

    read_register(offset, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", register_name(offset), value, expected, mask));
  endtask

  task automatic expect_configuration();
    foreach (registers[i])
      if (registers[i].kind == RW)
        expect_register(registers[i].offset, shadow[registers[i].offset]);
  endtask

  task automatic expect_irq(input logic expected);
    repeat (10)
      @(posedge fab_clk);
    @(negedge fab_clk);
    if (irq !== expected)
      fail($sformatf("irq is %b, expected %b with IRQ_EN %03h", irq, expected, irq_enable_now));
  endtask

  // Resets

  task automatic start_with_resets();
    #(200.0);
    fab_reset_by_bench = 0;
    #(7.3);
    core_reset_by_bench = 0;
    repeat (8)
      @(posedge fab_clk);
    stream_checks = 1;
  endtask

  task automatic pulse_resets(input bit core, input bit fabric, input real length);
    if (core)
      core_reset_by_bench = 1;
    if (fabric)
      fab_reset_by_bench = 1;
    #(length);
    core_reset_by_bench = 0;
    fab_reset_by_bench = 0;
  endtask

  // Core-side drive

  task automatic next_core_cycle();
    @(posedge core_clk);
    #(CORE_DRIVE);
  endtask

  task automatic wait_core_cycles(input longint count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic wait_until_cycle(input longint cycle);
    while (core_cycle < cycle)
      @(posedge core_clk);
    #(CORE_DRIVE);
  endtask

  function automatic logic [11:0] sample_value(int level);
    return level < 0 ? 12'($urandom) : 12'(level);
  endfunction

  // A negative level draws random samples.
  task automatic drive_subcarriers(input bit marker, input bit pilot, input int count, input int level);
    for (int k = 0; k < count; k++) begin
      next_core_cycle();
      sc_valid = 1;
      sc_sos = marker && k == 0;
      sc_pilot = pilot && k == 0;
      sc_ant0_i = sample_value(level);
      sc_ant0_q = sample_value(level);
      sc_ant1_i = sample_value(level);
      sc_ant1_q = sample_value(level);
    end
  endtask

  task automatic end_input();
    next_core_cycle();
    sc_valid = 0;
    sc_sos = 0;
    sc_pilot = 0;
    sc_ant0_i = 0;
    sc_ant0_q = 0;
    sc_ant1_i = 0;
    sc_ant1_q = 0;
  endtask

  task automatic send_symbols(input int count, input int level);
    for (int n = 0; n < count; n++)
      drive_subcarriers(1, 0, SUBCARRIERS, level);
    end_input();
  endtask

  task automatic send_map(input logic [7:0] number, input map_t codes);
    for (int beat = 0; beat < 8; beat++) begin
      next_core_cycle();
      map_valid = 1;
      map_first = beat == 0;
      map_last = beat == 7;
      map_data = 0;
      if (beat == 0)
        map_data[7:0] = number;
      else
        for (int i = 0; i < 8; i++)
          if (8 * (beat - 1) + i < GROUPS)
            map_data[4 * i +: 4] = codes[8 * (beat - 1) + i];
    end
    next_core_cycle();
    map_valid = 0;
    map_first = 0;
    map_last = 0;
    map_data = 0;
  endtask

  function automatic map_t random_map();
    map_t codes;

    foreach (codes[g])
      codes[g] = 4'($urandom_range(8));
    return codes;
  endfunction

  // Burst contents when no estimate exists: H = 0 makes every LLR zero, so a
  // beat carries only the bit count of its group, or 0 on a continuous pilot.

  logic content_checks = 0;
  map_t map_for_symbol[256];
  int next_symbol = -1;
  int beat_index = 0;

  always @(negedge core_clk)
    if (content_checks && core_rst_n && llr_valid)
      check_content();

  function automatic void check_content();
    int expected_count;

    if (llr_sos) begin
      beat_index = 0;
      if (next_symbol >= 0 && llr_symbol != 8'(next_symbol))
        fail($sformatf("burst of symbol %0d, expected symbol %0d", llr_symbol, next_symbol));
      next_symbol = (llr_symbol + 1) % 256;
    end else begin
      beat_index++;
    end
    if (beat_index >= SUBCARRIERS)
      return;
    expected_count = pilot_at[beat_index] ? 0 : int'(map_for_symbol[llr_symbol][beat_index / 16]);
    if (llr_count != expected_count || llr_data != 0)
      fail($sformatf("symbol %0d subcarrier %0d: count %0d data %010h, expected count %0d and zero data",
                     llr_symbol, beat_index, llr_count, llr_data, expected_count));
  endfunction

  // Vector runs

  string case_root = "tests/cases";
  logic [31:0] info[INFO_WORDS];
  logic [71:0] setup[MAX_SETUP];
  logic [87:0] stimulus[MAX_STIMULUS];
  logic [87:0] expected[MAX_BEATS];
  int stimulus_count;
  int beat_total;
  int setup_count;
  int timed[$];
  logic [71:0] write_queue[$];
  logic serving = 0;
  logic server_busy = 0;

  logic comparing = 0;
  int next_beat = 0;
  int mismatches = 0;
  longint first_valid = -1;
  longint last_valid = -1;
  int valid_beats = 0;

  function automatic bit file_exists(string path);
    int descriptor;

    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic load_case(input string folder);
    string names[4] = '{"info", "setup", "stim", "expect"};
    longint last_cycle = -1;
    longint cycle;

    foreach (names[i])
      if (!file_exists({folder, "/", names[i], ".hex"}))
        fatal($sformatf("%s/%s.hex is missing", folder, names[i]));

    $readmemh({folder, "/info.hex"}, info, 0, INFO_WORDS - 1);
    stimulus_count = int'(info[0]);
    beat_total = int'(info[1]);
    setup_count = int'(info[2]);
    if (stimulus_count < 1 || stimulus_count > MAX_STIMULUS || beat_total > MAX_BEATS || setup_count > MAX_SETUP)
      fatal($sformatf("case sizes %0d stimulus, %0d beats, %0d setup exceed the bench", stimulus_count, beat_total,
                      setup_count));

    if (setup_count > 0)
      $readmemh({folder, "/setup.hex"}, setup, 0, setup_count - 1);
    $readmemh({folder, "/stim.hex"}, stimulus, 0, stimulus_count - 1);
    if (beat_total > 0)
      $readmemh({folder, "/expect.hex"}, expected, 0, beat_total - 1);

    for (int b = 0; b < beat_total; b++) begin
      cycle = longint'(expected[b][87:56]);
      if (cycle <= last_cycle || cycle >= stimulus_count + longint'(info[8]))
        fatal($sformatf("expected beat %0d has cycle %0d, out of order or past the run", b, cycle));
      last_cycle = cycle;
    end

    // timed writes by cycle
    timed.delete();
    for (int i = 0; i < setup_count; i++) begin
      if (setup[i][71:48] == BEFORE_STIMULUS)
        continue;
      if (setup[i][71:48] >= stimulus_count + longint'(info[8]))
        fatal($sformatf("setup entry %0d is timed past the run", i));
      timed.push_back(i);
      for (int j = timed.size() - 1; j > 0 && setup[timed[j - 1]][71:48] > setup[timed[j]][71:48]; j--) begin
        int swap = timed[j];
        timed[j] = timed[j - 1];
        timed[j - 1] = swap;
      end
    end
  endtask

  function automatic void apply_stimulus(logic [87:0] word);
    core_reset_by_stimulus = word[87];
    map_valid = word[86];
    map_first = word[85];
    map_last = word[84];
    sc_valid = word[83];
    sc_sos = word[82];
    sc_pilot = word[81];
    map_data = word[79:48];
    sc_ant1_q = word[47:36];
    sc_ant1_i = word[35:24];
    sc_ant0_q = word[23:12];
    sc_ant0_i = word[11:0];
  endfunction

  task automatic serve_timed_writes();
    logic [71:0] entry;
    int response;
    longint asked;

    while (serving) begin
      @(negedge fab_clk);
      if (write_queue.size() == 0)
        continue;
      server_busy = 1;
      entry = write_queue.pop_front();
      asked = longint'(entry[71:48]);
      try_write(entry[43:32], entry[31:0], response);
      if (response != RESP_OKAY)
        fail($sformatf("write of %08h to %s, timed at cycle %0d, got %s", entry[31:0], register_name(entry[43:32]),
                       asked, response_name(response)));
      else if (core_cycle - stimulus_origin > asked + 100)
        fail($sformatf("write timed at cycle %0d was done only in cycle %0d", asked, core_cycle - stimulus_origin));
      server_busy = 0;
    end
  endtask

  function automatic string beat_text(logic valid, logic [52:0] beat);
    return $sformatf("valid %b sos %b symbol %0d count %0d data %010h", valid, beat[52], beat[51:44], beat[43:40],
                     beat[39:0]);
  endfunction

  always @(negedge core_clk)
    if (comparing)
      compare_cycle();

  function automatic void compare_cycle();
    longint cycle = core_cycle - stimulus_origin;
    logic want_valid = 0;
    logic [52:0] want = 0;
    logic [52:0] got = {llr_sos, llr_symbol, llr_count, llr_data};

    if (next_beat < beat_total && longint'(expected[next_beat][87:56]) == cycle) begin
      want_valid = 1;
      want = expected[next_beat][52:0];
      next_beat++;
    end
    if (llr_valid !== want_valid || got !== want) begin
      if (mismatches < 5)
        $display("MISMATCH cycle %0d: expected %s, got %s", cycle, beat_text(want_valid, want),
                 beat_text(llr_valid, got));
      mismatches++;
    end
    if (llr_valid) begin
      if (first_valid < 0)
        first_valid = cycle;
      last_valid = cycle;
      valid_beats++;
    end
  endfunction

  task automatic run_vectors(input string name);
    string folder = {case_root, "/", name};
    longint run_cycles;
    logic [31:0] status;
    int figure;
    int next_timed = 0;

    load_case(folder);
    run_cycles = stimulus_count + longint'(info[8]);
    watchdog_cycle = 1000 + 100 * setup_count + run_cycles + 20000;
    start_with_resets();

    for (int i = 0; i < setup_count; i++)
      if (setup[i][71:48] == BEFORE_STIMULUS)
        write_register(setup[i][43:32], setup[i][31:0]);

    serving = 1;
    fork
      serve_timed_writes();
    join_none

    for (longint c = 0; c < run_cycles; c++) begin
      next_core_cycle();
      if (c == 0) begin
        stimulus_origin = core_cycle;
        comparing = 1;
      end
      apply_stimulus(c < stimulus_count ? stimulus[c] : 88'h0);
      while (next_timed < timed.size() && longint'(setup[timed[next_timed]][71:48]) == c) begin
        write_queue.push_back(setup[timed[next_timed]]);
        next_timed++;
      end
    end
    next_core_cycle();
    apply_stimulus(88'h0);

    while (write_queue.size() != 0 || server_busy)
      @(posedge fab_clk);
    serving = 0;

    // final state
    read_register(REG_STATUS, status);
    if ((status & info[4]) != (info[3] & info[4]))
      fail($sformatf("STATUS reads %08h, expected %08h under mask %08h", status, info[3], info[4]));
    expect_register(REG_DROPS, info[5], info[6]);
    if (info[7] != NO_CHECK)
      expect_register(REG_SATCOUNT, info[7]);
    comparing = 0;

    if (next_beat != beat_total)
      fail($sformatf("%0d of %0d expected beats were never reached", beat_total - next_beat, beat_total));
    if (mismatches != 0)
      fail($sformatf("%0d cycles of LLR output differ from the expected vectors", mismatches));
    $display("%s: %0d beats expected, %0d presented, %0d cycles mismatched", name, beat_total, valid_beats, mismatches);

    // irq against STATUS
    write_register(REG_IRQ_EN, 32'hFFF);
    expect_irq(status[11:0] != 0);
    write_register(REG_IRQ_EN, ~status & 32'hFFF);
    expect_irq(0);

    if (info[9] == 1) begin
      if (mismatches != 0 || next_beat != beat_total || valid_beats == 0)
        $display("no figure, since the LLR output does not match");
      else if ((status & DROP_FLAGS) != 0)
        $display("no figure, since STATUS %03h shows dropped input", status);
      else begin
        figure = int'(longint'(valid_beats) * 1000 / (last_valid - first_valid + 1));
        $display("FIGURE subcarriers_per_kcycle %0d", figure);
      end
    end
  endtask

  // Registers test

  task automatic test_registers();
    logic [31:0] patterns[5];
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] coefficients[COEF_ROWS][NUM_TAPS];
    logic [11:0] unmapped[$];
    int response;
    map_t codes;
    longint start;

    watchdog_cycle = 200000;
    start_with_resets();

    // reset values
    foreach (registers[i])
      expect_register(registers[i].offset, registers[i].reset);
    for (int r = 0; r < COEF_ROWS; r++)
      for (int i = 0; i < NUM_TAPS; i++)
        expect_register(coef_offset(r, i), 0);

    // every RW field
    foreach (registers[i]) begin
      if (registers[i].kind != RW)
        continue;
      patterns = '{32'hFFFF_FFFF, 32'h0, 32'h5555_5555, 32'hAAAA_AAAA, $urandom};
      foreach (patterns[p]) begin
        write_register(registers[i].offset, patterns[p]);
        expect_register(registers[i].offset, patterns[p] & registers[i].mask);
      end
      write_register(registers[i].offset, registers[i].reset);
    end

    for (int r = 0; r < COEF_ROWS; r++)
      for (int i = 0; i < NUM_TAPS; i++) begin
        coefficients[r][i] = $urandom;
        write_register(coef_offset(r, i), coefficients[r][i]);
      end
    for (int r = 0; r < COEF_ROWS; r++)
      for (int i = 0; i < NUM_TAPS; i++)
        expect_register(coef_offset(r, i), coefficients[r][i] & 32'hFFF);

    // Leave tap 0 at 1.0 in every row, so that a pilot symbol gives H = R.
    for (int r = 0; r < COEF_ROWS; r++)
      for (int i = 0; i < NUM_TAPS; i++) begin
        coefficients[r][i] = i == 0 ? 1024 : 0;
        write_register(coef_offset(r, i), coefficients[r][i]);
      end

    // writes that must not land
    foreach (registers[i])
      if (registers[i].kind == RO)
        write_register(registers[i].offset, ~registers[i].reset);

    unmapped = '{12'h008, 12'h00C, 12'h064, 12'h068, 12'h070, 12'h080, 12'h0FC, 12'h100, 12'h200, 12'h3FC};
    foreach (unmapped[i])
      if (register_at(unmapped[i]).mask != 0)
        fatal($sformatf("offset %03h is taken as unmapped but is a register", unmapped[i]));
    for (int r = 0; r < COEF_ROWS; r += 23)
      for (int i = NUM_TAPS; i < 8; i++)
        unmapped.push_back(coef_offset(r, i));
    unmapped.push_back(coef_offset(COEF_ROWS - 1, 7));
    for (int r = COEF_ROWS; 32 * r < 12'hC00; r++)
      unmapped.push_back(coef_offset(r, $urandom_range(7)));
    foreach (unmapped[i]) begin
      write_register(unmapped[i], $urandom | 1);
      expect_register(unmapped[i], 0);
    end

    foreach (registers[i])
      expect_register(registers[i].offset, registers[i].reset);
    for (int r = 0; r < COEF_ROWS; r++)
      for (int i = 0; i < NUM_TAPS; i++)
        expect_register(coef_offset(r, i), coefficients[r][i]);

    // non-word transfer sizes
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb.transfer(REG_DELAY, 1'b1, 3'(size), 32'h0000_0123, value, response);
      if (response != RESP_ERROR)
        fail($sformatf("write with hsize %0d got %s", size, response_name(response)));
      ahb.transfer(REG_DELAY, 1'b0, 3'(size), 32'h0, value, response);
      if (response != RESP_ERROR)
        fail($sformatf("read with hsize %0d got %s", size, response_name(response)));
    end
    expect_register(REG_DELAY, DELAY_AT_RESET);

    // flags from pin traffic
    drive_subcarriers(0, 0, 5, -1);
    end_input();
    wait_core_cycles(50);
    expect_register(REG_STATUS, 1 << ST_UNFRAMED);

    codes = random_map();
    send_map(8'd200, codes);
    send_map(8'd20, codes);
    codes[GROUPS - 2] = 4'd9;
    send_map(8'd1, codes);
    codes[GROUPS - 2] = 4'd8;
    for (int n = 5; n <= 8; n++)
      send_map(8'(n), codes);
    send_map(8'd3, codes);
    send_map(8'd9, codes);
    wait_core_cycles(20);
    expect_register(REG_STATUS, (1 << ST_UNFRAMED) | (1 << ST_MAP_LATE) | (1 << ST_MAP_EARLY)
                    | (1 << ST_MAP_MALFORMED) | (1 << ST_MAP_FULL) | (1 << ST_MAP_ORDER));
    expect_register(REG_DROPS, 5 << 16);

    // A short data symbol, a saturating pilot symbol and a data symbol whose
    // burst is dropped, because DELAY is lowered while the pilot symbol arrives.
    start = core_cycle + 1;
    fork
      begin
        drive_subcarriers(1, 0, 100, 2047);
        drive_subcarriers(1, 1, SUBCARRIERS, 2047);
        drive_subcarriers(1, 0, SUBCARRIERS, 2047);
        drive_subcarriers(0, 0, 3, 2047);
        end_input();
      end
      begin
        wait_until_cycle(start + 400);
        write_register(REG_DELAY, 2408);
      end
    join
    wait_until_cycle(start + 100 + DELAY_AT_RESET + SUBCARRIERS + 200);
    status = 32'h0000_09FF;
    expect_register(REG_STATUS, status);
    expect_register(REG_DROPS, 32'h0005_0101);
    expect_register(REG_SATCOUNT, 2 * SUBCARRIERS);
    expect_register(REG_STATE, 3);

    // W1C and irq
    write_register(REG_STATUS, 0);
    expect_register(REG_STATUS, status);
    write_register(REG_IRQ_EN, 32'hFFF);
    expect_irq(1);
    for (int b = 0; b < STATUS_BITS; b++) begin
      write_register(REG_IRQ_EN, 1 << b);
      expect_irq(status[b]);
      write_register(REG_STATUS, 1 << b);
      status[b] = 0;
      expect_register(REG_STATUS, status);
      expect_irq(0);
    end
    write_register(REG_IRQ_EN, 32'hFFF);
    expect_irq(0);
    write_register(REG_IRQ_EN, 0);

    // counters clear on any write
    write_register(REG_DROPS, 32'hFFFF_FFFF);
    expect_register(REG_DROPS, 0);
    write_register(REG_SATCOUNT, 0);
    expect_register(REG_SATCOUNT, 0);
  endtask

  // Resets test

  function automatic logic [31:0] random_field(register_t target, logic [31:0] avoid);
    logic [31:0] value;

    do
      value = $urandom & target.mask;
    while (value == target.reset || value == avoid);
    return value;
  endfunction

  task automatic sweep_point(input bit core, input bit fabric, input bit write, input real offset);
    register_t chosen[$];
    register_t candidate;
    logic [31:0] old_values[4];
    logic [31:0] after_value;
    logic [31:0] new_value;
    logic [31:0] read_data;
    logic [31:0] unused;
    logic [31:0] value;
    logic [31:0] allowed;
    int response;
    int after_response;
    string what;

    // Entry 0 is the target, 1 and 2 are bystanders and 3 is written right
    // after the reset.
    while (chosen.size() < 4) begin
      bit taken = 0;

      candidate = sweep_registers[$urandom_range(sweep_registers.size() - 1)];
      foreach (chosen[i])
        taken |= chosen[i].offset == candidate.offset;
      if (!taken)
        chosen.push_back(candidate);
    end
    foreach (chosen[i]) begin
      old_values[i] = random_field(chosen[i], 0);
      write_register(chosen[i].offset, old_values[i]);
    end
    new_value = random_field(chosen[0], old_values[0]);
    after_value = random_field(chosen[3], old_values[3]);
    if (core && fabric)
      what = "core and fabric";
    else if (core)
      what = "core";
    else
      what = "fabric";
    what = $sformatf("%s reset %0.1f ns into a %s of %s", what, offset, write ? "write" : "read",
                     register_name(chosen[0].offset));

    fork
      ahb.transfer(chosen[0].offset, write, 3'd2, new_value, read_data, response);
      begin
        @(posedge fab_clk);
        #(FABRIC_DRIVE + offset);
        pulse_resets(core, fabric, RESET_MIN);
      end
    join

    // first access after the reset
    ahb.transfer(chosen[3].offset, 1'b1, 3'd2, after_value, unused, after_response);
    if (after_response == RESP_ABORTED || (!core && after_response != RESP_OKAY))
      fail($sformatf("write right after a %s got %s", what, response_name(after_response)));

    if (!write && response == RESP_OKAY && read_data != old_values[0])
      fail($sformatf("%s returned %08h, expected %08h", what, read_data, old_values[0]));
    if (!core && response == RESP_ERROR)
      fail($sformatf("%s got ERROR", what));

    // The fabric side may still see the core in reset for a few cycles.
    if (core)
      repeat (8)
        @(posedge fab_clk);
    foreach (chosen[i]) begin
      read_register(chosen[i].offset, value);
      allowed = core ? chosen[i].reset : old_values[i];
      if (i == 3 && after_response == RESP_OKAY)
        allowed = after_value;
      if (i == 0 && write && !core && response != RESP_OKAY && value == new_value)
        continue;
      if (i == 0 && write && !core && response == RESP_OKAY)
        allowed = new_value;
      if (value != allowed)
        fail($sformatf("after a %s, %s reads %08h, expected %08h", what, register_name(chosen[i].offset), value,
                       allowed));
    end
  endtask

  task automatic sweep_resets();
    logic [31:0] unused;
    int response;
    real start;
    real length[2];

    // undisturbed transfer lengths
    for (int write = 1; write >= 0; write--) begin
      start = $realtime;
      ahb.transfer(REG_THRESH, write[0], 3'd2, 32'h0F1E_2D3C, unused, response);
      length[write] = $realtime - start;
    end

    for (int kind = 1; kind <= 3; kind++)
      for (int write = 1; write >= 0; write--) begin
        for (real offset = 0; offset < length[write] + core_period; offset += core_period)
          sweep_point(kind[0], kind[1], write[0], offset + core_period * $urandom_range(99) / 100.0);
        for (real offset = 0; offset < length[write] + FABRIC_PERIOD; offset += FABRIC_PERIOD)
          sweep_point(kind[0], kind[1], write[0], offset + FABRIC_PERIOD * $urandom_range(99) / 100.0);
      end
  endtask

  task automatic test_resets();
    map_t codes;
    longint start;
    logic [31:0] value;
    int response;

    watchdog_cycle = 300000;
    start_with_resets();
    strict_bursts = 1;
    content_checks = 1;

    // first stream, non-default setup
    write_register(REG_PILOT, 32'h002A_575C);
    for (int i = 0; i < 8; i++)
      write_register(REG_CP_POS + 12'(4 * i), ((62 + 98 * i) << 16) | (13 + 98 * i));
    write_register(REG_EST, 5);
    write_register(REG_MRC, 12);
    write_register(REG_LOOP, 32'h301);
    write_register(REG_DELAY, 2408);
    write_register(REG_THRESH, 32'h0F1E_2D3C);
    write_register(REG_LLR, 6);
    write_register(REG_SYMNUM, 10);
    codes = random_map();
    for (int s = 10; s < 17; s++)
      map_for_symbol[s] = codes;
    send_map(8'd10, codes);
    next_symbol = 10;

    start = core_cycle + 1;
    fork
      send_symbols(7, -1);
      begin
        // fabric reset mid-burst
        wait_until_cycle(start + 2408 + 400);
        fork
          begin
            ahb.transfer(REG_THRESH, 1'b0, 3'd2, 32'h0, value, response);
            if (response == RESP_OKAY && value != 32'h0F1E_2D3C)
              fail($sformatf("THRESH read across a fabric reset returned %08h", value));
          end
          begin
            @(posedge fab_clk);
            #(FABRIC_DRIVE + 27.5);
            pulse_resets(0, 1, RESET_MIN);
          end
        join
        write_register(REG_IRQ_EN, 1 << ST_OVERRUN);
        expect_configuration();
        expect_register(REG_STATUS, 0);
        expect_register(REG_DROPS, 0);
        expect_register(REG_SATCOUNT, 0);
        expect_register(REG_PHASE, 0);
        expect_register(REG_STATE, 0);

        // core reset mid-burst
        wait_until_cycle(start + 6 * SUBCARRIERS + 300);
        fork
          pulse_resets(1, 0, 400.0);
          begin
            #(150.0);
            ahb.transfer(REG_ID, 1'b0, 3'd2, 32'h0, value, response);
            if (response != RESP_ERROR)
              fail($sformatf("read during core reset got %s", response_name(response)));
            try_write(REG_THRESH, 32'h1234_5678, response);
            if (response != RESP_ERROR)
              fail($sformatf("write during core reset got %s", response_name(response)));
          end
        join
        try_write(REG_LLR, 9, response);
        if (response == RESP_ABORTED)
          fail("write right after the core reset got no response");
      end
    join

    // The rest of symbol 16 arrives after the reset with no start marker.
    wait_core_cycles(100);
    expect_register(REG_ID, BLOCK_ID);
    expect_configuration();
    expect_register(REG_STATUS, 1 << ST_UNFRAMED);
    expect_register(REG_DROPS, 0);
    expect_register(REG_SATCOUNT, 0);
    expect_register(REG_PHASE, 0);
    expect_register(REG_STATE, 0);

    // second stream, reconfigured
    write_register(REG_DELAY, 2600);
    write_register(REG_SYMNUM, 200);
    for (int i = 0; i < 8; i++)
      write_register(REG_CP_POS + 12'(4 * i), ((41 + 97 * i) << 16) | (7 + 97 * i));

    // Symbol 200 gets no map, so its burst shows that the reset left every
    // group off.
    codes = random_map();
    map_for_symbol[200] = 0;
    for (int s = 201; s < 204; s++)
      map_for_symbol[s] = codes;
    send_map(8'd201, codes);
    next_symbol = 200;
    start = core_cycle + 1;
    send_symbols(4, -1);
    wait_until_cycle(start + 2600 + 4 * SUBCARRIERS + 100);
    if (next_symbol != 204)
      fail($sformatf("last burst after the core reset is of symbol %0d, expected 203", next_symbol - 1));
    expect_register(REG_STATUS, 1 << ST_UNFRAMED);

    write_register(REG_IRQ_EN, 1 << ST_UNFRAMED);
    expect_irq(1);
    write_register(REG_STATUS, 1 << ST_UNFRAMED);
    expect_irq(0);
    write_register(REG_IRQ_EN, 0);
    content_checks = 0;

    sweep_resets();
  endtask

  // Overrun test

  task automatic test_overrun();
    longint start;

    watchdog_cycle = 60000;
    start_with_resets();
    write_register(REG_DELAY, 4500);
    start = core_cycle + 1;
    send_symbols(8, -1);
    wait_until_cycle(start + 7 * SUBCARRIERS + 4500 + SUBCARRIERS + 100);
    expect_register(REG_STATUS, 1 << ST_OVERRUN, 1 << ST_OVERRUN);
  endtask

  initial begin
    string test = "";
    int seed;

    build_register_map();
    note_core_reset();
    foreach (map_for_symbol[s])
      map_for_symbol[s] = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("cases=%s", case_root));
    if (!$value$plusargs("test=%s", test))
      fatal("no +test given");

    case (test)
      "registers": test_registers();
      "resets": test_resets();
      "overrun": test_overrun();
      default: run_vectors(test);
    endcase
    finish();
  end

endmodule
