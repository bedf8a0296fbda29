r18: the release 1.1 candidate, recorded
========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in one go from a fresh clone of commit cc38e4a into an empty build folder: the layouts of r17, with the clock buffers off the pin groups, the hold repair on sign-off's parasitics at the common margin, and the common limit of global route markers. It took 5,949 s and exited 0. Its figures are the ones that ``runs/signoff.csv``, ``runs/dms_partition_signoff.txt`` and ``runs/dms_top_signoff.txt`` now hold, and the release commit holds them with no change to any input of the layout.

.. code-block:: text

   SIGNOFF PASS dms_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS power sources: 840 feed points in build/dms_top/power/bumps.txt, the same in signoff/dms_top.toml
   SIGNOFF PASS dms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS ir_drop: dms_partition 0.123% + dms_top 1.066% = 1.189%, limit 2%
   PASS flat_timing func slow setup: WNS 21.3 ps, TNS 0.0 ps (parasitics from SPEF, propagated clocks)
   PASS flat_timing func fast hold: WNS 10.0 ps, TNS 0.0 ps (parasitics from SPEF, propagated clocks)
   12 passed, 0 failed

The record check does not compare in a run with ``--record`` ("16 figures were written to runs/signoff.csv, not compared"); the plain run of the release commit, r19, compares them.

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (release 1.0)
     - r16
     - r18
   * - partition setup, func, SS (sign-off)
     - +21.4 ps
     - +21.4 ps
     - +21.4 ps
   * - partition hold, FF (sign-off)
     - +8.0 ps
     - +8.0 ps
     - +9.7 ps
   * - top setup, func, SS (sign-off)
     - +37.6 ps
     - +38.7 ps
     - +19.9 ps, ``rgb_ready`` into the merge's read pointer
   * - top hold, FF (sign-off)
     - +4.2 ps
     - +11.1 ps
     - +9.8 ps
   * - top static IR drop, VDD / VSS
     - 1.177%
     - 1.747% / 1.723%, failed
     - 0.985% / 1.066%, at partitions 3 and 7
   * - summed IR drop (own check)
     - 1.300%
     - not run
     - 1.189%
   * - power, workload bench, TT: partition / strip
     - 48.6 / 438.8 mW
     - 48.6 / not recorded
     - 48.6 / 438.5 mW
   * - top hold buffers
     - 3,850
     - 6,844
     - 3,811
   * - top global route markers
     - 41 (limit 60)
     - 13 (limit 60)
     - 5 (limit 10)
   * - SLVT share, partition / top
     - 7.6% / 1.0%
     - not recorded
     - 7.6% / 2.8%
   * - flat timing, func: SS setup / FF hold
     - +23.5 / +5.8 ps
     - not run
     - +21.3 / +10.0 ps
   * - top cell area (sign-off)
     - 3,868.3 um2
     - not recorded
     - 3,867.5 um2

The top's worst setup path is the same port path as in r15, ``rgb_ready`` with its 400 ps input budget into the north merge FIFO's read pointer. It now carries a hold buffer of the CTS stage's repair (``hold7469``, 44 ps) and reads +19.9 ps at sign-off, where the flow's final timing reads +24.3 ps on the same parasitics. ``runs/timing_compare.txt`` (``make timing-compare COMPARE_RUN=r18``) lists it: the two extractions agree on every listed path, and sign-off's timer reads the top's port paths up to 4.8 ps worse than the layout tool's, and the partition's worst path 4.7 ps better, as in r16. Neither difference is explained.

Hand-off views
--------------

The final SPEF of each level equals sign-off's parasitics for the same corner in every line but the time stamp in its header (SS, TT and FF of the top, SS and FF of the partition compared), so the delivered SPEF now counts the via resistances as sign-off does.

Generated from this run's layout: ``doc/bus_plan_as_built.rst`` (``make bus-plan BUS_PLAN_RUN=r18``, whose plan column is now the bus plan's five repeaters a wire), ``runs/timing_compare.txt`` and the pictures ``runs/dms_top_placed.png`` and ``runs/dms_top_routed.png`` (``make pictures``).

What 1.0 gives without ``--record``
-----------------------------------

Release 1.0 was run only with ``--record`` (r15), where the record check does not compare, and its figures were committed later, with layout changes. Its commit still holds the figures of r11 in ``runs/signoff.csv``. The top of d92bcfc, rebuilt in this session, was given sign-off's placement and record checks alone:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 70 s
   FAIL  record       3 of 4 items passed, 0 s
           fail cell_area_um2: 3868.3, recorded as 3756.4 (within 75.1)

So a plain ``make signoff`` of release 1.0 ends in SIGNOFF FAIL for the top on the record check. Release 1.1 is therefore a commit that holds its own recorded figures.
