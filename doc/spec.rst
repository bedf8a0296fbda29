Specification
=============

shaoyang-dms is the demosaic engine of a smartphone camera ISP. It runs a small U-Net over 32 x 32 raw Bayer tiles and returns the 16 x 16 centre of each tile as 10-bit RGB. The design is a long strip in ASAP7. Eight identical hardened partitions (``dms_partition``, instances ``u_partition_0`` to ``u_partition_7``) do the arithmetic, standing in two rows of four on either side of a central spine. The top level (``dms_top``) sits at the west end and holds the tile dispatcher, the layer sequencer with its four weight banks, and the output merge. The core runs at 1.125 GHz (889 ps) and the register port at 200 MHz.

The strip holds about 175,400 standard cells and 60 SRAM macros: 20,306 cells in each partition and 12,982 of the top's own, as synthesized at RTL freeze. The plan had estimated about 222,000, and "Cell counts" below shows where it differed. The ports, registers, program format and partition pins are defined in :doc:`interface`, and the arithmetic, stock program and schedule in :doc:`network`. This page does not repeat them.

Operation
---------

The host loads the program into the weight banks through the register port and then sets the run bit. From then on the engine works on its own. The raw front end sends frames as tiles of 256 beats, one Bayer quad per beat, and the RGB back end takes 128 beats per tile in the same tile order.

The dispatcher collects the tiles of a frame into batches of up to eight. Tile ``k`` of a batch goes to partition ``k``, so every batch starts at partition 0 and a short batch at the end of a frame uses the lowest partitions. A batch closes after its eighth tile or after the tile that carries ``raw_last``. For example, a frame of 11 tiles makes a batch of eight on partitions 0 to 7 and then a batch of three on partitions 0 to 2.

Each partition has two input buffers. A batch loads into the same buffer number in all eight partitions, and the next batch loads into the other one. The buffer number goes out with every tile start command and with the batch start command. A buffer becomes free again once the batch computing from it has finished its last layer and the batch before it has been drained. While the next tile has no free buffer, the dispatcher holds ``raw_ready`` at 0.

The sequencer starts a batch when the run bit is set and every tile of the batch is loaded. It sends a batch start command, then runs the whole program on the weight bus. All eight partitions step through every layer in lockstep, including partitions that have no tile in a short batch. Those compute on stale buffer contents, and their results are never drained. Before a head layer the sequencer waits until the previous batch has left the output buffers.

When a batch has finished, the merge asks each partition in tile order for its results, 16 words per drain command, and drives the output stream. A drain goes to another partition of the same row only when that row has no words in flight, so words from two partitions never meet on one chain.

After a core reset, or when the framing breaks, the dispatcher hunts for a beat with ``raw_first`` (see "Frame recovery" in :doc:`interface`).

Network and schedule
--------------------

The network packs each 2 x 2 quad into four channels at quad resolution (16 x 16 positions). It has three levels of 8, 16 and 32 channels with two 3 x 3 convolutions per level, stride-2 downsampling in enc2a and enc3a, nearest upsampling with skip concatenation in the decoder, and a 1 x 1 head that gives the R, G and B of the four pixels of each quad. Only the centre 8 x 8 quads leave the partition, so the last four layers compute only the window that those pixels depend on (6 x 6, 10 x 10, 8 x 8 and 8 x 8). This changes no output pixel.

Each partition has 8 x ``LANE_COLUMNS`` int8 MAC lanes, 8 output channels by ``LANE_COLUMNS`` positions, with 26-bit accumulators. A 128-bit weight beat carries the weights of 8 output channels for two consecutive input channels of one tap and lasts two cycles, one input channel per cycle. The loop order is position group, output group, tap, input word, channel pair. Each lane column reads one activation word at a time (8 channels of one position, or 4 in the input buffer and skip buffer 2) and keeps it in a staging register while its channels are used, with a second one for the next word. With three columns that is 3 reads in 8 cycles from an 8-channel buffer and 3 in 4 from a 4-channel one, so no single-port buffer is asked for two accesses in one cycle. Weights are streamed again for every position group, so no partition stores a layer's weights.

A layer takes ``ceil(W*W / LANE_COLUMNS) * G * T * C`` cycles of arithmetic (see "Schedule" in :doc:`network`). For the stock program this gives:

.. list-table:: Cycles per batch of the stock program
   :header-rows: 1

   * - level
     - layers
     - 24 lanes
     - 16 lanes
   * - 1, encoder
     - enc1a, enc1b
     - 9,288
     - 13,824
   * - 2, encoder
     - enc2a, enc2b
     - 9,504
     - 13,824
   * - 3
     - enc3a, enc3b
     - 10,368
     - 13,824
   * - 2, decoder
     - dec2a, dec2b
     - 22,464
     - 32,832
   * - 1, decoder and head
     - dec1a, dec1b, head
     - 9,280
     - 13,616
   * - arithmetic
     -
     - 60,904
     - 87,920
   * - layer changes
     -
     - 726
     - 726
   * - batch
     -
     - 61,630
     - 88,646

As an example, dec2a has W = 8, G = 2, T = 9 and C = 48, which is 22 position groups at 3 columns and 22 x 2 x 9 x 48 = 19,008 cycles. It is the largest layer by far because it reads 48 channels.

The layer changes are the eleven descriptor beats and 22 scale beats at two cycles each (66 cycles) and the gaps ``START_GAP`` and ``END_GAP`` of the package, 60 cycles for each of the 11 layers (660 cycles). Tile loading overlaps the previous batch, because it goes into the other input buffer, and draining overlaps the next batch up to its head layer.

The requirement is eight tiles in at most 80,000 cycles, or 2,048 output pixels per 80,000 cycles (28.8 Mpixel/s). At 24 lanes (``LANE_COLUMNS`` = 3) the batch takes about 61,630 cycles, which leaves 18,370 cycles (23%) of margin and gives about 37 Mpixel/s. At 16 lanes (``LANE_COLUMNS`` = 2) the batch takes about 88,650 cycles and misses the target, so 16 lanes is only a fallback for area. The testbench's sustained workload reports the measured figure as ``FIGURE batch_cycles``.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - job
   * - top
     - tile dispatcher
     - Takes raw beats, tracks framing with ``raw_first`` and ``raw_last``, sends tile start commands and the beats of tile ``k`` of a batch to partition ``k`` on the tile bus, and holds ``raw_ready`` at 0 while the next tile has no free input buffer.
   * - top
     - layer sequencer
     - Reads descriptors, scales and weights from the four weight banks, one bank read per beat with the half selected, and drives the weight bus. Starts a batch only while the run bit is set and all of its tiles are loaded, and waits before a head layer until the previous batch has drained.
   * - top
     - output merge
     - Sends drain commands in tile order, keeps one FIFO per row chain, asks for a burst only when that FIFO has room for it and for every word already in flight, and pops the FIFOs in tile order onto the output stream.
   * - top
     - register port
     - The ``reg_clk`` front end with ``IDENT`` and the 256-bit staging word, and the crossings into the core for the run bit, status, error bit and bank accesses.
   * - top
     - spine
     - Output registers of the weight, tile and command buses and of the partitions' reset, stations S0 and S1, the local stations at pairs 0 and 1, repeaters, the ties for ``partition_id`` and for the easternmost chain inputs, and the clock trunk.
   * - partition
     - control
     - Registers the spine pins, latches each layer's descriptor, runs the loop counters in lockstep with the weight bus, and generates every SRAM address.
   * - partition
     - lane array
     - 8 x ``LANE_COLUMNS`` MAC lanes with their weight register, which holds one whole beat, and two activation staging registers per column.
   * - partition
     - requantizer
     - Per-channel scale, rounding shift, ReLU and clamp, then the write to the destination buffer and, where asked, to a skip buffer.
   * - partition
     - result hop
     - Reads two output pixels into one 64-bit word for a drain and inserts it into the row chain in place of the word from the east, through one register per partition.

The dispatcher, sequencer and merge share one command bus, one command per cycle. Partitions send nothing back to the top except the result chain and scan. The schedule is fixed by the descriptors, so the top always knows when every partition finishes a layer.

Memories
--------

Every SRAM is a single-port macro of the ASAP7 platform behind a wrapper in ``rtl/``. The macro inside each wrapper instance is named ``u_macro``, so partition 3's first input buffer is ``u_partition_3/u_input_buffer_0/u_macro``.

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - macro
     - size (um)
     - count
     - contents
   * - top
     - ``u_weight_bank_0`` to ``u_weight_bank_3``
     - fakeram7_256x256
     - 33.25 x 84
     - 4
     - the program space of 1,024 words of 256 bits
   * - partition
     - ``u_input_buffer_0``, ``u_input_buffer_1``
     - fakeram_256x64
     - 16.72 x 42
     - 16
     - raw tiles, one quad per word
   * - partition
     - ``u_activation_buffer_0``, ``u_activation_buffer_1``
     - fakeram_256x64
     - 16.72 x 42
     - 16
     - activation buffers A and B
   * - partition
     - ``u_skip_buffer_1``
     - fakeram_256x64
     - 16.72 x 42
     - 8
     - enc1b output, 16 x 16 positions of 8 channels
   * - partition
     - ``u_skip_buffer_2``
     - fakeram7_256x32
     - 8.36 x 42
     - 8
     - enc2b output, 8 x 8 positions of 16 channels at 4 channels per word
   * - partition
     - ``u_output_buffer``
     - fakeram7_256x32
     - 8.36 x 42
     - 8
     - 256 RGB pixels of 30 bits

That is 4 macros in the top and 7 in each partition, 60 in all, as planned. The stock program fills 953 of the 1,024 bank words, which are 931 words of weights, 11 of scales and 11 descriptors.

Each wrapper clocks its macro through a clock gate (``u_gate``, the kit's ICG) whose enable is the macro's own ``ce_in``, with the test enable tied low, so the macro sees a clock edge only in a cycle with an access. The macros' Liberty charges 1.345 pJ on every clock edge, enabled or not, and on the workload the enables are high in 0.3 to 6.6% of the cycles. Without the gates those edges were 21.2 of a partition's 48.6 mW (r20, r22). A gated macro keeps its read data through the idle cycles that follow a read.

The platform's own Verilog model of these macros ORs a write into the old word and drives X on a cycle without ``ce_in``. The project simulates with its own behavioural models in ``rtl/models/``, and no logic relies on read data holding after a read. Read data is registered next to the macro pins before any logic uses it. The macros have one timing view for every corner, so every timing figure through them is an estimate, and the constraints derate them by 10% each way.

Cell counts
-----------

The plan put about 26,000 standard cells in a partition and about 14,000 in the top's own logic, 222,000 in all with the eight copies. It gave no split by kind, except that the top's figure included about 1,000 repeaters for the spine buses (see "Repeaters" in :doc:`bus_plan`). Synthesis at RTL freeze gives the counts below (run r11, the netlists that both sign-off runs read).

.. list-table:: Synthesized cells
   :header-rows: 1

   * - kind
     - partition
     - top, own
     - strip
   * - flip-flops
     - 4,612
     - 6,323
     - 43,219
   * - clock gates
     - 24
     - 76
     - 268
   * - buffers and inverters
     - 3,921
     - 2,265
     - 33,633
   * - other logic
     - 11,748
     - 4,316
     - 98,300
   * - tie cells
     - 1
     - 2
     - 10
   * - standard cells
     - 20,306
     - 12,982
     - 175,430
   * - planned
     - 26,000
     - 14,000
     - 222,000
   * - SRAM macros
     - 7
     - 4
     - 60

The planned size is now these counts, about 20,300 cells a partition, 13,000 for the top and 175,400 for the strip. The function is the same as planned. Only the estimate was high, and for different reasons at the two levels.

- In a partition the flip-flops and clock gates follow from the registers of the RTL, and the difference lies in the logic and the buffers and inverters, which depend on how the arithmetic is mapped. The lane count comes in steps of eight, and at 24 lanes, the nearest to the plan, the first synthesis gave 21,645 cells with the SRAMs. Splitting each lane's multiply took out 1,332 cells of logic and buffers, with the same flip-flops and gates (run r01).
- The partition's cells are fewer but larger than the plan assumed. Synthesis maps them into 3,104 um2, or 0.153 um2 a cell against the plan's 0.13 um2, so in area the estimate was only about 9% high. The layout then adds the clock tree, taps and repair buffers, and the routed partition holds 3,734 um2 of cells (r11), more than the 3,380 um2 of the plan. This is why the outline grew although the count fell (see "Floorplan").
- In the top the flip-flops are about half of the count, and the plan's figure held about 1,000 spine repeaters that synthesis does not insert. The layout adds them with the clock tree and repair buffers, and synthesis also leaves the buffering of 128 nets of high fan-out to the layout. Without the repeaters the plan's 14,000 becomes about 13,000, close to the 12,982 synthesized.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode (``func``)
     - scan shift mode (``shift``)
     - reaches
   * - ``clk``
     - 889 ps (1.125 GHz)
     - 4 ns (250 MHz)
     - all of the top except the register port front end, the spine and all eight partitions
   * - ``reg_clk``
     - 5 ns (200 MHz), asynchronous to ``clk``
     - 4 ns (250 MHz)
     - the register port front end only

Both clocks enter on the west edge. ``clk`` runs as one tree along the spine to the stations and to each partition's ``clk`` pin, balanced so that all eight pins see the same arrival. A partition has ``clk`` alone. No clock is divided or generated inside the design.

Every path between the two clocks ends at a two-stage synchronizer (``dms_sync``) or at a register that loads held data under a synchronized request. A bank write assembles the 256-bit staging word on the ``reg_clk`` side and crosses it once, held while the request passes the synchronizer, and the core copies it a fixed number of cycles after the request arrives. One core period (889 ps) bounds every crossing path. The clocks stay asynchronous in shift mode as well, because no scan chain mixes them.

Resets and run control
----------------------

Each reset pin enters a plain two-stage synchronizer in its own domain (``dms_reset_sync``), with no asynchronous clear. The reset is therefore asserted and released at clock edges, at the third edge after the pin changes, and every register of the domain sees it at the same edge. The interface page counts the edges. The synchronizer's output is a synchronous reset for the rest of the domain. ASAP7 has no scan flop with an asynchronous reset, and the plain synchronizer keeps the handshake outputs from changing between edges. Every clock gate in front of registers that have a reset includes the domain's reset in its enable, so the reset also reaches the registers behind a closed gate. The bank staging word and the core's result word have no reset, because they must keep their contents through one, and their gates leave the reset out.

``raw_ready`` and ``rgb_valid`` are ANDed after their port registers with the core synchronizer's output, and ``reg_ack`` with the register domain's. No transfer completes while the logic behind a port is in reset.

The core reset reaches the partitions from the core reset synchronizer's output through S0, then S1 or a local station, to each partition's input register. All eight partitions enter and leave reset in the same cycle, three cycles after the top's own logic. A command takes one cycle more, through the command output register, so a command that the top sends in its first cycle after reset reaches partitions that have already left it, with a cycle to spare.

The minimum lengths follow from the deepest state that each reset must clear:

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - what it must cover
     - cycles
   * - ``rst_n``
     - 2 synchronizer stages, then 3 registers from the top to the partitions' logic (S0, S1 or a local station, partition input register), then 4 result chain registers. The merge must still be in reset when the last word that the partitions sent before their own reset took hold arrives at its input.
     - 9, specified as 16 ``clk`` cycles
   * - ``reg_rst_n``
     - 2 synchronizer stages, then the 2 stages of the acknowledge returning from the core, so that an acknowledge in flight cannot complete the host's next access.
     - 4 ``reg_clk`` cycles

Each clock must run throughout its reset. The 16-cycle core figure leaves 7 cycles to spare. The outcome of each reset alone, of both together, and of a reset in the middle of a register access, is given in "Resets" in :doc:`interface`. In short, a core reset clears the dispatcher, sequencer, merge and every partition's control, clears the run bit, the error bit and the batch count, and cuts off an output frame in flight without ``rgb_last``. The banks and the partitions' SRAMs keep their contents. A register-domain reset clears only the front end, and the host must restart its access.

The run bit (``CONTROL`` bit 0) lives in the core domain and resets to 0, so after a reset no batch starts until the host has loaded the program and set it. Clearing it lets the batch in flight finish, and busy falls at the end of that batch's last layer. A bank access while busy is acknowledged without effect and sets the sticky error bit, so the register port never waits on the engine. To change the program, the host clears run, waits for busy to fall, loads the banks and sets run again.

Test and scan
-------------

The design has full scan with clock gating. Every flip-flop is a scan flop of the platform and every clock gate is the platform's integrated gate behind ``dms_clock_gate``, with its test enable on ``scan_en``. The platform's default don't-use list bars both kinds of cell, so the flow sets its own.

In shift mode ``scan_en`` and ``test_mode`` are 1 and every clock runs at 4 ns. ``test_mode`` exists only at the top, where it takes the reset synchronizers out of the path so that each reset pin acts directly on its domain. In functional mode both pins are 0.

Each partition has 4 chains (``scan_in[3:0]`` to ``scan_out[3:0]``). The top has 11:

.. list-table:: Scan chains of the top
   :header-rows: 1

   * - chains
     - clock
     - contents, from scan in to scan out
   * - 0 to 3
     - ``clk``
     - partition chain ``i`` of ``u_partition_6``, ``u_partition_4``, ``u_partition_2`` and ``u_partition_0``, for top chain ``i``
   * - 4 to 7
     - ``clk``
     - partition chain ``i - 4`` of ``u_partition_7``, ``u_partition_5``, ``u_partition_3`` and ``u_partition_1``
   * - 8, 9
     - ``clk``
     - the top's own ``clk`` registers, in two halves
   * - 10
     - ``reg_clk``
     - the register port front end

Chains 0 to 7 each pass through the four partitions of one row from east to west, so they leave from pair 0 near the ports. No chain mixes clocks. The chains are stitched during layout, after placement, and each partition chain holds 1,153 flip-flops (run r02).

Fixed latencies
---------------

The weight broadcast is counted for each beat from the edge at which a bank samples the beat's read address. Both halves of a bank word take the same path, because the sequencer reads the bank once per beat.

.. list-table:: Weight broadcast
   :header-rows: 1

   * - edge
     - register
     - place
   * - 1
     - sequencer output register
     - west block, beside the bank pins
   * - 2
     - station S0
     - spine, west end
   * - 3
     - station S1 for pairs 2 and 3, local station of pair 0, local station of pair 1, all loaded from the S0 trunk
     - spine
   * - 4
     - partition input register
     - every partition, beside its spine-edge pins
   * - 5
     - lane weight register, one whole beat
     - every partition

That is 5 cycles against the limit of 6, at the same edge in all eight instances. The tile bus, the command bus and the partitions' reset take the same registers up to edge 4 (``SPINE_STAGES`` = 2 stations between the top's output registers and the partition pins). The spare cycle was kept for a third station in case the span of about 521 um from S0 to S1 did not close. It closes at sign-off with 24.5 ps to spare (run r11), and a trunk bit on that span is the top's worst setup path.

The result chain carries 64-bit words with one register per partition. The north row chain runs ``u_partition_6`` to 4 to 2 to 0 and into the merge, and the south row chain runs 7 to 5 to 3 to 1. The east chain inputs of partitions 6 and 7 are tied to 0. The chain never stalls. Its latency is counted from the edge that loads a word into partition 6's or 7's chain register:

.. list-table:: Result chain
   :header-rows: 1

   * - edge
     - register
   * - 1
     - chain register of pair 2
   * - 2
     - chain register of pair 1
   * - 3
     - chain register of pair 0
   * - 4
     - merge input register
   * - 5
     - ``rgb_data`` port register, when that row's FIFO is empty and ``rgb_ready`` is 1

That is 5 cycles against the limit of 7. The testbench measures both latencies in every partition.

Floorplan
---------

The strip sits between the ISP's raw front end to the north and its RGB back end to the south, with its long axis east-west. All signal ports enter on the west edge, and the north, south and east edges carry no signals.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - position (um)
     - contents
   * - strip
     - 832.464 x 208.44
     - origin at 0, 0
     - everything below
   * - west block
     - 108.0 x 208.44
     - x 0 to 108.0
     - four weight banks, sequencer, dispatcher, merge, register port, reset synchronizers
   * - partition
     - 170.64 x 87.48
     - origins at x = 117.936 + 180.576 p for pair p, south row at y = 0 in MX, north row at y = 120.96 in R0
     - ``u_partition_0`` to ``u_partition_7``, even numbers in the north row
   * - spine
     - 33.48 tall, full length
     - y 87.48 to 120.96
     - stations, repeaters, ties, clock trunk
   * - channels
     - 9.936 wide
     - west of each pair
     - top wiring between the west block and pair 0 and between pairs, and the merge input registers west of pair 0
   * - east margin
     - 2.16 wide
     - x 830.304 to 832.464
     - the tie cells of the chain inputs of ``u_partition_6`` and ``u_partition_7``

The partition's size follows from its contents, and it was fixed from the routed area at RTL freeze. The plan started from 0.13 um2 per standard cell: 26,000 cells take about 3,380 um2, and the seven macros 4,213 um2 (five of 702.24 and two of 351.12). At 53% utilization, counted as (standard cells + macros) over the outline, that asked for about 14,330 um2, and the first outline was 165.024 x 87.48 um. Routed at that size, the partition held 3,692.7 um2 of cells, the tree, taps and repair buffers included, so 7,906 um2 in all, which is 55.6%. At 53% that asks for 14,917 um2, and at the same height for a width of 170.52 um, which rounds up to 395 steps of 0.432 um, 170.64 um. The outline is therefore 170.64 x 87.48 um = 14,927.6 um2. The step of 0.432 um is the least common multiple of the 0.054 um site and the 0.048 um M5 pitch. The height is 324 rows of 0.27 um, an even number, so that a mirrored copy starts and ends on the same rail as an unmirrored one. The partition routed at this size holds 8,018 um2, which is 53.7% (run r10, with the M5 straps at 2.16 um).

The strip's length is the west block, four partitions, four channels and the east margin, 108.0 + 4 x 170.64 + 4 x 9.936 + 2.16 = 832.464 um. Its height is two partitions and the spine. A 4:1 outline leaves about 33 um between the rows, and the spine takes 33.48 um of that, a multiple of 2.16 um above the south row, so that the north row's origin lies on the rows and on the M4 tracks. The strip is then 832.464 x 208.44 um, which is 3.99:1 and a die of 173,519 um2. The spine holds one copy of every bus (see :doc:`bus_plan`). The channels are 23 steps of 0.432 um, within the 10 um limit. The chain inputs of partitions 6 and 7 sit on those partitions' east edges, and without the margin they would lie on the strip's outline, where the top's router cannot reach them. The margin of 2.16 um keeps a column of rows beside them for their tie cells. It is 5 steps of 0.432 um and comes out of the west block, so every partition origin stays on the 0.432 um grid.

Every partition pin must land on a track of the top. The chain pins are on M4, whose horizontal tracks lie at y = 0.012 + 0.048 k, and the spine-edge pins on M5, whose vertical tracks lie at x = 0.012 + 0.048 k, in the partition and in the top alike.

- Along x, every origin is a multiple of 0.432 um and therefore of 0.048 um, and neither R0 nor MX moves the pins in x. The M5 pins of both rows land on track, and a north pin stands directly above its south twin.
- The north row stands in R0 at y = 120.96 = 2,520 x 0.048, so its M4 pins land on track.
- The south row stands in MX at y = 0, which puts a pin at local y on 87.48 - y. With 87.48 = 1,822 x 0.048 + 0.024, a pin at 0.012 + 0.048 k lands at 0.012 + 0.048 (1,822 - k), which is again a track.

A chain output leaves on the same track as the matching input on the other side, so every chain wire crosses a channel straight.

Inside a partition the seven SRAMs stand in one row along the outer long edge, away from the spine. Each macro has all its pins on M4 along one 42 um side, so the macros stand in pairs back to back (R0 and MY), and neighbouring pairs face each other across pin channels of about 10 um. The output buffer faces the west edge, where the result hop register sits. The row is about 149 um long, and the 21 um east of it hold logic. The lanes, requantizer and control fill the band of about 44 um between the SRAM row and the spine edge, where the spine pins arrive in one group at the middle of the edge. SRAM read data is registered beside the macro pins before it travels to the lanes. The chain input crosses the partition from the east edge to reach the hop register. The standard cells take about a third of the area left beside the macros.

In the west block the four banks form two mirrored pairs, one north and one south of the spine, with their 84 um pin sides facing a vertical channel that opens onto the spine. The sequencer's output registers sit in that channel beside the pins. Every port sits on the west edge between the banks, at the spine's height: the tile stream at the north end of the group, the output stream at its south end, following the front end and back end, and the register port, clocks, resets and test pins between them. The reset synchronizers keep to a column along the west edge. The register port is placed where its wires lead, because its bank data registers feed the core with some 260 wires, which overflowed the global routes at the column's east side while it was fenced in with them.

Partitions route signals on M1 to M5 and the top on M1 to M7. The spine buses run on M6 in the spine and drop onto the partitions' pins on M5 (see "Layers and widths" in :doc:`bus_plan`). M8 and M9 carry the top's power mesh.

Spare cells
-----------

From release 2.0 both levels carry spare gates and flip-flops in their base layers, so that a small change after tape-out can be made in the metal layers alone. The spares are grouped in clusters, placed where each level's control logic ends up after global placement. Each control register must find, within 40 um (Manhattan, cell centre to cell centre), the spares of one change: about 20 gates and 4 flip-flops on its own clock at the top, and 10 gates and 2 flip-flops in a partition.

The control logic is the part that a late fix is likely to touch. At the top it is the register port, the core registers, the command arbiter, the dispatcher, the sequencer and the merge (5,505 registers, 308 of them on ``reg_clk``). In a partition it is the partition control with its lane, read and write sequencers, and the read port (304 registers). The lane array, the requantizers and the scale store are data paths and get no spares. Neither does the SRAM request logic, whose registers sit in the pin channels beside the macros, up to 40 um into the SRAM row, where the channels leave no room for a cluster. A fix there has to reach the nearest cluster below the row, and it is not covered by the reach target.

Mix
~~~

We sized one cluster for one change, and weighted it by the gates that the control registers' cones are built of (``scripts/spare_mix.py`` on the synthesized netlists). Synthesis builds those cones mostly from inverters and AO/OA gates, with a few percent of NAND, NOR and XOR. A fix is small and hand-made, though, so the universal gates come first: NAND2, NOR2 and inverters make up half of each cluster, and the complex gates, the XOR and the multiplexer follow. The library has no 2:1 multiplexer, and an AO22 with an inverter stands in for one.

.. list-table:: One cluster
   :header-rows: 1

   * - cell
     - top
     - partition
   * - ``INVx1``
     - 4
     - 2
   * - ``NAND2x1``
     - 3
     - 2
   * - ``NOR2x1``
     - 3
     - 1
   * - ``BUFx2``
     - 2
     - 1
   * - ``AOI21x1``
     - 2
     - 1
   * - ``OAI21x1``
     - 2
     - 1
   * - ``AO22x1`` (multiplexer)
     - 2
     - 1
   * - ``OA21x2``
     - 1
     - 0
   * - ``XOR2x1``
     - 1
     - 1
   * - ``SDFHx1`` (flip-flop)
     - 4
     - 2
   * - ``TIELOx1``
     - 5
     - 3

The gates are LVT, like the synthesized logic, because a fix usually lands on a path that was already timed. The flip-flops are the scan flop of the flow's scan insertion (``SDFHx1``, whose only output is QN), on RVT. A flip-flop with no path through it was moved to RVT by the top's repair anyway, and it leaks least there. The flip-flop has no reset pin, so a register with a reset takes a gate for it, as every register of the design does.

Count and spread
~~~~~~~~~~~~~~~~

Each cluster serves one clock, the one on which its flip-flops are clocked. The flow's ``spares`` stage runs after global placement. It reads the placed control registers and their clocks, and puts the cluster centres on a 2 um grid, one at a time. First every control register gets a cluster of its own clock within 35 um, those with the fewest places in reach first. Then clusters go where registers still reach fewer than two, and the rest where the most registers share the fewest clusters, so that the spread follows the register count. Centres stand at least 6 um apart. The stage covers 35 um, not 40, to leave room for legalization, which moves a cluster's cells by a few microns. Two clusters per register mean that the target still holds after a first change has used up the nearest cluster. The number of clusters is a setting of each level, and the stage fails if it is too small for one reach.

.. list-table:: Spares by level
   :header-rows: 1

   * - level
     - clusters
     - gates
     - flip-flops
     - ties
     - area (um2)
     - share of standard cells
   * - top
     - 20 (17 on ``clk``, 3 on ``reg_clk``)
     - 400
     - 80
     - 100
     - 70.6
     - 2.5% of 22,876
   * - partition
     - 6
     - 60
     - 12
     - 18
     - 10.9
     - 0.4% of 24,096

One reach takes 14 clusters at the top and 3 in a partition, and the counts above are what two reaches take. The top needs more because its control logic runs along the west block and the spine from the banks to pair 1, on two clocks. The partition's control logic is compact (about 120 by 30 um), so its spares come to well under the 1% that a spread over the whole partition would take. The partition's utilization is 54.0% with its spares and 53.9% without them (r31, cells and SRAMs over the outline).

No cluster stands in a fence (the spine stations' and the port column's), in the spine's trunk repeater columns, across the partitions' spine pin groups or in the weight banks' channels at the top, nor over the spine pin group, the SRAM band or the pin channels' mouths in a partition. Registers inside a bank channel are reached from its mouth, where room allows one cluster, so they get one reach instead of two.

Ties, keeping and checks
~~~~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied low by a ``TIELOx1`` of its own cluster, one tie for each dozen pins, and every output is left open. A change that needs a constant 1 takes it from a spare inverter on a tie net. Gates, ties and tie nets are held from optimization from the start, so repair neither sizes nor removes them. The flip-flops are held only once the clock tree is built, because a held flip-flop stops the clock tree builder. Once legalized, every spare keeps its place, so later placement steps move none of them.

Each spare flip-flop has its clock pin on its cluster's clock from the start, so the clock tree gives it a leaf like any other register. That costs 12 clock sinks in a partition and 80 at the top, and their clock pin power, but a later change then connects data pins only and leaves the balanced tree as it is. With the clock pin tied off instead, the change would hang a new load on a leaf net, which moves that leaf's latency and the skew of every register on it. Spare flip-flops are on the free-running clock, so a fix inside a clock-gated group builds its enable as a multiplexer on the data input. The data, scan input and scan enable pins are tied low, so the spares are off every scan chain.

Every spare is named ``spare_cNN_KIND_K`` (cluster, kind, number) and the nets that tie it ``spare_cNN_low_K``. The final stage writes an inventory of each level, ``LEVEL_spares.csv``, with the name, kind, master, cluster, place (lower left corner, in the level's own coordinates), tie net and, for a flip-flop, its clock and leaf net. The hand-off carries it.

The floorplan check of each placed level and the spare check of each final level count the spares by kind against this plan, check that every input is tied or clocked and every output open, and measure the reach of every control register, counting only flip-flops on its own clock. The floorplan check and the scan shift check confirm that no spare is on a chain.

Use in a later change
~~~~~~~~~~~~~~~~~~~~~

The base layers are those up to the cells' own shapes. A metal-only change on release 2.0 may change every routing layer and via (M1 to M7 at the top, M1 to M5 in a partition). It disconnects a spare's inputs from their tie net, connects them and the output to the design's nets, and routes the changed nets again. Unused spare inputs must stay on a tie net of their cluster. A used spare flip-flop stays off the chains, with its scan enable and scan input tied, unless the change also links it into a chain.

Such a change cannot add, move or resize a cell or change its threshold flavour, add a register on another clock than its cluster's, add a clock gate, or add a pin to either level. A change in a partition changes all eight copies, so a fix for one copy must decode ``partition_id``. The spine stations and the east margin hold no spares.

Release 2.1's batch count clear was the first such change (``eco/batch/``, r33 and r34). It took 13 gates and one flip-flop from three clusters of the top, each within 16 um of the centre of its connections, where the cone found the terms it needed already made by synthesis: the access decode, the held index and data bits and the count's carry chain. It needed no spare buffer for hold, and its new nets keep at least 192 ps of setup and 36 ps of hold. The reach that it leaves is 34 gates and 6 flip-flops for the least served control register, against 40 and 6 before. Three things it showed about the plan: the flip-flop's QN-only output and missing reset cost an inverter and an AOI around it, the used flip-flop is the first functional register outside scan, and the new wires run on M2 to M5 but the access to moved pins changes M1 and V1 too, so the change cost the nine masks from M1 to M5.

Power
-----

The estimate below is for the typical corner (0.7 V, 25 C).

.. list-table:: Planned power
   :header-rows: 1

   * - consumer
     - each
     - count
     - total
   * - fakeram7_256x256
     - 8 mW
     - 4
     - 32 mW
   * - fakeram_256x64
     - 3 mW
     - 40
     - 120 mW
   * - fakeram7_256x32
     - 2 mW
     - 16
     - 32 mW
   * - logic
     -
     -
     - 150 to 250 mW
   * - strip
     -
     -
     - 334 to 434 mW

Over the strip's 0.1735 mm2 that is 1.9 to 2.5 W/mm2. A partition draws about 37 to 48 mW, of which 19 mW is its SRAMs. The densest spot is the west block, whose banks alone draw 32 mW in about 0.011 mm2.

The sign-off runs of r11 give 48.6 mW for a partition and 438.5 mW for the strip at the typical corner on the workload bench, 4.5 mW above the plan's upper end. The SRAMs take 41.1 mW of a partition's 48.6 mW in that figure. It rests on their typical-only views and on the per-macro figures of the sign-off configuration, so both totals are estimates. Release 1.2 clocks each SRAM through a gate on its own enable (see "Memories"), and its sign-off run r23 gives 27.5 mW for a partition and 258.0 mW for the strip, below the plan's range. Of that, 19.0 mW a partition and 32.0 mW for the banks are the per-macro figures of the configuration. The sign-off configurations hold goals of at most 30 mW for a partition and 395 mW for the strip.

The design has one supply, VDD and VSS, with no power switching. In a partition the cell rails connect to vertical straps on M5, and those M5 straps are the partition's power pins. The top's mesh on M8 and M9 drops through M7 and M6 onto the partitions' M5 straps and onto the top's own rows. The top's M6 straps run east-west along the whole strip every 5.4 um, over the partitions and through the spine alike. Over each partition's spine pin group the top's M5 straps in the spine are left out, because the station registers drive those pins through vertical M5 wires on the pins' own tracks. For analysis the strip is fed on its M9 straps at points on a 40 um grid, which stand for the chip's bump array.

The static IR limit is 2% per rail, and the drops of the two levels add. We split it as 1.7% for the top, from the feed points to the partitions' M5 pins and the top's cells, and 0.3% inside a partition, from its M5 pins to its cells. At 0.7 V that is 11.9 mV and 2.1 mV. A partition's own path is short and its drop was expected near 0.15%, so 0.3% gives it twice that, and the top keeps the rest for the long mesh and the bank area. The sign-off runs of r11 measure 0.123% in the partition and 1.370% in the top, both on VSS, which add up to 1.493%.

Port budgets
------------

Budgets count from the mean arrival of the clock at the level's registers, so they hold for any insertion delay. In shift mode every port has 2 ns each way at 4 ns.

.. list-table:: Top port budgets in functional mode
   :header-rows: 1

   * - group
     - ports
     - clock
     - input delay
     - output delay
   * - tile stream
     - ``raw_*``
     - ``clk``
     - 355 ps
     - 355 ps
   * - output stream
     - ``rgb_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - register port
     - ``reg_*``
     - ``reg_clk``
     - 2.5 ns
     - 2.5 ns
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``, chain 10 on ``reg_clk``
     - 400 ps
     - 400 ps
   * - resets
     - ``rst_n``, ``reg_rst_n``
     - none
     - asynchronous, at most 889 ps to the synchronizer's first stage
     -
   * - test mode
     - ``test_mode``
     - none
     - static, 0 in functional mode
     -

Every input is driven by a BUFx4_ASAP7_75t_L and every output drives 4 fF.

.. list-table:: Partition pin budgets in functional mode
   :header-rows: 1

   * - group
     - pins
     - input delay
     - output delay
   * - spine buses and reset
     - ``weight_*``, ``tile_*``, ``command_*``, ``rst_n``
     - 500 ps
     -
   * - result chain
     - ``chain_in_*``, ``chain_out_*``
     - 200 ps
     - 700 ps
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 400 ps
     - 400 ps
   * - identity
     - ``partition_id``
     - static, tied at the top
     -

The spine budget leaves the partition 889 - 500 - 25 = 364 ps from its pins to its input registers, which sit beside them. The top's longest station-to-pin wire runs from S1 to pair 3 and is about 90 um long (see "Stations" in :doc:`bus_plan`). At about 0.8 ps per um and about 80 ps of clock-to-output, its data arrives after about 150 ps, well within the 500 ps.

The two chain budgets meet across a channel. A chain output may take 889 - 700 - 25 = 164 ps inside its partition, from the hop register at the west edge to the pin. The 10 um channel wire adds a few picoseconds, which keeps the arrival at the next partition's east pin within the 200 ps that it assumes. That partition then has 889 - 200 - 25 = 664 ps for the crossing of about 170 um, the insert multiplexer and its own hop register.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
     - checked by
   * - core clock, setup
     - 889 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty
     - partition +42.9 ps, top +17.0 ps, flat +15.1 ps (r31)
     - sign-off timing with extracted parasitics, and flat timing
   * - hold
     - at SS and FF (0.77 V, 0 C), 8 ps uncertainty
     - partition +8.8 ps, top +9.6 ps, flat +9.9 ps, all at FF (r31)
     - sign-off timing, and flat timing
   * - register port clock
     - 5 ns, asynchronous, crossings within 889 ps
     - closed (r31)
     - sign-off timing and crossing check
   * - scan shift
     - 4 ns on every clock
     - closed, every chain shifts (r31)
     - sign-off timing, scan shift simulation through every chain
   * - port budgets
     - as above
     - met (r31)
     - sign-off port budgets and skew at port registers
   * - threshold voltage mix
     - SLVT at most 25% of cells at each level
     - partition 10.2%, top 2.8%, routed (r31)
     - cell count of the routed layouts
   * - cells
     - partition 52,000, top's own 28,000
     - 20,468 and 13,070 synthesized (r31), against 26,000 and 14,000 planned
     - synthesis
   * - partition utilization
     - 53%, fixed at RTL freeze
     - 54.0% routed, 53.9% without the spare cells (r31)
     - floorplan check
   * - channels between partitions
     - at most 10 um
     - 9.936 um (r31)
     - floorplan check
   * - weight broadcast
     - at most 6 cycles, the same in all eight
     - 5 cycles
     - latency testbench
   * - result chain
     - one cycle per hop, at most 7 to the port register
     - 5 cycles
     - latency testbench
   * - throughput
     - ``bench_batch_cycles`` at most 80,000
     - 61,635 at 24 lanes (r31)
     - sustained workload in the testbench
   * - static IR drop
     - 2% per rail, 1.7% top and 0.3% partition
     - partition 0.135%, top 0.843%, summed 0.978% (r31)
     - sign-off power grid check
   * - routing layers
     - partition M1 to M5, top M1 to M7, power M8 and M9
     - as limited (r31)
     - floorplan check and sign-off
   * - spare cell reach
     - within 40 um of every control register, 20 gates and 4 flip-flops of its clock at the top, 10 and 2 in a partition
     - at least 40 and 6 at the top, 20 and 4 in a partition (r31)
     - floorplan check and spare check of the final layouts

Each result names the run that measured it, and the records of those runs are kept in ``runs/``. Crosstalk has no target and is not analysed (see "Crosstalk" in :doc:`integration`).
