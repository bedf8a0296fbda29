Runs
====

One row for each run that decided something, newest last. Timing is at the slow corner (SS, 0.63 V, 100 C) with the project's constraints: 5% derates early and late, 25 ps of setup uncertainty, ideal clocks until the clock tree exists, and wire estimates from the platform's extraction rules. Hold, overflow and DRC stay empty until the stages that give them have run. Area is the placed cell and macro area.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - dms_partition
     - synthesis, LANE_COLUMNS 3 and 2
     - +15 (estimate)
     - 0
     -
     -
     -
     -
     - :doc:`r01_first_synthesis`
   * - r02
     - dms_partition
     - detailed placement
     - +9.2
     - 0
     -
     -
     -
     - 7,818 (54.5%)
     - :doc:`r02_partition_placed`
   * - r03
     - dms_top
     - detailed placement
     - -261.8
     - -2,077
     -
     -
     -
     - 130,401 (80%)
     - :doc:`r03_top_scan_ports`
   * - r04
     - dms_top
     - detailed placement
     - +11.1
     - 0
     -
     -
     -
     - 130,401 (80%)
     - :doc:`r03_top_scan_ports`
   * - r07
     - dms_partition
     - GDS and whole sign-off, both modes: SIGNOFF PASS
     - +23.0
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 7,977 (56%)
     - :doc:`r07_partition_signoff`
   * - r08
     - dms_top
     - global route, stopped
     - -39
     -
     - +4.2 (FF)
     - 16 edges
     -
     - 131,276 (at t3)
     - :doc:`r08_top_global_route`
   * - r09
     - dms_top
     - global route, stopped (trial)
     - +29.4
     - 0
     - +4.7 (FF)
     - 6 edges
     -
     -
     - :doc:`r09_top_scan_exception_trial`
   * - r10
     - dms_partition
     - GDS, outline 170.64 x 87.48 um
     - +16.6
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 8,018 (53.7%)
     - :doc:`r10_outline_and_top_route`
   * - r10
     - dms_top
     - GDS, strip 832.464 x 208.44 um
     - +11.9
     - 0
     - +8.6 (FF)
     - 10 markers at global route
     - 0
     -
     - :doc:`r10_outline_and_top_route`
   * - r11
     - dms_partition
     - whole sign-off: SIGNOFF PASS
     - +21.4
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 54.0%
     - :doc:`r11_signoff_both_levels`
   * - r11
     - dms_top
     - whole sign-off, third run: SIGNOFF PASS (the second failed only sdc)
     - +24.5
     - 0
     - +5.7 (FF)
     - 2 markers at global route
     - 0
     -
     - :doc:`r11_signoff_both_levels`
   * - r12
     - both
     - one make signoff from a clean checkout, layouts of r11: SIGNOFF PASS at both levels, 12 own checks passed
     - +24.5 (top)
     - 0
     - +5.7 (top, FF)
     - 2 markers at global route
     - 0
     -
     - :doc:`r12_clean_signoff`
   * - r13
     - dms_top
     - trials of the planned trunk repeaters and of the final extraction, to GDS
     - +44.2 (flow, sign-off's extractor)
     - 0
     - +5.8 (FF)
     - 41 markers at global route
     - 0
     -
     - :doc:`r13_trunk_and_extraction`
   * - r14
     - both
     - hand-off views of the r11 layouts and their read-back
     -
     -
     -
     -
     -
     -
     - :doc:`r14_handoff_views`
   * - r15
     - both
     - one make signoff from a clean checkout, planned trunk repeaters: SIGNOFF PASS at both levels, 12 own checks passed
     - +37.6 (top)
     - 0
     - +4.2 (top, FF)
     - 41 markers at global route
     - 0
     -
     - :doc:`r15_clean_signoff_trunk`
   * - r16
     - both
     - one make signoff from a clean checkout, via resistances in the final extraction, top hold repair at 22 ps: partition SIGNOFF PASS, top fails ir
     - +38.7 (top)
     - 0
     - +11.1 (top, FF)
     - 13 markers at global route
     - 0
     -
     - :doc:`r16_via_resistance`
   * - r17
     - both
     - the r16 layout traced (IR map, hold by extraction, gcell grid), then both levels laid out again: top IR 0.905% in the check alone, hold +10.0 ps in the flow
     - +24.3 (top, flow)
     - 0
     - +10.0 (top, FF, flow)
     - 5 markers at global route
     - 0
     -
     - :doc:`r17_ir_hold_markers`
   * - r18
     - both
     - one make signoff with --record from a clean checkout of the candidate: SIGNOFF PASS at both levels, 12 own checks passed
     - +19.9 (top)
     - 0
     - +9.8 (top, FF)
     - 5 markers at global route
     - 0
     -
     - :doc:`r18_release_candidate`
   * - r19
     - both
     - release 1.1: one plain make signoff from a clean checkout of the release commit 1a83e8e: SIGNOFF PASS at both levels with the record check, 12 own checks passed, hand-off read back
     - +19.9 (top)
     - 0
     - +9.8 (top, FF)
     - 5 markers at global route
     - 0
     -
     - :doc:`r19_release_1_1`
   * - r20
     - both
     - power by kind and unit on the workload, from r18's sign-off runs: 19.0 mW of a partition's 48.6 are the SRAMs' fixed adders, 21.2 their clock-pin energy at enables of 0.3 to 5%
     -
     -
     -
     -
     -
     -
     - :doc:`r20_power_breakdown`
   * - r21
     - both
     - toggles and SRAM accesses of the workload on the RTL, by whether each cycle's result is used: almost no operand bit and no weight or trunk bit moves in unused cycles, every SRAM read is consumed, and the cost of unused cycles is clock edges
     -
     -
     -
     -
     -
     -
     - :doc:`r21_unused_cycles`
   * - r22
     - both
     - SRAM clocks gated by their enables (3ecb7d8), both levels laid out again: sign-off's power check alone reads 27.5 mW for a partition against 48.6, and timing alone passes at both levels
     - +10.3 (top)
     - 0
     - +9.5 (top, FF)
     - 1 marker at global route
     -
     -
     - :doc:`r22_sram_clock_gates`
   * - r23
     - both
     - one make signoff with --record from a clean checkout of the release 1.2 candidate: SIGNOFF PASS at both levels with the power goals, 12 own checks passed, strip 258.0 mW
     - +10.3 (top)
     - 0
     - +9.5 (top, FF)
     - 1 marker at global route
     - 0
     -
     - :doc:`r23_release_candidate`
   * - r24
     - both
     - release 1.2: one plain make signoff from a clean checkout of the release commit 4b9afa7: SIGNOFF PASS at both levels with the record check and the power goals, 12 own checks passed, hand-off read back
     - +10.3 (top)
     - 0
     - +9.5 (top, FF)
     - 1 marker at global route
     - 0
     -
     - :doc:`r24_release_1_2`
   * - r25
     - dms_top_framing
     - framing ECO, first round on release 1.2's routed top: 556 cells added, 305 swept, routed clean, equivalence proved; sign-off's electrical check failed, 20 register-port inputs wired beside their port buffers
     - +10.1
     - 0
     - +2.9
     -
     - 0
     -
     - :doc:`r25_framing_eco_round_1`
   * - r26
     - dms_top_framing
     - framing ECO, second round, cones behind the port buffers: whole sign-off run with --record, every check of the ECO top passed, levels failed for want of a partition run in the build
     - +11.6
     - 0
     - +8.4 (FF)
     -
     - 0
     - 3,933.8 (top cells)
     - :doc:`r26_framing_eco_round_2`
   * - r27
     - both
     - a whole sign-off run of the partition in r26's build (SIGNOFF PASS), then the ECO configuration's power and levels checks with --record: strip power 257.997 mW
     -
     -
     -
     -
     -
     -
     - :doc:`r27_framing_power_record`
   * - r28
     - all three
     - plain make signoff of the 1.3 candidate 53400f5 from a clean clone: SIGNOFF PASS for dms_partition and dms_top with the record check; dms_top_framing failed bench and gatesim on missing case folders (fixed in 8fcfa5b), then passed them in the same build
     - +11.6 (ECO top)
     - 0
     - +8.4 (ECO top)
     -
     - 0
     -
     - :doc:`r28_release_1_3_candidate`
   * - r29
     - all three
     - release 1.3: plain make signoff of 9389de5 from a clean clone, 10,718 s, exit 0: SIGNOFF PASS for dms_partition, dms_top and dms_top_framing with the record check, own checks 12 of 12 and 10 of 10; make handoff 13 of 13
     - +11.6 (ECO top)
     - 0
     - +8.4 (ECO top)
     -
     - 0
     - 3,933.8 (top cells)
     - :doc:`r29_release_1_3`
   * - r30
     - both
     - release 2.0's base: the framing function folded into the source and spare cells designed in; the first top from the new RTL failed global route with 30 markers, and the spare checks failed on release 1.3's partition, on clusters with only clk flip-flops and on a register pushed 174 um from its cluster, each mended
     - +39.5 / +15.1 (flow)
     - 0
     - +10.1 / +9.9 (flow)
     - 5 markers (top)
     - 0
     -
     - :doc:`r30_base_2_0_spares`
   * - r31
     - both
     - release 2.0's recorded run: make signoff with --record of 5c71b47, SIGNOFF PASS for dms_partition and dms_top, own checks 15 of 15
     - +42.9 / +17.0
     - 0
     - +8.8 / +9.6
     - 5 markers (top)
     - 0
     - 3,778.5 / 3,928.0 (cells)
     - :doc:`r31_release_2_0_record`
   * - r32
     - both
     - release 2.0: plain make signoff of 8719a98 from a clean clone, 5,835 s, exit 0: SIGNOFF PASS for dms_partition and dms_top with the record check, own checks 15 of 15; make handoff 7 of 7, both abstracts' pins equal to release 1.3's
     - +42.9 / +17.0
     - 0
     - +8.8 / +9.6
     - 5 markers (top)
     - 0
     - 3,778.5 / 3,928.0 (cells)
     - :doc:`r32_release_2_0`
   * - r33
     - dms_top (ECO)
     - release 2.1's metal-only ECO: the first cone missed setup by 8.7 ps through the carry chain, the final one of 13 spare gates and one spare flip-flop met timing on every new net; checks seen failing, masks M1 to M5, pictures
     - +14.7 (flow)
     - 0
     - +10.1 (flow)
     -
     - 0
     - 3,928.0 (top cells, unchanged)
     - :doc:`r33_batch_eco`
   * - r34
     - both
     - release 2.1's recorded runs: dms_partition and the ECO top dms_top_batch with --record, SIGNOFF PASS for both, own checks on the ECO top 9 of 9
     - +42.9 / +12.4
     - 0
     - +8.8 / +9.6
     -
     - 0
     - 3,778.5 / 3,928.0 (cells)
     - :doc:`r34_release_2_1_record`
   * - r35
     - both
     - release 2.1: plain make signoff of 0d0ef9a from a clean clone, 6,328 s, exit 0: SIGNOFF PASS for dms_partition, dms_top and dms_top_batch with the record check, own checks 15 of 15 and 9 of 9; make handoff 15 of 15
     - +42.9 / +12.4
     - 0
     - +8.8 / +9.6
     -
     - 0
     - 3,778.5 / 3,928.0 (cells)
     - :doc:`r35_release_2_1`

The checks that the project writes were each seen to fail once on a bad input, as :doc:`r05_checks_seen_failing` and :doc:`r06_own_checks` record.

``signoff.csv`` is written by the sign-off command's ``--record`` and holds the main figures that its record check compares, for ``dms_partition`` and ``dms_top`` of release 2.0 (r31, the partition's recorded again unchanged in r34) and for release 2.1's ECO top ``dms_top_batch`` (r34). Release 1.3's ECO top ``dms_top_framing`` has its rows at commit 9389de5. ``dms_partition_signoff.txt`` and ``dms_top_signoff.txt`` hold the verdict lines of each level's recorded whole run (r31), ``dms_top_batch_signoff.txt`` those of the ECO top's (r34), and ``dms_top_framing_signoff.txt`` those of release 1.3's ECO top in its plain ``make signoff`` (r29).

``r33_changed_after.png`` and ``r33_changed_before.png`` show the area that release 2.1's ECO changed, after it and in release 2.0, with the used spares and the rerouted nets highlighted. ``make eco-batch-pictures`` draws them, and they were reduced for this folder.

The pictures ``dms_partition_placed.png``, ``dms_top_placed.png``, ``dms_top_routed.png``, ``dms_partition_spares.png`` and ``dms_top_spares.png`` are generated: ``make pictures`` draws them from the placed DEFs and the final DEFs and reduces them for this folder. They are of the release 2.0 layouts, r31. The spare pictures draw the macros, the partitions and the highlighted spare cells; the top's other cells are too small to show at that size.

``timing_compare.txt`` is generated too, by ``make timing-compare-batch COMPARE_RUN=r34`` on release 2.1's build, with the ECO top in place of release 2.0's. It lists the worst setup and hold paths of both levels as the layout flow's parasitics and sign-off's give them, side by side in the same timer, with sign-off's own figures and the worst hold paths of flat timing.
