==================
ofdmrx interface
==================

The block has a subcarrier input on its west edge, the LLR output and the map
port on its east edge, an AHB-Lite slave on its north edge and the scan
ports on its south edge. All data ports are registered at the pins. A value
"presented in cycle c" is stable through core clock cycle c and sampled at
its end.


Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 80 ns, four fabric periods and three
       core periods, whichever is longest
   * - ``sc_valid``
     - in
     - 1
     - core
     - a subcarrier is presented
   * - ``sc_sos``
     - in
     - 1
     - core
     - with sc_valid: subcarrier 0 of a symbol
   * - ``sc_pilot``
     - in
     - 1
     - core
     - with sc_sos: the symbol carries scattered pilots
   * - ``sc_ant0_i``, ``sc_ant0_q``, ``sc_ant1_i``, ``sc_ant1_q``
     - in
     - 12 each
     - core
     - received sample of each antenna, two's complement
   * - ``llr_valid``
     - out
     - 1
     - core
     - an LLR beat is presented
   * - ``llr_sos``
     - out
     - 1
     - core
     - first beat of a burst (subcarrier 0)
   * - ``llr_symbol``
     - out
     - 8
     - core
     - symbol number of the burst
   * - ``llr_count``
     - out
     - 4
     - core
     - number of LLRs of the subcarrier, 0 to 8
   * - ``llr_data``
     - out
     - 40
     - core
     - LLR slot i in bits 5i+4 .. 5i
   * - ``map_valid``
     - in
     - 1
     - core
     - a map beat is presented
   * - ``map_first``
     - in
     - 1
     - core
     - with map_valid: the header beat of a map
   * - ``map_last``
     - in
     - 1
     - core
     - with map_valid: the last beat of a map
   * - ``map_data``
     - in
     - 32
     - core
     - beat payload
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 50 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low, at least 80 ns, four fabric periods and three
       core periods, whichever is longest
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - fabric
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - fabric
     - any enabled status flag is set. Low while ``fab_rst_n`` is asserted,
       and follows the flags again from the fifth rising ``fab_clk`` edge
       after ``fab_rst_n`` rises (the sixth when the rise falls in the setup
       and hold window of an edge).
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable, test mode (0 in operation)
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 9 each
     -
     - scan chains, eight core and one fabric (chain 8)

``llr_sos``, ``llr_symbol``, ``llr_count`` and ``llr_data`` are zero while
``llr_valid`` is low. The input has no backpressure and the map port has no
ready: every beat presented is taken or dropped by the rules below.

.. list-table:: Pin timing (from the mean clock arrival at the pin registers)
   :header-rows: 1

   * - ports
     - budget
     - edge
   * - ``sc_*``
     - input delay 3.9 ns
     - west
   * - ``llr_*``
     - output delay 3.5 ns
     - east
   * - ``map_*``
     - input delay 4.3 ns
     - east
   * - ``ahb_*``, ``irq``
     - input and output delay 11 ns
     - north
   * - ``scan_*``
     - set for shift at 25 MHz
     - south

Inputs are driven by an sg13g2_buf_4 and outputs see 10 fF.


Subcarrier input and LLR output
===============================

A subcarrier is taken in each cycle in which ``sc_valid`` is high. If
``sc_sos`` of symbol n is presented in cycle c, the symbol's 800 LLR beats are
presented in cycles c + LLR_DELAY to c + LLR_DELAY + 799, with ``llr_sos`` in
the first, whatever the input rate and the map. A burst is dropped, and
nothing is presented for it, when it would start less than 800 cycles after
the previous burst, or when LLR_DELAY is too short for the pipeline
(ofdmrx specification, Output scheduler).

Example: with LLR_DELAY = 2,800 and symbols back to back from cycle 100,
symbol 0 leaves in cycles 2,900 to 3,699 and symbol 1 in 3,700 to 4,499.


Map port
========

A map is eight beats. The first carries ``map_first`` and the last
``map_last``.

.. list-table::
   :header-rows: 1

   * - beat
     - map_data
   * - 0
     - [7:0] symbol number the map applies from; [31:8] ignored
   * - 1 to 6
     - groups 8(b-1) to 8(b-1)+7, group g in bits 4(g mod 8)+3 .. 4(g mod 8)
   * - 7
     - groups 48 and 49 in [7:0]; [31:8] ignored

A group code is the bit count of its 16 subcarriers: 0 off, 1 BPSK, 2 QPSK,
up to 8 for 256-QAM. Beats may have gaps between them.

A map is taken in this order of checks, and a map that fails one is dropped,
sets the flag of the first failed check and counts once:

#. malformed (MAP_MALFORMED): ``map_first`` on beats 1 to 7, ``map_last``
   before beat 7 or missing on beat 7, or a code above 8. A ``map_first`` in
   the middle of a map drops the partial map and starts a new one. A beat
   outside a map also sets this flag, and counts once as a dropped map.
   After any other malformed beat, and after a beat outside a map, the beats
   are discarded until the next ``map_first``. Discarded beats set no flag
   and count nothing, so a run of stray beats counts once.
   A beat with both ``map_first`` and ``map_last`` inside an open map drops
   two maps, the open one and the one-beat map it starts, and counts twice.
#. late or stale (MAP_LATE): its number is behind the next symbol to demap,
   that is, (number - next) mod 256 >= 128.
#. early (MAP_EARLY): 16 <= (number - next) mod 256 < 128.
#. out of order (MAP_ORDER): its number is not after the newest pending
   map's, that is, (number - newest) mod 256 is 0 or at least 128.
#. full (MAP_FULL): four maps are pending.

Otherwise it is appended to the pending maps. "Next" is the number of the
symbol after the last burst, or the symbol-number register until the first
burst after a core reset or a SYMNUM write. Only presented bursts advance
it, so a dropped burst leaves it where it was.

Deadline
  A map applies to symbol s if its ``map_last`` beat is presented in cycle
  c_s + LLR_DELAY - 8 or earlier, where c_s is the cycle of s's ``sc_sos``.
  One cycle later it is late.

Swap
  When the burst of symbol s starts, every pending map whose number is s or
  behind s is removed in order, and the last of them becomes the active map
  from subcarrier 0 of s. A map that names a symbol whose burst was dropped
  therefore applies from the next burst. The active map stays until the next
  swap. Core reset sets it to all groups off.

Timing of the checks and the swap
  A map is checked, and taken or dropped, in the cycle after its
  ``map_last`` beat is presented. The flag and DROPS count of a dropped map
  are set in the cycle after its check, two cycles after its last beat (for
  a malformed beat, two cycles after that beat). A beat that drops two maps
  gives its second count one cycle later. The swap for a burst whose
  ``llr_sos`` is presented in cycle b is made in cycle b - 6, and "next"
  moves on to the symbol after the burst in the same cycle. The deadline of
  that burst is cycle b - 8, so a map that ends at the deadline is checked
  in cycle b - 7, and one that ends a cycle later is checked in the cycle of
  the swap.

After a core reset, beats are discarded until the next ``map_first``, and
that map is taken.


Registers
=========

The registers are 32-bit words at byte offsets of ``ahb_haddr``, decoded on
``ahb_haddr[11:2]``. Only word accesses (``ahb_hsize`` = 2) are supported;
other sizes get an ERROR response at once. Unmapped offsets read zero and
ignore writes, and so do the bits outside a register's fields. A field keeps
any value written to it, even one outside its stated range. A write to
SATCOUNT or DROPS clears the whole register whatever the data, and a write
to ID, PHASE or STATE is ignored.

Every access waits for the core handshake, so a transfer takes a few fabric
cycles with ``ahb_hreadyout`` low. SEQ is taken like NONSEQ, and every beat
of a burst is a single transfer with its own wait states. ``ahb_hprot`` is
not checked. An access while the core is in reset, or one that a core reset
cuts, gets ERROR after one or more wait cycles. So can one whose address
phase ends just after a core reset (ofdmrx specification, Core reset alone).

Let the address phase of a transfer end at fabric clock edge A, at least two
fabric cycles and four core cycles after the previous transfer ended. The
handshake then raises its request at edge A + 1, and the core serves the
access in the core cycle that begins at the second rising ``core_clk`` edge
after that request edge. A read returns the register values of that cycle,
and a write takes effect at its end. Because the clocks are asynchronous, a
request edge that falls within a flop's setup and hold window of a core edge
can be taken at that core edge or the next, and the access is then served
one core cycle later.

The four core cycles are those the core needs to drop its acknowledge of the
previous transfer. At the rated clocks two fabric cycles cover them, but with
a fabric clock of 7.8 ns, or a core clock of 20 ns, they do not, and an
access that keeps only the two fabric cycles is served later.

Example: with the request edge 3 ns after the core edge that starts cycle c,
the request passes the two synchronizer stages at the edges that start
cycles c + 1 and c + 2, and the access is served in cycle c + 2.

``ahb_hreadyout`` is low while the fabric reset is asserted, as seen through
its synchronizer, and rises in the first cycle after release. A transfer
presented as ``fab_rst_n`` rises therefore waits and is then served like any
other. It is never dropped.

Writing SYMNUM loads both the number of the next symbol and the next symbol
to demap. Reading it returns the value last written (0 after core reset),
not the running symbol number.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4F46_4452
     - block identifier
   * - 0x004
     - PILOT
     - RW, static
     - 0x007F_F30C
     - [3:0] spacing D (2 to 12); [7:4] offset (below D); [11:8] step (below
       D); [22:12] PRBS seed (not zero)
   * - 0x010 + 4i, i = 0 to 7
     - CP_POS i
     - RW, static
     - positions 25 + 50(2i) and 25 + 50(2i+1)
     - [9:0] continuous pilot 2i; [25:16] continuous pilot 2i + 1
   * - 0x030
     - EST
     - RW, static
     - 2
     - [2:0] smoothing alpha
   * - 0x034
     - MRC
     - RW, static
     - 10
     - [4:0] combiner shift
   * - 0x038
     - LOOP
     - RW, static
     - 0x0000_0502
     - [2:0] kp; [11:8] ki
   * - 0x03C
     - DELAY
     - RW, live
     - 2,800
     - [12:0] LLR_DELAY, taken at each start marker
   * - 0x040
     - THRESH
     - RW, static
     - 0x1020_4080
     - threshold scale ts_m in [8m - 1 : 8m - 8] for m = 1 to 4 bits per axis
   * - 0x044
     - LLR
     - RW, static
     - 4
     - [3:0] LLR shift
   * - 0x048
     - SYMNUM
     - RW, static
     - 0
     - [7:0] number of the next symbol, and the next symbol to demap
   * - 0x04C
     - STATUS
     - RW1C, live
     - 0
     - sticky flags, below
   * - 0x050
     - IRQ_EN
     - RW, live
     - 0
     - [11:0] interrupt enable per status flag
   * - 0x054
     - SATCOUNT
     - RO, write clears
     - 0
     - [15:0] saturated subcarriers, saturating count
   * - 0x058
     - DROPS
     - RO, write clears
     - 0
     - [7:0] short symbols; [15:8] dropped bursts; [23:16] dropped maps;
       each a saturating count
   * - 0x05C
     - PHASE
     - RO
     - 0
     - [15:0] theta; [31:16] omega, after the latest loop update
   * - 0x060
     - STATE
     - RO
     - 0
     - [0] antenna 0 estimate valid; [1] antenna 1 estimate valid; [4:2]
       pending maps, 0 to 4 (see below)
   * - 0x400 + 32r + 4i
     - COEF r, i
     - RW, static
     - 0
     - [11:0] coefficient of tap i (below N) in row r (below 12N + 11)

.. list-table:: STATUS flags
   :header-rows: 1

   * - bit
     - flag
     - set when
     - set in cycle
   * - 0
     - SHORT
     - a start marker ends a symbol before subcarrier 799
     - c + 3
   * - 1
     - LONG
     - a subcarrier after 799 is dropped
     - c + 3
   * - 2
     - UNFRAMED
     - a subcarrier before the first start marker is dropped
     - c + 3
   * - 3
     - MAP_LATE
     - a map is late or stale
     - L + 2
   * - 4
     - MAP_EARLY
     - a map is too early
     - L + 2
   * - 5
     - MAP_MALFORMED
     - a map or beat is malformed
     - B + 2
   * - 6
     - MAP_FULL
     - a map finds four pending
     - L + 2
   * - 7
     - MAP_ORDER
     - a map is out of order
     - L + 2
   * - 8
     - BURST_DROP
     - a burst is dropped
     - b - 7, or s + 5 and later (below)
   * - 9
     - START_FULL
     - a symbol finds the start-time FIFO full
     - s + 4
   * - 10
     - OVERRUN
     - a read follows the rewrite of its word pair
     - b + k - 6 (below)
   * - 11
     - SATURATION
     - the combiner clamps a value
     - c + 23 + w

The last column counts from the cycle in which the cause is presented at the
pins: c for the start marker or subcarrier, L for the last beat of the map
and B for the malformed beat or the beat outside a map. For a symbol, s is
the cycle of its subcarrier 799 and b the cycle in which the first beat of
its burst is due (c + LLR_DELAY, c being its start marker). k is a
subcarrier, and w is the number of cycles that a subcarrier waits in the
delay line beyond the least (ofdmrx specification, Delay line), up to
12N - 1 at full rate and more when the input has gaps. A count in DROPS or
SATCOUNT is raised in the same cycle as its flag.

BURST_DROP
  A burst due less than 800 cycles after the last burst presented sets the
  flag in b - 7. A burst whose time has already passed when it reaches the
  head of the start-time FIFO sets it one cycle after it gets there: in
  s + 5 when nothing is ahead of it, in b' - 6 when it waits behind a burst
  whose first beat is due in b', and one cycle after the flag of a burst
  ahead that was dropped in the same way.

OVERRUN
  The word pair of subcarriers k and k + 1 (k even) is checked in cycle
  b + k - 7, and the flag is set in the next cycle. A pair counts as
  rewritten from cycle x + 25 + w on, where x is the cycle in which the odd
  subcarrier of the later symbol is presented and w is that subcarrier's
  wait.

  Example: with LLR_DELAY = 3,233 and data symbols back to back from cycle
  c, subcarrier 1 of symbol 4 is presented in cycle c + 3,201 and counts
  from c + 3,226, the cycle in which the burst of symbol 0 checks its first
  pair. Symbol 0 therefore sets OVERRUN in c + 3,227. With
  LLR_DELAY = 3,232 it does not.

Pending maps
  STATE[4:2] gives the number of pending maps, 0 to 4, so that the firmware
  can pace the maps it sends to the header decoder. It is the map table's
  own count in the cycle in which the read is served. A map taken in that
  cycle, and the maps that a swap in that cycle removes, show from the next
  cycle on. A core reset clears the count with the pending maps.

  Example: four maps are pending and the swap of a burst removes one of them
  in cycle s. A read served in cycle s returns 4 in [4:2], and one served in
  cycle s + 1 returns 3.

Static registers may be written only while no symbol is in the block (no
subcarrier input for LLR_DELAY + 100 cycles). Map beats may still arrive,
and a SYMNUM write meets their checks as given below. Live registers may be
written at any time. A counter or flag that is written in the same cycle as
the core sets or increments it keeps the new event: a flag being set stays
set, and a counter being cleared reads 1 if it counts in that cycle.

Outcomes where requests meet
  * AHB write against a status update: the set wins, as above.
  * A map completing in the cycle of its deadline is taken for that symbol;
    one cycle later it is late.
  * A map completing one cycle after a burst's deadline is checked for
    MAP_FULL against the pending maps that remain after that burst's swap.
  * A STATE read served in the cycle of a swap, or in the cycle in which a
    map is taken: it returns the count before either change.
  * A SYMNUM write served in the cycle before a map's check: the map is
    checked against the old or the new number.
  * A buffer read and write on one macro in one cycle: the write waits one
    cycle; the read is never delayed, and the result at the pins is the same.
  * A reset during a transfer between clocks: a core reset ends the AHB
    access with ERROR, and the registers then hold their reset values, so a
    write is never made after the reset; a fabric reset lets the core complete
    a write it has already seen, whole, or not start it at all.
  * Two pending maps for one symbol cannot exist (the second is out of
    order).
