Releases
========

Release 2.1
-----------

Release 2.1 adds a clear of the batch count and a count-wrapped bit ("Batch count clear and wrap" in :doc:`interface`). A write of ``ERROR_CLEAR`` with bit 2 at 1 sets the batch count, ``STATUS`` bits 31:16, to 0, and ``STATUS`` bit 4 tells that the count has passed from 0xFFFF to 0. The ISP firmware reads the count once a frame and can now restart it without a core reset. Every other port and register behaves as in release 2.0.

The change is a metal-only ECO on release 2.0's routed top, made from 14 of the top's spare cells. Release 2.0's sources, flow and databases are unchanged, and ``make`` still rebuilds them: the patches in ``eco/batch/`` are applied to a copy of the sources, and the ECO's stages work on a copy of release 2.0's final top (``make eco-batch``, ``eco/batch/README.rst``). The partition and its views are release 2.0's. The ECO top has its own sign-off configuration, ``signoff/dms_top_batch.toml``, with the top's locked limits, a ``[frozen]`` table that starts from release 2.0's routed top and holds its ports, pins, pin order, outline, base layers, clock tree and every layer from V5 up, no exception, and goals of no added, removed, moved or resized cell and at most the plan's 37 rerouted nets, with no margin.

Release 2.1 is commit 0d0ef9a, which holds the recorded figures of its run r34. One plain ``make signoff`` of that commit, with no flags, from a fresh clone into an empty build folder ran for 6,328 s and exited 0 (run r35). It rebuilt both levels of release 2.0 and the ECO top, whose final DEFs and GDS equal r34's byte for byte, and gave SIGNOFF PASS for ``dms_partition``, ``dms_top`` and ``dms_top_batch`` with the record check comparing and the goals met, and every own check passed. ``make handoff`` from the same build wrote 28 files of release 2.0 and 29 of release 2.1 and read each one back:

.. code-block:: text

   SIGNOFF PASS dms_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   15 passed, 0 failed
   SIGNOFF PASS dms_top_batch: 31 passed; not applicable: antenna, rebuilt, faults
   9 passed, 0 failed
   PASS handoff_manifest: 29 files as listed
   lef_compare: PASS, dms_top: 240 of 240 pins with 4628 shapes compared, written in another order; 30 obstruction lines
   15 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (r31)
     - 2.1 (r34)
   * - setup at SS, partition / top (sign-off)
     - +42.9 / +17.0 ps
     - +42.9 / +12.4 ps
   * - hold at FF, partition / top (sign-off)
     - +8.8 / +9.6 ps
     - +8.8 / +9.6 ps
   * - flat timing, setup at SS / hold at FF
     - +15.1 / +9.9 ps
     - +14.7 / +10.1 ps
   * - static IR drop, partition / top / summed
     - 0.135% / 0.843% / 0.978%
     - 0.135% / 0.843% / 0.978%
   * - power on the workload bench, TT, strip
     - 258.5 mW
     - 258.5 mW
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted (goal at most 37)
     -
     - 37
   * - masks changed at the top
     -
     - M1 to M5 and V1 to V4; the base layers and V5 to M9 are release 2.0's
   * - spares used, by kind
     -
     - 4 NOR2x1, 4 NAND2x1, 3 INVx1, 1 AOI21x1, 1 AO22x1, 1 SDFHx1 (14 of 480)
   * - spares left at the top
     - 400 gates, 80 flip-flops
     - 387 gates (39 AO22x1, 39 AOI21x1, 40 BUFx2, 77 INVx1, 56 NAND2x1, 56 NOR2x1, 20 OA21x2, 40 OAI21x1, 20 XOR2x1), 79 flip-flops
   * - least spares within 40 um of a control register, gates / flip-flops
     - 40 / 6
     - 34 / 6
   * - functional registers outside scan
     - 0
     - 1 (the wrapped bit)
   * - batch cycles
     - 61,635
     - 61,635

The partition's column is release 2.0's layout signed off again in r34, with the figures of r31. The top's setup is 4.6 ps below release 2.0's on the same path, ``rgb_ready`` into the merge, cell for cell. The top's port budgets count from the ``clk`` register nearest the mean clock arrival, and after the ECO that is another register, 4.4 ps later, while an ECO wire beside ``rgb_ready``'s buffer adds 0.2 ps (r34). Why the reference moved was not traced further. The cell count of 13,155 is that of the patched RTL synthesized afresh, the reference of the equivalence proof, and the ECO top holds release 2.0's 22,876 cells.

What changed since 2.0
~~~~~~~~~~~~~~~~~~~~~~

- ``eco/batch/`` holds the release: the RTL, model, bench and design patches, the unit bench of the changed sequencer with eight mutants, the cone (13 spare gates and one spare flip-flop, ``cone.txt``), its generated plan, the routing of the planned nets with every other net held, the splice into release 2.0's DEF, the final stage, and the bench ``dms_wrap_tb`` that deposits the count near its wrap (``eco/batch/README.rst``, ``eco/batch/TESTS.rst``).
- The ECO starts from release 2.0's top as ``make final-top`` rebuilds it, and stops if the rebuild differs from the checksums in ``eco/batch/released.sha256``.
- ``make signoff`` signs off the ECO top as well, and ``make own-checks-batch`` runs the scan shift, four-state, spare, flat timing and summed IR drop checks on it, with the net comparison against the plan, the layer-by-layer GDS comparison (``scripts/gds_layers.py``) and the wrap at gate level. CI runs the patched copy's lock, design and bench checks, the patched model's self-checks, the patched bench on release 2.0's RTL and the wrap on the patched RTL.
- ``make handoff`` writes the ECO top's views into ``build/handoff_batch/`` with the spare inventory after the ECO, which gives the net that each used spare drives, and a table of the spares left in reach of each control register. The read-back compares the ECO top's abstract with release 2.0's pin by pin.
- ``signoff/dms_top_framing.toml`` is removed (see release 2.0), and the unit benches take only the case folders that hold a bench case.
- A fourth design review, of the ECO plan alone, found 17 items. Their fixes and what stays open are in :doc:`design_review`.
- The partition's pin-group slack in the integration notes and ``runs/timing_compare.txt`` are measured again on release 2.1's build (r34). They were release 1.2's.

How the change is covered:

- Release 2.0's eleven bench runs give the same port traces on release 2.0's RTL and on the patched RTL, but for ``STATUS`` bits 31:16 in ``framing_count``, whose ``ERROR_CLEAR`` writes set bit 2 (r33).
- The patched bench's run ``batch_count`` checks a clear in traffic, a clear and a read swept across a completion, the eight clear combinations, bit 2 written to the 255 other indexes, both resets alone and at minimum length from a random start, and a clear carried out twice. On release 2.0's RTL it and ``framing_count`` fail, and every other run passes.
- The unit bench takes the sequencer through 262,202 completions and three wraps, and catches its eight mutants.
- ``dms_wrap_tb`` reads ``STATUS`` bit 4 through a wrap, the clears, both resets and clears meeting a completion from high counts, on the patched RTL and on the ECO netlist, and fails on release 2.0's netlist, on the ECO netlist with one reset pin put back and on three RTL mutants.
- Sign-off's equivalence proof compares the ECO's netlist with the patched RTL synthesized afresh, and failed on a copy with one reset pin put back (r33). Its gate simulation runs the patched bench on the ECO's netlist.

What stays open in 2.1
~~~~~~~~~~~~~~~~~~~~~~

- The spare flip-flop that holds the wrapped bit is outside scan. No scan patterns were generated for release 2.1, so the coverage that it and the four gates around it cost is not measured.
- The count reaches 0xFFFF at the ports only by a deposit, never by 65,535 completions, and the ECO netlist's timing is not simulated.
- No run at the ports makes a synchronized core reset meet a completion or a clear. Only the unit bench does, with a one-cycle reset.
- The trace comparison lets ``STATUS`` bits 31:16 differ over the whole of every run, not only after the first bit 2 clear.
- The reason why the top's port budget reference moved with the ECO is not traced.
- What release 2.0 left open stands, the IR drop fix in the bank channels among it, except the pin-slack figures, which are now measured.

Release 2.0
-----------

Release 2.0 is a new base for both levels. Its function at every port is release 1.3's, with the framing-break record now in the top's RTL instead of a patch on release 1.2's routed top, and both levels carry spare gates and flip-flops in their base layers, so that the next small change can be made in the metal layers alone ("Spare cells" in :doc:`spec`). Both levels went through the whole flow from the new source. The outline, pins and pin shapes of both abstracts equal release 1.3's, the limits in the lock and the goals in the sign-off configurations are unchanged, and release 1.3 itself rebuilds from its commit 9389de5.

Release 2.0 is commit 8719a98, which holds the recorded figures of its own run r31. One plain ``make signoff`` of that commit, with no flags, from a fresh clone into an empty build folder ran for 5,835 s and exited 0 (run r32). It rebuilt both levels, whose final DEFs equal r31's byte for byte, and gave SIGNOFF PASS at both levels with the record check comparing and the goals met, and every own check passed. ``make handoff`` from the same build wrote the 28 hand-off files, the spare inventories among them, and read each one back, both abstracts' pins equal to release 1.3's:

.. code-block:: text

   SIGNOFF PASS dms_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   15 passed, 0 failed
   PASS lef_pins dms_partition: outline FOREIGN dms_partition 0 0 ; CLASS BLOCK ; SIZE 170.64 BY 87.48 ;, 353 pins and 2117 pin shapes equal to the reference; obstructions equal
   PASS lef_pins dms_top: outline FOREIGN dms_top 0 0 ; CLASS BLOCK ; SIZE 832.464 BY 208.44 ;, 240 pins and 4388 pin shapes equal to the reference; obstructions equal
   7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (r23, r26, r27, r29)
     - 2.0 (r31)
   * - setup at SS, partition / top (sign-off)
     - +27.5 / +11.6 ps
     - +42.9 / +17.0 ps
   * - hold at FF, partition / top (sign-off)
     - +10.0 / +8.4 ps
     - +8.8 / +9.6 ps
   * - flat timing, setup at SS / hold at FF
     - +10.8 / +8.3 ps
     - +15.1 / +9.9 ps
   * - static IR drop, partition / top / summed
     - 0.156% / 0.749% / 0.905%
     - 0.135% / 0.843% / 0.978%
   * - power on the workload bench, TT, partition / top's own / strip
     - 27.509 / 37.925 / 258.0 mW
     - 27.539 / 38.2 (strip less eight partitions) / 258.5 mW
   * - cell area, partition / top
     - 3,766.8 / 3,933.8 um2
     - 3,778.5 / 3,928.0 um2
   * - cells synthesized, partition / top
     - 20,468 / 13,082
     - 20,468 / 13,070
   * - standard cells placed and routed, partition / top
     - 23,987 / 23,214
     - 24,096 / 22,876
   * - spares, partition: clusters, gates, flip-flops, ties
     - none
     - 6, 60, 12, 18
   * - spares, top: clusters, gates, flip-flops, ties
     - none
     - 20, 400, 80 (68 on ``clk``, 12 on ``reg_clk``), 100
   * - partition utilization with / without spares
     - 53.9%
     - 54.0% / 53.9%
   * - batch cycles
     - 61,635
     - 61,635

What changed since 1.3
~~~~~~~~~~~~~~~~~~~~~~

- The framing ECO's RTL, model, design and bench patches are folded into ``rtl/``, ``model/``, ``designs/dms_top.json`` and ``tb/``, equal file by file to the patched copy of r29's build. The framing case folders are in ``tests/cases/`` with their generator ``model/framing_cases.py``.
- The framing ECO is out of main's ``make signoff``, ``make handoff`` and CI. Its general scripts (cone plan, ECO round, locked repair, swept list, trace comparison) are in ``eco/``. ``signoff/dms_top_framing.toml`` stayed in release 2.0 on the belief that the lock holds it. It does not: the lock holds the two limits files and the bench, and ``signoff lock`` passes without the file. Release 2.1 removes it, since it names build results that main no longer makes; release 1.3 rebuilds from 9389de5 with it.
- A ``spares`` stage after global placement puts the spare clusters by query, and the floorplan check, a spare check of each final layout, the scan checks, an inventory in the hand-off and pictures in ``runs/`` follow them. A third design review, of the spare plan alone, found 18 faults, and the fixes and open items are in :doc:`design_review`.
- The top's global routes keep a tenth of M6 and M7 in reserve instead of a quarter. The first top from the new RTL overflowed one row of gcells on M6 at the spine's south edge over pair 0 (30 markers against release 1.2's one, r30). The partition's repair aims at 20 ps of setup instead of 0, after the spares' small change to its clock tree cost the chain outputs 10 ps (r30).
- A unit bench of the core registers checks the break-wins rule (a break and an ``ERROR_CLEAR`` bit 1 in the same cycle leave the bit set and the count at 1), with a mutant in which the clear wins, in ``make unit``.
- The own checks gain the four-state reset check on both final netlists and the spare check of both final layouts (15 in all). ``make handoff-check`` compares both abstracts' pins with release 1.3's instead of comparing the ECO top's LEF with release 1.2's.

The summed IR drop is 0.073 points above release 1.3's, more than the 0.05 that the release allows without a cause. The partition's drop fell, and the top's worst point moved. Both releases' worst points are clock leaf buffers in a weight bank channel, where the grid has few straps: release 1.3's at (68.4, 59.1) on VSS, 0.746%, and release 2.0's at (68.5, 185.2) on VDD, 0.843%, a leaf buffer that the clock tree put at the far end of the north channel. The fix is to move such buffers onto the nearest strap, as the partition's clock stage does for its SRAM clock drivers. It was not made in this release, and the figure is within the limit of 2%. The partition's hold is 1.2 ps below release 1.3's, within the 5 ps allowed.

What stays open in 2.0
~~~~~~~~~~~~~~~~~~~~~~

- The IR drop fix above.
- The spare mix has not been tried on a set of template fixes, no fault coverage counts the spares, and no ECO has been rehearsed on the 2.0 database (third design review, 2, 8 and 10). Power without the spares was not measured.
- The four-state runs of ``backpressure``, ``partial``, ``framing`` and ``framing_count`` fail the lanes' overflow assertion on unknowns. r30 traced it to the SRAM model, whose never-written words read unknown in the partitions without a tile in a short batch, and not to the RTL. The model was left as it is.
- The top's bench takes 47 s of simulation in sign-off (r31), over its aim of 40 s. No change outside the locked bench brings it under.
- Release 1.2's registers run reads index 0x06 as an unused index and passes because the count is 0 there.
- Four partition mutants survive at the top (21, 24, 26 and 103), as in release 1.2.
- The partition's pin-slack figures in the integration notes are release 1.2's (r23) and were not measured again.
- Crosstalk, the typical-only SRAM views and the remaining differences between the flow's timing and sign-off's stand as in release 1.2.

Release 1.3
-----------

Release 1.3 rebuilds from its own commit, 9389de5, and the files and make targets named in this section are those of that commit. Main no longer holds the framing ECO's patch set (see release 2.0).

Release 1.3 is release 1.2 with one function added by an ECO on the routed top: a record of framing breaks on the tile stream, in ``STATUS`` bit 3 and the read-only register ``FRAMING_BREAKS`` at index 0x06, which ``ERROR_CLEAR`` bit 1 clears ("Framing status" in :doc:`interface`). The dispatcher used to discard an incomplete tile without a trace, so the host could not tell that the front end had lost one. Every other register, every output beat, the batch cycles and the broadcast and chain latencies are those of release 1.2.

Release 1.2's RTL, testbench, constraints and flow scripts are unchanged, and ``make`` still rebuilds its databases. The ECO is a patch to a copy of the sources and a scripted stage on a copy of the released top's routed database (``eco/framing/``, ``make eco-framing``). It has its own sign-off configuration, ``signoff/dms_top_framing.toml``, with the top's locked limits, a ``[frozen]`` table that starts from release 1.2's routed top, and goals for its size. The partition and its views are release 1.2's.

Release 1.3 is commit 9389de5. It holds the recorded figures of r23 for the partition and release 1.2's top, and those of r26 and r27 for the ECO top. One plain ``make signoff`` of that commit, with no flags, from a fresh clone into an empty build folder ran for 10,718 s and exited 0 (run r29). It rebuilt both levels and the ECO, and the three final DEFs equal those of r28's build byte for byte. Sign-off gave SIGNOFF PASS at all three levels, each with its record check comparing and its goals met, and every own check passed. ``make handoff`` then wrote the views of both tops from the same build and read each one back:

.. code-block:: text

   SIGNOFF PASS dms_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dms_top_framing: 31 passed; not applicable: antenna, rebuilt, faults
   12 passed, 0 failed
   10 passed, 0 failed
   PASS handoff_framing_lef: build/handoff_framing/dms_top.lef equals build/handoff/dms_top.lef (6122 lines)
   13 passed, 0 failed

An earlier plain run of the candidate 53400f5 (r28) had failed the ECO top's bench and gate simulation. ``make signoff`` had built the ECO without the case folders of the two new bench runs, and 8fcfa5b mends that.

The ECO top's timing, size and power figures are those of its whole sign-off run r26, with the power figure recorded again in r27 after a sign-off run of the partition in the same build. The power figure of the strip on the workload bench is 257.997 mW, 0.04 mW over release 1.2's. The static IR drop is that of r29's whole run: 0.749% at the ECO top against 0.746% at release 1.2's top in the same build. r26's 0.737% came from the ``ir`` check run alone, so it does not compare with release 1.2's figure from a whole run.

What the ECO did not keep frozen
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO kept the top's ports, pin shapes, pin order and outline, so its LEF equals release 1.2's byte for byte, and it kept the M8 and M9 straps with their V7 and V8 vias. No start cell moved or changed size. It did not keep these:

- The base layers and M1 to M7. Release 1.2 holds no spare cells, so the 556 new cells of the patch (538 gates and 18 flip-flops) and 2 repair buffers were placed in free rows, and 2,011 nets were routed again, the new ones and some neighbours that the router moved. A later metal-only change would need spare cells that some release places first.
- The netlist and logic, by the nature of the change. 305 cells that fed only the changed registers were swept. They are listed by name in the configuration's ``except``.
- The clock tree's sinks. The 18 new flip-flops hang on existing leaf nets, next to flip-flops of the same clock, and no clock buffer was added or moved.
- The scan chains. The new flip-flops are scan flip-flops on chains 8 and 9, which grew from 3,006 and 3,007 to 3,023 and 3,008.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (r23, r24)
     - 1.3 (r26, r27, r29)
   * - setup, func, SS (sign-off), partition / top
     - +27.5 / +10.3 ps
     - +27.5 / +11.6 ps
   * - hold, FF (sign-off), partition / top
     - +10.0 / +9.5 ps
     - +10.0 / +8.4 ps
   * - flat timing, func, setup at SS / hold at FF
     - +12.9 / +9.4 ps
     - +10.8 / +8.3 ps
   * - static IR drop, partition / top / summed
     - 0.156% / 0.746% / 0.902%
     - 0.156% / 0.749% / 0.905% (r29)
   * - power, workload, TT, top's own / strip
     - 37.885 / 257.957 mW
     - 37.925 / 257.997 mW
   * - top cell area
     - 3,908.5 um2
     - 3,933.8 um2
   * - synthesized cells of the top (sign-off's count)
     - 13,066
     - 13,070
   * - cells added / removed / resized / moved (frozen check)
     -
     - 558 / 305 / 0 / 0
   * - nets rerouted
     -
     - 2,011
   * - batch cycles
     - 61,635
     - 61,635

The ECO took two rounds. The first (r25) wired 20 register-port inputs straight to their ports, beside the port buffers, which sign-off's electrical check failed. The second (r26) meets every port behind its buffer.

How the change is covered:

- ``make eco-framing-equivalence`` proves the ECO top's final netlist equal to the patched RTL, and sign-off's ``equiv`` and ``rtl`` checks compare it with the patched synthesis and sources.
- Release 1.2's bench, unchanged, gives the same trace of every port transfer on release 1.2's RTL and on the patched RTL in all nine runs, but for ``STATUS`` bit 3 and the one access of index 0x06 in the registers run (``make eco-framing-compare``). The equivalence checker could not state this, because ``STATUS`` bit 3 differs after any break and a job cannot mask one bit of a register read.
- Two new bench runs check the register against the reference model: every kind of break, drops while hunting, reads in traffic, clears of bit 0, bit 1 and both, a clear swept across a break, saturation at 0xFFFF, a core reset in a frame, a register reset in each cycle of a read, and both resets at their minimum lengths from a random start state (``eco/framing/TESTS.rst``). Both pass on the patched RTL and on the ECO netlist in sign-off's gate simulation, and sign-off's mutants on the ECO configuration leave the four partition survivors of release 1.2's top, none in the changed units.

What stays open in 1.3
~~~~~~~~~~~~~~~~~~~~~~

- A clear that wins over a break in the same cycle, for the bit and the count alike, passes the bench: from the ports it looks like a slightly slower crossing. The break-wins rule rests on the RTL and its proof against the patched RTL, not on a port-level test.
- Release 1.2's registers run still reads index 0x06 as an unused index. It passes because the count is 0 at that point.
- With the two new runs the top's bench takes about 42 s of Verilator on a quiet machine, over sign-off's aim of 40 s. The saturation run needs at least 131,070 cycles.
- The rest of release 1.2's open items below stand unchanged.

Release 1.2
-----------

Release 1.2 is commit 4b9afa7. It holds the recorded figures of run r23, with no change to any input of the layout since the commit that r23 built (abdeb1b). It hands over the same strip as release 1.1, ``dms_top`` with its eight ``dms_partition`` instances, with the same ports, outline, pipeline and function, and with about 41% less power on the workload bench. One plain ``make signoff`` of the release commit, from a fresh clone into an empty build folder, gave SIGNOFF PASS at both levels with the record check comparing and both power goals met, and every own check and flat timing passed (run r24). ``make handoff`` then wrote every view from the same build and read each one back:

.. code-block:: text

   SIGNOFF PASS dms_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   12 passed, 0 failed
   exit 0
   6 passed, 0 failed

What changed since 1.1
~~~~~~~~~~~~~~~~~~~~~~

Every SRAM wrapper clocks its macro through a clock gate on the macro's own enable (3ecb7d8). The macros' Liberty charges 1.345 pJ on every clock edge, enabled or not, and on the workload their enables are high in only 0.3 to 6.6% of the cycles, so those edges were 21.2 of a partition's 48.6 mW and 12.1 of the top's own power (r20). The RTL changed nowhere else. The sign-off configurations hold power goals beside the locked limits: at most 395 mW for the strip and 30 mW for a partition.

Power on the workload bench at the typical corner, in mW, by kind of cell (``scripts/power_breakdown.py`` on sign-off's power check):

.. list-table::
   :header-rows: 1

   * - kind
     - partition, 1.1 (r18)
     - partition, 1.2 (r23)
     - top's own, 1.1 (r18)
     - top's own, 1.2 (r23)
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
   * - level
     - 48.605
     - 27.509
     - 49.710
     - 37.885
   * - strip, with eight partitions
     -
     -
     - 438.548
     - 257.957

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (r18)
     - 1.2 (r23)
   * - setup, func, SS (sign-off), partition / top
     - +21.4 / +19.9 ps
     - +27.5 / +10.3 ps
   * - hold, FF (sign-off), partition / top
     - +9.7 / +9.8 ps
     - +10.0 / +9.5 ps
   * - flat timing, func, setup at SS / hold at FF
     - +21.3 / +10.0 ps
     - +12.9 / +9.4 ps
   * - static IR drop, partition / top / summed
     - 0.123% / 1.066% / 1.189%
     - 0.156% / 0.746% / 0.902%
   * - hold buffers, partition / top
     - 1,384 / 3,811
     - 1,743 / 4,179
   * - synthesized cells, partition / top
     - 20,306 / 12,982
     - 20,468 / 13,066
   * - top global route markers
     - 5, limit 10
     - 1, limit 10

A gated macro keeps its read data through an idle cycle, where the ungated model drove unknowns, so the step changes the macros' sequential state and is not an equivalence at their pins. r22 gives how the function is covered: the locked benches of both levels pass, the top's nine bench runs print the same logs on the 1.1 and 1.2 RTL in four states, the flow proves the partition's netlists equal to the new RTL, a unit bench (``tests/unit/sram``) checks each wrapper's reads and counts its macro's clock edges, and sign-off's mutants keep the survivors of 1.1 with none in the wrappers.

The top's worst setup path is still ``rgb_ready`` into the merge. It lost 9.6 ps with the new layout, where the flow's hold repair put two buffers on that input.

What stays open
~~~~~~~~~~~~~~~

- The registers that load every cycle are the next cause of power: the lanes' product, activation and accumulator registers and the stations draw 3.8 mW a partition and 2.1 mW at the top (r20, r21). Of the strip's 258.0 mW, 184.0 mW are the SRAM adders of the limits, which no design change moves.
- In four-state runs of the top's ``backpressure``, ``partial`` and ``framing`` benches, the lanes' overflow assertion fails on unknowns in the partitions that get no tile in a short batch, because their lanes run over input buffer words that were never written. It is the same on the 1.1 RTL and was not traced further (r22). Sign-off's simulator runs in two states and fills memories, so it does not see it.
- Crosstalk, the typical-only SRAM views, the timer difference between sign-off and the layout tool, and the IR check run alone stay open as in release 1.1 below.
- The integration notes' pin-group slack tables now come from r23 (``make pin-slack``). Its timer sessions read the output delays' reference clock arrival up to 31 ps away from sign-off at output ports, so the script never uses them there. A session file that lost lines but still ends in its closing line is not caught.

Release 1.1
-----------

Release 1.1 is commit 1a83e8e. It holds the recorded figures of run r18, with no change to any input of the layout since the commit that r18 built (cc38e4a). It hands over the strip ``dms_top`` with its eight ``dms_partition`` instances as a hardened block in ASAP7 for a 1.125 GHz core clock, signed off at full size.

One plain ``make signoff`` of the release commit, from a fresh clone into an empty build folder, gave SIGNOFF PASS at both levels with the record check comparing, and every own check and flat timing passed (run r19). ``make handoff`` then wrote every view from the same build and read each one back:

.. code-block:: text

   SIGNOFF PASS dms_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   12 passed, 0 failed
   exit 0
   6 passed, 0 failed

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r15)
     - 1.1 (r18, r19)
   * - setup, func, SS (sign-off), partition / top
     - +21.4 / +37.6 ps
     - +21.4 / +19.9 ps
   * - hold, FF (sign-off), partition / top
     - +8.0 / +4.2 ps
     - +9.7 / +9.8 ps
   * - flat timing, func, setup at SS / hold at FF
     - +23.5 / +5.8 ps
     - +21.3 / +10.0 ps
   * - static IR drop, partition / top / summed
     - 0.123% / 1.177% / 1.300%
     - 0.123% / 1.066% / 1.189%
   * - power, workload bench, TT, partition / strip
     - 48.6 / 438.8 mW
     - 48.6 / 438.5 mW
   * - top hold buffers
     - 3,850
     - 3,811
   * - top global route markers
     - 41, limit 60
     - 5, limit 10
   * - die area, partition / top
     - 14,928 / 173,519 um2
     - 14,928 / 173,519 um2

- The final extraction takes the platform's via resistances, so the delivered SPEF of every level and corner equals sign-off's parasitics in every line but its time stamp (89162d5, r16, r18).
- A stage ``final_repair`` after routing repairs hold on sign-off's parasitics of the routed layout, and the repair of both levels aims at the common 10 ps again. The routed repair's own extraction spreads a wire's capacitance along it and read the top's hold 13 ps better on its long clock branches; the two-corner session was not the cause (a098afb, r17).
- The clock tree's buffers keep off the partitions' pin groups, where the spine has no M5 straps. In r16 two of them in one row of pair 2's group took the top to 1.747% of static drop against its 1.7% (1f8e627, r17).
- The top's global routes end with 5 markers and keep the flow's common limit of 10 (46ae6a9, r17). The router's gcell grid could not be moved off the partitions' edges.
- Hand-off: each cell is defined once in the top's GDS (fff6c49); the top's Liberty is written at the typical corner too, and in shift mode at SS and FF (3c70819); the plan column of the as-built bus plan is the bus plan as it stands (cc38e4a).

Release 1.0, commit d92bcfc, was signed off only in a run with ``--record`` (r15), where the record check does not compare, and the commit holds the figures of r11 in ``runs/signoff.csv``. A plain ``make signoff`` of it ends in SIGNOFF FAIL for the top on the record check (``cell_area_um2`` 3,868.3 against 3,756.4; r18 records that check on the rebuilt 1.0 layout).

What is delivered
~~~~~~~~~~~~~~~~~

``make handoff`` writes 26 views into ``build/handoff/`` with ``manifest.tsv``, and ``make handoff-check`` reads each one back. "Hand-off views" in :doc:`integration` describes them.

.. list-table::
   :header-rows: 1

   * - view
     - ``dms_top``
     - ``dms_partition``
   * - GDS
     - the strip with the eight partitions merged in, each cell defined once
     - the partition
   * - LEF
     - abstract, signal pins on the west edge, supply on the M9 straps
     - abstract
   * - Liberty
     - slow, typical and fast in functional mode; slow and fast in shift mode
     - slow, typical and fast, functional mode
   * - netlists
     - for timing, and with supply pins
     - for timing, and with supply pins
   * - SPEF
     - slow, typical and fast, equal to sign-off's
     - slow, typical and fast, equal to sign-off's
   * - SDC
     - functional and shift mode
     - functional and shift mode

What stays open
~~~~~~~~~~~~~~~

- Crosstalk is not analysed at either level, and the layout's repair runs without its crosstalk fixes. The trunk's 208 wires run side by side on M6 between the repeaters, about 90 um a span (see "Crosstalk" in :doc:`integration`).
- The SRAMs have typical views only and no layout, so every figure through them, their power and the IR drop are estimates, and their cells are empty in the GDS.
- On the same parasitics, sign-off's timer reads the top's port paths up to 4.8 ps worse than the layout tool's (the worst, ``rgb_ready`` into the merge, +19.9 against +24.3 ps) and the partition's worst setup path 4.7 ps better. Neither difference is explained (``runs/timing_compare.txt``, r18).
- Sign-off's IR check run alone read the r16 layout's drop about a tenth lower than its whole run; the reason was not traced (r17).
- The top's timing models keep scan arcs that the functional constraints cut; "Hand-off views" in :doc:`integration` gives the SDC lines that remove them.
- The strip draws 438.5 mW on the workload bench, above the plan's range of 334 to 434 mW.
- Seven mutants survive the benches, each with the reason that no port can see it (see the testbench notes).

Release 1.0
-----------

The note of release 1.0 follows as it was written. Release 1.0 is commit d92bcfc. It hands over the strip ``dms_top`` with its eight ``dms_partition`` instances as a hardened block in ASAP7 for a 1.125 GHz core clock, signed off at full size.

What is delivered
~~~~~~~~~~~~~~~~~

``make handoff`` writes the views below into ``build/handoff/`` from a clean checkout, with ``manifest.tsv`` naming each file's level, view, corner or mode and the stage that wrote it. "Hand-off views" in :doc:`integration` describes them and how a chip reads them.

.. list-table::
   :header-rows: 1

   * - view
     - ``dms_top``
     - ``dms_partition``
   * - GDS
     - the strip with the eight partitions merged in
     - the partition
   * - LEF
     - abstract, signal pins on the west edge, supply on the M9 straps
     - abstract
   * - Liberty
     - slow and fast, functional mode
     - slow, typical and fast, functional mode
   * - netlists
     - for timing, and with supply pins
     - for timing, and with supply pins
   * - SPEF
     - slow, typical and fast
     - slow, typical and fast
   * - SDC
     - functional and shift mode
     - functional and shift mode

The documents in this folder give the design, its ports and registers, the arithmetic, the bus plan as planned and as built, and the integration notes, with the partition as a hard block.

How it was signed off
~~~~~~~~~~~~~~~~~~~~~

One ``make signoff`` from a fresh clone of the release commit into an empty build folder built both levels from the RTL to GDS, ran the sign-off command's whole run on each level in both modes at the three corners, and ran every own check and flat timing on the routed layouts (run r15). ``make handoff`` then wrote the views from the same build and read each one back.

.. code-block:: text

   SIGNOFF PASS dms_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS power sources: 840 feed points in build/dms_top/power/bumps.txt, the same in signoff/dms_top.toml
   SIGNOFF PASS dms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   12 passed, 0 failed
   exit 0 after 5550 s
   6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, func, SS (sign-off)
     - +21.4 ps
     - +37.6 ps
   * - hold, FF (sign-off)
     - +8.0 ps
     - +4.2 ps
   * - flat timing, func, setup at SS / hold at FF
     - +23.5 ps / +5.8 ps
     -
   * - static IR drop
     - 0.123%
     - 1.177%, 1.300% summed
   * - power, workload bench, TT
     - 48.6 mW
     - 438.8 mW
   * - die area
     - 14,928 um2
     - 173,519 um2

The own checks passed on the routed layouts: scan shift through every chain of both levels, no unknown control output after reset, SLVT share, channels, utilization, outline, west-edge pins, both latencies and the summed IR drop. The hand-off read-back found no unmatched name or unconstrained endpoint, and the top's Liberty models agree with the routed top within 0.8 ps at the ports compared.

What stays open
~~~~~~~~~~~~~~~

- The release's SPEF files, and the partition's timing views written from them, count no via resistance, because the technology LEF holds none and the flow's extraction did not take the platform's values. Sign-off's own extraction counts them, so its figures above stand, but the delivered SPEF reads the top's worst path about 6 ps better than sign-off. The commits after the release mend that. The top laid out again with them (r16) misses the top's static IR limit with 1.747% against 1.7%, which is the next work.

- Crosstalk is not analysed at either level, and the layout's repair runs without its crosstalk fixes. The trunk's 208 wires run side by side on M6 between the repeaters, about 90 um a span (see "Crosstalk" in :doc:`integration`).
- The SRAMs have typical views only and no layout, so every figure through them, their power and the IR drop are estimates, and their cells are empty in the GDS.
- The top's global routes end with some tens of markers a track over the router's reserve (41 in r15), under a limit of 60 where the flow's own limit is 10. The detailed router clears them (r13, r15).
- The layout tool's stages time both corners in one session, where the top's hold reads a few picoseconds better at FF than in a session of the fast corner alone (+10.1 ps against +5.8 ps in r15, 13 ps on the result chains' hops into the merge in r16).
- On the same parasitics, sign-off's timer and the layout tool's differ by about 1 ps on the top's worst paths, and sign-off reads the partition's worst setup path about 5 ps better, which is not explained.
- The top's GDS holds the shapes of 215 standard cells twice, in cells that the kit's GDS and the partition's GDS both define. The geometry is the same, and DRC and LVS pass.
- Seven mutants survive the benches, each with the reason that no port can see it (see the testbench notes).
