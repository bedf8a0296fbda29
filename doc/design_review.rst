Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported only faults that they could show. The table keeps each fault with its failing case, the fix that the specification now carries, and the test or run that covers it. Bench runs are named by their ``+test=`` argument (see the testbench's README), and flow runs by their record in ``runs/``.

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
