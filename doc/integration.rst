Integration notes
=================

shaoyang-dms is delivered as one hard block, ``dms_top``, of 832.464 x 208.44 um with its long axis east-west. It is meant to sit between the ISP's raw front end to the north and its RGB back end to the south. Inside it are the top's own logic and weight banks at the west end and eight instances of the hardened partition ``dms_partition``. Every signal pin is on the west edge. The block runs on one supply and two clocks, and it needs only its program and the run bit before it takes tiles.

Hand-off views
--------------

The block is handed over as release 2.1 (see :doc:`release`): release 2.0's partition, built from source with spare cells in its base layers, and release 2.0's top changed by a metal-only ECO (see "Release 2.1: the batch count ECO" below). ``make handoff`` writes release 2.0's views of both levels as described here, and the ECO top's into their own folder. ``make handoff`` writes every view below into ``build/handoff/`` from the routed layouts, with ``manifest.tsv`` naming each file's level, view, corner or mode, the stage that wrote it and its checksum. ``make handoff-check`` reads every view back as its user would, and runs at the end of ``make handoff`` (r14, r15, r17, r19).

.. list-table::
   :header-rows: 1

   * - view
     - ``dms_top``
     - ``dms_partition``
   * - GDS
     - the whole strip, with the eight partition instances merged in, each cell defined once
     - the partition alone
   * - LEF
     - abstract with the signal pins on the west edge, the supply on its M9 straps and obstructions on the layers it uses
     - abstract with outline, pins, supply straps and obstructions (see "The partition as a hard block")
   * - Liberty
     - slow, typical and fast corners in functional mode (``dms_top_CORNER.lib``); slow and fast in shift mode (``dms_top_shift_CORNER.lib``)
     - slow, typical and fast corners, functional mode
   * - netlist
     - ``dms_top.v`` for timing, ``dms_top_pg.v`` with supply pins
     - ``dms_partition.v`` for timing, ``dms_partition_pg.v`` with supply pins
   * - SPEF
     - slow, typical and fast, from one extraction, equal to sign-off's
     - slow, typical and fast, from one extraction, equal to sign-off's
   * - SDC
     - functional and shift mode
     - functional and shift mode
   * - spare cells
     - ``dms_top_spares.csv``, every spare's name, kind, master, cluster, place, tie net and clock
     - ``dms_partition_spares.csv``, the same in the partition's own coordinates

The timing netlists leave out fill, tap and decap cells, which have no timing view. The netlists with supply pins carry every instance. The SDC files are plain SDC with numeric values, written by the timer after the constraints were applied, and need nothing from the sign-off command. The constraints in ``constraints/`` take the mean clock arrival from a Tcl procedure that the sign-off installation provides, so they run only where that is installed. The SPEF files come from the same extractor that sign-off runs, with the platform's via resistances, and equal sign-off's parasitics line for line but for the time stamp (r18). The platform has one set of extraction rules, so the three corners' files hold the same extraction. The SRAM cells are empty in both GDS files, because the kit has no layout for them, and they have one timing view for every corner, so every arc through them is an estimate. The spine buses, their stations and layers are described in :doc:`bus_plan`.

The top's Liberty models are written without driving cells on the ports, so the chip's own drivers count once. In the functional mode the top's model keeps setup arcs from ``scan_in[0]`` to ``scan_in[7]`` and latest clock-to-output arcs to ``scan_out[0]`` to ``scan_out[7]``. These pass through the partitions' scan chains, which the block's own constraints leave untimed in that mode. A chip that times the block by its model should cut them in its functional SDC:

.. code-block:: tcl

   set_false_path -setup -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
   set_false_path -setup -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

Every other arc of the model agreed with the routed top within 0.6 ps at the ports that the read-back compares (r14). The typical model serves the chip's power analysis. The shift-mode models time chip-level scan through the strip, under the block's shift constraints: they hold the arcs of ``scan_in``, ``scan_out`` and ``scan_en`` that the functional models cut, and agree with the routed top within 0.8 ps at the seven scan ports compared (r17).

Release 2.0: the new base
-------------------------

Release 2.0 has release 1.3's function at every port, with the framing-break record (``STATUS`` bit 3, ``FRAMING_BREAKS`` at index 0x06, ``ERROR_CLEAR`` bit 1, "Framing status" in :doc:`interface`) now in the RTL of the top. Both levels were rebuilt from source, so every view is new, the GDS included. The pins are the contract: the outline, pins and pin shapes of both abstracts equal release 1.3's, and ``make handoff-check`` compares them with release 1.3's abstracts (``tests/fixtures/release_1_3``). The scan chains were stitched again by the flow, so a chip-level test program must take the chain lengths from the new netlists.

Both levels hold spare gates and scan flip-flops in clusters near their control logic ("Spare cells" in :doc:`spec`), listed in the two inventories of the hand-off. A later change that uses them can be made in the metal layers alone, M1 to M7 at the top and M1 to M5 in a partition with their vias. It reconnects spare inputs from their tie nets to the design's nets and routes the changed nets again, and the chip then needs new masks for those layers only, with the top's and the partition's new views. Such a change cannot add, move or resize a cell, change a cell's threshold flavour, add a register on another clock than its cluster's, add a clock gate or add a pin, and a change in a partition applies to all eight copies. A change beyond that needs a new base. The scripts of an all-layer ECO, as release 1.3 used, are in ``eco/``.

Release 2.1: the batch count ECO
--------------------------------

Release 2.1 adds the batch count clear and the count-wrapped bit ("Batch count clear and wrap" in :doc:`interface`) by a metal-only ECO on release 2.0's routed top, made from 14 of its spare cells. The partition is release 2.0's, and every one of its views is handed over unchanged. The top's base layers, its cells and their places, its pins and pin shapes, its clock tree and every layer from V5 up are release 2.0's. Only the wires and vias of M1 to M5 change, in the area of the register port and the core registers.

.. list-table:: Masks of release 2.1
   :header-rows: 1

   * - layers
     - top
     - partition
   * - base layers, from the wells to V0
     - release 2.0's
     - release 2.0's
   * - M1, V1, M2, V2, M3, V3, M4, V4, M5
     - new
     - release 2.0's
   * - V5, M6, V6, M7, V7, M8, V8, M9
     - release 2.0's
     - release 2.0's

``make check-masks-batch`` compares the two GDS files layer by layer and gives these masks (r33). ``make handoff`` writes the ECO top's views into ``build/handoff_batch/``, with copies of the partition's: GDS, LEF, Liberty in both modes, both netlists, SPEF, SDC, the spare inventory and the table of spares left in reach of each control register. The top's abstract equals release 2.0's in outline, pins, pin shapes and obstructions. The writer gives its pins in another order, so the read-back compares them pin by pin. The netlists, SPEF, Liberty and SDC are new, since nets changed. A chip that holds release 2.0 needs the new top views and the nine masks above, and keeps everything else.

The scan chains are release 2.0's, with the same lengths and order. The spare flip-flop that holds the wrapped bit is on no chain, so it is a functional register outside scan, and release 2.0's scan patterns must be generated again on the ECO netlist with that flip-flop as an unknown source. The spare inventory marks each used spare with the net it now drives. Of the top's 480 spare gates and flip-flops, 466 remain, and every control register still finds at least 34 gates and 6 flip-flops on its clock within 40 um.

Pins and edges
--------------

All signal pins are on the west edge, on M4 and on every second track (0.096 um). The north, south and east edges carry none. The pins stand in one group at the spine's height, between the north and the south pair of weight banks. The tile stream is at the group's north end and the output stream at its south end, following the front end and the back end.

.. list-table:: Port groups on the west edge, as laid out for r11
   :header-rows: 1

   * - group
     - ports, south to north
     - y (um)
   * - tile stream
     - ``raw_ready``, ``raw_valid``, ``raw_first``, ``raw_last``, ``raw_data[63:0]``
     - 110.172 to 116.604
   * - register port, scan, test, resets and clocks
     - ``reg_rdata``, ``reg_ack``, ``reg_wdata``, ``reg_addr``, ``reg_write``, ``reg_req``, ``reg_rst_n``, ``reg_clk``, ``scan_out``, ``scan_in``, ``test_mode``, ``scan_en``, ``rst_n``, ``clk``
     - 99.276 to 109.068
   * - output stream
     - ``rgb_data[63:0]``, ``rgb_last``, ``rgb_valid``, ``rgb_ready``
     - 91.884 to 98.220

The routed DEF gives each pin's exact position.

Every port is launched and sampled on the rising edge of its clock. The tile stream, the output stream and scan chains 0 to 9 belong to ``clk``, and the register port and scan chain 10 to ``reg_clk``. The two resets are asynchronous, and ``test_mode`` is static.

Clocks and resets
-----------------

``clk`` runs at 889 ps (1.125 GHz) and ``reg_clk`` at 5 ns (200 MHz), with no phase relation between them. In scan shift both run at 4 ns. Neither is divided inside the block, and no port belongs to a divided clock. The top's registers see each clock some way behind its port:

.. list-table:: Mean clock arrival at the top's own registers, from the port (r15)
   :header-rows: 1

   * - corner
     - ``clk``
     - ``reg_clk``
   * - SS
     - 628 ps
     - 169 ps
   * - TT
     - 473 ps
     - 120 ps
   * - FF
     - 380 ps
     - 92 ps

The port budgets in "Port budgets" in :doc:`spec` count from these mean arrivals, not from the clock port. At SS, for example, a tile stream input with its 355 ps budget may arrive up to 628 + 355 = 983 ps after the edge at the ``clk`` port, and hold counts from the same point, so it must not change before about 628 ps after that edge. The arrivals move with every layout, so the chip should take them from the hand-off SDC of the release it uses.

``rst_n`` and ``reg_rst_n`` are active low and may change at any time. Each must stay low for at least its minimum length from "Resets" in :doc:`interface`, with its clock running throughout. Either may be used alone. Either clock may stop and start again outside its own reset. An access that crosses to the stopped clock waits for it. At power-up both resets must be held until both clocks run, because no output is defined before a reset has acted once. The front end should keep ``raw_valid`` at 0 and the host should keep ``reg_req`` at 0 until then. What each reset clears is listed in "Resets" in :doc:`interface`. The weight banks survive a core reset, so the program need not be loaded again afterwards, but the run bit is cleared and must be set again.

In functional use ``test_mode`` and ``scan_en`` must be tied or driven to 0.

Power connection
----------------

The block has one supply, VDD and VSS, with no power switching. Its supply pins are the straps of its M9 mesh. The chip's grid must reach those straps at points no more than 40 um apart in either direction, because the block's IR analysis feeds it on that grid. The block keeps its own static drop within 2% from those points, shared between the top and the partitions as "Power" in :doc:`spec` describes. The sign-off runs of r34 measure 0.843% in release 2.1's top and 0.135% in a partition, 0.978% in all. The chip's drop on the way to the feed points is outside that figure.

At the typical corner the top's sign-off run gives 258.5 mW on the workload bench (r34, release 2.1), about 0.37 A at 0.7 V. Release 1.1 drew 438.5 mW (r18), before the SRAM clocks were gated. The SRAMs draw most of it, and their figures rest on typical-only views, so the total is an estimate. The west end, with its four weight banks, has the highest density. The banks and buffers lose their contents when the supply is off.

What the ports need
-------------------

The chip's logic around the block must meet the budgets in "Port budgets" in :doc:`spec`. They assume that every input is driven no more weakly than a BUFx4_ASAP7_75t_L and that every output sees at most 4 fF, so the chip should register or buffer the ports close to the west edge.

On the tile stream the source must follow the valid/ready rules in :doc:`interface`. It must mark frames correctly, with ``raw_first`` on a frame's first beat and ``raw_last`` on its last, and every frame must be a whole number of 256-beat tiles. A broken frame is not fatal. The engine discards the incomplete tile and waits for the next ``raw_first`` (see "Frame recovery" in :doc:`interface`).

The front end must tolerate long back pressure. In steady state the engine takes the beats of a batch at one per cycle, apart from the cycles given in "Back pressure" in :doc:`interface` (2,057 cycles for a frame of eight tiles offered to an idle engine), and then holds ``raw_ready`` at 0 for up to about 60,000 cycles (about 53 us) until an input buffer is free again. The average input rate is one batch in 61,635 cycles, as the sustained workload bench measures it.

The output stream delivers 1,024 beats per batch of eight tiles. The sink can hold ``rgb_ready`` at 0 for a long time without harm. Only once the next batch reaches its head layer, about 60,000 cycles after it starts, does the engine wait for the previous batch to drain.

The host must keep to the register port's four-phase handshake in :doc:`interface`. The port never waits on the engine, so an access that finds the engine busy still completes.

Loading the program and starting
--------------------------------

The host loads the four weight banks word by word and then sets the run bit. A typical start from power-up goes as follows:

1. Start both clocks, hold ``rst_n`` low for at least 16 ``clk`` cycles and ``reg_rst_n`` low for at least 4 ``reg_clk`` cycles, and release them.
2. Read ``IDENT`` (0x00), which returns 0x444D5301.
3. For each word of the program, write its eight 32-bit parts to ``BANK_DATA0`` to ``BANK_DATA7`` (0x08 to 0x0F, bits 31:0 first) and then write the word's address to ``BANK_WRITE`` (0x04).
4. If wanted, read words back by writing an address to ``BANK_READ`` (0x05) and reading ``BANK_DATA0`` to ``BANK_DATA7``.
5. Read ``STATUS`` (0x02) and check that the error bit (bit 1) is 0.
6. Write 1 to ``CONTROL`` (0x01). The engine now takes tiles, and ``STATUS`` bits 31:16 count the batches completed.

The stock program fills words 0 to 941 (weights, then scales) and descriptors 1008 to 1018, 953 words or 8,577 writes. At 200 MHz that takes about 0.2 ms, depending on how quickly the host turns each handshake round. The error bit can only be set in step 3 or 4 if a batch was running, which cannot happen before the run bit has been set.

As an example, the descriptor of enc1a goes into word 1008 as follows. The layer reads the input buffer with 4 channels on a 16 x 16 grid, writes one group of 8 channels to activation buffer A with a 3 x 3 kernel over the whole grid, and takes its weights from beat 0 and its scales from beat 1862.

.. list-table::
   :header-rows: 1

   * - write to
     - index
     - data
     - fields
   * - ``BANK_DATA0``
     - 0x08
     - 0x08900020
     - source and destination 0, source channels 4, output groups 1, 3 x 3 kernel, grid 4, window start 0
   * - ``BANK_DATA1``
     - 0x09
     - 0x10 + 32 x shift
     - window size 16, and the layer's rounding shift in bits 9:5
   * - ``BANK_DATA2``, ``BANK_DATA3``
     - 0x0A, 0x0B
     - 0
     -
   * - ``BANK_DATA4``
     - 0x0C
     - 0x003A3000
     - weight beat 0, scale beat 1862, last-layer bit 0
   * - ``BANK_DATA5`` to ``BANK_DATA7``
     - 0x0D to 0x0F
     - 0
     -
   * - ``BANK_WRITE``
     - 0x04
     - 0x3F0
     - word 1008

The shift comes with the trained weights, so it is not fixed here. The head layer's descriptor in word 1018 is the only one with the last-layer bit (bit 22 of ``BANK_DATA4``).

To change the program later, write 0 to ``CONTROL``, poll ``STATUS`` until busy (bit 0) is 0, load the new words and write 1 to ``CONTROL`` again. The batch in flight finishes with the old program. Tiles that arrive in the meantime are loaded until both input buffers hold a waiting batch and the next two beats wait behind the port, and then ``raw_ready`` stays at 0 until the run bit is set again.

Crosstalk
---------

Crosstalk is not analysed at either level. Sign-off has no crosstalk check, so neither the delay that a switching neighbour adds to a wire nor the glitch that it puts on a quiet one has been measured, and every timing figure in these pages leaves it out. The layout's repair also runs without its crosstalk fixes at both levels. At the top they added about 6,000 buffers after global routing, which crowded the routes, and no limit asks for them (runs r08 and r09).

The wires most exposed to it are the trunk of the eastbound buses. Its 208 wires (131 of the weight bus, 68 of the tile bus, 8 of the command bus and the partitions' reset) run side by side on M6 for about 521 um from S0 to S1, and S0 launches all of them on the same clock edge. Five planned repeaters cut each wire into spans of about 90 um, so a wire runs beside the same neighbours for one span at a time, and the trunk's worst bit keeps about 77 ps to spare with sign-off's parasitics (r15). How much of that margin a pair of neighbours switching the other way would take has not been estimated.

The layout does the following on these layers today:

- The trunk wires take the router's default width and spacing on M6, 0.032 um each, with no rule of their own.
- The top's M6 power straps, a VDD and a VSS strap of 0.288 um each, run along the spine every 5.4 um. They split the trunk into bands of up to about 70 tracks and shield one band from the next, but inside a band a trunk wire has trunk wires on both sides.
- The scan wires of chains 0 to 7 run on M6 and M7 at twice the layers' width and spacing. The rule was set to lower their resistance (see "Layers and widths" in :doc:`bus_plan`), and it also keeps them further from their neighbours.
- The clock nets keep the clock tree's double spacing, except the gated clocks of the merge FIFOs in the spine at pair 0, which are routed at single spacing because the routes there could not fit them otherwise.

The block therefore needs a crosstalk analysis, of the trunk first, before its timing margins can be taken as final.

The partition as a hard block
-----------------------------

Inside the strip each partition is a hard block of its own, ``dms_partition``, which the top places eight times. This section gives it as a top receives it, from its LEF, its constraints and its sign-off run. Releases 1.1, 1.2 and 2.0 laid the partition out again. Release 2.0's partition, which release 2.1 keeps, passed sign-off with +42.9 ps setup, +8.8 ps hold and a clock arrival of 217 ps at SS (r31, and again in r34). The slack at the pin groups and the clock figures below are read from r34's sign-off reports of the partition and of release 2.1's top. Figures from older runs name their run.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is 170.64 x 87.48 um. The LEF is written from the routed partition and obstructs M1 to M5 over the whole outline, so a top can route over a partition on M6 and above only. In the partition's own frame (R0) the spine edge is the south edge, at y = 0. The north row of the strip stands in R0 and the south row in MX, which mirrors the pins in y and leaves them in x.

.. list-table:: Pin groups in the partition's own frame
   :header-rows: 1

   * - group
     - pins
     - layer and edge
     - position (um)
   * - spine pins
     - 221: ``scan_out``, ``scan_in``, ``scan_en``, ``partition_id``, ``rst_n``, ``command_target``, ``command_code``, ``command_valid``, ``weight_kind``, ``weight_valid``, ``weight_data[63:0]``, ``clk``, ``weight_data[127:64]``, ``tile_valid``, ``tile_target``, ``tile_data``, west to east
     - M5, south edge
     - x 74.076 to 100.380
   * - chain inputs
     - 65: ``chain_in_valid``, then ``chain_in_data[63:0]`` upward
     - M4, east edge
     - y 24.012 to 30.156
   * - chain outputs
     - 65, in the same order
     - M4, west edge
     - y 24.012 to 30.156, on the tracks of the inputs
   * - supply
     - ``VDD`` and ``VSS``, 237 straps each
     - M5, edge to edge, every 2.16 um
     - the whole width

Signal pins stand on every second track (0.096 um) and are 0.192 um long. The spine group is 26.3 um wide rather than the plan's 23 um, because in twelve places it steps over an M5 strap pair to the next free track.

Pin budgets
~~~~~~~~~~~

The budgets count from the mean clock arrival at the partition's registers. The constraints take 25 ps of setup and 8 ps of hold uncertainty, 5% derates each way and 10% on the SRAMs, a BUFx4_ASAP7_75t_L driving every input and 4 fF on every output. The core clock is 889 ps in the functional mode (``func``) and 4 ns in scan shift (``shift``).

.. list-table::
   :header-rows: 1

   * - pins
     - ``func``, input delay
     - ``func``, output delay
     - ``shift``, each way
   * - ``weight_*``, ``tile_*``, ``command_*``, ``rst_n``
     - 500 ps
     -
     - 2 ns
   * - ``chain_in_*``
     - 200 ps
     -
     - 2 ns
   * - ``chain_out_*``
     -
     - 700 ps
     - 2 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 400 ps
     - 400 ps
     - 2 ns
   * - ``partition_id``
     - none, tied at the top: at most 889 ps to the registers, no hold
     -
     - as in ``func``

How these budgets were chosen is in "Port budgets" in :doc:`spec`.

Slack at the pins
~~~~~~~~~~~~~~~~~

Each pin group is timed twice in r34: by the partition's own sign-off run against the budgets above, and by the ECO top's run at the pins of all eight instances, with the partition's timing views. The figures are the worst over the group in the functional mode, setup at SS and hold at FF. They are read from the timing reports of the two runs, which give the worst path to each endpoint. A path that starts at a group (the partition's inputs, and at the top the partitions' outputs) is in those reports only where it is the worst path to its endpoint. For these groups a timer session on r34's layouts, with sign-off's parasitics and written constraints, lists every endpoint that the group reaches. ``make pin-slack-batch`` runs the four sessions on release 2.1 (``make pin-slack`` on release 2.0's top) and prints the rows of this table and the next with ``scripts/pin_group_slack.py``.

.. list-table:: Slack at the partition's pins in the functional mode (r34)
   :header-rows: 1

   * - group
     - partition run, setup
     - partition run, hold
     - top run, setup
     - top run, hold
   * - spine buses
     - +152.4 ps
     - +8.8 ps
     - +212.0 ps
     - +91.4 ps
   * - ``rst_n``
     - +184.4 ps
     - +18.6 ps
     - +361.8 ps
     - +109.0 ps
   * - chain inputs
     - +265.1 ps
     - +65.8 ps
     - +332.7 ps
     - +100.3 ps
   * - chain outputs
     - +57.9 ps
     - +42.8 ps
     - +550.0 ps into the merge
     - +10.6 ps into the merge
   * - scan inputs
     - +72.1 ps
     - +9.3 ps
     - not timed
     - +135.1 ps
   * - scan outputs
     - +249.4 ps
     - +59.7 ps
     - not timed
     - +125.1 ps to the ``scan_out`` ports
   * - ``partition_id``
     - +141.5 ps
     - not timed
     - tied
     - tied

The reports show a chain input's hold at only 5 of its 66 endpoints, where it is the worst path. The session gives the other 61, and their worst (``chain_in_data[52]``, +89.3 ps) is above the table's figure, which the reports give. At the 5 endpoints that both give, the session agrees with sign-off within 0.05 ps. At the top the reports leave out 2 of the 130 endpoints that the chain outputs reach, the chain valid bits into the merge, which the session puts at +660.8 ps. Every hold path of the partition keeps at least +8.8 ps. In the top's functional mode the scan paths through the partitions are set false for setup, because ``scan_en`` holds every scan input off, and their hold is kept. ``scan_en`` itself is a constant there, so the top's hold figure for the scan inputs is that of ``scan_in``. A scan output ends either at the next partition's ``scan_in``, which the row above counts, or at one of the block's ``scan_out`` ports. In shift every group keeps more than 1.5 ns of setup in the partition's run, ``partition_id`` aside, and hold is the same as in the functional mode.

The smallest setup margin is at the chain outputs. It is the partition's 164 ps from the hop register to the pin, less its own wire and buffers, and it closes with 57.9 ps. On the top's side the smallest hold is the chain into the merge input registers at FF, 10.6 ps. The top's figures are those of release 2.1's ECO top, whose changed nets lie in the register port's area, far from the partitions' pins.

Clock
~~~~~

The partition has one clock pin, ``clk``, in the middle of the weight bus's pins. Its tree is built with the partition, and the top balances its own tree against the latency that the partition's timing views give.

.. list-table:: Mean clock arrival at the partition's registers, from its ``clk`` pin (r34)
   :header-rows: 1

   * - corner
     - arrival
   * - SS
     - 216.8 ps
   * - TT
     - 155.0 ps
   * - FF
     - 120.0 ps

The figures are the same in both modes. Sign-off reports a skew of 24.7 ps across the partition. At SS every register behind a pin is clocked within 19.8 ps of the mean (the worst is ``u_requests.skip_1_address[6]`` at 236.6 ps), against the limit of 44.5 ps. The slowest clock transition is 33.0 ps at TT.

Chain pins across a channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every result chain wire crosses the 9.936 um channel between two partitions as one straight M4 wire, with no repeater and no jog. These rules keep it so:

- Each chain output stands on the track of its input. The partition's floorplan places both from one list of M4 tracks, every second track from y = 24 um.
- Every copy in a row has the same orientation, R0 in the north row and MX in the south, so neighbours' chain pins face each other at the same height.
- The outline stays 170.64 x 87.48 um, and the top's floorplan stops on an abstract of any other size. The width and the channels are multiples of 0.432 um, which keeps every origin on the M5 tracks, and the height of 1,822 M4 pitches plus half a pitch puts a mirrored copy's pins on the M4 tracks too (see "Floorplan" in :doc:`spec`).
- No M5 strap stands on the east edge beside the chain inputs. At the pitch of 2.16 um the last strap pair is 1.4 um from it, where a pitch of 2.7 um had put a strap on the edge and left 40 routing violations (r10).

The floorplan check holds the placed levels to the first three. On the partition it finds every chain input with its output on the same track, and on the top every partition in the orientation of its row and every partition pin on a track of the top.

Supply and IR drop
~~~~~~~~~~~~~~~~~~

The partition's supply pins are its M5 straps, which the top meets from M6. Its share of the 2% static IR limit is 0.3%, from those pins to its cells. The partition's run measures 0.123% on VSS and 0.111% on VDD (r18), with every strap taken as an ideal supply. The top's run measures 1.066% from the feed points to the partitions' pins and the top's cells, so the two add up to 1.189% of the 2% (r18). A partition draws 48.6 mW at the typical corner on the workload bench (r18), an estimate because the SRAMs have typical-only views.
