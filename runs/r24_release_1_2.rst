r24: release 1.2, one plain make signoff of the release commit
=============================================================

``make signoff``, with no flags, ran in one go from a fresh clone of commit 4b9afa7, the release commit that holds r23's recorded figures, into an empty build folder. It took 5,321 s and exited 0. ``make handoff`` then wrote every view from the same build and read each one back. Sign-off's record check compared this run's figures with those committed from r23 and passed at both levels, and both power goals passed.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dms_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS power sources: 840 feed points in build/dms_top/power/bumps.txt, the same in signoff/dms_top.toml
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS slvt_share dms_partition: 2059 of 23987 cells, 8.6%, limit 25%
   PASS slvt_share dms_top: 619 of 22798 cells, 2.7%, limit 25%
   PASS ir_drop: dms_partition 0.156% + dms_top 0.746% = 0.902%, limit 2%
   PASS flat_timing func slow setup: WNS 12.9 ps, TNS 0.0 ps (parasitics from SPEF, propagated clocks)
   PASS flat_timing func fast hold: WNS 9.4 ps, TNS 0.0 ps (parasitics from SPEF, propagated clocks)
   12 passed, 0 failed
   exit 0

Every figure that sign-off prints equals r23's: partition +27.5 ps setup and +10.0 ps hold, 27.5 mW; top +10.3 ps setup and +9.5 ps hold, 258.0 mW, 0.582% and 0.746% of static drop, cell area 3,908.5 um2.

``make handoff`` wrote 26 views and passed all six read-back checks:

.. code-block:: text

   PASS handoff_manifest: 26 files as listed
   GDS: 8 partitions in the strip, 229 of 229 partition cells alike in both streams, 0 with repeated shapes in the top, empty cells fakeram7_256x256 fakeram7_256x32 fakeram_256x64
   PASS handoff_layout: both LEFs and both GDS files read back
   PASS handoff_model func:slow: 40 arcs at 20 ports, largest difference +1.00 ps (rgb_last clock_to_output_max), only in the model: scan_in[0] setup, scan_out[0] clock_to_output_max
   PASS handoff_model shift:slow: 14 arcs at 7 ports, largest difference +1.02 ps (scan_out[0] clock_to_output_max), only in the model: none
   6 passed, 0 failed

The test command ran on the release commit as continuous integration runs it, from a clean clone with an empty home folder: 7 passed, exit 0 after 21 minutes.
