r29: release 1.3, one plain make signoff of the release commit
=============================================================

``make signoff``, with no flags, ran in one go from a fresh clone of commit 9389de5 into an empty build folder. That commit holds the recorded figures of r26 and r27 for the ECO top and those of r23 for both release levels, and it carries the fix of 8fcfa5b for the ECO's bench case folders. The run took 10,718 s and exited 0. Sign-off was version 1.6d, as in r23's verdict lines.

It rebuilt both release levels and the ECO. The partition's and the release top's final DEFs, and the ECO top's final DEF and GDS, equal byte for byte those of r28's build, whose ECO top equalled r26's.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dms_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS power sources: 840 feed points in build/dms_top/power/bumps.txt, the same in signoff/dms_top.toml
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   frozen_except: 305 swept cells, as listed
   registers: compare_traces: 2383 lines, equal but for 0 STATUS reads in bit 3 and 1 accesses of index 0x06; 2140 lines compared without their cycle
   framing: compare_traces: 4682 lines, equal but for 4 STATUS reads in bit 3 and 0 accesses of index 0x06; 0 lines compared without their cycle
   PASS power sources: 840 feed points in build/dms_top/power/bumps.txt, the same in signoff/dms_top_framing.toml
   PASS  frozen       10 of 10 items passed, 211 s
   PASS  bench        15 of 15 items passed, 480 s
   PASS  gatesim      22 of 22 items passed, 1594 s
   PASS  mutants      2 of 2 items passed, 3289 s
   PASS  drc          3 of 3 items passed, 4201 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dms_top_framing: 31 passed; not applicable: antenna, rebuilt, faults
   12 passed, 0 failed
   10 passed, 0 failed

In both runs the equivalence proof of the ECO's final netlist against the patched RTL (``make eco-framing-equivalence``) found them equivalent and exited 0. The checker's own verdict line is kept with the tool notes (``tools/logs/r28_r29_equivalence.txt``).

The other seven runs of release 1.2's bench (workload, backpressure, partial, core_reset, reg_reset, min_resets, overflow) gave equal traces on both RTLs with nothing excepted. ``dms_top_framing_signoff.txt`` in this folder holds every verdict line of the ECO top's run.

Figures
-------

Every figure that the record check compares equals the committed one at all three levels.

- Partition: setup +27.5 ps, hold +10.0 ps, 27.509 mW.
- Release top: setup +10.3 ps, hold +9.5 ps, 257.96 mW for the strip, cell area 3,908.5 um2.
- ECO top: setup +11.6 ps, hold +8.4 ps, 258.0 mW for the strip (257.997 recorded), cell area 3,933.8 um2, 13,070 synthesized cells.

The ECO top's goals: ``cells_moved`` 0 of at most 0, ``cells_added`` 558 of at most 612, ``cells_removed`` 305 of at most 433, ``nets_rerouted`` 2,011 of at most 2,780, power 258 of at most 395 mW. Every ``[frozen]`` item reported 0 changes: ports, pins, pin_order, outline, placement (with the 305 swept cells excepted), V7, M8, V8 and M9, and no ``except`` name matched no change.

Static IR drop
~~~~~~~~~~~~~~

In this whole run the ECO top's drop is 0.749% (VSS, 5.24 mV at ``clkbuf_leaf_4_clk``), against 0.746% for the release top in the same build, and the own check sums it with the partition's 0.156% to 0.905%. VDD reads 0.582% at both tops. r26 and the release note gave 0.737% for the ECO top and 0.893% summed. Those came from sign-off's ``ir`` check run alone, with ``--only``, while release 1.2's 0.746% came from a whole run, so the two were not alike. The figures of whole runs, 0.746% and 0.749%, are the ones to compare. Why the check alone gives a lower figure was not studied. IR drop is not a recorded figure.

Own checks
~~~~~~~~~~

``own-checks`` passed 12 of 12, with the figures of r24: SLVT 8.6% and 2.7%, IR 0.902% summed, flat timing +12.9 ps setup and +9.4 ps hold.

``own-checks-framing`` passed 10 of 10 on the ECO top:

- flat timing, func: +10.8 ps setup at SS, +8.3 ps hold at FF; shift mode passes at both corners;
- SLVT share 2.7% (619 of 23,051 cells);
- IR 0.905% summed;
- scan shift through all 11 chains, chains 8, 9 and 10 of 3,023, 3,008 and 310 flip-flops;
- the four-state reset run on the patched RTL, the ECO's synthesized netlist and its final netlist;
- channels, outline and port edges.

Hand-off
--------

``make handoff`` then ran on the same build. It wrote 26 views and a manifest into ``build/handoff/`` and the same into ``build/handoff_framing/``, and read all of them back:

.. code-block:: text

   PASS handoff_timing dms_top func slow: 0 unannotated, 2 drivers without loads, setup +10.9 ps, hold +18.8 ps
   PASS handoff_timing dms_top func fast: 0 unannotated, 2 drivers without loads, setup +215.5 ps, hold +9.0 ps
   PASS handoff_framing_lef: build/handoff_framing/dms_top.lef equals build/handoff/dms_top.lef (6122 lines)
   13 passed, 0 failed

Those two ``handoff_timing`` lines are for the ECO top's views.
