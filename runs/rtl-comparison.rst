RTL comparison of the combiner's split products
===============================================

The sign-off check ``rtl`` of the routed layout of commit 2e9c4f6 compares
the final netlist with the RTL register by register and pairs the two by
name. It found 428 combiner registers whose next states differ
(``u_mrc.part_*_low`` and the ``u_mrc.pair_*`` sums fed by them), although
gate-level simulation, ``equiv`` and Result 1 all pass.

Cause
-----

The netlist is right, but some of its register names are not. yosys-slang
reads every unpacked array as a memory, and the ``synth`` pass runs
``opt_mem`` before ``memory_map``. In the six ``part_*_low`` arrays the two
top bits of each unsigned 8 x 4 product are always zero, and ``opt_mem``
drops them as constant lanes (28 lanes in all, in the synthesis log)::

   ofdmrx.u_mrc.part_ii_low: removing const-0 lane 26
   ofdmrx.u_mrc.part_ii_low: removing const-0 lane 27
   ofdmrx.u_mrc.part_ii_low: removing const-0 lane 40
   ofdmrx.u_mrc.part_ii_low: removing const-0 lane 41

``memory_map`` then numbers the bits that are left from zero, so every bit
above a removed lane moves down. In ``u_mrc.part_ii_low[0]`` the piece of
``y_i[3:0]`` lies at RTL bits 28 to 41, while the netlist calls it bits 26
to 37. The netlist's ``part_ii_low[0][26]`` is therefore the RTL's
``part_ii_low[0][28]``, and a name that also exists in the RTL is taken at
its word. With the input registers set by SAT, the netlist gives exactly
the RTL product, two bits lower (``h_i[0]`` = 00ff, ``y_i[0]`` = 0ff, bits
41 to 28 of the RTL against bits 39 to 26 of the netlist)::

   RTL      00111011110001
   netlist    111011110001

A name-matched comparison of the check's own reading of the combiner with
this synthesis leaves 192 registers unproven, bit for bit the
``part_*_low`` registers in the check's list. The other 236 are
``pair_*`` sums, which read those registers. The size casts around the
products are not the cause. Each of ``times_low``, ``times_high``, the
estimator's rotation products and its interpolation products was proved
equal to a version with every operand extended to the result width first.
We did this under read_slang, read_slang ``--compat=vcs`` and read_verilog.
A version truncated to the self-determined 9 bits fails the same miter
(value 8d, digit f).

The smallest case that shows it is a register array ``logic [3:0] r
[2][2]`` whose second element is written as ``{2'b00, a[i]}``. Its netlist
equals the RTL at the ports (proved by induction from a zero start), yet
the netlist's ``r[0][2]`` is the RTL's ``r[0][4]`` and the name-matched
comparison fails on ``r[*][2]`` to ``r[*][5]``.

Fix
---

The synthesis script now maps arrays to flops right after elaboration
(``proc``, ``memory_collect``, ``memory_map``), in the same way the check
reads the RTL. Constant bits are then removed as constant flops and every
register keeps the index of its RTL bit. The RTL is not changed.

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis of 6db1eb5
     - arrays mapped first
   * - cells
     - 74,209
     - 74,178
   * - standard-cell area (um2)
     - 1,288,095
     - 1,288,380
   * - flops
     - 13,225
     - 13,225
   * - constant lanes dropped by opt_mem
     - 28
     - 0
   * - combiner registers proved by name against the check's reading
     - 2,407 of 2,599
     - 2,803 of 2,803

Both counts in the last row come from the combiner alone, synthesized with
each script and compared by ``equiv_make``, ``equiv_simple -seq 2`` and
``equiv_induct``. The totals differ because the two netlists hold
different sets of named bits. With the new
netlist the input registers set by SAT give the RTL product bit for bit on
seven operand pairs. The bench passes its twelve runs on the unchanged RTL.

Registers without partner
-------------------------

``u_chest0.half`` and ``u_chest1.half`` are computed from the same
``cfg_alpha`` with the same reset, so synthesis keeps one of them. Its
flops are named ``u_chest1.half[*]`` and drive the nets
``u_chest0.half[*]``, which is why the check lists ``u_chest0.half[0]`` to
``[6]`` as found only in the RTL. Bits 8 to 17 are constant zero. The step
registers ``u_chest0.blend_step_i`` and ``blend_step_q`` are in the
netlist under their own names. Their next state adds ``u_chest0.half``,
which has no partner, and we take this to be why the check leaves them
unmatched.

Not checked
-----------

The new script has not been through placement and routing, so ``rtl``,
``equiv`` and gate-level simulation have not run on a layout built from it.
We did not prove the whole new netlist equal to the old one, and we did not
show that ``rtl`` passes on it. The 1,218 undecided points were not
rerun on the whole design. With the new script the combiner alone proves
every register by name, and the estimator alone proves 1,667 of its 1,672
(``product_i``, ``product_q``, every ``turn_*`` and ``blend_step_*``
among them). The five left are control bits whose cone passes through the
SRAM macro, which the proof cannot model. The derotator and the demapper
were not proved, and we did not audit every register that synthesis
removes.

Result
------

The sign-off run of the routed database of b26fbaf, synthesized with the
arrays mapped first, passed ``rtl`` (35 minutes of the run). The pending row
was removed.
