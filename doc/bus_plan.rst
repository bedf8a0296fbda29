Bus plan
========

The spine is the 33.48 um band between the two rows of partitions (y 87.48 to 120.96 um), running from the west block to the east edge. It carries every signal between the top's logic and the partitions except the result chains, which run through the partitions themselves. Every bus flows one way. The weight, tile and command buses, the partitions' reset and the clock flow east from the west block, and the result chains flow west. Every point along the spine carries one copy of each eastbound bus.

The positions and lengths below are the plan's, measured on the floorplan in :doc:`spec`. The layout has to confirm the widths, the repeater spacing and the delays.

Buses
-----

.. list-table::
   :header-rows: 1

   * - bus
     - wires
     - direction
     - source
     - stations
     - destination
   * - weight
     - 131 (``weight_data[127:0]``, ``weight_valid``, ``weight_kind[1:0]``)
     - east
     - sequencer output register
     - S0, then S1 or a local station
     - input registers of all eight partitions
   * - tile
     - 68 (``tile_data[63:0]``, ``tile_valid``, ``tile_target[2:0]``)
     - east
     - dispatcher output register
     - S0, then S1 or a local station
     - input registers of all eight partitions
   * - command
     - 8 (``command_valid``, ``command_code[3:0]``, ``command_target[2:0]``)
     - east
     - command output register, shared by the dispatcher, sequencer and merge
     - S0, then S1 or a local station
     - input registers of all eight partitions
   * - reset
     - 1 (the partitions' ``rst_n``)
     - east
     - the core reset synchronizer's output
     - S0, then S1 or a local station
     - input registers of all eight partitions
   * - result chains
     - 2 x 65 (``chain_*_valid``, ``chain_*_data[63:0]``)
     - west
     - the hop register of the partition that inserts the word
     - the hop register of every partition to its west in that row
     - merge input register
   * - clock
     - 1 (``clk``)
     - east
     - the ``clk`` port
     - clock buffers, no registers
     - every station and each partition's ``clk`` pin

The four eastbound register buses share every station, so each of them takes four edges from the register that launches it to the partition's input register, in all eight partitions (``SPINE_STAGES`` = 2). This keeps the weight broadcast in lockstep, keeps a tile start command ahead of the beats that follow it, and takes all eight partitions out of reset in the same cycle.

Stations
--------

.. list-table::
   :header-rows: 1

   * - edge
     - station
     - x (um)
     - loads from
     - drives
   * - 1
     - output registers
     - about 65, where the banks' pin channel opens onto the spine
     - bank read data, dispatcher, merge; the reset is launched by the core reset synchronizer's second stage in their place
     - S0
   * - 2
     - S0
     - about 117, beside the channel west of pair 0
     - output registers
     - the trunk to S1
   * - 3
     - local station of pair 0
     - about 200, under pair 0's pin group
     - the trunk as it passes
     - pins of ``u_partition_0`` and ``u_partition_1``
   * - 3
     - local station of pair 1
     - about 375, under pair 1's pin group
     - the trunk as it passes
     - pins of ``u_partition_2`` and ``u_partition_3``
   * - 3
     - S1
     - about 638, in the spine at the channel between pairs 2 and 3
     - the end of the trunk
     - pins of ``u_partition_4`` to ``u_partition_7``
   * - 4
     - partition input registers
     - beside each partition's pin group, at its middle
     - the station of its pair
     - the partition's logic

A partition's spine-edge pins form one group about 23 um wide at the middle of its spine edge, one pin on every second M5 track. The south row stands in MX, which does not move pins in x, so every north pin stands directly above its south twin. A station register therefore drives both partitions of a pair through one vertical M5 wire across the spine, tapped at the register.

.. list-table:: Register-to-register spans of the eastbound buses
   :header-rows: 1

   * - span
     - length (um)
     - wire delay (ps)
     - budget
   * - output registers to S0
     - about 50
     - about 40
     - one core cycle
   * - S0 to S1, with the local stations tapped at about 83 and 258 from S0
     - about 521
     - about 420
     - one core cycle
   * - local station to its pins
     - about 25
     - about 20
     - 500 ps input delay at the pins
   * - S1 to pair 2's pins
     - about 90
     - about 70
     - 500 ps input delay at the pins
   * - S1 to pair 3's pins
     - about 90
     - about 70
     - 500 ps input delay at the pins

The wire delays are estimates at about 0.8 ps/um with repeaters. With about 80 ps of clock-to-output at the slow corner, the trunk reaches S1 after about 500 ps of the 889 ps cycle. The placed top (run r04) met the trunk on M4 with 255 ps to spare on its worst bit. Behind the clock tree, with the trunk on M6, S0 to S1 keeps about 57 ps, so the third station that the spare cycle allows is still not needed. Both figures rest on placement estimates and are confirmed only with extracted parasitics after routing.

Layers and widths
-----------------

The trunk of every eastbound bus runs on M6 inside the spine. The plan had it on M4, but between S0 and pair 0 the spine also holds the merge FIFOs, whose wiring and gated clock trees fill M2 and M4 there. With the trunk on M4 as well, the top's global routes overflowed by some hundred gcell edges along that stretch, and by about a tenth of that with the trunk on M6. M6 is also the faster layer. The router is held to these layers net by net, and the repeaters that repair adds keep the layer of the net that they cut.

At each pin group the station registers drive the pins through vertical M5 wires across the spine. The router takes M6 over the partitions' spine-side edges where a spread needs it, which the partitions leave free because they route only up to M5. The top's M6 power straps run across the whole strip at a pitch of 5.4 um, those bands included, and take about an eighth of M6.

.. list-table::
   :header-rows: 1

   * - bus
     - trunk
     - to the pins
     - planned band width
   * - weight
     - M6 in the spine
     - M5 across the spine, M6 over the spine-side edges
     - 8.4 um (131 wires)
   * - tile
     - M6 in the spine
     - M5 across the spine, M6 over the spine-side edges
     - 4.4 um (68 wires)
   * - command
     - M6 in the spine
     - M5 across the spine, M6 over the spine-side edges
     - 0.5 um (8 wires)
   * - reset
     - M6 in the spine
     - M5 across the spine
     - 0.1 um (1 wire)
   * - result chains
     - M4, straight across each channel
     - M4 pins on the partitions' east and west edges
     - 6.2 um of each partition edge (65 wires)
   * - clock
     - M4 to M7 along the spine
     - M5 to each partition's ``clk`` pin
     - set by the clock tree's wiring rule
   * - scan, chains 0 to 7
     - M6 and M7 at twice the width and spacing
     - M5 to each partition's scan pins
     - about 2 um (8 wires)

The band widths count one wire on every M6 track (0.064 um a wire). The four eastbound buses take 208 wires and about 13 um, or 208 of the roughly 370 M6 tracks that the power straps leave in the spine. The rest is left for the stations' own connections, the merge FIFOs, the ties for ``partition_id`` and the scan wires that run to the east end (``scan_in`` of chains 0 to 7 and ``scan_en``).

The scan wires of chains 0 to 7 are held to M6 and M7 at twice the layers' width and spacing. In the functional mode the scan ports keep a budget of 400 ps, and the wire from the west edge to the scan pins of partitions 6 and 7 is about 730 um long. On the lower layers that path missed by about 70 ps after global routing, and even on wide M6 it stays a few tens of picoseconds short (see "To be confirmed by the layout").

Repeaters
---------

We planned a repeater about every 100 um on an M4 trunk and about every 150 um on M6, where the trunk now runs. The figures come from the platform's wire values and a BUFx4_ASAP7_75t_L at the slow corner. M4 has about 20 ohm and 0.19 fF per um. The buffer drives like about 1.3 kohm, with about 26 ps of its own delay and 0.53 fF of input load. The spacing that gives the least delay per length is the square root of 2 x (26 ps + 1.3 kohm x 0.53 fF) / (20 ohm/um x 0.19 fF/um), about 118 um, where the wire costs about 0.7 ps per um. The curve is flat there, so 100 um costs almost nothing in delay and keeps transitions near 60 ps. We use 0.8 ps per um for the estimates above. M6 has about 12 ohm per um, which moves the best spacing to about 160 um.

The plan put three repeaters on each S0 to S1 wire, at about the local stations' taps and halfway between them. That proved too few. In a first layout with three a wire (r13), the 180 um span between the two local stations took 228 ps at global routing, with a 206 ps transition at its input, because the routed M6 wire holds about twice the capacitance that its length alone gives. Each wire now gets five BUFx4_ASAP7_75t_L repeaters about 90 um apart: just east of each local station, halfway between the two stations, and at the thirds from pair 1's station to S1. The local station of pair 0 loads from the span that S0 drives, and that of pair 1 from the span that ends at its repeater. The inverter that drives each wire at S0 is an INVx3_ASAP7_75t_L.

A script in the top's global placement stage finds the 208 wires by query (the net behind each S0 register that reaches S1) and places the 1,040 repeaters before timing-driven placement. The repeaters at each position stand in four columns 2.16 um apart, four wires a row in the order of their drivers, spread over the spine's rows a few rows clear of its edges. They are fixed, and the repeaters, the drivers and the wires between them are held against repair, which mends only what lies between a station register and its driver. S1's outputs to pairs 2 and 3 and the stations' outputs to the partition pins are left to repair.

Result chains
-------------

Each row's chain has one register per partition, the hop register at the west edge. A word enters the chain through the partition's insert multiplexer, which replaces the word from the east, and crosses to the next partition's east edge in the next cycle. The chain pins are on M4 on the partitions' short edges, about 24 um from the spine edge, and each output sits on the same track as the matching input. Every crossing of a 9.936 um channel is therefore a straight M4 wire with no repeater. The wire across the partition from the east pins to the hop register, about 165 um, belongs to the partition and takes one or two repeaters.

The east chain inputs of ``u_partition_6`` and ``u_partition_7`` are tied to 0, with a tie cell for each pin. The easternmost partitions end 2.16 um short of the strip's east edge, which leaves those tie cells a column of rows beside the pins and the router room to reach them. Between pair 0 and the west block, the merge input registers stand in the channel where the chains leave pair 0, so that the last hop is as short as the others. From there the words go to the merge FIFOs, which placement puts in the spine between S0 and the pair 0 station.

Clock
-----

``clk`` enters on the west edge and runs east along the spine. The tree builder places its buffers along the spine, routes the levels above the leaves on M4 to M7, and taps the tree for every station and for each partition's ``clk`` pin, which sits in the middle of the partition's pin group. The tree is balanced to the partitions' inner latency, which their timing views give (about 215 ps at the slow corner from the routed partition), so at the slow corner a partition's ``clk`` pin sees its edge about 340 ps after the port and the top's registers about 570 ps after it, within 25 ps of each other once the partitions' inner trees are counted. The weight banks' clock pins hang on the register tree, each on a leaf of its own, and arrive with the registers. The partition budgets count from the mean clock arrival, so skew between a station and the partition that it feeds eats into the 500 ps budget and into hold. ``reg_clk`` stays in the west block.

Segmentation and single-driver wiring
-------------------------------------

The spine is a segmented track in the sense of the lecture notes *Digital Design: FPGAs*, sections "Segmentation Architecture" and "Segmentation Design". Each station cuts every bus into register-to-register segments. Shorter segments would close timing more easily but cost a cycle of latency and a bank of registers for every cut, and longer ones save registers but grow the wire delay. We use two cuts (S0 and S1) and place S1 in the middle of the pairs that it feeds, so that its two branches are equal (about 90 um each), much as step 3 of that document's "General Design Procedure" places a switch where the segment lengths it leaves are most balanced. The trunk from S0 to S1 is then the long segment, about 521 um, which closes with repeaters. The local stations of pairs 0 and 1 load from the trunk as it passes without cutting it, which is why the spine carries only one copy of each bus.

Every wire in the plan has exactly one driver, at its upstream end. There is no tristate or bidirectional wire anywhere on the spine or the chains. This follows the course notes *FPGA Interconnect* (CEG5010 Reconfigurable Computing, The Chinese University of Hong Kong), part "Directional and Single-Driver Wires in FPGA Interconnect", slides "Tristate vs. Single-driver Wiring" and the summary that follows them, which report lower wire capacitance and no delay growth from fanout for single-driver wiring. The result chain shows the same choice. Each partition puts its word onto the chain through the multiplexer in front of its own hop register, which is the one driver of the next hop, instead of adding a second driver to a shared wire. The wires are also directional. The eastbound buses and the westbound chains never share a track, because the chains run through the partitions and across the channels while the eastbound buses keep to the spine.

What the layout showed
----------------------

- The track use along the spine. Global routing of the top ends with a few tens of gcell edges a track over the router's reserve, most of them in the gcell row under S0 that the south partitions' spine edge cuts in half, and the detailed router clears them (r13).
- The repeater spacing. Three repeaters a wire on the trunk were too few, and five at about 90 um now hold it (see "Repeaters" above and the table below).
- The scan paths in the functional mode into partitions 6 and 7 and out of partitions 0 and 1. The two levels' 400 ps scan budgets leave no time to cross the spine, so the functional mode cuts the paths from the scan pins into the chains, with a proof in the constraints, and the shift mode times every chain.
- The clock skew between the stations. S0's registers see the edge some 90 ps after S1's at SS (r13), which the trunk's margin now covers.
- The merge input registers' position. Placement spreads them over x 112 to 237 um rather than keeping them in the channel west of pair 0, so the last chain hop is up to about 150 um long (see the table below).

As built
--------

The stations, spans and repeaters as the layout built them are measured on the routed top by ``make bus-plan``, which writes the rest of this section from the layout of the run that it names.

.. include:: bus_plan_as_built.rst
