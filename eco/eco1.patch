ECO 1: STATE[4:2] reads the number of pending maps

diff --git a/model/ofdmrx_model.py b/model/ofdmrx_model.py
index ae6ed5c..41ebeec 100644
--- a/model/ofdmrx_model.py
+++ b/model/ofdmrx_model.py
@@ -448,7 +448,7 @@ class Receiver:
         if offset == REG_PHASE:
             return self.theta | (self.omega & 0xFFFF) << 16
         if offset == REG_STATE:
-            return int(self.valid[0]) | int(self.valid[1]) << 1
+            return int(self.valid[0]) | int(self.valid[1]) << 1 | len(self.maps.pending) << 2
         if REG_COEF <= offset < REG_COEF + 32 * self.rows:
             row, tap = (offset - REG_COEF) >> 5, (offset >> 2) & 7
             return self.coef[row][tap] & 0xFFF if tap < self.taps else 0
diff --git a/model/test_model.py b/model/test_model.py
index 7912227..18fad61 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,8 +4,8 @@
 import math
 import random
 
-from ofdmrx_model import (MapTable, ST_MAP_EARLY, ST_MAP_FULL, ST_MAP_LATE, ST_MAP_MALFORMED, ST_MAP_ORDER,
-                          phasor, reference_signs, rnd, s16, sat, usat, vector_angle)
+from ofdmrx_model import (REG_STATE, MapTable, Receiver, ST_MAP_EARLY, ST_MAP_FULL, ST_MAP_LATE, ST_MAP_MALFORMED,
+                          ST_MAP_ORDER, phasor, reference_signs, rnd, s16, sat, usat, vector_angle)
 
 TURN = 65536
 
@@ -89,6 +89,20 @@ def test_map_checks():
     assert wrap.pending and wrap.next == 0
 
 
+def test_state_count():
+    receiver = Receiver()
+    assert receiver.read(REG_STATE) == 0
+    for number in range(1, 6):
+        send(receiver.maps, number)
+    assert receiver.read(REG_STATE) == 4 << 2
+    receiver.maps.swap(2)
+    assert receiver.read(REG_STATE) == 2 << 2
+    receiver.valid = [True, True]
+    assert receiver.read(REG_STATE) == 2 << 2 | 3
+    receiver.reset_core()
+    assert receiver.read(REG_STATE) == 0
+
+
 if __name__ == "__main__":
     for name, test in sorted(globals().items()):
         if name.startswith("test_"):
diff --git a/rtl/ofdmrx.sv b/rtl/ofdmrx.sv
index e9bcec4..dd6ad3b 100644
--- a/rtl/ofdmrx.sv
+++ b/rtl/ofdmrx.sv
@@ -123,6 +123,7 @@ module ofdmrx
   logic [15:0] st_theta;
   logic [15:0] st_omega;
   logic [1:0] st_est_valid;
+  logic [2:0] st_pending;
 
   // Phase prediction from the back end
   logic [11:0] pred_cos;
@@ -511,6 +512,7 @@ module ofdmrx
     .burst_symbol(burst_symbol),
     .lookup_group(lookup_group),
     .lookup_count(lookup_count),
+    .pending_count(st_pending),
     .ev_map_late(ev_map_late),
     .ev_map_early(ev_map_early),
     .ev_map_malformed(ev_map_malformed),
@@ -658,6 +660,7 @@ module ofdmrx
     .st_theta(st_theta),
     .st_omega(st_omega),
     .st_est_valid(st_est_valid),
+    .st_pending(st_pending),
     .irq_core(irq_core)
   );
 
diff --git a/rtl/ofdmrx_maptab.sv b/rtl/ofdmrx_maptab.sv
index 00f4fcd..cd106dd 100644
--- a/rtl/ofdmrx_maptab.sv
+++ b/rtl/ofdmrx_maptab.sv
@@ -26,6 +26,8 @@ module ofdmrx_maptab
   input  logic [5:0]  lookup_group,
   output logic [3:0]  lookup_count,
 
+  output logic [2:0]  pending_count,
+
   output logic        ev_map_late,
   output logic        ev_map_early,
   output logic        ev_map_malformed,
@@ -323,6 +325,8 @@ module ofdmrx_maptab
     end
   end
 
+  assign pending_count = pending;
+
   // Active map
   logic [CODE_BITS-1:0] active;
   logic                 clk_active;
diff --git a/rtl/ofdmrx_regs.sv b/rtl/ofdmrx_regs.sv
index d5a8111..2243a04 100644
--- a/rtl/ofdmrx_regs.sv
+++ b/rtl/ofdmrx_regs.sv
@@ -56,6 +56,7 @@ module ofdmrx_regs
   input  logic [15:0] st_theta,
   input  logic [15:0] st_omega,
   input  logic [1:0] st_est_valid,
+  input  logic [2:0] st_pending,
 
   // Interrupt, before synchronization
   output logic irq_core
@@ -463,7 +464,7 @@ module ofdmrx_regs
         ADDR_SATCOUNT: reg_rdata[15:0] = satcount;
         ADDR_DROPS: reg_rdata[23:0] = {map_drop_count, burst_drop_count, short_count};
         ADDR_PHASE: reg_rdata = {st_omega, st_theta};
-        ADDR_STATE: reg_rdata[1:0] = st_est_valid;
+        ADDR_STATE: reg_rdata[4:0] = {st_pending, st_est_valid};
         default: reg_rdata = '0;
       endcase
     end
diff --git a/tb/ofdmrx_tb.sv b/tb/ofdmrx_tb.sv
index 63d51a7..5d54f77 100644
--- a/tb/ofdmrx_tb.sv
+++ b/tb/ofdmrx_tb.sv
@@ -270,7 +270,7 @@ module ofdmrx_tb;
     add_register(REG_SATCOUNT, WC, 32'hFFFF, 0);
     add_register(REG_DROPS, WC, 32'hFF_FFFF, 0);
     add_register(REG_PHASE, RO, 32'hFFFF_FFFF, 0);
-    add_register(REG_STATE, RO, 32'h3, 0);
+    add_register(REG_STATE, RO, 32'h1F, 0);
 
     foreach (registers[i])
       if (registers[i].kind == RW && registers[i].offset != REG_IRQ_EN)
@@ -566,6 +566,252 @@ module ofdmrx_tb;
                      llr_symbol, beat_index, llr_count, llr_data, expected_count));
   endfunction
 
+  // Map queue prediction
+  //
+  // We rebuild the number of pending maps from the pins, by the rules of the
+  // map port, and check STATE[4:2] of every read against it. A swap shows at
+  // the pins only with its burst's llr_sos, SWAP_LEAD cycles after it is made,
+  // so the prediction runs that many cycles behind the pins.
+
+  localparam int SWAP_LEAD = 6;
+  localparam int HISTORY = 256;
+  localparam int BEATS_DISCARDED = 0;
+  localparam int BEATS_BETWEEN = 1;
+  localparam int BEATS_IN_MAP = 2;
+
+  realtime core_edge_time = 0;
+  realtime fabric_edge_time = 0;
+  realtime transfer_end_time = -1000.0;
+  int core_resets = 0;
+  int fabric_resets = 0;
+  logic core_reset_seen = 0;
+
+  always @(posedge core_clk)
+    core_edge_time = $realtime;
+
+  always @(posedge fab_clk)
+    fabric_edge_time = $realtime;
+
+  always @(negedge core_rst_n) begin
+    core_reset_seen = 1;
+    core_resets++;
+  end
+
+  always @(negedge fab_rst_n)
+    fabric_resets++;
+
+  // Pins by cycle
+  logic        pin_reset[HISTORY];
+  logic        pin_beat[HISTORY];
+  logic        pin_first[HISTORY];
+  logic        pin_last[HISTORY];
+  logic [31:0] pin_data[HISTORY];
+  logic        pin_burst[HISTORY];
+  logic [7:0]  pin_symbol[HISTORY];
+
+  // Prediction
+  logic [7:0] pending_maps[$];
+  logic [7:0] queue_next = 0;
+  logic       queue_known = 0;
+  int         receiver = BEATS_DISCARDED;
+  int         beat_number = 0;
+  logic [7:0] open_number = 0;
+  logic       map_done = 0;
+  logic [7:0] done_number = 0;
+  logic [7:0] symnum_load[longint];
+  longint     queue_cycle = 1;
+  int         count_in[HISTORY];
+  logic       count_known[HISTORY];
+
+  // STATE reads
+  longint      waiting_served[$];
+  logic [31:0] waiting_data[$];
+  int          state_reads_checked = 0;
+  longint      last_state_served = -1;
+
+  always @(negedge core_clk)
+    sample_pins();
+
+  function automatic void sample_pins();
+    int at = int'(core_cycle % HISTORY);
+
+    pin_reset[at] = !core_rst_n || core_reset_seen;
+    core_reset_seen = 0;
+    pin_beat[at] = map_valid;
+    pin_first[at] = map_first;
+    pin_last[at] = map_last;
+    pin_data[at] = map_data;
+    pin_burst[at] = llr_valid && llr_sos;
+    pin_symbol[at] = llr_symbol;
+    while (queue_cycle + SWAP_LEAD <= core_cycle) begin
+      step_queue(queue_cycle);
+      queue_cycle++;
+    end
+  endfunction
+
+  function automatic bit at_or_behind(logic [7:0] number, logic [7:0] symbol);
+    logic [7:0] distance = number - symbol;
+
+    return distance == 0 || distance[7];
+  endfunction
+
+  function automatic void take_beat(logic first, logic last, logic [31:0] data);
+    logic bad;
+
+    if (first) begin
+      receiver = last ? BEATS_DISCARDED : BEATS_IN_MAP;
+      beat_number = 1;
+      open_number = data[7:0];
+    end else if (receiver != BEATS_IN_MAP) begin
+      receiver = BEATS_DISCARDED;
+    end else begin
+      bad = last != (beat_number == 7);
+      for (int g = 0; g < (beat_number == 7 ? 2 : 8); g++)
+        bad |= data[4 * g +: 4] > 4'd8;
+      if (bad) begin
+        receiver = BEATS_DISCARDED;
+      end else if (beat_number == 7) begin
+        receiver = BEATS_BETWEEN;
+        map_done = 1;
+        done_number = open_number;
+      end else begin
+        beat_number++;
+      end
+    end
+  endfunction
+
+  function automatic void take_map(logic [7:0] number);
+    logic [7:0] ahead = number - queue_next;
+
+    if (ahead[7] || ahead >= 8'(MAP_WINDOW))
+      return;
+    if (pending_maps.size() != 0 && ahead <= 8'(pending_maps[$] - queue_next))
+      return;
+    if (pending_maps.size() >= PENDING_MAPS)
+      return;
+    pending_maps.push_back(number);
+  endfunction
+
+  // Cycle by cycle: the count that a read served in the cycle returns, then
+  // what the cycle changes, in the order of the map checks
+  function automatic void step_queue(longint cycle);
+    int at = int'(cycle % HISTORY);
+    int burst_at = int'((cycle + SWAP_LEAD) % HISTORY);
+
+    count_in[at] = pending_maps.size();
+    count_known[at] = queue_known;
+    while (waiting_served.size() != 0 && waiting_served[0] <= cycle)
+      check_state_read(waiting_served.pop_front(), waiting_data.pop_front());
+
+    if (pin_reset[at]) begin
+      pending_maps.delete();
+      symnum_load.delete();
+      queue_next = 0;
+      queue_known = 1;
+      receiver = BEATS_DISCARDED;
+      map_done = 0;
+      return;
+    end
+
+    if (symnum_load.exists(cycle)) begin
+      queue_next = symnum_load[cycle];
+      symnum_load.delete(cycle);
+    end
+
+    // swap for a burst starting SWAP_LEAD cycles later
+    if (pin_burst[burst_at]) begin
+      while (pending_maps.size() != 0 && at_or_behind(pending_maps[0], pin_symbol[burst_at]))
+        void'(pending_maps.pop_front());
+      queue_next = pin_symbol[burst_at] + 8'd1;
+    end
+
+    // checks of a map completed by the previous cycle's beat
+    if (map_done) begin
+      map_done = 0;
+      take_map(done_number);
+    end
+
+    if (pin_beat[at])
+      take_beat(pin_first[at], pin_last[at], pin_data[at]);
+  endfunction
+
+  function automatic void check_state_read(longint served, logic [31:0] data);
+    int at = int'(served % HISTORY);
+    logic [31:0] expected = 32'(count_in[at]) << 2;
+
+    if (!count_known[at])
+      return;
+    if ((data & ~32'h3) != expected)
+      fail($sformatf("STATE read in cycle %0d returns %08h, expected a map count of %0d and zero above it", served,
+                     data, count_in[at]));
+    state_reads_checked++;
+    last_state_served = served;
+  endfunction
+
+  function automatic void take_state_read(longint served, logic [31:0] data);
+    if (served < queue_cycle) begin
+      check_state_read(served, data);
+    end else begin
+      waiting_served.push_back(served);
+      waiting_data.push_back(data);
+    end
+  endfunction
+
+  // Register handshake: a transfer whose address phase ends at a fabric edge,
+  // at least two fabric cycles after the previous transfer, raises its request
+  // at the next fabric edge, and the core serves it in the cycle that begins at
+  // the second core edge after the request.
+  always @(negedge fab_clk)
+    if (fab_rst_n && ahb_hsel && ahb_htrans[1] && ahb_hready)
+      fork
+        watch_transfer(ahb_haddr, ahb_hwrite, ahb_hsize);
+      join_none
+
+  task automatic watch_transfer(input logic [11:0] address, input logic write, input logic [2:0] size);
+    int core_resets_before = core_resets;
+    int fabric_resets_before = fabric_resets;
+    bit idle = $realtime + FABRIC_PERIOD / 2.0 - transfer_end_time > 2.0 * FABRIC_PERIOD - 0.5;
+    bit state_read = !write && size == 3'd2 && address[11:2] == REG_STATE[11:2];
+    bit symnum_write = write && size == 3'd2 && address[11:2] == REG_SYMNUM[11:2];
+    bit clear = 1;
+    bit error = 0;
+    realtime request = 0;
+    longint served = -1;
+    logic [31:0] data = 0;
+
+    @(posedge fab_clk);
+    fork
+      begin
+        @(posedge fab_clk);
+        request = $realtime;
+        clear = request > core_edge_time;
+        @(posedge core_clk);
+        clear &= $realtime > request;
+        @(posedge core_clk);
+        @(negedge core_clk);
+        served = core_cycle;
+        if (symnum_write) begin
+          if (core_resets != core_resets_before || fabric_resets != fabric_resets_before || !idle || !clear)
+            queue_known = 0;
+          else
+            symnum_load[served + 1] = ahb_hwdata[7:0];
+        end
+      end
+      begin
+        do
+          @(negedge fab_clk);
+        while (!ahb_hreadyout);
+        data = ahb_hrdata;
+        error = ahb_hresp;
+        transfer_end_time = $realtime + FABRIC_PERIOD / 2.0;
+      end
+    join
+
+    if (state_read && idle && clear && !error && core_resets == core_resets_before
+        && fabric_resets == fabric_resets_before)
+      take_state_read(served, data);
+  endtask
+
   // Vector runs
 
   string case_root = "tests/cases";
@@ -919,7 +1165,7 @@ module ofdmrx_tb;
     expect_register(REG_STATUS, status);
     expect_register(REG_DROPS, 32'h0005_0101);
     expect_register(REG_SATCOUNT, 2 * SUBCARRIERS);
-    expect_register(REG_STATE, 3);
+    expect_register(REG_STATE, 4 << 2 | 3);
 
     // W1C and irq
     write_register(REG_STATUS, 0);
@@ -945,6 +1191,217 @@ module ofdmrx_tb;
     expect_register(REG_SATCOUNT, 0);
   endtask
 
+  // Map queue test
+
+  localparam real PLAN_MARGIN = 1.0;
+
+  // Time of the core edge after which core_cycle reads `cycle`
+  function automatic realtime core_edge_at(longint cycle);
+    return core_edge_time + (cycle - core_cycle) * core_period;
+  endfunction
+
+  function automatic longint served_in(realtime request);
+    return core_cycle + longint'($floor((request - core_edge_time) / core_period)) + 2;
+  endfunction
+
+  // A request edge for a read served in `target`: a fabric edge between core
+  // edges target - 2 and target - 1, clear of both by PLAN_MARGIN and late
+  // enough to start the transfer. Zero if there is none.
+  function automatic realtime request_for(longint target);
+    realtime low = core_edge_at(target - 2) + PLAN_MARGIN;
+    realtime high = core_edge_at(target - 1) - PLAN_MARGIN;
+    realtime candidate = fabric_edge_time + FABRIC_PERIOD * $ceil((low - fabric_edge_time) / FABRIC_PERIOD);
+
+    if (candidate >= high || candidate - 3 * FABRIC_PERIOD < $realtime + 1.0)
+      return 0;
+    return candidate;
+  endfunction
+
+  // The first fabric edge after `after` that is clear of the core edges
+  function automatic realtime clear_request_after(realtime after);
+    realtime candidate = fabric_edge_time + FABRIC_PERIOD * $ceil((after - fabric_edge_time) / FABRIC_PERIOD);
+    realtime phase;
+
+    forever begin
+      phase = candidate - core_edge_at(served_in(candidate) - 2);
+      if (phase > PLAN_MARGIN && phase < core_period - PLAN_MARGIN)
+        return candidate;
+      candidate += FABRIC_PERIOD;
+    end
+  endfunction
+
+  // ahb.transfer drives its address phase after the next fabric edge, and the
+  // request rises one edge after the address phase, so we call it three edges
+  // before the request.
+  task automatic read_state_at(input realtime request, input longint target, input logic [31:0] expected);
+    logic [31:0] value;
+    int checked = state_reads_checked;
+
+    do
+      @(posedge fab_clk);
+    while ($realtime < request - 3 * FABRIC_PERIOD - 0.5);
+    if ($realtime > request - 3 * FABRIC_PERIOD + 0.5)
+      fatal($sformatf("read planned for cycle %0d starts too late", target));
+    read_register(REG_STATE, value);
+    if (value != expected)
+      fail($sformatf("STATE read planned for cycle %0d returns %08h, expected %08h", target, value, expected));
+    wait_core_cycles(SWAP_LEAD + 2);
+    if (state_reads_checked == checked || last_state_served != target)
+      fail($sformatf("STATE read planned for cycle %0d was not checked in that cycle", target));
+  endtask
+
+  task automatic send_map_ending(input longint last, input logic [7:0] number, input map_t codes);
+    if (core_cycle > last - 8)
+      fatal($sformatf("map %0d cannot end in cycle %0d any more", number, last));
+    while (core_cycle < last - 8)
+      next_core_cycle();
+    send_map(number, codes);
+  endtask
+
+  // A read served `offset` cycles after the cycle in which a map is taken
+  task automatic read_around_map(input logic [7:0] number, input map_t codes, input int offset,
+                                 input logic [31:0] expected);
+    realtime request = clear_request_after($realtime + 8 * FABRIC_PERIOD);
+    longint target = served_in(request);
+
+    fork
+      send_map_ending(target - offset - 1, number, codes);
+      read_state_at(request, target, expected);
+    join
+  endtask
+
+  task automatic test_map_queue();
+    map_t codes = random_map();
+    map_t bad = codes;
+    int delays[5] = '{2800, 2408, 2408, 2408, 2408};
+    int offsets[5] = '{0, 0, 0, 1, -1};
+    longint swaps[5];
+    realtime requests[5];
+    int planned = 0;
+
+    watchdog_cycle = core_cycle + 40000;
+
+    // core reset with a full queue
+    expect_register(REG_STATE, 4 << 2 | 3);
+    pulse_resets(1, 0, RESET_MIN);
+    repeat (8)
+      @(posedge fab_clk);
+    expect_register(REG_STATE, 0);
+
+    // The tail of a map after the reset is discarded without a flag.
+    for (int beat = 5; beat < 8; beat++) begin
+      next_core_cycle();
+      map_valid = 1;
+      map_last = beat == 7;
+      map_data = 32'h2222_2222;
+    end
+    next_core_cycle();
+    map_valid = 0;
+    map_last = 0;
+    map_data = 0;
+
+    // filling the queue, with a late, an early, an out-of-order, a malformed
+    // and a full map between
+    write_register(REG_SYMNUM, 254);
+    send_map(8'd254, codes);
+    expect_register(REG_STATE, 1 << 2);
+    send_map(8'd253, codes);
+    send_map(8'd14, codes);
+    expect_register(REG_STATE, 1 << 2);
+    send_map(8'd255, codes);
+    expect_register(REG_STATE, 2 << 2);
+    send_map(8'd255, codes);
+    send_map(8'd0, codes);
+    expect_register(REG_STATE, 3 << 2);
+    bad[GROUPS - 1] = 4'd9;
+    send_map(8'd1, bad);
+    expect_register(REG_STATE, 3 << 2);
+    send_map(8'd1, codes);
+    expect_register(REG_STATE, 4 << 2);
+    send_map(8'd2, codes);
+    expect_register(REG_STATE, 4 << 2);
+    expect_register(REG_STATUS, (1 << ST_MAP_LATE) | (1 << ST_MAP_EARLY) | (1 << ST_MAP_MALFORMED)
+                    | (1 << ST_MAP_FULL) | (1 << ST_MAP_ORDER));
+    expect_register(REG_DROPS, 5 << 16);
+    write_register(REG_STATUS, 32'hFFF);
+    write_register(REG_DROPS, 0);
+
+    // Swaps, with reads placed on them. Symbols 254 to 2 follow each other,
+    // each after the fewest idle cycles that let its read be served `offsets`
+    // cycles from its swap. Symbol 255 gets the lower LLR_DELAY, so its burst
+    // would start 408 cycles after the one of 254 and is dropped.
+    fork
+      begin
+        for (int s = 0; s < 5; s++) begin
+          int gap = 0;
+
+          forever begin
+            swaps[s] = core_cycle + 1 + gap + delays[s] - SWAP_LEAD;
+            requests[s] = request_for(swaps[s] + offsets[s]);
+            if (requests[s] != 0)
+              break;
+            gap++;
+          end
+          planned = s + 1;
+          repeat (gap)
+            end_input();
+          if (llr_delay_now != delays[s])
+            fatal($sformatf("LLR_DELAY is %0d at symbol %0d, expected %0d", llr_delay_now, s, delays[s]));
+          drive_subcarriers(1, 0, SUBCARRIERS, -1);
+        end
+        end_input();
+      end
+      begin
+        wait (planned >= 1);
+        wait_until_cycle(swaps[0] + SWAP_LEAD - delays[0] + 400);
+        write_register(REG_DELAY, 2408);
+        send_map(8'd2, codes);
+        expect_register(REG_STATE, 4 << 2);
+
+        // swap of 254: the read in its cycle sees the count before it
+        read_state_at(requests[0], swaps[0], 4 << 2);
+
+        // a late map, then a read in the cycle in which a map is taken
+        send_map(8'd254, codes);
+        read_around_map(8'd2, codes, 0, 3 << 2);
+        expect_register(REG_STATE, 4 << 2);
+
+        // Burst 255 is dropped, and the swap of 0 takes both 255 and 0. Map 3
+        // ends one cycle after the deadline of 0, so it is checked in the
+        // cycle of the swap and against what the swap leaves.
+        wait (planned >= 3);
+        fork
+          send_map_ending(swaps[2] - 1, 8'd3, codes);
+          read_state_at(requests[2], swaps[2], 4 << 2);
+        join
+        expect_register(REG_STATE, 3 << 2);
+
+        // one cycle after the swap of 1, one after a map is taken and one before
+        wait (planned >= 4);
+        read_state_at(requests[3], swaps[3] + 1, 2 << 2);
+        read_around_map(8'd4, codes, 1, 3 << 2);
+        read_around_map(8'd5, codes, -1, 3 << 2);
+        expect_register(REG_STATE, 4 << 2);
+
+        // one cycle before the swap of 2
+        wait (planned >= 5);
+        read_state_at(requests[4], swaps[4] - 1, 4 << 2);
+      end
+    join
+    wait_until_cycle(swaps[4] + SWAP_LEAD + SUBCARRIERS + 100);
+    expect_register(REG_STATE, 3 << 2);
+    expect_register(REG_STATUS, (1 << ST_MAP_LATE) | (1 << ST_MAP_FULL) | (1 << ST_BURST_DROP));
+    expect_register(REG_DROPS, 2 << 16 | 1 << 8);
+
+    // core reset with three maps pending, and the first map after it
+    pulse_resets(1, 0, RESET_MIN);
+    repeat (8)
+      @(posedge fab_clk);
+    expect_register(REG_STATE, 0);
+    send_map(8'd0, codes);
+    expect_register(REG_STATE, 1 << 2);
+  endtask
+
   // Resets test
 
   function automatic logic [31:0] random_field(register_t target, logic [31:0] avoid);
@@ -1200,7 +1657,10 @@ module ofdmrx_tb;
       fatal("no +test given");
 
     case (test)
-      "registers": test_registers();
+      "registers": begin
+        test_registers();
+        test_map_queue();
+      end
       "resets": test_resets();
       "overrun": test_overrun();
       default: run_vectors(test);
