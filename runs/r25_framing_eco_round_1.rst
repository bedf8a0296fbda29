r25: framing ECO, first round
=============================

The first ECO round of the framing change on release 1.2's routed top (commits 592581e to 090205c). It built, routed clean and passed equivalence, but sign-off's electrical check failed, so the round was done again (r26).

What ran
--------

``make eco-framing`` from the release's final database, then sign-off's checks on ``signoff/dms_top_framing.toml`` in parts (``--only frozen``, ``--only equiv,rtl``, ``--only slack,electrical,clocks``) and one whole run that was stopped once electrical had failed. ``make eco-framing-equivalence`` passed.

The plan found 84 changed points: the new flip-flops (``framing``, 16 bits of ``framing_count`` and the dispatcher's ``framing_break``), ``result_word`` bits 15:0, and in the register port ``state``, ``request_level``, ``reg_ack``, the crossing payload and all 32 bits of ``reg_rdata``. Their cones are 538 cells. A first plan that compared the cones by structure listed 1,113 points, because synthesis had buffered shared nets differently. With 4,096 random patterns the comparison missed the register port's state machine, whose change shows only for one address out of 256 with the request high and the port idle. 262,144 patterns found it. The equivalence proof is what would catch such a miss.

The round
---------

.. code-block:: text

   eco: 18 flops added, linked into scan chains ahead of u_core_registers.hold_data[0], u_core_registers.hold_index[2], u_core_registers.error, u_dispatcher.u_skid_buffer.count[0]
   eco: 556 cells added, 305 swept, 1157 nets routed again
   [WARNING DPL-9537] On the routed layout 20 cell(s) moved over 12 rows, eco_framing_cell_275 by 5.6 um
   [INFO DRT-0199]   Number of violations = 0.

Detailed routing of the touched nets took 22 s. Repair on sign-off's parasitics first aimed at 0 ps: it added 2 slew buffers and 10 hold buffers, and the final hold was +0.6 ps in the flow. With a margin of 5 ps it added 2 and 13, for +4.7 ps in the flow and +2.9 ps at sign-off. Every sign-off figure below is of the repair at 5 ps.

Sign-off's frozen check:

.. code-block:: text

   FAIL  frozen       8 of 9 items passed, 144 s
           fail placement: 305 changes: _15621_ (removed), _15623_ (removed), _15635_ (removed), ...
   cells_added 571, cells_removed 305, cells_resized 0, cells_moved 0, nets_rerouted 2024

The 305 are exactly the swept cells, which then went under ``except``; ports, pins, pin order, outline and the V7, M8, V8 and M9 layers held.

The failure
-----------

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 240 s
           fail port_buffers: 20 ports meet logic with no buffer or pad between: reg_addr[0], reg_addr[1], reg_addr[2], reg_addr[3], reg_addr[4] and 15 more

The plan names a port as the boundary of a cone, and the round connected the copied gates to the port's net. At the release's top every input port drives one held port buffer, and the logic sits behind it. The fix (r26) takes a port in the plan as its buffer's output, and drives a changed output port through the input of its buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r24)
     - r25, repair at 0 ps
     - r25, repair at 5 ps
   * - setup, SS, flow / sign-off
     - +12.9 / +10.3 ps
     - +11.6 ps / not run
     - +11.6 / +10.1 ps
   * - hold, flow (FF) / sign-off (worst corner)
     - +9.4 / +9.5 ps
     - +0.6 ps / not run
     - +4.7 / +2.9 ps
   * - cells added / removed / moved
     -
     - 568 / 305 / 0 (the round's counts)
     - 571 / 305 / 0 (sign-off's frozen check)

Not run on this round: IR, DRC, mutants and gate simulation, and the power figure was not read.

Pictures
--------

The changed area, 78 x 77 um at the west end of the top, drawn from the final DEF of the repair at 5 ps (``make eco-framing-pictures``). After the round its 556 new cells are highlighted (the repair's buffers are not); before it, in release 1.2's DEF, the 305 cells that the round swept.

.. image:: r25_changed_after.png

.. image:: r25_changed_before.png
