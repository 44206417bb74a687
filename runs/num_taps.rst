Trial synthesis over NUM_TAPS
=============================

We synthesized the whole block for IHP at every accepted value of
NUM_TAPS with the project's synthesis script (``make synth``, slow-corner
Liberty, ABC mapped for 8,700 ps), on the RTL of commit 1257bd7 with only
the package constant changed. The counts include the eight SRAM macros and
are taken before scan insertion, tie cells and repair.

.. list-table::
   :header-rows: 1

   * - NUM_TAPS
     - cells
     - flops
     - standard-cell area (mm2)
     - u_chest0
     - u_delay
     - u_regs
   * - 2
     - 65,736
     - 9,604
     - 1.057
     - 10,225
     - 5,451
     - 2,885
   * - 3
     - 75,692
     - 11,725
     - 1.251
     - 13,502
     - 7,045
     - 4,577
   * - 4
     - 86,415
     - 13,707
     - 1.445
     - 15,938
     - 8,652
     - 7,663
   * - 5
     - 95,952
     - 15,972
     - 1.650
     - 18,675
     - 10,207
     - 9,252

Every value gives about twice the planned 32,000 instances, so NUM_TAPS is
set to 2, the value nearest the plan. The rest of the block does not depend
on it: the combiner alone is 18,000 cells (eight 16 x 12 products and four
16 x 16 squares, each split over two register stages), the derotator 4,300
and the demapper 5,100. The instance count therefore stays above the plan
with NUM_TAPS set, and the figures above are the reason.
