First placements: repair, ties and scan_en
==========================================

The first placement of the full RTL (NUM_TAPS 3, 75,692 cells, commit
3c3f3a5) ran without setup repair and gave WNS -13.6 ns and TNS -5,113 ns
at the slow corner. The worst path went from the delay line's read pointer
through its 44-entry multiplexer into the window arithmetic, 21 ns of logic
and buffers in one cycle. It also carried about 9,300 tie-high cells, one on
the reset pin of every flop without a reset, and scan_en was a single
unbuffered net of 9,800 pins with a 222 ns slew.

Two causes were in the flow. Case analysis on scan_en and test_mode hid those
nets from buffer_ports and repair_design, so the placement script now lifts
the case analysis for the buffering step alone. repair_tie_fanout ignores its
-max_fanout in this OpenROAD build, so the script shares tie cells itself,
at most eight loads in a 40 um bin. The placement stage now runs
repair_design and repair_timing with slow and fast views loaded.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ns)
     - TNS (ns)
     - tie-high cells
   * - no repair
     - NUM_TAPS 3, commit 3c3f3a5
     - -13.6
     - -5,113
     - 9,300
   * - repair, ties shared, scan_en buffered
     - NUM_TAPS 2, commit 12ff330
     - -4.18
     - -399
     - 2,000

The remaining misses were RTL: products of 30 to 39 logic levels in the
combiner, the estimators' coefficient and rotation products, the
derotator, the demapper and the CORDIC step, and barrel shifts by a static
register inside arithmetic stages. At this corner a placed path holds about
25 levels, so each of these needed another register stage or a local copy of
its operands, which the next runs took.

Repair with buffering strung 55 buf_1 cells on one path and left TNS at
-1,003 ns. With -skip_buffering TNS fell to -399 ns for a WNS 0.46 ns worse,
and the flow keeps -skip_buffering.
