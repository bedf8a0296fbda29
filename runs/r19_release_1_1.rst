r19: release 1.1, one plain make signoff of the release commit
=============================================================

``make signoff``, with no flags, ran in one go from a fresh clone of commit 1a83e8e, the release commit that holds r18's recorded figures, into an empty build folder. It took 5,825 s and exited 0. ``make handoff`` then wrote every view from the same build and read each one back. Sign-off's record check compared this run's figures with those committed from r18 and passed at both levels.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dms_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS power sources: 840 feed points in build/dms_top/power/bumps.txt, the same in signoff/dms_top.toml
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS slvt_share dms_partition: 1752 of 23189 cells, 7.6%, limit 25%
   PASS slvt_share dms_top: 632 of 22311 cells, 2.8%, limit 25%
   PASS ir_drop: dms_partition 0.123% + dms_top 1.066% = 1.189%, limit 2%
   PASS flat_timing func slow setup: WNS 21.3 ps, TNS 0.0 ps (parasitics from SPEF, propagated clocks)
   PASS flat_timing func fast hold: WNS 10.0 ps, TNS 0.0 ps (parasitics from SPEF, propagated clocks)
   12 passed, 0 failed
   exit 0

Every figure that sign-off prints equals r18's: partition +21.4 ps setup and +9.7 ps hold, 48.6 mW; top +19.9 ps setup and +9.8 ps hold, 438.5 mW, 0.985% and 1.066% of static drop, cell area 3,867.5 um2.

``make handoff`` wrote 26 views and passed all six read-back checks:

.. code-block:: text

   PASS handoff_manifest: 26 files as listed
   GDS: 8 partitions in the strip, 222 of 222 partition cells alike in both streams, 0 with repeated shapes in the top, empty cells fakeram7_256x256 fakeram7_256x32 fakeram_256x64
   PASS handoff_layout: both LEFs and both GDS files read back
   PASS handoff_model func:typical: 40 arcs at 20 ports, largest difference +0.67 ps (scan_out[9] clock_to_output_max), only in the model: scan_in[0] setup, scan_out[0] clock_to_output_max
   PASS handoff_model shift:slow: 14 arcs at 7 ports, largest difference +0.78 ps (scan_out[0] clock_to_output_max), only in the model: none
   6 passed, 0 failed

The test command ran on the release commit as continuous integration runs it, from a clean clone with an empty home folder: 7 passed, exit 0 after 20 minutes.
