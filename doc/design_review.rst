Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had no part in it and were given only the requirements and the plan. The spare cell plan of release 2.0, a change to the floorplan of both levels, was reviewed a third time by a reviewer who was given only the specification with that plan. They worked concrete cases through it and reported only faults that they could show. The table keeps each fault with its failing case, the fix that the specification now carries, and the test or run that covers it. Bench runs are named by their ``+test=`` argument (see the testbench's README), and flow runs by their record in ``runs/``.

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
