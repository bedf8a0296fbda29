r23: the release 1.2 candidate, recorded
========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in one go from a fresh clone of commit abdeb1b into an empty build folder: the layouts of r22, with every SRAM clocked through a gate on its own enable, and the power goals beside the locked limits. It took 6,253 s and exited 0. Its figures are the ones that ``runs/signoff.csv``, ``runs/dms_partition_signoff.txt`` and ``runs/dms_top_signoff.txt`` now hold, and the release commit holds them with no change to any input of the layout.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS dms_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS power sources: 840 feed points in build/dms_top/power/bumps.txt, the same in signoff/dms_top.toml
           note: each dms_partition counts with the 27.51 mW of its own run
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS ir_drop: dms_partition 0.156% + dms_top 0.746% = 0.902%, limit 2%
   PASS flat_timing func slow setup: WNS 12.9 ps, TNS 0.0 ps (parasitics from SPEF, propagated clocks)
   PASS flat_timing func fast hold: WNS 9.4 ps, TNS 0.0 ps (parasitics from SPEF, propagated clocks)
   12 passed, 0 failed

The record check does not compare in a run with ``--record``; the plain run of the release commit compares them.

Power by kind
-------------

``python3 scripts/power_breakdown.py`` on the sign-off runs of r18 (release 1.1) and r23, in mW on the workload bench at the typical corner:

.. list-table::
   :header-rows: 1

   * - kind
     - partition, r18
     - partition, r23
     - top's own, r18
     - top's own, r23
   * - SRAMs, own Liberty
     - 22.091
     - 1.356
     - 12.663
     - 1.091
   * - SRAM adders of the limits
     - 19.000
     - 19.000
     - 32.000
     - 32.000
   * - clock buffers
     - 2.236
     - 1.854
     - 1.843
     - 1.742
   * - clock gates
     - 0.043
     - 0.056
     - 0.090
     - 0.101
   * - registers
     - 3.830
     - 3.817
     - 2.139
     - 2.137
   * - trunk repeaters
     -
     -
     - 0.392
     - 0.398
   * - hold buffers
     - 0.036
     - 0.054
     - 0.006
     - 0.007
   * - other buffers and inverters
     - 0.444
     - 0.463
     - 0.338
     - 0.312
   * - combinational logic
     - 0.925
     - 0.908
     - 0.239
     - 0.097
   * - total
     - 48.605
     - 27.509
     - 49.710
     - 37.885

The strip is the top's own power and eight partitions: 438.548 mW in r18 and 257.957 mW in r23, 41% less. Of the 257.957 mW, 184.0 mW are the SRAM adders of the limits (19.0 mW in each partition and 32.0 mW for the banks), which no design change moves.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - r18 (release 1.1)
     - r23
   * - partition setup, func, SS (sign-off)
     - +21.4 ps
     - +27.5 ps
   * - partition hold, FF (sign-off)
     - +9.7 ps
     - +10.0 ps
   * - top setup, func, SS (sign-off)
     - +19.9 ps
     - +10.3 ps, ``rgb_ready`` into the merge
   * - top hold, FF (sign-off)
     - +9.8 ps
     - +9.5 ps
   * - flat timing, func, setup at SS / hold at FF
     - +21.3 / +10.0 ps
     - +12.9 / +9.4 ps
   * - static IR drop, partition (VSS)
     - 0.123%
     - 0.156%
   * - static IR drop, top, VDD / VSS
     - 0.985% / 1.066%
     - 0.582% / 0.746%
   * - summed IR drop (own check)
     - 1.189%
     - 0.902%
   * - hold buffers, partition / top
     - 1,384 / 3,811
     - 1,743 / 4,179
   * - SLVT share, partition / top
     - 7.6% / 2.8%
     - 8.6% / 2.7%
   * - synthesized cells, partition / top
     - 20,306 / 12,982
     - 20,468 / 13,066
   * - top global route markers
     - 5
     - 1

The top's static drop falls with its power, and its worst spot moves from the pins of partitions 3 and 7 to a register of station pair 0 (VDD) and a clock leaf in the west block (VSS). The partition's drop rose from 0.123% to 0.156%, at the clock buffer ``clkbuf_4_2__f_clk`` near its north-west SRAMs, and was not traced further.

The top lost 9.6 ps of setup on its worst path and gained 368 hold buffers. Both are layout changes that come with the new netlists, since no constraint or flow setting changed. The worst path takes two hold buffers on ``rgb_ready`` (r22). The pictures, the as-built bus plan (``make bus-plan BUS_PLAN_RUN=r23``) and ``runs/timing_compare.txt`` (``make timing-compare COMPARE_RUN=r23``) are generated from this run's build.

Not done
--------

- The registers that load every cycle (the lanes' product, activation and accumulator registers, and the stations) are the next cause. They draw 3.8 mW a partition and 2.1 mW at the top, and are untouched in this release.
- The SRAM adders of the limits (184.0 mW) and the SRAM views (typical only) make the power an estimate. The macros' leakage (0.9 mW a partition) was not looked at.
