Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had no part in it and were given only the requirements and the plan. The spare cell plan of release 2.0, a change to the floorplan of both levels, was reviewed a third time by a reviewer who was given only the specification with that plan, and the plan of release 2.1's metal-only ECO (cone, spare choice, timing and tests) a fourth time in the same way. They worked concrete cases through it and reported only faults that they could show. The table keeps each fault with its failing case, the fix that the specification now carries, and the test or run that covers it. Bench runs are named by their ``+test=`` argument (see the testbench's README), and flow runs by their record in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With a beat of eight output channels for two taps, the tap changes every cycle. In enc1b, position group 40, the three columns need up to 27 reads in 9 cycles from one single-port buffer.
     - serious
     - A beat is eight output channels by two consecutive input channels of one tap, and the loop order is position group, output group, tap, channel word, channel. Each column keeps two staging words.
     - The partition's assertion of at most one access per cycle on each SRAM, active in every bench run, and ``FIGURE batch_cycles`` in ``+test=workload``.
   * - 2
     - A bank word holds two beats, and the high one left the sequencer two cycles late, reaching the lane register at edge 7 against the limit of 6.
     - serious
     - The sequencer reads the bank once per beat and selects the half. The lane weight register holds a whole beat.
     - The latency bench, which measures both halves of every word in all eight partitions.
   * - 3
     - With one merge FIFO, tile 0's last burst and tile 1's first burst arrive together on the two chains and interleave.
     - serious
     - One FIFO per row chain, the room rule applied per FIFO, popped in tile order.
     - ``+test=workload`` (ready always high) and ``+test=backpressure`` (random ready), word by word against the model.
   * - 4
     - dec2a sums 432 products of 255 x (-128), which is outside a signed 24-bit accumulator. Random data never shows it.
     - serious
     - 26-bit accumulators.
     - ``+test=overflow`` on the cases overflow_enc3b and overflow_dec2a, which the model shows to differ with 24-bit accumulators, and the partition's overflow assertion.
   * - 5
     - A handshake output is a register with a synchronous reset, so it stays live on the edge at which its logic resets, and from a random start it can deliver a beat.
     - serious
     - Each of ``raw_ready``, ``rgb_valid`` and ``reg_ack`` is ANDed after its port register with its domain's synchronized reset, and no output is defined before a reset has acted once.
     - The bench's reset checker in every run, ``+test=core_reset`` and ``+test=min_resets``, and the gate-level runs from random starts and from all ones.
   * - 6
     - Tiles arrive within microseconds of reset while the host needs about 150 us to load the weights, so batch 0 ran on power-up contents. A bank write in mid-batch either mixed weight sets or hung the host bus.
     - serious
     - A core-domain run bit that resets to 0 gates batch starts, and a bank access while busy is acknowledged without effect and sets a sticky error bit.
     - ``+test=registers`` (no output before run is set, a bank write while busy) and ``+test=reg_reset``.
   * - 7
     - A core reset in the middle of tile 3 with the source going on made every later tile straddle two real ones.
     - serious
     - After a core reset the dispatcher hunts for a frame start. The second review replaced the marker that it hunts for (case 1 below).
     - ``+test=core_reset`` and ``+test=framing``.
   * - 8
     - A counter behind a clock gate whose enable is low in reset keeps a random value through the reset.
     - serious
     - Every clock gate's enable includes its domain's reset.
     - The four-state simulation from unknown state, and the gate-level runs from random starts and all ones.
   * - 9
     - One delay register at the pair 0/1 boundary put two copies of the weight bus on 175 um of spine, 361 to 437 wires against 416 M4 tracks.
     - serious
     - A local station at each of pair 0's and pair 1's pin groups, loaded from the trunk as it passes. The spine was about 27 um tall and is 33.48 um in the outline fixed at RTL freeze.
     - Global and detailed routing of the top (runs r08 and r10). With the trunk on M4 the spine at pair 0, where the merge FIFOs stand, overflowed by hundreds of edges, so the trunk runs on M6. With the taller spine a few edges stay one track over at global routing, and detailed routing ends with no violation (r10).
   * - 10
     - The decoder windows were one ring larger than the head needs, about 6,800 cycles per batch for nothing.
     - minor
     - dec2b on 6 x 6, dec1a on 10 x 10, dec1b on 8 x 8.
     - ``python3 model/dms_model.py check``, which compares the trimmed and full decoders on every output pixel.
   * - 11
     - A mirrored copy 90.72 um tall put all chain pins half a pitch off the top's M4 tracks.
     - minor
     - Partition height 87.48 um, origins on the track grid, steps in multiples of 0.432 um.
     - The floorplan check (pin tracks).
   * - 12
     - The first outline gave 51% utilization, not 53%.
     - minor
     - 170.64 x 87.48 um, fixed at RTL freeze from the routed area.
     - The own utilization check on the routed partition, 53.7% (r10 and r11).
   * - 13
     - The SRAM pins are on a long side, not a short one.
     - minor
     - The plan says long side, with pin channels of about 8 um.
     - The floorplan check (macro orientation and pin sides).
   * - 14
     - The partition's reset and scan pins had no budget, and ``test_mode`` had no use.
     - minor
     - ``rst_n`` is synchronous at the partition with the 500 ps spine budget, scan pins take 2 ns in shift, and ``test_mode`` bypasses the top's reset synchronizers.
     - The early sign-off run of the partition in CI.
   * - 15
     - The platform's don't-use list bars scan flops and clock gates.
     - minor
     - The flow sets its own don't-use list.
     - The synthesis cell report and the floorplan check's chain figures.
   * - 16
     - The platform's SRAM model ORs a write into the old word and drives X without ``ce_in``.
     - minor
     - The project's own SRAM models, and no logic relies on read data holding.
     - ``+test=workload``, whose second batch is compared with the model.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - After every core reset the dispatcher discarded up to and including the next ``raw_last``. From power-up that is the end of the first frame, so a single still capture never returned, and after a cut frame the next good frame was lost too.
     - serious
     - A ``raw_first`` input marks a frame's first beat. After a reset or a broken frame the dispatcher drops beats until one with ``raw_first``, and keeps that one.
     - ``+test=min_resets`` (one frame straight after reset) and ``+test=framing``.
   * - 2
     - After a three-tile frame the next frame started at partition 3, so the north row was read 4, 6, 0, 2, and partition 0's burst could meet partition 6's words on the chain.
     - serious
     - Every batch starts at partition 0, and the merge sends a drain to another partition of a row only when that row has no words in flight.
     - ``+test=partial``.
   * - 3
     - With free buffers counted per partition, a short batch's lockstep read consumed a tile of the next frame from partition 3.
     - serious
     - One input-buffer number per batch, sent with each tile start and with the batch start, and the buffer is free again only when the batch computing from it has finished.
     - ``+test=partial``.
   * - 4
     - A synchronizer with an asynchronous clear let the reset reach some dispatcher registers one edge before others, and let the handshake outputs change between edges.
     - serious
     - Plain two-stage synchronizers with no asynchronous clear, so every register and port output sees the reset at the same edge. The two stages count in the minimum reset length.
     - ``+test=min_resets`` and ``+test=core_reset``, and the crossing check of sign-off.

Third review: spare cells
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The register port's ``reg_clk`` front end had no spare flip-flops, since every cluster's flip-flops took the clock of most registers in its reach, which was ``clk`` for all 20. No change could add a ``reg_clk`` register or a synchronizer stage.
     - high
     - Each cluster serves one clock. The stage places clusters per clock, and 4 of the top's 20 clusters are on ``reg_clk``. The reach counts only flip-flops on the register's own clock.
     - The spare reach verdict of the floorplan check and of ``check-spares-*``, which failed with 308 ``reg_clk`` registers short on the first build (r30).
   * - 2
     - The library's scan flop has only QN and no reset, so a new register with a true output or a reset costs gates, and a 2-bit enabled counter with reset does not fit one partition cluster.
     - high
     - The specification states it. A change of that size takes spares from a second cluster, which every register outside a bank channel reaches.
     - Open: no set of template fixes is mapped onto a cluster's cells.
   * - 3
     - Registers deep in a bank channel may be out of reach of the one cluster at its mouth, and room for it was only asserted.
     - high
     - The stage fails if any control register lacks a cluster within 35 um, and the checks measure every register.
     - The spare reach verdict on the placed and final layouts: 0 registers short at both levels (r31).
   * - 4
     - Reach was established after global placement only, and later steps move registers and spares.
     - high
     - Spares are held in place once legalized, and ``check-spares-*`` measures the reach on the final layout. It found a merge register pushed 174 um by legalization away from a cluster that stood in the S0 station's fence, and clusters now keep out of every fence.
     - ``check-spares-dms_partition`` and ``check-spares-dms_top`` in the own checks (r30, r31).
   * - 5
     - Spare flip-flops were neither held from optimization nor fixed in place, so a sweep or repair could remove or move them.
     - medium
     - Flip-flops are held once the clock tree is built, and every spare keeps its place after legalization.
     - The spare count verdict on the final layout (every kind and master as planned) and the inventory.
   * - 6
     - The layers that a metal-only change may use were not defined.
     - medium
     - "Use in a later change" defines the base layers as those up to the cells' own shapes, and lets a change use every routing layer and via.
     - The specification only.
   * - 7
     - Spare flip-flops are on the free-running clock, so a fix inside a clock-gated group has to build its enable, and no spare clock gate exists.
     - medium
     - The specification states both.
     - The specification only.
   * - 8
     - A used spare flip-flop is a non-scan register, and spare gates add untested faults. No test policy was stated.
     - medium
     - A used spare stays off the chains unless the change links it in. The policy is stated.
     - Open: no fault coverage with the spares counted is measured.
   * - 9
     - Equivalence with some 180 extra registers and 900 unloaded gates was not addressed.
     - medium
     - None needed.
     - Sign-off's equiv and rtl checks at both levels, and the placed partition's equivalence in CI (r31).
   * - 10
     - The timing risk of a change that reaches 40 um away with x1 cells is not bounded.
     - medium
     - None.
     - Open: no ECO rehearsal on the 2.0 database.
   * - 11
     - Whether the cluster count is an input or a result, and the one-reach count, could not be checked.
     - medium
     - The count is a setting, the stage reports the clusters that one reach takes and fails if the setting is smaller.
     - The spares stage's log, quoted in r30 (13 clusters at the top, 3 in a partition).
   * - 12
     - The SRAM request registers in the pin channels are excluded, though up to 40 um into the SRAM row.
     - medium
     - The specification states the exclusion as an accepted risk.
     - The specification only.
   * - 13
     - Changes across levels, in the spine or for one partition copy have nothing to use.
     - medium
     - The specification lists these limits.
     - The specification only.
   * - 14
     - Only tie-low cells, and cutting a pin off a shared tie net could leave others floating.
     - low
     - A constant 1 comes from a spare inverter. Unused inputs must stay on a tie net of their cluster.
     - The spare ties verdict, which any later change must pass again.
   * - 15
     - The checks cited did not show that spare inputs are tied and outputs open.
     - medium
     - The spare ties verdict checks every input on a tie cell's net or the clock, and every output open, and the inventory fails on a flip-flop whose clock pin leads to no clock port.
     - The floorplan check and ``check-spares-*``.
   * - 16
     - The inventory lacked the tie nets and clocks that a change needs.
     - low
     - It carries the tie net, clock and leaf net of every spare.
     - ``LEVEL_spares.csv`` in the hand-off (r32).
   * - 17
     - The mix's stated reason contradicted its table.
     - low
     - The specification now gives the rule: universal gates first, then the complex gates weighted by the cones.
     - The specification only.
   * - 18
     - The power and utilization figures were not carried through.
     - low
     - The 2.0 figures come from its own sign-off runs.
     - r31. Power without the spares was not measured.

Fourth review: batch count ECO
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The test plan that the review was given said that the trace comparison of release 2.0's runs lets ``STATUS`` bit 4 differ. No run of release 2.0 wraps the count, so bit 4 must read 0 on both RTLs, and such an allowance would hide a wrong bit 4.
     - error
     - The test plan misstated the comparison, which lets only bits 31:16 of ``STATUS`` differ (``ECO_BATCH_COMPARE_ALLOW``), and only one check of ``framing_count`` fail. The allowance holds for the whole of every run, not only from the first bit 2 clear on.
     - ``make eco-batch-compare`` (r34). Narrowing the allowance to the cycles after the first clear is open.
   * - 2
     - The test plan listed six unit mutants where the unit bench had three. A clear that misses bit 0 and a core reset that leaves the wrapped bit set were not mutated either.
     - error
     - The unit bench has eight mutants: a wrapped bit not held, cleared by the next completion, set at 0xFFFF, beating a clear, kept by a clear or by a core reset, a completion lost to the clear, and a clear that keeps bit 0.
     - ``eco/batch/unit/run.sh``, every mutant caught (r33).
   * - 3
     - The scan paragraph said that every new gate loses its faults to scan. Most lie between scan flip-flops and stay testable. It also left out that release 2.0's patterns no longer hold, since the count flip-flops capture the clear and result word bit 4 can capture the unscanned flip-flop.
     - error
     - The plan now names the cells whose faults scan cannot reach (the flip-flop, ``wrap_n``, ``wrapped_next``, the inverter and one AO22 input), says that the patterns must be generated again with the flip-flop as an unknown source, and gives the two ways a test can reach them.
     - Open: no pattern generation was run, so the coverage loss is not measured.
   * - 4
     - The wrap and ``STATUS`` bit 4 at 1 are never simulated at the ports, at RTL or at gate level. The unit bench drives the sequencer alone and the top bench cannot reach 65,536 batches, so the read path of bit 4 rests on the equivalence proof.
     - gap
     - ``dms_wrap_tb`` deposits the count near 0xFFFF, on the patched RTL and on the ECO netlist, and reads bit 4 at the ports through the wrap, the clears and both resets.
     - ``check-wrap-rtl`` and ``check-wrap-gates``, parts ``wrap``, ``wrapped_kept``, ``resets`` and ``meeting``; release 2.0's netlist and an RTL with bit 4 tied low fail them (``check-wrap-bad-inputs``, r34). The count reaches 0xFFFF by a deposit, not by completions.
   * - 5
     - The 17 moved reset pins act only when their bit is 1 at a clear, and the top bench clears at small counts, so a missed move on bits 8 to 15 would pass every simulation.
     - gap
     - The equivalence proof was run on a copy of the ECO's DEF with the move of ``_18260_/C`` (bit 8) put back, and failed on ``u_sequencer.batch_count[8]``. The port-level run above also clears from deposited high counts.
     - r33 (sign-off's ``equiv`` on the bad cone); ``check-wrap-gates``, part ``high_clears``, which fails on the ECO netlist with that pin put back (``check-wrap-bad-inputs``, r34)
   * - 6
     - The decode of index 3 uses five tapped nets, named by number only, and five single bits cannot decode an 8-bit index.
     - risk
     - The core sees a 3-bit index, since the register port passes it only indexes 0x01 to 0x07. The plan gives the function of each tapped net.
     - Run ``batch_count``, part ``other_indexes``: bit 2 written to each of the 255 other indexes leaves the count; sign-off's ``equiv`` (r34).
   * - 7
     - The ``STATUS`` bit 4 term is right only if its select is exactly the load cycle of a ``STATUS`` read. Otherwise the result word would follow the wrapped bit while the register side samples it.
     - risk
     - The plan gives the select's function (``EXECUTE`` with index 2), the same term that loads the count bits of ``STATUS``.
     - Sign-off's ``equiv`` and ``crossings`` (r34); ``dms_wrap_tb`` part ``wrapped_kept`` reads ``FRAMING_BREAKS`` with bit 4 at 1, and an RTL that ORs the wrapped bit into that read fails it. No wrap is placed between ``EXECUTE`` and the fall of ``reg_ack``.
   * - 8
     - The plan did not say which output of the spare flip-flop is used, and a flip-flop with Q would set itself after reset.
     - clarification
     - The plan states that SDFHx1 has only QN, which holds the wrapped bit inverted, so that reset's 0 on D reads as 0.
     - Sign-off's ``equiv`` pairs every register (6,346) with the patched RTL's (r34).
   * - 9
     - The specification did not say whether busy falls between two batches, what a core reset meeting a completion is, or that the general rule on repeated accesses has an exception in the clear.
     - clarification
     - "Batch count clear and wrap" says that busy is 0 for at least one cycle between batches, that the reset meets a completion when the synchronized reset first holds the core at its edge, and the register section names the count clear as the one access whose repeat differs.
     - The specification only.
   * - 10
     - The cone clears in every ``EXECUTE`` cycle, which is one cycle only if an access is carried out in one cycle.
     - clarification
     - The specification states that every access is carried out in one ``clk`` cycle.
     - Run ``batch_count``, part ``clear_meeting_completion``: clears one cycle before, in and after the completion's cycle end at 0, 1 and 1.
   * - 11
     - The frozen start is release 2.0 as rebuilt, not the layout whose masks were made.
     - risk
     - The ECO starts from the rebuild, as the release defines it, and ``eco/batch/released.sha256`` holds the checksums of that layout. The plan and the mask comparison stop when a rebuild differs.
     - The checksum step, seen to fail with one digit changed (r33).
   * - 12
     - The rerouted release nets might have had wires on V5 and up, which a route on M2 to M5 would drop, and the limit of 37 counts the nets without naming them.
     - risk
     - The plan checks the layers of each rerouted net before routing, and ``check_nets.py`` compares the ECO's DEF with the release's net by net.
     - Sign-off's ``frozen`` with V5 to M9 held, 16 of 16 (r34); ``check-nets-batch``: exactly the 37 planned nets differ (r34).
   * - 13
     - The splice copies only net entries, so new via definitions would be lost, and metal fill might meet the new wires.
     - risk
     - ``check_nets.py`` requires every line outside the nets to equal the release's, the VIAS section among them. The flow places no metal fill.
     - ``check-nets-batch`` and sign-off's ``drc`` on the ECO GDS (r34).
   * - 14
     - No antenna check is named, and a metal-only change cannot add a diode.
     - gap
     - The kit has no antenna rules, and sign-off's ``antenna`` check reports itself not applicable.
     - Sign-off's ``antenna``: N/A (r34).
   * - 15
     - Timing was given as one setup and one hold figure. Per-corner figures on the new nets, their slews and loads, and the exceptions that touch the reset nets were missing.
     - gap
     - ``paths.tcl`` gives setup and hold slack and the worst load slew of each new net at both corners. The plan lists the constraints' exceptions, which name only ports and the two clocks.
     - ``build/eco/batch/final/eco_paths.txt`` (r33): at least 192 ps of setup and 36 ps of hold; sign-off's ``electrical`` and ``slack`` (r34). Crosstalk is not analysed by the flow or by sign-off.
   * - 16
     - Which netlist LVS, gate simulation and equivalence read, and whether the shift mode sets the shift case, were not stated.
     - clarification
     - Sign-off reads the netlist of the ECO's DEF and GDS and synthesizes the patched RTL again for the reference. The shift mode is release 2.0's, from the same constraints file.
     - Sign-off's ``lvs``, ``gatesim`` and ``equiv`` (r34).
   * - 17
     - No top-level run makes a synchronized core reset meet a completion or a clear.
     - gap
     - None.
     - Open: only the unit bench makes a reset meet a completion or a clear, with a one-cycle reset.
