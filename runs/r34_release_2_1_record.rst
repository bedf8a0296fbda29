r34: release 2.1, the recorded runs
===================================

Sign-off of release 2.1 in the working build, from the commits after r33: a whole run of ``dms_partition`` with ``--record``, then a whole run of ``dms_top_batch``, the ECO top, with ``--record`` and ``-j 4`` (74 minutes), and the own checks on the ECO top (``make own-checks-batch``). The partition's recorded figures came out equal to r31's, so its rows in ``runs/signoff.csv`` did not change. The ECO top's 16 figures were added. A whole run of ``dms_top`` with ``--record`` was stopped 7 minutes in, to leave the machine to the ECO top's run, since the top's layout is release 2.0's and r31 recorded it. Its ``slack`` check alone then read +17.0 ps setup and +9.6 ps hold, r31's figures.

.. code-block:: text

   SIGNOFF PASS dms_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       16 of 16 items passed, 241 s
   PASS  gatesim      24 of 24 items passed, 1282 s
   PASS  drc          3 of 3 items passed, 4446 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS dms_top_batch: 30 passed; not applicable: antenna, rebuilt, faults, record

``dms_top_batch_signoff.txt`` holds every verdict line of the ECO top's run. Its goals read 0 cells added, removed, moved and resized, 37 nets rerouted against the plan's 37, and 258.5 mW against 395. ``frozen`` found no change in the ports, pins, pin order, outline, base layers, clock tree and the layers V5 to Pad. The gate-level simulation ran the patched bench, twelve runs with ``batch_count`` among them, on the ECO top's netlist. The mutants at the top left the four partition survivors of release 2.0 (21, 24, 26 and 103) and no other.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 2.0 (r31)
     - 2.1 (r34)
   * - setup at SS, top
     - +17.0 ps
     - +12.4 ps
   * - hold at FF, top
     - +9.6 ps
     - +9.6 ps (9.558 against 9.638)
   * - static IR drop, top (VDD)
     - 0.843%
     - 0.843%
   * - power on the workload bench, TT, strip
     - 258.5 mW
     - 258.5 mW
   * - cells synthesized (fresh synthesis of the RTL)
     - 13,070
     - 13,155
   * - timed / excepted endpoints
     - 31,998 / 2,803
     - 32,000 / 2,805
   * - wire length
     - 448,953 um
     - 449,264 um

The worst setup path of both tops is ``rgb_ready`` into ``u_merge.rgb_data[26]``, and its data path is the same cell for cell. The top's port budgets count from the clock arrival of the ``clk`` register nearest the mean, and that register changed with the ECO, from ``u_station_s1.weight_data_out[103]`` at 732.3 ps to ``u_merge.u_south_fifo.g_entry[6].word[45]`` at 736.7 ps, so ``rgb_ready``'s external delay starts 4.4 ps later. Its input buffer drives 0.2 fF more, from an ECO wire beside its net, which costs 0.2 ps more. The flow's timer, which takes its reference otherwise, reads the same path at +14.7 ps against +15.1 ps in release 2.0. Why the reference register changed was not traced further. The synthesized cell count is that of the patched RTL's fresh synthesis, which the equivalence proof compares with the ECO's netlist, and not a count of the ECO top's cells, which are release 2.0's.

The own checks on the ECO top then passed, 9 of 9 (``make own-checks-batch``, 176 s):

.. code-block:: text

   dms_top: spare_c19_sdfhx1_1 is a used spare, a functional flip-flop outside scan
   PASS spare_used: 14 of 14 used spares found, 0 of their pins tied or open ; the scan pins of a used flip-flop stay tied
   PASS spare_reach: 5505 control registers, the least served finds 34 gates and 6 flip-flops of its clock within 40.0 um (needs 20 and 4), 0 short
   PASS flat_timing func slow setup: WNS 14.7 ps, TNS 0.0 ps (parasitics from SPEF, propagated clocks)
   PASS flat_timing func fast hold: WNS 10.1 ps, TNS 0.0 ps (parasitics from SPEF, propagated clocks)
   PASS ir_drop: dms_partition 0.135% + dms_top_batch 0.843% = 0.978%, limit 2%
   PASS eco_nets: 37 nets differ from the release, exactly the planned ones, 61 pins on the nets that the plan gives, every other line equal
   gds_layers: PASS in 17.6 s
   PASS meeting, 73.3 us simulated
   PASS pin_back caught: BENCH FAIL at 35363.713 ns: high_clears, ffff, after ERROR_CLEAR 00000004: register 02 reads 01000004, expected 00000004 under mask ffffffff
   9 passed, 0 failed

``check-wrap-gates`` ran ``dms_wrap_tb`` on the ECO top's netlist with the partitions' in four states, all six parts passing, and ``check-wrap-bad-inputs`` saw it fail on each of its five bad inputs. ``make timing-compare-batch COMPARE_RUN=r34`` wrote ``timing_compare.txt`` from this build, and ``make pin-slack-batch`` gave the pin-group slack of the integration notes. ``make handoff`` in the same build wrote both hand-off folders and read them back, 15 of 15, the ECO top's abstract equal to release 2.0's in its 240 pins, 4,628 pin shapes and obstructions.
