=====================
ofdmrx specification
=====================

The ofdmrx block is the back end of a dual-antenna OFDM receiver with
adaptive bit loading. Every core clock cycle it can take one subcarrier from
each of two antennas. It estimates the channel of each antenna from scattered
pilots, combines the antennas by maximum-ratio combining, holds the combined
symbols until the header decoder has sent their bit-loading map, removes the
common phase error and turns every data subcarrier into up to eight 5-bit
LLRs. LLRs leave at a fixed, register-set delay after their symbol's start
marker, whatever the map.

The block is one flat level with eight SRAM macros, built for IHP SG13G2 and
closed at 115 MHz (8.70 ns) at the slow corner (1.08 V, 125 C). The same RTL
is synthesized for sky130 as the reference, with its own memory and clock-gate
wrappers. Ports, registers and the map format are in the interface document;
this document gives the function, the arithmetic, the latency rules, the
clocks and resets, and the floorplan.

The sizing parameter ``NUM_TAPS`` (package ``ofdmrx_pkg``) sets the number of
interpolation taps per coefficient row. It may lie between 2 and 5 and is set
to 2, because a trial synthesis at every value gave about twice the planned
instance count (65,736 cells at 2 and 75,692 at 3, up to 95,952 at 5), so 2
is the value nearest the plan. Throughput does not depend on it. Below it is written N.


Symbols and pilots
==================

A symbol has 800 used subcarriers, numbered k = 0 to 799 in arrival order.
One subcarrier arrives in each cycle in which ``sc_valid`` is high, so
symbols may come back to back (800 cycles each, 115 M subcarriers/s) or with
any pattern of gaps (the 80 MHz carrier gives 85.3 M/s, about 1,078 cycles
per symbol). ``sc_sos`` with ``sc_valid`` marks subcarrier 0, and
``sc_pilot`` in that cycle says that the symbol carries scattered pilots (a
pilot symbol). Both are ignored while ``sc_valid`` is low.

Scattered pilots
  In a pilot symbol the scattered pilots are the subcarriers k with
  k mod D = o, where D is the spacing (2 to 12) and o the offset of this pilot
  symbol. The offset starts at the register value and, after each complete
  pilot symbol, becomes (o + step) mod D. Writing the pilot register reloads
  it. The pilots of a symbol are numbered j = 0 to M - 1 at positions
  p_j = o + j D, where p_(M-1) is the last position not above 799.

Continuous pilots
  Every symbol has 16 continuous pilots at register positions. They serve the
  phase tracker only. A position that two registers share counts once, and a
  position of 800 or more is never met.

Reference signs
  An 11-bit register r is loaded with the seed at each start marker. For each
  subcarrier, in order, the reference bit is r[10] and then
  r becomes {r[9:0], r[10] xor r[8]}. The reference sign s_k is +1 for bit 0
  and -1 for bit 1. Scattered and continuous pilots take the sign of their
  position.

Framing faults
  A start marker that arrives before subcarrier 799 of the current symbol ends
  that symbol short. The short symbol is dropped: it gets no symbol number,
  no buffer slot, no phase-loop update and no output, and its subcarriers that
  are still in the delay line are discarded. If it was a pilot symbol, the
  estimates it has already written cannot be trusted, so the estimate valid
  flags are cleared (see below). Its subcarriers that left the delay line
  before the cut are written to the estimate memory as usual. Subcarriers
  after 799 and before the first start marker after reset are dropped. Each
  case sets its sticky status flag, and the short case also counts, once for
  every short symbol.

Symbol numbers
  Complete symbols are numbered modulo 256 in arrival order, starting from
  the symbol-number register (0 after reset). A short symbol's number is
  given to the next symbol. The buffer slot of symbol n is n mod 4.


Arithmetic
==========

All values are two's complement integers in LSB units. ``rnd(x, n)`` is
``(x + 2^(n-1)) >> n`` for n > 0 and x for n = 0, with ``>>`` an arithmetic
shift (floor). ``sat(x, b)`` clamps x to the b-bit signed range and
``usat(x, b)`` to 0 .. 2^b - 1. A phase is an unsigned 16-bit number, 2^16
being one turn, and arithmetic on phases wraps modulo 2^16. ``s16(x)`` is x
modulo 2^16 read as a signed number.

.. list-table:: Formats
   :header-rows: 1

   * - quantity
     - width
     - note
   * - received Y (per antenna, I and Q)
     - s12
     - input pins
   * - least-squares pilot L = s_k Y
     - s13
     - no saturation
   * - phasor c, s (cos and sin)
     - s12
     - 1.0 = 1024
   * - rotated pilot R
     - s13
     - at most 2,897 in magnitude
   * - coefficient
     - s12
     - 1.0 = 1024
   * - channel estimate H
     - s16
     - stored as {Q, I}, 32 bits
   * - combined symbol z
     - s12
     - buffered
   * - channel gain g
     - u8
     - buffered
   * - derotated symbol
     - s12
     -
   * - LLR
     - s5
     - eight per subcarrier

Phase-rotated least squares
  For a scattered pilot, L = s_k Y for each antenna, and R is L turned back
  by the predicted common phase of the symbol. With (c, s) the predicted
  phasor of the symbol (see phase tracker),

  | R_I = rnd(L_I c + L_Q s, 10)
  | R_Q = rnd(L_Q c - L_I s, 10)

Interpolation
  Subcarrier k of a pilot symbol uses a window of N consecutive pilots of its
  own symbol. With j0 = floor((k - o) / D), which is -1 for k below o,

  | j_s = j0 - floor((N - 1) / 2), then clamped to 0 .. M - N
  | t = k - p_(j_s), the position of k in its window, from -11 to 12N - 1
  | row = t + 11, from 0 to 12N + 10 (12N + 11 rows)
  | H_int = sat(rnd(sum over i = 0 .. N-1 of coef[row][i] R_(j_s + i), 10), 16)

  for I and Q alike. Rows inside the unclamped range are the D phases of the
  polyphase filter. The others are the edge sets, used only where the window
  is clamped at either band edge. The table is written over AHB for the
  spacing in use, and the model fills it with Lagrange weights for tests.
  For N >= 3 the full-order weights of the outer edge rows do not fit s12
  (2.8 at t = -11 for D = 12 and N = 3). In those rows the model drops the
  pilot farthest from the subcarrier until the row fits, which leaves linear
  weights at worst. Rows that the spacing never selects are 0.

Time smoothing
  In a pilot symbol each antenna's estimate becomes

  | H_new = H_old + rnd(H_int - H_old, alpha)   (alpha 0 to 7)

  for I and Q, where H_old is the stored estimate of subcarrier k. If the
  antenna's valid flag was clear when subcarrier 0 of the symbol left the
  delay line, H_new = H_int and H_old is not used. H_new is written back. In
  a data symbol the stored estimate is read and used unchanged, and the
  estimate memory is never written.

Estimate valid flags
  One per antenna, cleared by core reset. A flag is set when subcarrier 799
  of a complete pilot symbol leaves the delay line, and cleared when a pilot
  symbol is cut short. Whether a symbol blends and whether its H is used are
  decided from the flags when its subcarrier 0 leaves the delay line. The
  two flags always agree in this design but are kept with their estimators,
  and the combiner takes its decision from antenna 0's flag.

  A set and a clear act in the cycle in which they happen, and in the same
  cycle the set wins. Subcarrier 799 of a pilot symbol sets the flags when
  it leaves the delay line, at most 12N + 6 cycles after it is presented
  (see Delay line). A cut pilot symbol clears them 6 cycles after the start
  marker that ends it is presented. The flags therefore end set when the
  clear acts no later than the set, that is, when a pilot symbol is cut
  while subcarrier 799 of the previous pilot symbol is still in the delay
  line. This is safe because the short symbol has then written nothing. The
  model reports the case as a hazard.

  A cut whose start marker comes more than 12N cycles after subcarrier 799
  of the previous pilot symbol always clears the flags. For an earlier cut
  the outcome depends on how long subcarrier 799 waited, which depends on
  the offsets and the gaps in the input, so it is free. For example, with
  N = 2, D = 12 and offset 11 at full rate, subcarrier 799 leaves 30 cycles
  after it is presented. A pilot symbol that follows it back to back and is
  cut after 23 subcarriers keeps the flags, and one cut after 24 clears
  them. With offset 0 it leaves after 19 cycles, and the flags survive cuts
  after 12 subcarriers or fewer.

Combiner
  H is H_new in a pilot symbol, the stored estimate in a data symbol whose
  flag was set at its subcarrier 0, and zero otherwise. With the combiner
  shift sh (0 to 31),

  | zr_I = sum over antennas of (H_I Y_I + H_Q Y_Q)
  | zr_Q = sum over antennas of (H_I Y_Q - H_Q Y_I)
  | gr = sum over antennas of (H_I^2 + H_Q^2)
  | z_I = sat(rnd(zr_I, sh), 12), z_Q = sat(rnd(zr_Q, sh), 12)
  | g = usat(rnd(gr, sh + 3), 8)

  Since zr = gr Y/H, z and g saturate at the same gain when the data point
  lies at the pilot's amplitude on each axis (2,047 / 2^sh against
  255 x 2^3 / 2^sh). With the usual pilot boost of 4/3 the outer points of
  every constellation lie inside that, so the symbol never saturates before
  the gain. A subcarrier with any of the three values clamped counts once in
  the saturation counter. This includes the subcarriers of a short symbol
  that had left the delay line before the cut. Which ones those are depends
  on the pipeline, so the tests keep clamps away from a cut.

Phase tracker
  The correlation of a symbol is taken over its continuous pilots,
  C_I = sum s_k z_I(k), C_Q = sum s_k z_Q(k) (s17 each), on the combined
  symbol. A vectoring CORDIC gives its angle a:

  | if C_I < 0: (x, y) = (-C_I, -C_Q) and a = 32768, else (x, y) = (C_I, C_Q) and a = 0
  | for i = 0 .. 13: if y >= 0: (x, y) = (x + (y >> i), y - (x >> i)) and a = a + A_i
  |                  else:      (x, y) = (x - (y >> i), y + (x >> i)) and a = a - A_i

  with A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1
  and 20-bit x and y, which never overflow. The loop state is a phase theta
  and a frequency omega (s16), both 0 after core reset. With the gain shifts
  kp (0 to 7) and ki (0 to 15), the update for symbol n is

  | pred = theta + omega
  | e = s16(a - pred)
  | theta = pred + rnd(e, kp)
  | omega = s16(omega + rnd(e, ki))

  The update is made only if H was non-zero for the symbol, that is, if it is
  a pilot symbol or the valid flags were set at its subcarrier 0. Otherwise
  the state holds. Either way the table entry of slot n mod 4 is then written
  with the phasors of theta and of pred2 = theta + 2 omega.

Phasor of a phase
  A rotation CORDIC: if the phase v lies in 16384 .. 49151, take
  v - 32768 and negate both results at the end. Read v as s16, start with
  x = 2487, y = 0, and for i = 0 .. 13 do
  (x, y, v) = (x - (y >> i), y + (x >> i), v - A_i) if v >= 0, else
  (x + (y >> i), y - (x >> i), v + A_i). Then c = rnd(x, 2), s = rnd(y, 2).
  For phases in 16384 .. 49151 the negation comes after the rounding, so
  c = -rnd(x, 2) and s = -rnd(y, 2). After core reset every table entry
  holds c = 1024 and s = 0 for both phasors.

Prediction for the estimators
  At the start marker of pilot symbol n each estimator takes the pred2
  phasor from slot (n - 2) mod 4, which is theta(n-2) + 2 omega(n-2). That
  entry is always written in time, because symbol n - 2 ends at least one
  symbol period before n starts and its update takes less. The stored
  estimates therefore hold no common phase, and the loop sees the phase of
  each symbol and not a sawtooth.

Derotator
  Symbol n is turned back by the theta phasor (c, s) of slot n mod 4:

  | d_I = sat(rnd(z_I c + z_Q s, 10), 12)
  | d_Q = sat(rnd(z_Q c - z_I s, 10), 12)

Demapper
  The active map gives each group of 16 subcarriers (group = k div 16) a bit
  count b from 0 (off) to 8. The I axis carries mI = ceil(b/2) bits and the
  Q axis mQ = floor(b/2), so even counts are square QAM and odd ones
  rectangular (BPSK is b = 1 on I alone). For an axis with m bits, value y
  (d_I or d_Q) and the threshold scale ts_m of the threshold register,

  | u = rnd(g ts_m, 4)
  | L_1 = y, and L_i = (u << (m - i + 1)) - abs(L_(i-1)) for i = 2 .. m
  | LLR_i = sat(rnd(L_i, lsh), 5), lsh being the LLR shift (0 to 15)

  These are the max-log LLRs of a Gray-coded PAM with levels at odd
  multiples of u, a positive LLR favouring bit 0. The I-axis LLRs take
  slots 0 to mI - 1 and the Q-axis LLRs the next mQ slots. Unused slots are
  zero. ``llr_count`` is b. Pilot positions (the continuous pilots, and in a
  pilot symbol the scattered pilots at the offset that symbol had) get count
  0 and all-zero LLRs.


Units and pipeline
==================

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - input
     - ``ofdmrx_input``
     - pin registers, subcarrier count, framing checks, symbol numbers,
       pilot marking and reference signs
   * - delay line
     - ``ofdmrx_delay``
     - FIFO of received subcarriers until their estimate can be made
   * - channel estimator (two)
     - ``ofdmrx_chest``
     - rotated least squares, pilot history, interpolation, smoothing,
       estimate read-modify-write
   * - estimate memory (two)
     - ``ofdmrx_est_ram``
     - 800 x 32, one read and one write a cycle, read latency 2
   * - combiner
     - ``ofdmrx_mrc``
     - z and g with saturation counting
   * - symbol buffer
     - ``ofdmrx_symbuf``
     - four slots, start-time FIFO and output scheduler, overrun check
   * - buffer memory (four)
     - ``ofdmrx_buf_ram``
     - 800 x 32 seen from the buffer, one write and one read a cycle
   * - phase tracker
     - ``ofdmrx_cpe``
     - correlation, CORDICs, loop and the four-entry phasor table
   * - derotator
     - ``ofdmrx_derot``
     - 12 x 12 complex multiply in two stages
   * - map table
     - ``ofdmrx_maptab``
     - map receiver, four pending maps, active map and lookup
   * - demapper
     - ``ofdmrx_demap``
     - thresholds, LLRs and the output register
   * - control
     - ``ofdmrx_ahb``, ``ofdmrx_cdc``, ``ofdmrx_regs``
     - AHB-Lite slave, four-phase handshake, register file

Delay line
  Each valid subcarrier enters the FIFO with both antennas' samples and its
  flags. The head leaves, at most one per cycle and whether or not input is
  valid, as soon as its interpolated estimate can be made: in a data symbol
  at once, in a pilot symbol when the last pilot of its window has arrived,
  or when subcarrier 799 of its symbol has arrived (the upper band edge). At
  the lower edge with offset 11 and D = 12, subcarrier 0 waits for pilot
  12N - 1, so 12N entries are waiting, and at full rate this lag lasts for
  the rest of the burst. The depth is 12N plus the entry and release
  pipeline (32 entries for N = 2, 44 for N = 3). Each entry is its own
  clock-gated row.

  A subcarrier leaves the delay line, with its window passed to the
  estimators, 7 cycles after it is presented at the earliest. It leaves
  later by the cycles it waits at the head, or behind a head that waits. At
  full rate this wait is at most 12N - 1 cycles, and after the lower edge
  case above every later subcarrier of the burst waits that long. Input
  gaps can make it longer, since a head then waits for a pilot that has not
  arrived.
  Subcarrier 799 leaves at most 12N + 6 cycles after it is presented,
  because no entry waits once it has arrived and at most 12N - 1 entries
  are ahead of it.

Pilot history
  Rotated pilots are kept in a circular history indexed by a pilot count
  that runs on across symbols, deep enough for every pilot that can arrive
  while a subcarrier waits (2^ceil(log2(2N + 4)) entries). Each subcarrier
  records the count of its symbol's first pilot, so the clamped window never
  takes a pilot of the neighbouring symbol even though the tail of one
  symbol is released while the head of the next arrives.

Memories
  The estimate memory of each antenna is two 512 x 32 two-port macros,
  subcarriers 0 to 399 in the first and 400 to 799 in the second. Each of
  the four buffer slots is one 512 x 64 single-port macro holding two
  subcarriers a word (400 words used). Its wrapper alternates reads and
  writes, holds back a write one cycle when both fall on one cycle, and loads
  its read register only in the cycle after a read, because the macro's
  output also shows written data. The IHP wrappers register the read data in
  the cycle after the access. The sky130 wrappers read after the falling edge
  and register on the same edge, so both builds behave alike at every cycle.
  The odd subcarrier of a pair is taken from the word read with its even
  one, so both halves of a pair always come from the same write.

Read pipeline
  The burst of a symbol starts reading its slot 8 cycles before its first
  LLR leaves: address, macro access, wrapper register, slot multiplexer, two
  derotation stages, demapping and the output register. The map lookup is
  one stage of this pipeline, and the bit count travels down with the data,
  so both subcarriers of a word pair use the same map.


Latency and buffering
=====================

The latency is the same for every symbol. If ``sc_sos`` of symbol n is
presented in cycle c, its burst of 800 consecutive ``llr_valid`` cycles
starts in cycle c + LLR_DELAY, whatever the map and the input rate.
LLR_DELAY is taken from its register at the start marker, as the value it
holds in cycle c + 1.

Let P be the symbol period in cycles. The header decoder may take up to
three symbol periods, and a map must reach the pins 8 cycles before the
burst starts, so LLR_DELAY >= 3P + 8. The slot of symbol n is rewritten by
symbol n + 4, whose subcarrier k cannot arrive before 4P after n's start,
while n's subcarrier k is read at c + LLR_DELAY - 8 + k; so
LLR_DELAY <= 4P is safe.

.. list-table::
   :header-rows: 1

   * - carrier
     - P (cycles)
     - LLR_DELAY range
   * - full rate, 115 M/s
     - 800
     - 2,408 to 3,200
   * - 80 MHz carrier, 85.3 M/s
     - 1,078
     - 3,242 to 4,312

The ranges do not overlap, so software sets LLR_DELAY for the carrier in use.
The phase of symbol n is ready a few tens of cycles after its last subcarrier
has been combined, long before its burst.

Output scheduler
  When a symbol completes (subcarrier 799 accepted), its start cycle and
  LLR_DELAY go into a four-entry FIFO, which is enough for LLR_DELAY up to
  4P. A 16-bit free-running cycle counter is compared with each head. A burst
  due less than 800 cycles after the start of the last burst actually
  presented is dropped, flagged and counted, and its entry is popped all the
  same. A dropped burst does not become the reference for the next one. A
  head whose time has already passed is popped at once and dropped in the
  same way (BURST_DROP, counted), rather than waiting for the counter to
  wrap. This happens when it is due at or before the start of the burst
  ahead of it, or when it was pushed after its own time because LLR_DELAY
  is shorter than the pipeline. A burst due fewer than 12 cycles after its
  symbol's subcarrier 799 is presented is pushed after its own time (with
  no gaps in the symbol, LLR_DELAY below 811). Bursts dropped in these ways
  are the only ones counted in DROPS[15:8]. A symbol that finds the FIFO
  full is dropped and sets START_FULL, without a count. A symbol that
  completes in the cycle in which the head pops does not find it full.

  Each entry also carries the symbol number, the pilot flag and the pilot
  offset, so a burst keeps its own number even when LLR_DELAY exceeds 4P.

Overrun
  If a slot's word pair has already been rewritten by symbol n + 4 when
  symbol n reads it, the overrun flag is set. The LLRs of such a burst are
  not defined. The check is made once for every word pair, when its even
  subcarrier is read, and any later symbol of the same slot counts as a
  rewrite.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - uncertainty setup / hold
   * - core
     - ``core_clk``
     - 8.70 ns
     - 40 ns
     - 0.26 / 0.05 ns
   * - fabric
     - ``fab_clk``
     - 20 ns
     - 40 ns
     - 0.5 / 0.05 ns

The clocks are asynchronous. The only crossing is the register handshake:
the fabric side raises a request with address, write flag and data held in
registers that are loaded only when a transfer starts and have no reset. The
core side synchronizes the request, performs the access, holds its read data
in a register of the same kind and raises an acknowledge. The fabric side
synchronizes the acknowledge, ends the AHB transfer and drops the request,
and the core side drops the acknowledge after seeing it fall. The interrupt
and the core reset state cross through ``ofdmrx_sync`` instances.

Each clock has an active-low reset, asserted asynchronously and released
through a two-stage ``ofdmrx_reset_sync``. In test mode the synchronizers are
bypassed so that the pins control the resets.

Core reset alone
  Clears the datapath, the delay line, the buffer state, the map table
  (pending maps, the active map to all off, and the map receiver, which then
  discards beats until the next ``map_first``), the estimate valid flags, the
  phase loop and its table, and every register. Subcarriers and map beats that
  arrive during it are dropped. The fabric side sees the reset through a
  synchronizer, drops any request and ends an AHB access to the block with an
  ERROR response until the core is out of reset.

  The release takes two core edges through the reset synchronizer, and the
  fabric side sees it two fabric edges after that. A subcarrier or map beat
  sampled at the first or second rising ``core_clk`` edge after
  ``core_rst_n`` rises is therefore dropped, and from the third it is taken
  (from the fourth when the rise falls in the setup and hold window of an
  edge). An access whose address phase ends within three core and three
  fabric cycles after ``core_rst_n`` rises can still get ERROR, and a later
  one is served.

Fabric reset alone
  Clears the AHB slave and the fabric half of the handshake. The core keeps
  running with its registers unchanged. A write whose request the core had
  already seen is completed whole. Since the payload registers have no reset,
  the core never sees a partly cleared address or data.

Minimum lengths
  Both resets must be held low for at least 80 ns, four fabric periods and
  three core periods, whichever is longest. For the core reset, the fabric
  side needs up to three fabric edges to see it through its synchronizer
  and one more to drop its request, so the request is low before the core
  leaves reset and could sample it again. For the fabric reset, the core
  needs up to three core edges to see the request fall and drop its
  acknowledge, so the fabric side finds the acknowledge low when it leaves
  reset. At the rated clocks these are 80 ns and 26 ns, both covered by
  80 ns.

Modes
  ``func`` holds scan_en and test_mode at 0 by case analysis. ``shift`` holds
  test_mode, core_rst_n and fab_rst_n at 1, runs both clocks at 25 MHz and
  leaves scan_en free as a timed input, so that its tree, the chains and the
  capture paths inside each clock are timed. Every capture pulses
  ``core_clk`` or ``fab_clk`` alone, never both, because hold between the
  clocks is not timed. The tester releases both resets before the first shift
  and keeps them high until after the last capture, so no reset edge meets
  a test clock edge, and the reset pins of the registers are not covered by
  scan. Every flop is a scan flop. Chains are stitched by placement, one
  clock domain a chain (eight core chains and one fabric chain), so no
  lockup latch is needed, and no chain ends on a synchronizer's first
  stage. Clock gates are
  ``ofdmrx_clock_gate`` instances (sg13g2_slgcp_1, sky130_fd_sc_hd__sdlclkp_1)
  with their test enable on scan_en.

  The clock gates of the register file, of the phasor table rows and of the
  active map are held open while their reset is asserted. A reset that is
  low from time zero gives no falling edge in simulation, so flops behind a
  closed gate would take their reset value only at a clock edge. The phasor
  table would then read 0 instead of 1.0, and the first pilot symbol, and
  every estimate and LLR after it, would be rotated to zero.


Floorplan
=========

The block is a rectangle 1.8 times as wide (east to west) as it is tall,
sized for 52% utilization at the start. The macros take a fixed area. The
two estimate macros of each antenna are RM_IHPSG13_2P_512x32_c2_bm_bist
(685.49 x 219.77 um) and the four buffer slots are
RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34 um), so the eight macros
cover 4 x 150,650 + 4 x 150,102 um2 = 1.203 mm2. We estimate 0.75 to
0.85 mm2 of standard cells. About 7,000 flops, all of them scan flops at
63.5 um2, make 0.44 mm2 of this, and the rest is logic at about 11 um2 a
cell. At the middle of the estimate the core is

  | (0.80 + 1.203) / 0.52 = 3.85 mm2
  | width = sqrt(1.8 x 3.85 mm2) = 2,633 um, height = 2,633 / 1.8 = 1,463 um

and we plan with a core of about 2,630 x 1,460 um. Over the estimated range
the width moves from 2,600 to 2,666 um. The outline is fixed at RTL freeze
from the measured cell area, by the same rule.

RTL freeze
  The RTL was frozen at commit b90df52. Its IHP synthesis has 71,213
  standard cells (2,988 synthesis buffers left out, as the floorplan removes
  them) with 1.2665 mm2 of cell area, 13,225 of the cells flops. With the
  macros' 1.2030 mm2 the core is

  | (1.2665 + 1.2030) / 0.52 = 4.749 mm2
  | height = sqrt(4.749 mm2 / 1.8) = 1,625.4 um (430 rows of 3.78 um)
  | width = 1.8 x 1,625.4 um = 2,926.1 um

  and the die adds 10.08 um at each side and 11.34 um at the top and
  bottom, 2,946.2 x 1,648.1 um. A row of macros is 2,245.8 um with halos,
  which leaves an east strip of 680.2 um. The north and south channels
  between the middle buffer slots and the edge slots are 413.5 um high, and
  the west strip between the estimate pairs is 1,182.6 um. The cell area is
  1.6 times the planned 0.80 mm2, with 13,225 flops against the 7,000
  planned, so the outline is larger than the planned 2,630 x 1,460 um.
  Later RTL changes need a reason from a report, a review or a failing test,
  given in the commit.

Macros
  The floorplan script places the macros from the core outline, as worked
  out under Regions and Row width below. The lower-left corners are in die
  coordinates (the core starts at 10.08, 11.34) and were read back from the
  release 1.0 database.

  .. list-table::
     :header-rows: 1

     * - macros
       - orientation
       - place
       - lower left (um)
     * - estimate pair, antenna 0
       - R0, pins facing south
       - north edge, west end
       - x 10.08 and 725.76, y 1,413.72
     * - estimate pair, antenna 1
       - MX, pins facing north
       - south edge, west end
       - x 10.08 and 725.76, y 11.34
     * - buffer slot 0
       - R0, pins facing south
       - north edge, one halo east of the antenna 0 pair
       - x 1,441.44, y 1,443.96
     * - buffer slot 1
       - MX, pins facing north
       - south edge, one halo east of the antenna 1 pair
       - x 1,441.44, y 11.34
     * - buffer slot 2
       - MX, pins facing north
       - middle, above slot 3
       - x 1,441.44, y 839.16
     * - buffer slot 3
       - R0, pins facing south
       - middle, back to back with slot 2
       - x 1,441.44, y 616.14

  Every macro has its signal pins on its bottom edge on Metal2 and its
  supply pins upright on Metal4, and blocks Metal1 to Metal4. The
  orientations turn every pin edge toward the logic that uses it. Halos are
  30 um on every side. A pin edge carries up to 380 pins, which need room to
  fan out on Metal2 and Metal3 before the first cells, and a 40 um halo
  would take another 30 um from the east strip.

  The macros' own obstructions leave about a tenth of Metal4 open between
  their supply pins. The router took those gaps, and the room between the
  macro grid's Metal5 straps, for the nets that cross the middle pair, and
  could not clear the shorts against the supplies. Signal routing is
  therefore closed on Metal4 and Metal5 over every macro and 2 um around it,
  so that crossing nets use TopMetal1 or go round through the channels.

  Over the macros a crossing net must therefore stay on one TopMetal1
  track from channel to channel. TopMetal1 tracks lie 2.28 um apart while a
  wire and its spacing take 3.28 um, so the global route counts TopMetal1 at
  half its tracks. A supply strap pair with the spacing on both sides
  covers 13.3 um, and a 7.2 um GCell column between the two straps of a
  pair has no track that a wire may use. The global route gives those
  columns no TopMetal1 capacity (40 on the die, 11 of the 109 over the
  middle pair).

  Each read-data register is placed in front of its SRAM pin, in the first
  row beyond the halo. The macro outputs may drive at most 64 fF, and a
  register pulled 230 um along the edge towards the logic it feeds was
  already over that limit.

  Every SRAM input has an antenna diode (sg13g2_antennanp) in the row
  nearest its pin, and every gate that an SRAM output drives has one beside
  it, 2,768 diodes in all. They are placed after the clock tree and before
  the global route, so that the router takes them into each net from the
  start. The macros' abstracts give an input's gate area but only part of
  the metal inside the macro, which alone can take 41% of the ratio, so
  check_antennas can pass a net that breaks the ratio once the macros'
  layouts are merged. A diode protects the gate from the layer at which the
  route joins it, so a route that reaches the pin on a higher layer than
  the diode's join can still break the ratio. ``make antenna-check``
  measures the ratios on the GDS with the macros' layouts, and counts a
  driver or diode only from the layer at which the gate's metal reaches it.

Regions
  The macros leave four regions for the standard cells.

  .. list-table::
     :header-rows: 1

     * - region
       - size
       - contents
     * - west strip, between the estimate pairs
       - 1,182.6 um tall
       - input, channel estimators, delay line, combiner
     * - north channel, between slots 0 and 2
       - 413.5 um tall
       - wrappers of slots 0 and 2, pending maps, start-time FIFO, phase
         tracker
     * - south channel, between slots 3 and 1
       - 413.5 um tall
       - wrappers of slots 1 and 3
     * - east strip, east of the slot column
       - 680.2 um wide, at least 150 um
       - read multiplexer, derotator, active map, demapper, east pin
         registers

  The west strip and the channels are measured from macro to macro, halos
  included, and the east strip from the halo of the slot column to the
  core edge (see Row width). They follow from the core of 430 rows of
  3.78 um, because the script puts every macro on a row boundary. The
  antenna 1 pair and slot 1 sit on the south edge of the core. The
  antenna 0 pair goes on the highest row that still holds it, 371 rows
  (1,402.38 um) up, and slot 0 379 rows (1,432.62 um) up. The west strip
  is therefore 1,402.38 - 219.77 = 1,182.61 um tall, or 1,122.61 um
  outside the two halos.

  Slots 2 and 3 are placed half a halo above and below the middle of the
  core (812.70 um), rounded outwards to whole rows, at 219 rows
  (827.82 um) and 160 rows (604.80 um) up, so 31.68 um lie between them.
  That leaves 1,432.62 - 827.82 - 191.34 = 413.46 um for the north channel
  and 604.80 - 191.34 = 413.46 um for the south one. The script stops if
  either channel is narrower than three halos.

  Note that the floorplan log prints 962.84 um for the west strip. That
  line takes the estimate height off once too often, and the gap between
  the pairs in the database is the 1,182.61 um above.

Row width
  A row along the north or south edge holds an estimate pair and a buffer
  slot, starting at the west edge of the core. Each estimate macro takes
  its width and one halo, rounded up to whole sites of 0.48 um
  (685.49 + 30 = 715.49, so 715.68 um), and the slot follows, so the row is

  | 2 x 715.68 + 784.48 = 2,215.84 um

  The east strip starts one more halo further east, at 2,245.84 um from
  the core's west edge (x 2,255.92 in the die). With the core width of
  2,926.08 um it is 680.24 um wide. The strip must keep at least 150 um,
  which needs a core of at least 2,396 um, and the floorplan script stops
  when the row and the strip do not fit. At 52% and 1.8:1 that core is
  2,396 x 2,396 / 1.8 = 3.19 mm2, or 3.19 x 0.52 - 1.203 = 0.45 mm2 of
  cells, a bound the frozen 1.2665 mm2 clears by far.

Pins
  .. list-table::
     :header-rows: 1

     * - ports
       - edge
       - place
     * - ``core_clk``, ``core_rst_n``, ``sc_*``
       - west
       - within 150 um of the middle of the edge, facing the west strip
     * - ``llr_*``, ``map_*``
       - east
       - along the east strip
     * - ``fab_clk``, ``fab_rst_n``, ``ahb_*``, ``irq``
       - north
       - above the east strip
     * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
       - south
       - below the east strip

  The north and south pins are kept above and below the east strip so that
  their wiring stays out of the macro rows. Pins on the west and east edges
  are on Metal3, those on the north and south edges on Metal4.


Power grid
==========

The standard cells get their supplies from Metal1 rails along the rows.
TopMetal1 straps (2.2 um wide, a VDD and VSS pair every 75.6 um) run north
to south over the whole block and are its supply pins, and each rail is
joined to every TopMetal1 strap of its net that crosses it. Over each macro,
Metal5 straps every 25.2 um run east to west and connect its upright Metal4
supply pins to the TopMetal1 straps. Signals are routed on Metal2 to
TopMetal1, and TopMetal2 is left to the chip.

Over the standard cells there are no Metal5 straps. A strap over a rail
needs a via stack down to Metal1 along its whole length, which walls off
every vertical Metal2 and Metal4 track, and a strap between two rails
leaves no room for the rails' stacks to TopMetal1. The rails do not need
them, because a rail fed every 75.6 um carries only the current of the
cells along that length, and its drop is small against the 3% limit. The
sign-off run measures the drop.

The static IR drop must stay within 3% of the supply on each rail, at the
workload's power. It is judged with the supply fed where the chip's TopMetal2
straps will cross the block's TopMetal1 straps. We assume horizontal TopMetal2
straps every 100 um, so every TopMetal1 strap is fed every 100 um along its
length. Note that drops add across levels of hierarchy. The chip's grid drop
down to these crossings comes on top of the block's 3%, so the limit is in
effect shared between the two levels.


Clock tree
==========

The core clock enters at the middle of the west edge and the fabric clock on
the north edge above the east strip. Release 1.0 left the core clock to the
tree builder, which built one die-wide tree over the 241 clock gates and the
free-running registers and then a tree of its own below every gate, wherever
that gate's registers had been placed. The registers of one gate can span
the die (the 1,023 behind ``u_mrc.u_part_gate`` lie between x = 23 and
2,270 um), so the branches below the gates ranged from a few stages to more
than twenty, and the builder filled the difference with chains of sg13g2_buf_16.
The result was a mean register insertion of 4.24 ns at the slow corner with
1.15 ns of spread, 4,658 buf_16 and 60.1 mW of clock power. From release 1.1
the flow builds the core clock distribution itself in ``flow/cts.tcl``.

Structure
---------

Every register is reached through the same sequence of stages:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - placed at
   * - root
     - one sg13g2_buf_16
     - the ``core_clk`` pin
   * - taps
     - buf_16, buf_8 or buf_4 by the span they drive, at most eight loads
     - the centre of the heads they drive
   * - head
     - a clock gate, or an sg13g2_buf_2 for free-running registers
     - the centre of its registers
   * - local buffer
     - one buffer, sized like a tap
     - the centre of the head's registers
   * - leaf buffers
     - up to eight, each driving up to eight registers, sized like a tap
     - the centre of their registers

Heads are made from the placement. The registers behind each clock gate are
grouped by 200 um regions. A region with fewer than 16 of them joins the
nearest larger group within 600 um, and a group of more than 64 is cut in
equal halves along its longer side until each part has 64 or fewer. The
largest group keeps the original gate and every other group gets a copy of
it, with the same ``GATE`` and ``SCE`` nets. The free-running registers are
grouped the same way, each group behind an sg13g2_buf_2 that stands in for
the gate's delay. The SRAM clock pins are heads of their own. So every head
drives at most 64 registers within a few hundred microns, and below every
head there are exactly two buffer levels.

Above the heads, the taps split the heads into at most eight parts of equal
count at every level, halving along the longer side each time, so every head
is the same number of taps below the root. With about 600 heads there are
four levels (the root drives two taps, one for each half of the die). The
root stands at the pin so that the port's driver sees only a short stub.
Wires longer than 1,000 um get a repeater. The root and the nets of the first
taps carry a non-default rule of double width and spacing on Metal2 to
Metal5 (``clock_trunk``), which the global route keeps.

The root at the pin reaches the western half sooner than the eastern half,
which has a repeater and about 1,500 um more wire. The flow therefore times
the built tree and puts sg13g2_buf_2 in front of each head whose earliest
register arrives more than 0.40 ns before the latest register in the block.
A head gets the smallest number of them (about 0.13 ns each at the slow
corner) that brings its earliest register inside that window, but never so
many that its own latest register passes the latest one. The SRAM heads are
left out of this step, so they keep their lead. This padding is the only
deliberate skew between registers, and the spread bar counts it.

The fabric clock has 101 registers near the north edge. It gets a root
buffer at its pin and the same two levels of taps, so its tree keeps the
fanout limit too.

Expected figures
----------------

The stage delays at the slow corner come from the kit's Liberty with the
placement's wire estimate (Metal4 and Metal5 for clock nets): a buf_16 tap
driving a star of 0.3 to 0.6 pF takes 0.35 to 0.55 ns, a buf_8 or buf_4 on a
local net of 20 to 80 fF 0.14 to 0.19 ns, and the clock gate into a single
buffer 0.17 ns. Down the eastern half a register sees the port stub (0.1 ns),
the root and a repeater (0.6 ns), three taps (about 1.0 ns), the head
(0.17 ns) and two local levels (0.3 ns), about 2.2 ns in all and 2.7 ns at
the far end. The western half is up to 0.9 ns sooner before balancing. After
it, the registers should lie within about 0.5 ns below the latest one, with
a mean of about 2.4 ns at the slow corner and about 1.3 ns at the fast
corner, where every stage is roughly half as slow.

The buffer count follows from the grouping: about 600 heads, one local
buffer each and one leaf buffer for every eight registers (about 1,900),
about 90 taps and the balancing buffers. The western heads need two to four
of those each, so there are about 900 of them, and about 3,400 clock buffers
in all, almost all buf_2 and buf_4, with 330 copies of clock gates, against
4,658 buf_16 before. A balancing buffer drives one pin a few microns away
and costs about 2 uW, so all of them together take about 2 mW. The
capacitance switched every cycle falls with the buffer sizes and the shorter
wires. On the same placement estimate the clock group of the power report
drops from 52.6 mW (release 1.0's tree) to about 21 mW, which puts the
sign-off figure on the sustained workload at about 25 mW against the 30 mW
goal.

SRAM clocks and hold
--------------------

The SRAM clock pins must be clocked no later than the registers that take
their read data. The read path has only 0.8 to 1.0 ns of wire after the
macro access (see the timing budget), and every picosecond by which the
macro clock lags the register comes out of that. As heads, the SRAM pins
arrive three stages sooner than the registers (gate, local buffer and leaf
buffer), and the western macros also miss the balancing pads, so the lead is
0.3 to 0.85 ns at the slow corner (``reports/cts_sram_clocks.txt`` lists it
for every pin). The SRAM pins are not registers and are not counted in the
register spread. An early SRAM clock also helps the macro inputs, whose hold times
reach 1.2 ns at the slow corner and 0.5 ns at the fast corner. Met with a
clock balanced to the registers, those hold times would cost about 700 delay
cells. The macro input setup times stay below 0.9 ns at the slow corner, and
the address and data paths have several nanoseconds to spare, so the input
side can afford the early clock. The hold repair works at both corners, so
a macro input whose register sits close to the pin is mended wherever its
hold is short.

Slew
----

Sign-off holds the clock pins of registers and macros to 150 ps at the
typical corner. Every register clock pin hangs on a leaf buffer with at most
eight registers within a few tens of microns (about 30 fF), so the slew
there is set by a buf_4 on a short net, well under the bar at every corner.
The taps of the first two levels drive stars of 0.3 to 0.6 pF, whose edges
reach about 0.2 ns at the slow corner. They only reach tap inputs, but they
are what the insertion is most sensitive to, so the build reports the
slowest edge anywhere in the tree.

Gates, scan and limits
----------------------

Copies of a clock gate share its enable and its test enable, so they open
and close in the same cycle. The enable nets then have more loads, which the
repair after the tree buffers within the fanout limit, and the gating checks
at the copies are timed like every other endpoint. In shift mode ``scan_en``
holds every gate open, both clocks run at 25 MHz and the chains keep to one
clock each, so the copies change nothing for scan. The IHP cells allow a
fanout of at most 8, which binds the clock nets too, and no tap, head or leaf
drives more than eight loads. The registers at the ports are kept within
500 ps of the mean clock arrival, from which the port budgets are counted.

The useful skew of release 1.0 (four buf_1 in front of each estimator's
rotation gate) is left out. It was there because the old tree clocked that
gate's branch 0.6 ns before the registers feeding the rotation products.
With every register the same number of stages down, those registers and the
products arrive within the same 0.40 ns window, and their paths are judged
again on the global route (see the run record).

Paths between the two halves of the die share only the root, so the 5%
clock derate applies to about 2.3 ns of tree on each side, about 0.23 ns,
and the balancing window comes on top. The timing budget below counts
8.0 ns of path. The repair stages close the difference on the few paths
that cross the die at full length.


Timing after routing
====================

The flow times with the standard-cell Liberty of the OpenROAD platform, the
revision that sign-off reads. After detailed routing the eco stage extracts
the parasitics as sign-off does (the kit's OpenRCX rules, with the
capacitance 12% above nominal at the slow corner and 12% below at the fast
one), repairs setup by sizing and hold with delay cells in both modes, routes
the changed nets again and extracts once more. Every decision after routing
is taken on those parasitics, since the placement estimate differed from the
extraction by several hundred picoseconds on this block.

From its second round the stage first mends what the fresh extraction still
shows failing, before the resizer touches anything. A setup path ending in
a weak gate on a long wire gets a buffer beside that gate, a hold endpoint
gets a delay cell, and the driver of a pin within 5% of its transition
limit is sized up. The resizer times the nets it has just changed by its
own wire estimate, which was optimistic by up to 0.1 ns here, so it is
never trusted for the last few picoseconds.

The stage runs rounds, at most three, until every scene has at least
+0.058 ns of setup slack and +0.025 ns of hold slack, the figures that
release 1.0 signed off, and repairs to margins of +0.07 and +0.035 ns. On
the database of release 1.0 (``make signoff`` from a clean clone of commit
caaf90f) it took setup from -0.219 to +0.058 ns and hold at the fast corner
from -0.060 to +0.025 ns, with 105 cells inserted or resized in two rounds.
On that of release 1.1 it took setup from -0.067 to +0.072 ns and hold from
-0.011 to +0.035 ns with 60 cells, in two rounds.

The router gives no marker for an open net. The clock trunk's two nets with
a non-default rule were routed again by the router in every ECO round, even
unchanged, and were once left open behind the tapered stub at their
driver. The stage therefore removes their wires before each of its routes,
so that they are routed whole.


Spare cells
===========

From release 1.2 the placement carries spare cells, so that a late logic
fix can be made in metal and via layers alone. They sit in clusters spread
over the standard-cell area, and each cluster holds a small mix from which
any gate or repeater can be built:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - width (um)
   * - NAND, NOR
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - 1.92
   * - inverter
     - sg13g2_inv_2
     - 2
     - 1.92
   * - AOI, OAI
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - 2.40
   * - multiplexer
     - sg13g2_mux2_1
     - 1
     - 4.80
   * - XOR, buffer
     - sg13g2_xor2_1, sg13g2_buf_4
     - 1 each
     - 3.84
   * - scan flop
     - sg13g2_sdfrbp_1
     - 1
     - 18.24
   * - antenna diode
     - sg13g2_antennanp
     - 1
     - 1.44
   * - tie
     - sg13g2_tielo, sg13g2_tiehi
     - 3 and 1
     - 1.92

Every input of a cluster is tied through the cluster's own tie cells, so a
change only lifts a tie, and the outputs are left open. The cluster has 28
inputs, the diode's pin among them. Tie nets keep the fanout limit of 8
like every other net, so with seven loads a tie the cluster needs four tie
cells. Three tie low and the last ties high, so that a change finds a
constant 1 in the cluster (for example a used flop's ``RESET_B``). The gates sit in one row (28.80 um) and the flop, the diode and the
ties in the row below (27.36 um), so a cluster takes 17 cells and
(28.80 + 27.36) x 3.78 = 212.3 um2.

Every spare is made FIXED on whole sites of a pair of rows, in the rows'
orientation, so legalization places the design around the clusters and no
later stage moves them. The gates and ties are also dont_touch, so that no
repair resizes or removes them. The flop is not, because a dont_touch flop
stops the tree builder (ODB-0370). With its clock, data, reset and scan
pins tied, the tree builder never sees it and it is on no chain. The scan
check and the floorplan check count such flops apart and fail on any other
flop that is off the chains. A change that uses a spare clears its
dont_touch first.

Regions and reach
  Every point of the standard-cell rows must be within 250 um (Manhattan)
  of a cluster. The placement step finds its regions from the macros and
  rows. A channel lies between a macro with its pins facing south and one
  below it with its pins facing north, with no macro in between, and
  channels at one height that only a halo separates are one region. A
  strip is the core east or west of every macro. With the frozen floorplan
  the row extents are:

  .. list-table::
     :header-rows: 1

     * - region
       - rows (um)
       - grid
       - half pitches (um)
       - clusters
     * - west strip, between the estimate pairs
       - 1,401 x 1,119
       - 7 x 5
       - 100.1 + 111.9 = 212.0
       - 35
     * - north channel, slots 0 and 2
       - 784 x 352
       - 3 x 2
       - 130.7 + 88.0 = 218.7
       - 6
     * - south channel, slots 3 and 1
       - 784 x 352
       - 3 x 2
       - 130.7 + 88.0 = 218.7
       - 6
     * - east strip
       - 710 x 1,625
       - 3 x 8
       - 118.3 + 101.6 = 219.9
       - 24

  Each region gets the grid with the fewest nodes for which half the
  column pitch plus half the row pitch stays within 250 - 30 = 220 um,
  with a node at the middle of each grid cell. Every point of a cell is
  then within that sum of its node, and the 30 um are left for the
  cluster's own size and for legalization. A channel gets two rows of
  nodes at least (one row would leave 176 um of the reach to the pin
  edges, and the columns would need a pitch of 88 um). A node that falls
  in a halo or a closed channel moves to the nearest pair of rows that
  holds a cluster. The step then samples the rows every 10 um on every
  third row and adds a cluster wherever a point is still beyond 220 um.
  On the frozen floorplan it adds none, and the sampled reach is 218.6 um.

  This gives 71 clusters, 1,207 cells and 15,072 um2, 0.89% of release
  1.1's 1.698 mm2 of standard cells. The worst point of the grids is the
  north-east corner of the east strip, 220.0 um from its node. A plain
  grid at a pitch of 250 um over the whole core does not meet the bar:
  with nodes at 125 + 250k um the south-west row corner of the east strip
  is 254 um from a node, and with nodes at 250k um the core's north-east
  corner is 302 um away. The spare report measures the distance to the
  middle of each cluster, which is up to half the cluster's size (about
  18 um) more than to its nearest cell. The spares are counted apart from the design's
  instances. ``make spare-report`` measures the final database: clusters,
  cells, area share, the reach at every micron along both edges of every
  row, and whether every unused spare keeps its ties and its FIXED place
  and every spare flop stays off the clock tree and the chains.

Ties of the design
  Release 1.1 shared its tie cells before legalization, at the middle of
  the loads' global placement. One flop left in the closed gap between the
  middle SRAM pair was then legalized north of the pair and its tie east
  of it, 474 um apart. From release 1.2 the ties are shared once more after
  legalization, at the legal places of their loads, and legalized again.


Timing budget
=============

At the slow corner a core path has 8.70 - 0.26 = 8.44 ns after the clock
uncertainty. The 5% late derate turns this into 8.44 / 1.05 = 8.0 ns of path
at the library's delays, which is the figure the pipeline is designed to.

SRAM read
  The macro access at the slow corner is 6.6 to 6.8 ns, or 6.93 to 7.14 ns
  with the 5% derate. The scan flop's setup and the derate on the two clock
  paths take about 0.5 ns together. What is left for the wire from the
  macro's output pin to its read register is

  | 8.44 - 7.14 - 0.5 = 0.8 ns to 8.44 - 6.93 - 0.5 = 1.0 ns

  so the read registers are placed at the macro pins, and the read data go
  through no logic before them.

Ports
  The budgets of the interface document leave the following inside the
  block, each for a path from a pin to its pin register or back.

  .. list-table::
     :header-rows: 1

     * - ports
       - clock
       - outside
       - inside
     * - ``sc_*``
       - core
       - 3.9 ns
       - 8.44 - 3.9 = 4.5 ns
     * - ``llr_*``
       - core
       - 3.5 ns
       - 8.44 - 3.5 = 4.9 ns
     * - ``map_*``
       - core
       - 4.3 ns
       - 8.44 - 4.3 = 4.1 ns
     * - ``ahb_*``, ``irq``
       - fabric
       - 11 ns
       - 20 - 0.5 - 11 = 8.5 ns

Crossings
  The paths between the two clocks are bounded to one core period, and those
  from each reset pin to one period of its own clock, with no hold check.
  In ``func`` the clocks are asynchronous. In ``shift`` every capture pulses
  one of the two clocks alone (Modes), so no edge of one clock captures what
  an edge of the other launched at the same time. Each crossing ends in a
  synchronizer, or in a register that samples a payload the handshake holds
  steady.

Targets
  After placement the worst setup slack at the slow corner must be within
  0.45 ns of zero. Hold is repaired at the fast corner with 50 ps of
  uncertainty.


Verification
============

The reference model computes every output of the block bit-exactly from the
arithmetic above, for any input stream, map sequence and register setting.
It also has its own checks: the interpolator with Lagrange weights for N = 2
to 5, and a bound on the residual phase after the loop. The self-checking
testbench compares every output cycle of the RTL, valid or not, with the
model. It has the following runs.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checked
   * - workload
     - symbols back to back at full rate with noise, pilot symbols under
       256-QAM maps
     - every beat against the model, count 0 at pilots; prints the throughput
       figure only if every beat was checked and every input taken
   * - carrier
     - three valid cycles in four, D = 12, with 11 idle cycles after
       each symbol to make the 1,078-cycle period (three in four alone give
       1,067)
     - every beat against the model
   * - gaps
     - random gaps, a single symbol followed by idle cycles
     - every beat, including the last symbol's, which leaves with no
       further input
   * - maps
     - 256-QAM and BPSK alternating every symbol at full rate, maps at the
       deadline and one cycle late, reset in mid-map, stale maps, wrap from
       254 to 0, SYMNUM jumps that leave two, three and four maps behind
       one burst, a header that also carries map_last
     - map selection and every map flag
   * - framing
     - short and long symbols, pilot symbols cut at several pilot phases,
       LLR_DELAY lowered with a map naming the dropped symbol
     - drops, flags and counts, valid flags, later symbols unharmed
   * - phase
     - common phase drift of 3 degrees a symbol
     - residual phase within the model's bound
   * - saturation
     - combiner shift low enough to clamp z and g, then a shift of 4 with
       LLR_SHIFT 2 and a pilot amplitude of 18, so that the low bits of the
       combiner sum reach LLRs that do not saturate
     - clamped values and the saturation counter, then every beat against
       the model
   * - edges
     - D = 12 and offset 11, H = +1 then -1 in back-to-back symbols, data
       symbols cut at full rate while the previous pilot symbol's tail is
       still in the delay line
     - clamped windows, no pilot taken from a neighbouring symbol, a cut
       gives back only the short symbol's entries
   * - reset
     - data symbols first after core reset
     - combiner gives zero, loop holds, first pilot symbol written unblended
   * - registers
     - every register, unsupported sizes, unmapped offsets
     - reset values, access types, ERROR responses, write against set
   * - resets
     - core and fabric resets started in each cycle of a transfer, core
       reset of 80 ns
     - no write after an ERROR, payload never partly cleared
   * - overrun
     - LLR_DELAY above 4P
     - the overrun flag

The ECOs' bench, which make builds from the frozen bench and the ECO
patches, adds to three runs. In the registers run it covers STATE[4:2], the
number of pending maps. The bench predicts the count from the pins by the
rules of the interface document and checks it on every STATE read. The run fills the queue through
late, early, out-of-order, malformed and full maps, swaps one and two maps at
a time, drops a burst and resets the core with maps pending. Reads are placed
in the cycle of a swap, of a taken map and of both together, and one cycle
before and after. The resets run adds a core reset of 80 ns falling in each
of the eight cycles up to and including a pilot burst's first beat (once
more with a 20 ns core clock) and one during the phase loop's update, and
checks that no LLR leaves from the reset on, that the registers read their
reset values and that the next burst is exact. The overrun run starts with
LLR_DELAY 820, so that bursts start before their last word pairs are
written, and expects no flag, then 3,233 (the first value that flags at full
rate) and 4,500, which flag.

The stimulus keeps to a few timing rules, so that the model and the RTL agree
whatever the handshake takes. Core reset is held for 16 cycles and followed
by 16 idle cycles. Timed register writes are at least 40 cycles apart. The
model applies a timed write 20 cycles after its nominal cycle, and no start
marker, map deadline, burst start or FIFO pop may fall within 100 cycles
after that nominal cycle.

The sign-off tool runs these on the RTL, on the synthesized netlist and on
the final netlist (from random and all-ones starts), and judges coverage and
mutants with them. It also checks equivalence, structure and clock crossings
of the netlist, timing in func and shift at the slow, typical and fast
corners, placement, routing, antennas, power and IR drop of the layout, and
DRC and LVS of the GDS.

The ``rtl`` check compares the final netlist with the RTL register by
register. On release 1.0 it proved the outputs (``scan_out`` left out),
the clock and reset of every register, every macro input, and the next
state of 13,489 of the 13,794 registers. The other 305 of its 43,619
compare points (``u_demap.a_half_2`` and others, most of them bits of the
estimators' and the derotator's product registers) are not proved. They
rest on 20,000 random cycles of simulation, which found no difference, so
for those registers the check is a simulation and not a proof. On release
1.3 it leaves 302 points to simulation, with the same registers first in
its list.

Synthesis keeps one copy of the estimators' rounding constant ``half``,
since both load it from ``cfg_alpha`` with the same clock and reset. The
flop is named after ``u_chest1.half`` and drives the net
``u_chest0.half``, and the check finds no partner for ``u_chest0.half``.
The sign-off configuration lists ``u_chest0.half`` under ``[[retimed]]``,
so the 36 registers it feeds (``blend_step_i`` and ``blend_step_q`` of
``u_chest0``) may rest on the random runs too. On release 1.3 the check
proved them. In ECO 2's run they were among 1,300 of 42,474 points left
to the random runs, most of them bits of the estimators' and the
combiner's product registers, which the runs on release 1.3 proved.

Our own checks cover what the sign-off tool does not:

* ``make xcheck``, a four-state Icarus run from reset of the RTL (as Yosys
  reads it) and of the IHP netlists before and after layout (synth.v and
  final.v), in which no output is X or Z once reset has acted,
* ``make result1``, the sky130 and IHP netlists on the workload, every output
  pin compared at every core cycle, idle cycles included,
* ``make port-table``, the table of every memory and clock-gate instance of
  both builds, with the copies of clock gates that the layout adds counted
  under their originals (doc/port_table.rst is generated by it),
* ``make scan-check``, a scan shift simulation of the final netlist through
  all nine chains, which also fails if either reset is low during the shift,
* ``make latency-check``, the buffer read to output port and the phase loop
  update measured on the RTL bench,
* ``make clock-check``, the utilization window, the register insertion of
  the core clock at the slow corner (mean at most 2.5 ns, max minus min at
  most 0.6 ns) and the port registers' offsets from the mean arrival, on the
  hand-off parasitics,
* ``make model-check-views``, the hand-off timing models against the
  database they were written from,
* ``make spare-report``, the spare clusters' contents, ties and reach,
* ``make antenna-check``, the antenna ratios on the GDS with the SRAMs'
  layouts (see Floorplan), which the sign-off check cannot see.

Mutants that survive
--------------------

With the current RTL one drawn mutant survives every run (29 of 30 caught
over all modules, 20 of 20 in control logic), the first in the table. The
other two survived the draw of an earlier RTL. We found no legal input that
shows any of the three at the pins, so they stay listed here rather than
answered by a test.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no input shows it
   * - ``u_symbuf.u_slot0.held`` without reset (buffer wrapper)
     - The only difference is a held-back write finished in the first reset
       cycle. That word belongs to a symbol the reset discards, and a burst
       after a reset reads only symbols that completed after it, whose words
       are all rewritten first.
   * - bit 0 of ``u_chest0.add_q_low`` inverted
     - The interpolator adds it to two terms whose bit 0 is clear and then
       shifts right by 10, so the bit never reaches H. The bit is redundant.
   * - ``u_chest0.blend_pilot`` stuck at 1
     - Data symbols would then also write the estimate memory, but with the
       flag set they write back the value just read, and with it clear the
       memory is never read before a complete pilot symbol rewrites every
       entry without blending.
