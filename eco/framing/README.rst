Framing ECO
===========

This folder holds the ECO that turns release 1.2's top into release 1.3's. It adds a record of framing breaks on the tile stream: ``STATUS`` bit 3, the register ``FRAMING_BREAKS`` at index 0x06, and bit 1 of ``ERROR_CLEAR``, which clears both. "Framing status" in :doc:`../../doc/interface` gives their behaviour. The partition is not touched. Release 1.2's RTL, testbench, constraints and flow stay as they are, so ``make`` still rebuilds release 1.2's databases, and the ECO works on a copy of the released top's routed database.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl.patch``
     - the RTL change, against ``rtl/``: the break pulse in the dispatcher, index 0x06 as a core-domain access in the register port, and the bit, the count and the clear in the core registers
   * - ``tb.patch``, ``model.patch``, ``design.patch``, ``tb/``
     - the testbench, the reference model and the bench list of the patched copy, and the new bench files (see Tests)
   * - ``eco.mk``
     - the make rules, included by the Makefile
   * - ``relocate_design.py``
     - points the copy's design description at the copy's sources
   * - ``cone_patch.py``
     - the plan: which points changed, and the cones to copy
   * - ``eco.tcl``
     - the ECO round on the routed database
   * - ``repair.tcl``
     - repair on sign-off's parasitics, with every start cell locked
   * - ``chain_report.py``
     - the ECO top's scan chain report
   * - ``frozen_except.py``
     - writes or checks the swept cells in ``signoff/dms_top_framing.toml``
   * - ``port_trace.sv``, ``compare_traces.py``
     - the comparison of release 1.2's bench on both RTLs
   * - ``changed_area.tcl``
     - pictures of the changed area, before and after

How it is made
--------------

``make eco-framing`` runs these steps, and each one reruns when the content of its inputs changes:

#. The frozen sources (``rtl/``, ``tb/``, ``model/``, ``tests/cases`` and ``designs/dms_top.json``) are copied into ``build/eco/framing/src`` and the patches are applied there.
#. The patched top is synthesized with the release's synthesis script and settings.
#. ``cone_patch.py`` reads the release's synthesized netlist, the patched one and the released layout's netlist. It takes every register input, clock gate enable, macro input and output port as a point, and simulates the logic in front of each point in both synthesized netlists on 262,144 random patterns of the registers, ports and macro outputs at the cone's boundary. A point whose values differ, or that is new, has changed. The plan lists the changed points' cones as they were synthesized, down to register outputs, ports and macro outputs. A difference that the patterns miss leaves a cone out, and the equivalence proof below then fails.
#. ``eco.tcl`` copies those cones into a copy of the released top's final database. Registers keep the synthesized names, and new cells and nets are named ``eco_framing_*``. Each changed register input is moved to its new cone. Logic cells that then drive nothing are swept, and so are the cells behind them in turn. New flip-flops become scan flip-flops, take the clock leaf net and scan enable of the nearest flip-flop that shares their clock, and are linked into that flip-flop's scan chain just ahead of it. Fill is removed, the new cells go to the mean place of the cells they connect to, and detailed placement legalizes them into free rows with every start cell locked. The wires of every net at a new cell, a moved pin or a swept cell are destroyed, and incremental global routing and detailed routing draw them again.
#. The round's DEF is extracted by sign-off's extractor. ``repair.tcl`` repairs slew, setup and hold on those parasitics, as the release's ``final_repair`` stage does, with every start cell locked and untouchable, so that only new buffers and the ECO's own cells change. Its margin is 5 ps rather than the flow's 10 ps, because the release's own repair left many ends a little under 10 ps that the ECO does not touch.
#. The flow's ``final`` stage fills the rows again, and the final DEF is extracted, streamed out and timed as the release's top.

The other targets are ``eco-framing-equivalence`` (the final netlist against the patched RTL), ``eco-framing-compare`` (release 1.2's bench on both RTLs), ``eco-framing-except`` and ``eco-framing-except-check`` (the swept cells in the sign-off configuration) and ``eco-framing-pictures``.

An all-layer ECO
----------------

Release 1.2's base layers hold no spare cells, so the new cells and the repair's buffers are new placements in free rows, and the ECO changes every layer from the cells up to M7. Only the M8 and M9 straps and the V7 and V8 vias stay as they were. The partition, its GDS and its views are those of release 1.2.

A later change made in the metal layers alone would need spare cells in the base layers of the release that it starts from: a spread of spare gates (NAND, NOR, inverters, buffers, a few AOI and OAI cells) and scan flip-flops near the register logic, placed after global placement with their inputs tied, kept from optimization, and left free of the clock tree until they are used. Their share of the top's free rows would be planned in the floorplan. None of this exists in release 1.2 or 1.3.

What is kept
------------

``signoff/dms_top_framing.toml`` judges the ECO top against release 1.2's routed top (``[frozen]``):

.. list-table::
   :header-rows: 1

   * - item
     - kept
     - reason
   * - ports, pin shapes, pin order, outline
     - yes
     - the chip's contract; the ECO top's LEF equals release 1.2's
   * - placement
     - yes, but for the swept cells
     - no start cell moves or is resized; the swept cells are listed, by name, under ``except``
   * - V7, M8, V8, M9
     - yes
     - the router's signal layers end at M7
   * - netlist, logic
     - no
     - the function changes
   * - clock tree
     - no
     - the 18 new flip-flops are new sinks on existing leaf nets
   * - base layers, and M1 to M7
     - no
     - the new cells, the swept cells, the fill and the new wires

Its goals bound the ECO from the patch's size: ``cells_moved`` at most 0, ``cells_added`` at most 612, ``cells_removed`` at most 433 and ``nets_rerouted`` at most 2,780, each with its reason in the file.

Tests
-----

The locked bench files change only in the patched copy. ``tb.patch`` adds two run names to the dispatch of ``dms_tb`` and includes the new bench code, ``tb/dms_tb_framing.svh``. ``model.patch`` teaches the reference model the break count and the framing bit, with a self-check of saturation, clears and resets. ``design.patch`` adds the runs ``+test=framing_count`` and ``+test=framing_saturation`` to the copy's bench list, and ``framing_cases.py`` writes their case folders with the copy's model when ``make eco-framing-src`` runs. :doc:`TESTS` gives the runs, their case format and the faults on which each check was seen to fail.

With the two runs the bench takes about 42 s of Verilator on a quiet machine (49 s under load), over sign-off's aim of 40 s. The saturation run needs 131,070 cycles at least, since the cheapest break, a beat with both flags, is taken every second cycle.

Equivalence
-----------

Sign-off's ``equiv`` compares the ECO netlist with the patched RTL's synthesized netlist, and its ``rtl`` check compares it with the patched sources. ``make eco-framing-equivalence`` proves the final netlist equal to the patched RTL, with ``scan_en`` at 0.

Whether release 1.3 equals release 1.2 where the new register is never used cannot be put to the equivalence checker as a plain job: ``STATUS`` bit 3 differs after any break, whatever is addressed, and the checker compares outputs in every cycle with no way to mask one bit of a register read. ``make eco-framing-compare`` shows it with a bench instead. It builds release 1.2's bench, unchanged, once on release 1.2's RTL and once on the patched RTL, with ``port_trace.sv`` bound into the top, which prints every output beat and every register access with its core cycle. All nine runs must give the same trace but for ``STATUS`` bit 3 in reads of ``STATUS`` and for accesses of index 0x06. Release 1.2's registers run reads index 0x06 as an unused index. That access now crosses into the core and takes longer, so after it the traces are compared without their cycle numbers.

Rounds
------

.. list-table::
   :header-rows: 1

   * - run
     - cells added / swept
     - nets routed again
     - setup / hold (sign-off)
     - result
   * - r25
     - 571 / 305
     - 2,024
     - +10.1 / +2.9 ps
     - electrical failed: 20 register-port inputs wired beside their port buffers
   * - r26
     - 558 / 305
     - 2,011
     - +11.6 / +8.4 ps
     - every check of the ECO top passed; strip power 257.997 mW after r27
