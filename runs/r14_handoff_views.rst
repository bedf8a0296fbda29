r14: hand-off views and their read-back
=======================================

``make handoff`` now writes every view of both levels into ``build/handoff/`` from the routed layouts of r11, with a manifest (``manifest.tsv``) that gives each file's level, view, corner or mode, the stage that wrote it and its checksum. It ends with ``make handoff-check``, which reads every view back once as its user would. The whole run took 45 s from an empty folder, and the final stages of both levels stayed up to date. Every session of the layout tool and the timer ran with four threads.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - written by
   * - GDS
     - ``dms_top.gds`` with the eight partitions merged in, ``dms_partition.gds``
     - copies from the final stage
   * - LEF
     - ``dms_top.lef``, ``dms_partition.lef``
     - the top's from its routed database, the partition's a copy of its views
   * - Liberty
     - ``dms_top_slow.lib`` and ``dms_top_fast.lib`` in functional mode, ``dms_partition_{slow,typical,fast}.lib``
     - the top's from its routed database and extracted parasitics, one session a corner with that corner's partition view
   * - netlist
     - ``LEVEL.v`` for timing, ``LEVEL_pg.v`` with supply pins
     - the routed database of each level
   * - SPEF
     - ``LEVEL_{slow,typical,fast}.spef``
     - copies from the final stage
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the timer, after the constraints were read on the extracted latencies

The SRAM cells are empty in both GDS files, because the kit's SRAM views have no layout. The timing netlists leave out the fill, tap and decap cells, which have no timing view and which a timer reading Liberty alone would take for unknown modules (1,210,241 instances at the top and 212,465 in the partition). The netlists with supply pins keep them.

Read-back
---------

The timer read each level's netlist with the SDC of each mode and the SPEF of each corner. No name went unmatched, every driver with a load had parasitics (the 104 drivers in the partition and 3 at the top that had none drive no load), and no endpoint was left untimed. Setup at SS and hold at FF in the functional mode equal the final stage's own figures for both levels.

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup, SS (ps)
     - setup, TT (ps)
     - setup, FF (ps)
     - hold, SS (ps)
     - hold, TT (ps)
     - hold, FF (ps)
   * - dms_partition, func
     - +16.6
     - +64.2
     - +87.5
     - +24.3
     - +14.9
     - +10.0
   * - dms_partition, shift
     - +245.3
     - +428.8
     - +530.3
     - +24.3
     - +14.9
     - +10.0
   * - dms_top, func
     - +52.3
     - +203.9
     - +251.2
     - +25.8
     - +17.1
     - +10.1
   * - dms_top, shift
     - +284.0
     - +481.5
     - +589.0
     - +25.8
     - +17.1
     - +10.1

The four SDC files hold only SDC commands with numeric values, and none of them sources a file or calls a procedure of the sign-off command. Both netlists with supply pins link, and every supply pin is on its rail. Both LEFs match their netlists' ports, and all 238 signal pins of the top are on its west edge. The top's supply pins are 138 VDD and 140 VSS straps on M9 across the block. The top's GDS holds eight instances of ``dms_partition``, and the partition and all 221 cells under it have the same geometry there as in the partition's own GDS.

The top's model was timed as one instance in a shell with the top's ports and compared with the routed netlist under the same functional constraints, each port against its own clock with no budget and no uncertainty. The check passes at a difference of 2 ps or less.

.. list-table::
   :header-rows: 1

   * - interface
     - ports compared
     - largest difference, SS (ps)
     - largest difference, FF (ps)
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr[0]``, ``reg_wdata[0]``, ``reg_ack``, ``reg_rdata[0]``
     - 0.32
     - 0.24
   * - tile input
     - ``raw_valid``, ``raw_first``, ``raw_data[0]``, ``raw_ready``
     - 0.60
     - 0.35
   * - output stream
     - ``rgb_ready``, ``rgb_valid``, ``rgb_last``, ``rgb_data[0]``
     - 0.55
     - 0.36
   * - scan
     - ``scan_in`` and ``scan_out`` 0, 9 and 10
     - 0.55
     - 0.35

Setup and hold at the inputs agree to 0.01 ps. The clock-to-output arcs differ by up to 0.6 ps, within the model's load tables. ``scan_in[0]`` has a setup arc (606 ps at SS) and ``scan_out[0]`` a latest clock-to-output arc (872 ps) in the model alone. The functional constraints cut setup through the partitions' scan pins, and the model writer leaves such exceptions out, which makes the model tighter than the layout. A one-off run over all scan ports found the same for chains 0 to 7, which pass through the partitions, and not for chains 8 to 10.

Fault found and mended
----------------------

The timer's SDC writer names the slow library with each driving cell. When the partition's SDC from the final stage was read at the fast corner, the timer stopped at the first such line because it had no library of that name. The hand-off stage therefore drops the library from those lines, since the cell's name is unique in the kit.

.. list-table::
   :header-rows: 1

   * - SDC read at the fast corner
     - result
   * - as the timer writes it (the partition's, from the final stage)
     - the read stops at the first ``set_driving_cell``
   * - library dropped from ``set_driving_cell``
     - PASS at all three corners in both modes

Seen failing
------------

The read-back was run on three damaged copies of the folder (``make handoff-check HANDOFF_CHECKED=...``), the whole of it on the first and the steps concerned on the other two. Every check failed on its damage and passed on the undamaged files.

.. list-table::
   :header-rows: 1

   * - damage
     - check and result
   * - ``dms_top_slow.spef`` cut at 60% of its lines
     - timing: the timer stopped at the end of the file
   * - ``dms_top_typical.spef`` cut after its 20,000th net
     - timing: 2,823 drivers with loads have no parasitics
   * - ``create_clock`` of ``reg_clk`` taken out of ``dms_top_func.sdc``
     - sdc: clocks ``clk`` only; timing: ``reg_clk`` not found and 310 register clock pins unclocked; model: no clock ``reg_clk``
   * - ``raw_valid`` moved to the east edge in ``dms_top.lef``
     - layout: 1 signal pin not on the west edge
   * - the three files above
     - manifest: each differs from the manifest
   * - one ``dms_partition`` instance taken out of ``dms_top.gds``
     - layout: 7 instances of ``dms_partition``, not 8
   * - one shape taken out of a cell in ``dms_partition.gds``
     - layout: 1 cell of the partition differs in the top
   * - one VDD pin left open in ``dms_partition_pg.v``
     - supply: 1 supply pin off its rail
   * - the fast model delivered as ``dms_top_slow.lib``
     - model: 38 arcs differ, up to 439 ps at ``reg_addr[0]``

Open and unchecked
------------------

- The top's GDS repeats every shape of 215 of the cells that both levels use, because the stream-out reads the partition's GDS into cells that the kit's GDS has already filled. The geometry is the same, but those cells carry their data twice.
- The abstracts' supply pins also hold short slivers where the rails and straps end at the outline (on M1, M2, M6 and M8 at the top). They lie on the right net and were left as written.
- The reference registers of the port budgets in the SDC files are picked on the slow and fast corners together, as in the final stage, while flat timing picks them one corner at a time.
- The views were read by the layout tool's timer only. The standalone open timer, a chip-level router and sign-off's extractor were not run on them, and the three SPEF files of a level still hold the same extraction.
- No model of the top was written at the typical corner or in shift mode, and the partition's Liberty files were copied without a new comparison.
- The netlists with supply pins were linked, not compared with the GDS.
