r31: release 2.0, the recorded run
==================================

``make signoff SIGNOFF_FLAGS=--record`` of 5c71b47 in the working build, which the make run rebuilt from the source: both levels through the flow with their spare cells, a whole sign-off run of each with ``--record``, and the own checks. Both levels passed, and ``runs/signoff.csv`` now holds their figures. Release 1.3's rows of ``dms_top_framing`` were taken out of it, since main no longer builds that top; they stay at commit 9389de5.

.. code-block:: text

   SIGNOFF PASS dms_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a recording run. ``dms_partition_signoff.txt`` and ``dms_top_signoff.txt`` hold every verdict line of both runs.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (r23, r26, r29)
     - 2.0 (r31)
   * - setup at SS, partition / top
     - +27.5 / +11.6 ps
     - +42.9 / +17.0 ps
   * - hold at FF, partition / top
     - +10.0 / +8.4 ps
     - +8.8 / +9.6 ps
   * - power on the workload bench, TT, partition / strip
     - 27.509 / 257.997 mW
     - 27.539 / 258.5 mW
   * - cell area, partition / top
     - 3,766.8 / 3,933.8 um2
     - 3,778.5 / 3,928.0 um2
   * - cells synthesized, partition / top
     - 20,468 / 13,082
     - 20,468 / 13,070

The partition's hold is 1.2 ps below release 1.3's, within the 5 ps that the release allows without a fix. The top's bench took 47 s of simulation in this run, over sign-off's aim of 40 s, as in release 1.3.

The own checks then passed in the same build, 15 of 15:

.. code-block:: text

   PASS spare_reach: 304 control registers, the least served finds 20 gates and 4 flip-flops of its clock within 40.0 um (needs 10 and 2), 0 short
   PASS spare_reach: 5505 control registers, the least served finds 40 gates and 6 flip-flops of its clock within 40.0 um (needs 20 and 4), 0 short
   PASS slvt_share dms_partition: 2454 of 24069 cells, 10.2%, limit 25%
   PASS slvt_share dms_top: 624 of 22613 cells, 2.8%, limit 25%
   PASS utilization dms_partition: 54.0% (cells 3849 um2, macros 4213 um2, outline 14928 um2), target 53% +- 2
   PASS ir_drop: dms_partition 0.135% + dms_top 0.843% = 0.978%, limit 2%
   PASS flat_timing func slow setup: WNS 15.1 ps, TNS 0.0 ps (parasitics from SPEF, propagated clocks)
   PASS flat_timing func fast hold: WNS 9.9 ps, TNS 0.0 ps (parasitics from SPEF, propagated clocks)
   15 passed, 0 failed

The summed IR drop is 0.073 points above release 1.3's 0.905%. The partition's fell from 0.156% to 0.135%, and the top's rose from 0.749% to 0.843%. Sign-off's ``ir`` check gives the worst point of each rail. In release 1.3 it was VSS at the clock leaf buffer ``clkbuf_leaf_4_clk`` at (68.4, 59.1), in the south bank channel, and now it is VDD at ``clkbuf_leaf_52_clk`` at (68.5, 185.2), at the far end of the north bank channel. The grid in the channels has few straps, and the new tree put a leaf buffer, which draws much of the clock's current, far from them. No spare stands in a channel. Moving the leaf buffers in the bank channels onto the nearest strap, as the partition's clock stage does for its SRAM clock drivers, would mend it. That change was not made for this release, and the figure stays within the limit of 2%.

Sign-off's mutants at the top caught 27 of 30 and 19 of 20. The survivors are the four partition mutants of release 1.2 (21, 24, 26 and 103).
