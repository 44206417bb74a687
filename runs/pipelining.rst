Pipelining the datapath for the slow corner
===========================================

After the flow repairs, the placement of commit 12ff330 missed by 3.5 to
4.2 ns on hundreds of endpoints, and every failing family was RTL. The
worst ones, from the placement report's families (start, end, levels,
buffers):

::

  -3.723  19 ends  11 logic 70 bufs  u_regs.cfg_shift[*] -> u_mrc.sum_g[*]
  -3.163  11 ends  35 logic  4 bufs  u_chest0.h_q[*] -> u_mrc.part_g_low[*][*]
  -3.063  13 ends  29 logic  5 bufs  u_symbuf.buf_slot[*] -> u_derot.q_cos[*]
  -3.051  18 ends  35 logic  5 bufs  u_delay.g_carry[*].stage[*] -> u_mrc.part_zq_low[*][*]
  -3.027  10 ends  25 logic 10 bufs  u_regs.cfg_llr_shift[*] -> u_demap.b_triple_half_2[*][*]

We first mapped multipliers with Booth encoding in synthesis, which saved
3,600 cells but moved WNS only to -3.53 ns. The products themselves had to
be split. The RTL now registers the operands of every product at the
multiplier, splits the combiner's products on 4-bit pieces of Y and H, gives
each sum its own stage, copies static configuration (combiner shift, alpha,
LLR shift, thresholds, spacing) into local registers so that no barrel shift
by a register sits inside an arithmetic stage, splits the derotator's
products at bit 6 of the phasor, precomputes the demapper's thresholds a
stage early, takes two cycles for each CORDIC step and compares the start
times a cycle ahead. The read pipeline stays at 8 cycles and the pin timing
is unchanged, so the bench passes as before.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - WNS (ns)
     - TNS (ns)
     - synthesized cells
   * - repair only
     - 12ff330
     - -4.18
     - -399
     - 65,736
   * - Booth multipliers
     - 12ff330 with Booth
     - -3.53
     - -880
     - 62,120
   * - pipelined
     - a4436bd
     - -1.49
     - -41.4
     - 71,724

The remaining misses are all in the combiner and the estimators'
coefficient products:

::

  -1.488  14 ends  26 logic  6 bufs  u_mrc.y_i[*][*] -> u_mrc.part_ii[*][*]
  -1.308   8 ends  33 logic  0 bufs  u_mrc.join_zi_high[*] -> u_mrc.sum_zi[*]
  -1.042   7 ends  33 logic  0 bufs  u_mrc.half_z[*] -> u_mrc.join_zi_low[*]
  -0.794   9 ends  26 logic  6 bufs  u_chest1.coef[*] -> u_chest1.product_q[*][*]

ABC maps these adders as ripple carry, so a 33-bit sum takes 33 levels.
Tighter ABC delay targets did not help on this RTL (6,000 ps gave the same
figures, 4,500 ps gave WNS -1.96 ns and TNS -33.4 ns), so the second round
went back to the RTL. Each combiner product is now split on the bytes of H,
every sum is a carry-select pair, and each product gets its own copy of its
operands and of the output shift. Synthesis merges equal registers, so each
copy holds the inverted value. The estimators' coefficient and rotation
operands get copies the same way. No cycle was added.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - WNS (ns)
     - TNS (ns)
     - synthesized cells
     - placed instances
   * - pipelined
     - a4436bd
     - -1.49
     - -41.4
     - 71,724
     - 80,387
   * - byte-split products, carry-select sums
     - 11787e5
     - -0.193
     - -0.237
     - 73,637
     - 82,588

The placed worst path is now a 32-level add in the combiner
(``u_mrc.half_z -> u_mrc.join_zq_low``), within the placement target of
-0.43 ns. Fast-corner hold with ideal clocks is -0.275 ns, on the SRAM inputs.
The clock-tree stage repairs hold, but on commit a4436bd -0.209 ns was left
after it, because detailed placement after the repair reopens a few paths. The core is 2,919 x 1,622 um at 58%
utilization.

After the clock tree the same commit reads WNS -0.889 ns, TNS -5.88 ns and
hold -0.170 ns. The misses are the same combiner adds, now with 2.35 ns of
setup skew in the core tree (source latency up to 3.57 ns), and
``u_mrc.shift_i -> u_mrc.ev_saturation`` (-0.34 ns), a clock-gate enable
path. The skew of the tree, not the logic, is the next thing to work on.
