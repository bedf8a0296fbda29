r16: make signoff from a clean checkout with the via resistances in the final extraction
=========================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in one go from a fresh clone of commit 89162d5 into an empty build folder. Against r15 it takes the platform's via resistances into the final extraction, puts the partition's timing views into every top stage's stamp, and aims the top's hold repair at 22 ps.

The flow against sign-off
-------------------------

With the via resistances, the final SPEF of both levels equals sign-off's in every net, so the flow's final timing and sign-off's now differ by the timers alone.

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - flow, r15
     - sign-off, r15
     - flow, r16
     - sign-off, r16
   * - top setup, SS
     - +44.3
     - +37.6
     - +36.9
     - +38.7
   * - top hold, FF
     - +5.8
     - +4.2
     - +11.1
     - +11.1
   * - partition setup, SS
     - +12.8
     - +21.4
     - +16.7
     - +21.4
   * - partition hold, FF
     - +9.3
     - +8.0
     - +8.6
     - +8.0

The partition's setup path differs by about 5 ps between the layout tool's timer and sign-off's on the same parasitics, which is not explained.

The new partition views moved the top's hold. In a trial with the common hold margin of 10 ps, the routed repair, which times both corners in one session, read +10.1 ps, and the final timing of the fast corner alone read -2.7 ps, on the south result chain's hops into ``u_merge.south_input_data``. With repair aiming at 22 ps the final timing reads +11.1 ps, and the top's global routes end with 13 markers, 8 of them in the gcell row under S0 that r13 describes.

The miss
--------

The partition gave SIGNOFF PASS. The top failed its static IR check and passed every other, and ``make signoff`` stopped there after 5,639 s:

.. code-block:: text

   SIGNOFF PASS dms_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dms_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  ir           0 of 2 items passed, 898 s
           fail drop/VDD: 1.747 % (at most 1.7), 12.2 mV at clkbuf_4_1__f_clk (563.328, 104.22)
           fail drop/VSS: 1.7229 % (at most 1.7), 12.1 mV at clkbuf_4_1__f_clk (563.328, 103.95)

r15 measured 1.177% at the top with the same power grid. The worst spot is now a clock buffer of the tree's fourth level, placed at x 563 um among the repeater column at x 561.4 um, where 208 trunk repeaters stand within 7 um. The cause was not traced further in this run, and the miss stands in ``signoff/pending``. Because ``make signoff`` stops at the top's failing run, the own checks and flat timing did not run on this layout, and no hand-off views were written from it.
