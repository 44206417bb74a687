ECO 2: no OVERRUN while a burst reads its own symbol, and a_read_lead checked from the first beat back

diff --git a/rtl/ofdmrx.sv b/rtl/ofdmrx.sv
index dd6ad3b..76050e7 100644
--- a/rtl/ofdmrx.sv
+++ b/rtl/ofdmrx.sv
@@ -546,8 +546,10 @@ module ofdmrx
   );
 
   // Read pipeline, burst start to first LLR at the pins
+  // Checked from the pins back: a core reset may clear the pipeline after a
+  // burst start, and a look-back from there would reach across the reset.
   a_read_lead: assert property (
-    @(posedge clk) !$past(burst_start, READ_LEAD - 1) || llr_sos
+    @(posedge clk) !llr_sos || $past(burst_start, READ_LEAD - 1)
   );
 
   // AHB slave
diff --git a/rtl/ofdmrx_symbuf.sv b/rtl/ofdmrx_symbuf.sv
index f9cda50..4f23c16 100644
--- a/rtl/ofdmrx_symbuf.sv
+++ b/rtl/ofdmrx_symbuf.sv
@@ -275,9 +275,16 @@ module ofdmrx_symbuf
   end
 
   // Overrun check, once per word pair
+  // A burst can start reading before its own symbol's last word pair is
+  // written. Until then the slot's owner is the symbol before, the burst's
+  // own pairs count as rewritten, and the latest write is of the burst's
+  // own symbol. Once a later symbol of the slot has written, the latest
+  // write is 4 to 11 symbols on (LLR_DELAY is below 8,192 cycles and a
+  // symbol takes at least 800), so bits 3:2 of the two numbers differ.
   logic overrun;
 
   assign overrun = read_enable && !read_addr[0]
+                   && write_symbol[3:2] != burst_symbol[3:2]
                    && (slot_owner[read_slot] != burst_symbol
                        || slot_rewritten[read_slot] > read_addr[9:1]);
 
diff --git a/tb/ofdmrx_tb.sv b/tb/ofdmrx_tb.sv
index 5d54f77..6289136 100644
--- a/tb/ofdmrx_tb.sv
+++ b/tb/ofdmrx_tb.sv
@@ -1513,9 +1513,51 @@ module ofdmrx_tb;
       end
   endtask
 
+  // Core reset before a burst's first beat
+
+  task automatic expect_reset_values();
+    repeat (8)
+      @(posedge fab_clk);
+    expect_configuration();
+    expect_register(REG_STATUS, 0);
+    expect_register(REG_DROPS, 0);
+    expect_register(REG_SATCOUNT, 0);
+    expect_register(REG_PHASE, 0);
+    expect_register(REG_STATE, 0);
+    expect_register(coef_offset(0, 0), 0);
+    expect_register(coef_offset(COEF_ROWS - 1, 0), 0);
+  endtask
+
+  // A data symbol, whose burst shows that the previous reset left the output
+  // clean, then a pilot symbol whose burst is cut by a core reset falling
+  // `lead` cycles before its first beat is due. Unit taps give the pilot
+  // symbol non-zero LLRs, so the reset must clear live data in the pipeline.
+  task automatic reset_in_read_lead(input int lead);
+    longint start;
+
+    expect_reset_values();
+    for (int r = 0; r < COEF_ROWS; r++)
+      write_register(coef_offset(r, 0), 1024);
+    map_for_symbol[0] = random_map();
+    send_map(8'd0, map_for_symbol[0]);
+    next_symbol = 0;
+
+    // The gap ends the data burst before the pilot burst's read lead.
+    start = core_cycle + 1;
+    drive_subcarriers(1, 0, SUBCARRIERS, -1);
+    repeat (40)
+      end_input();
+    drive_subcarriers(1, 1, SUBCARRIERS, -1);
+    end_input();
+    while (core_cycle < start + SUBCARRIERS + 40 + DELAY_AT_RESET - lead)
+      next_core_cycle();
+    pulse_resets(1, 0, RESET_MIN);
+  endtask
+
   task automatic test_resets();
     map_t codes;
     longint start;
+    real usual_period;
     logic [31:0] value;
     int response;
 
@@ -1623,6 +1665,39 @@ module ofdmrx_tb;
     write_register(REG_STATUS, 1 << ST_UNFRAMED);
     expect_irq(0);
     write_register(REG_IRQ_EN, 0);
+
+    // core reset while the phase loop updates, next symbol right after it
+    start = core_cycle + 1;
+    send_symbols(1, -1);
+    while (core_cycle < start + SUBCARRIERS + 40)
+      next_core_cycle();
+    pulse_resets(1, 0, RESET_MIN);
+    repeat (3)
+      next_core_cycle();
+    start = core_cycle + 1;
+    send_symbols(1, -1);
+    wait_until_cycle(start + SUBCARRIERS + 200);
+
+    // core reset in each cycle of a burst's read lead, up to its first beat
+    pulse_resets(1, 0, RESET_MIN);
+    for (int lead = 7; lead >= 0; lead--)
+      reset_in_read_lead(lead);
+
+    // At a core clock of 20 ns the reset ends inside the read lead.
+    usual_period = core_period;
+    core_period = 20.0;
+    reset_in_read_lead(6);
+    core_period = usual_period;
+
+    expect_reset_values();
+    map_for_symbol[0] = random_map();
+    send_map(8'd0, map_for_symbol[0]);
+    next_symbol = 0;
+    start = core_cycle + 1;
+    send_symbols(1, -1);
+    wait_until_cycle(start + DELAY_AT_RESET + SUBCARRIERS + 20);
+    if (next_symbol != 1)
+      fail("no burst after the last core reset in a read lead");
     content_checks = 0;
 
     sweep_resets();
@@ -1631,10 +1706,60 @@ module ofdmrx_tb;
   // Overrun test
 
   task automatic test_overrun();
+    logic [31:0] value;
     longint start;
 
     watchdog_cycle = 60000;
     start_with_resets();
+    strict_bursts = 1;
+    content_checks = 1;
+
+    // A burst due within a few tens of cycles of its symbol's subcarrier 799
+    // starts reading before its last word pairs are written. Those pairs are
+    // its own, so no flag. Five symbols fill slot 0 twice and each other slot
+    // once, 1,000 cycles apart, so that STATUS is read between bursts.
+    write_register(REG_DELAY, 820);
+    for (int s = 0; s < 5; s++)
+      map_for_symbol[s] = random_map();
+    for (int s = 0; s < 4; s++)
+      send_map(8'(s), map_for_symbol[s]);
+    next_symbol = 0;
+    start = core_cycle + 1;
+    fork
+      for (int s = 0; s < 5; s++) begin
+        drive_subcarriers(1, 0, SUBCARRIERS, -1);
+        repeat (200)
+          end_input();
+      end
+      for (int s = 0; s < 5; s++) begin
+        wait_until_cycle(start + 1000 * s + 820 + SUBCARRIERS + 20);
+        read_register(REG_STATUS, value);
+        if (value != 0)
+          fail($sformatf("STATUS reads %08h after the burst of symbol %0d at LLR_DELAY 820, expected 0", value, s));
+        if (s == 0)
+          send_map(8'd4, map_for_symbol[4]);
+      end
+    join
+    if (next_symbol != 5)
+      fail($sformatf("last burst at LLR_DELAY 820 is of symbol %0d, expected 4", next_symbol - 1));
+    content_checks = 0;
+
+    // Symbol n + 4 rewrites each word pair of its slot just before the burst
+    // of n reads it. The check sees a pair as rewritten 25 cycles after its
+    // even subcarrier is presented, so at full rate n reads behind n + 4 from
+    // LLR_DELAY = 4P + 8 + 25 = 3233 on. At that value n + 4 is still being
+    // written while n reads every pair but the last.
+    write_register(REG_DELAY, 3233);
+    start = core_cycle + 1;
+    send_symbols(5, -1);
+    wait_until_cycle(start + 3233 + SUBCARRIERS + 20);
+    expect_register(REG_STATUS, 1 << ST_OVERRUN);
+    wait_until_cycle(start + 4 * SUBCARRIERS + 3233 + SUBCARRIERS + 20);
+    write_register(REG_STATUS, 1 << ST_OVERRUN);
+    expect_register(REG_STATUS, 0);
+    strict_bursts = 0;
+
+    // LLR_DELAY above 4P, where symbol n + 4 completes before the burst of n
     write_register(REG_DELAY, 4500);
     start = core_cycle + 1;
     send_symbols(8, -1);
