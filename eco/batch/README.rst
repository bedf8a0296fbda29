Batch count ECO
===============

This folder turns release 2.0's routed top into release 2.1's by a metal-only ECO. It adds the batch count clear and the count-wrapped bit ("Batch count clear and wrap" in :doc:`../../doc/interface`): a write of ``ERROR_CLEAR`` with bit 2 at 1 sets the batch count to 0, and ``STATUS`` bit 4 tells that the count has passed from 0xFFFF to 0. The change is made from the spare cells that release 2.0 carries in its base layers, so no cell is added, removed, moved or resized, and only wires and vias from M1 to M5 change. Release 2.0's RTL, testbench, model, constraints and flow stay as they are, and ``make`` still rebuilds release 2.0.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl.patch``
     - the RTL change: the clear decode in the core registers, the count and its wrapped bit in the sequencer, ``STATUS`` bit 4
   * - ``model.patch``, ``tb.patch``, ``design.patch``, ``tb/``
     - the reference model, the testbench runs and the bench list of the patched copy (see ``TESTS.rst``)
   * - ``unit/``
     - the unit bench of the changed sequencer, with its mutants
   * - ``wrap/``, ``wrap.mk``
     - the bench that deposits the count near its wrap and reads ``STATUS`` at the ports, on the patched RTL and on the ECO netlist (see ``TESTS.rst``)
   * - ``released.sha256``
     - the checksums of release 2.0's layout that the ECO starts from, written by ``make eco-batch-released-sums``
   * - ``cone.txt``
     - the change written as spare gates on release 2.0's netlist, and the pins it moves
   * - ``plan.py``, ``plan.rst``
     - the cone plan: which spare serves each gate, the moved pins, the tapped nets and the nets whose wires change; ``plan.rst`` is generated and committed
   * - ``route.tcl``, ``splice.py``
     - the routing of the planned nets in a scratch copy, and their splice into release 2.0's DEF
   * - ``final.tcl``
     - the ECO top read back from the spliced DEF, checked and saved
   * - ``check_nets.py``, ``paths.tcl``
     - the ECO's DEF against the release's net by net, and the slack and load slew of each new net at both corners
   * - ``eco.mk``
     - the make rules, included by the Makefile

The change as gates
-------------------

We wrote the patched RTL first and then the same logic by hand as gates on release 2.0's netlist, taking the nets that synthesis had already made wherever they carry a term we need. The equivalence proof of sign-off then compares the ECO's netlist with the patched RTL synthesized afresh.

- **Clear decode.** The clear is an ``ERROR_CLEAR`` write carried out in the core: state ``EXECUTE``, a write, index 3, data bit 2. The core sees a 3-bit index, because the register port sends it only the core-domain registers 0x01 to 0x07. Release 2.0 has the terms "not an EXECUTE write" (``_11617_``, an OR of the held write bit's inverse and "not EXECUTE", which the framing clear's decode also uses), the held index bits in both polarities (``_08626_``, ``_10680_`` and ``_08625_`` are ``hold_index[2]``, ``hold_index[1]`` and ``hold_index[0]``, buffered through inverters from the flip-flops' QN) and the held data bit 2's inverse (the flip-flop's QN), but no decode of index 3 without data bit 1. Five gates make the clear and its inverse. ``EXECUTE`` lasts one ``clk`` cycle for every access, so the clear does too.
- **Count bits 1 to 15.** Each bit's next-state gate takes the core reset as a synchronous reset term, from one of three buffered reset nets. The 17 reset pins of these gates move to two new nets that are also asserted by the clear (``reset_n_clear`` and ``reset_clear``), so the clear sets the bits to 0 whatever the completion does.
- **Count bit 0.** Its next state is ``count0 XOR completion``. Its two inputs that carry ``count0`` move to ``count0 AND NOT clear`` and to the NAND of that with the completion, so under a clear bit 0 takes the completion and the count ends at 1. The carry chain keeps the true ``count0``. A first version gated the chain's input as well, and the clear then reached bit 15 through the whole ripple chain and missed setup by 8.7 ps (r33). Bits 1 to 15 are held at 0 by the clear anyway, so the chain need not see it.
- **Wrapped bit.** A spare flip-flop (SDFHx1, whose only output is QN) on the leaf net of count bit 15 holds it, inverted: its D takes the AOI's output, so QN is the wrapped bit and an inverter drives it to the read path. Its next state is ``(wrapped OR wrap) AND NOT (reset OR clear)``, one AOI gate, where ``wrap`` is the carry into bit 15 with bit 15 set, taken from the chain's existing nets. A clear in the cycle of a wrap therefore leaves the bit at 0.
- **STATUS bit 4.** An AO22 adds ``EXECUTE read of STATUS AND wrapped`` to the next-state logic of result word bit 4, whose terms were 0 for a ``STATUS`` read until now. The select term (``_10735_``, state ``EXECUTE`` with index 2) already exists for the count bits of ``STATUS``, and it lasts the one cycle in which the result word loads, so the word holds still while the register side samples it.

Thirteen gates and one flip-flop serve, of the 400 gates and 80 flip-flops that the top holds.

Choice of spares
----------------

``plan.py`` gives each gate the free spare of its kind nearest to the centre of its connections: the drivers of its inputs, the pins it takes over and the spares chosen for its neighbours. A later choice moves the centre of an earlier one, so the choice is made again with every gate's last place until it settles. The flip-flop must be a spare on ``clk``. The result is in ``plan.rst``: clusters 12, 19 and 02, all within 16 um of their connections' centres. Clusters 12 and 02 are register-port clusters, whose gates serve any clock.

Routing
-------

Every other net must keep its wires exactly, and the router moves neighbours to make way and reroutes nets whose wires lie above its top layer. ``route.tcl`` therefore works on a scratch copy of release 2.0's DEF. It makes the plan's pin edits there, turns every net that is not to be rerouted into special wiring with the same shapes and vias, which the router treats as fixed, and routes the planned nets globally and in detail on M2 to M5. ``splice.py`` then takes only the planned nets' entries from the scratch copy into release 2.0's DEF, and keeps every other line of it, so the ECO's DEF differs from the release's in those nets alone. ``final.tcl`` reads the spliced DEF back, checks the wiring for opens and the whole top for the router's rule violations, and writes the database, netlist and constraints. The DEF is then extracted, timed and streamed out as the release's top.

The 37 nets whose wires change are given in advance by the plan: 14 new nets, 16 of the release's signal nets that gain or lose pins, and 7 tie nets that lose spare inputs.

Timing
------

Metal allows three means: the route, the choice of spare and a spare buffer on a path that misses hold. The first route met setup at every end but one, the clear through the carry chain, and the cone was changed as above instead. The final ECO top meets setup by 14.7 ps and hold by 10.1 ps in the flow's timing on sign-off's parasitics (release 2.0: 15.1 and 9.9), so no spare buffer was needed. Its worst paths are release 2.0's and pass through none of the new nets. ``paths.tcl`` times each new net at both corners (``build/eco/batch/final/eco_paths.txt``). The least slack through them is 192 ps for setup at SS, at ``wrap_n`` and ``wrapped_next``, and 36 ps for hold at FF, the same two nets on the flip-flop's own loop. The largest load slew is 135 ps at SS, on ``reset_n_clear``, the NOR2 that drives 15 pins. The constraints' exceptions name only the reset and scan ports and the two clocks' hold checks between each other, so every path of the clear is timed.

What is kept
------------

The ECO starts from release 2.0's top as ``make final-top`` rebuilds it from these sources. ``released.sha256`` holds the checksums of that layout (DEF, netlist, spare inventory, GDS and the partition's GDS and abstract), written by ``make eco-batch-released-sums``, and the plan and the mask comparison stop if a rebuild differs.

The sign-off configuration ``signoff/dms_top_batch.toml`` keeps ports, pin shapes, pin order, outline, base layers and the clock tree of release 2.0's routed top, and every layer from V5 up. Its goals allow no added, removed, moved or resized cell, and at most the plan's 37 rerouted nets.

Scan
----

The flip-flop that holds the wrapped bit keeps its scan input and scan enable tied low, as every spare has them, so it is on no chain. It is the design's only functional register outside scan, and the scan shift check reports it as such. Most of the new gates lie between scan flip-flops and stay testable by scan: the clear decode, ``reset_n_clear``, ``reset_clear`` and both bit 0 gates are loaded from the held access registers and seen at the count flip-flops. The faults that a scan pattern cannot reach are those of the flip-flop itself, of ``wrap_n`` and ``wrapped_next`` before it, of the ``wrapped`` inverter and of the AO22's wrapped input. A test sees them only by a sequential pattern (count 0xFFFF shifted in, one capture to set the flip-flop, a second with a ``STATUS`` read selected to move it into the result word) or by a functional one that runs 65,536 batches. Release 2.0's scan patterns must be generated again on the ECO netlist, with the flip-flop as an unknown source, since the count flip-flops now capture the clear and result word bit 4 can capture the flip-flop. No pattern generation has been run for this release. Wiring the spare into a chain would have cost a longer chain and more rerouted nets, and was not done.
