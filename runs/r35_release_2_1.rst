r35: release 2.1, the plain run
===============================

One plain ``make signoff``, with no flags, of commit 0d0ef9a from a fresh clone into an empty build folder, then ``make handoff`` from the same build. ``make signoff`` took 6,328 s and exited 0, and ``make handoff`` 143 s. The run rebuilt both levels of release 2.0, checked the rebuilt top against the checksums that the ECO was planned on, and made the ECO top again. The final DEFs of both levels and of the ECO top, and the ECO top's GDS, equal those of r34's build byte for byte.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dms_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS power sources: 840 feed points in build/dms_top/power/bumps.txt, the same in signoff/dms_top.toml
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   15 passed, 0 failed
   PASS power sources: 840 feed points in build/dms_top/power/bumps.txt, the same in signoff/dms_top_batch.toml
   PASS  frozen       16 of 16 items passed, 236 s
   PASS  gatesim      24 of 24 items passed, 564 s
   PASS  drc          3 of 3 items passed, 2221 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dms_top_batch: 31 passed; not applicable: antenna, rebuilt, faults
   9 passed, 0 failed

Sign-off's record check compared every recorded figure at all three levels: the partition's and release 2.0's top's against r31's, the ECO top's against r34's. The goals were met at all three, for the ECO top no cell added, removed, moved or resized and 37 nets rerouted. The own checks of release 2.0's levels passed 15 of 15, and those on the ECO top 9 of 9, among them the wrap at gate level and its five bad inputs:

.. code-block:: text

   PASS ir_drop: dms_partition 0.135% + dms_top_batch 0.843% = 0.978%, limit 2%
   PASS eco_nets: 37 nets differ from the release, exactly the planned ones, 61 pins on the nets that the plan gives, every other line equal
   PASS spare_reach: 5505 control registers, the least served finds 34 gates and 6 flip-flops of its clock within 40.0 um (needs 20 and 4), 0 short
   PASS flat_timing func slow setup: WNS 14.7 ps, TNS 0.0 ps (parasitics from SPEF, propagated clocks)
   PASS pin_back caught: BENCH FAIL at 35363.713 ns: high_clears, ffff, after ERROR_CLEAR 00000004: register 02 reads 01000004, expected 00000004 under mask ffffffff

``make handoff`` wrote 28 files of release 2.0's levels into ``build/handoff/`` and 29 of release 2.1 into ``build/handoff_batch/`` (the ECO top's GDS, LEF, Liberty in both modes, both netlists, SPEF, SDC, spare inventory and table of spares in reach, with copies of the partition's views), and read every one back, 15 of 15:

.. code-block:: text

   PASS handoff_manifest: 29 files as listed
   PASS lef_pins dms_top: outline FOREIGN dms_top 0 0 ; CLASS BLOCK ; SIZE 832.464 BY 208.44 ;, 240 pins and 4388 pin shapes equal to the reference; obstructions equal
   lef_compare: PASS, dms_top: 240 of 240 pins with 4628 shapes compared, written in another order; 30 obstruction lines
   15 passed, 0 failed

The sign-off runs used 8 jobs each, where r32 used 4, and their last checks ended 968 s, 2,293 s and 2,221 s into the runs of the partition, release 2.0's top and the ECO top. A first start of this run from a clone outside the project's usual folder was stopped two minutes in, because there the sign-off command found no lock to compare and reported its lock check as not applicable.
