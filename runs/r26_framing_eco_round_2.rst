r26: framing ECO, second round
==============================

The ECO round again, with the copied cones meeting the ports behind their port buffers (73b0324), and one whole sign-off run of ``dms_top_framing`` with ``--record``. Every check that judges the ECO top passed. The run failed only ``levels``, because the build held no sign-off run of the partition, and for the same reason its power figure left the partitions out (see Power).

The round
---------

.. code-block:: text

   eco: 305 cells swept, 305 nets left without pins
   eco: 18 flops added, linked into scan chains ahead of u_core_registers.hold_data[0], u_core_registers.hold_index[2], u_core_registers.error, u_dispatcher.u_skid_buffer.count[0]
   eco: 556 cells added, 305 swept, 1142 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco repair: 2 cells added, 5 nets routed again

Behind the port buffers the new logic needs no hold buffer. The repair adds two slew buffers and resizes one of the ECO's own cells. Before repair the round read +10.9 ps setup and +9.0 ps hold on sign-off's parasitics.

Sign-off
--------

``signoff run signoff/dms_top_framing.toml -j 4 --record``, 68 minutes:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
           note: placement: frozen.except allows 305 changes
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4079 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail dms_partition: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL dms_top_framing (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

The mutants that survive are the four partition survivors of release 1.2's top (21, 24, 26, 103), none in the changed units. ``make eco-framing-equivalence`` passed, and ``make eco-framing-compare`` gave equal traces in all nine runs of release 1.2's bench but for STATUS bit 3 and the one access of index 0x06.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 top (r24)
     - ECO top (r26)
   * - setup, SS (sign-off)
     - +10.3 ps
     - +11.6 ps
   * - hold, FF (sign-off)
     - +9.5 ps
     - +8.4 ps
   * - static IR drop of the top
     - 0.746%
     - 0.737%
   * - top's own power, workload, TT
     - 37.885 mW
     - 37.925 mW
   * - cells added / removed / resized / moved
     -
     - 558 / 305 / 0 / 0
   * - nets rerouted
     -
     - 2,011
   * - cell area
     - 3,908.5 um2
     - 3,933.8 um2
   * - synthesized cells (sign-off's count)
     - 13,066
     - 13,070

The goals hold: ``cells_moved`` 0 of at most 0, ``cells_added`` 558 of at most 612, ``cells_removed`` 305 of at most 433, ``nets_rerouted`` 2,011 of at most 2,780.

The own checks ran on the same layout (``make own-checks-framing``, in a copy of this build), 10 of 10 passed:

.. code-block:: text

   flat timing: setup +10.8 ps (func, SS), hold +8.3 ps (FF), shift mode passes
   SLVT share of the top: 2.7% (619 of 23,051 cells)
   static IR drop: top 0.737%, summed with the partition 0.893% (sign-off's ir check run alone on each level)
   scan shift: all 11 chains, chains 8 / 9 / 10 of 3,023 / 3,008 / 310 flip-flops
   four-state reset run: patched RTL, ECO synthesis and ECO final netlist
   channels 9.936 um, outline 3.994:1, 238 of 238 ports on the west edge

Power
-----

Without a partition run in the build, sign-off's power check counted the top's own cells and banks only, 37.925 mW, and recorded that as ``power_mw``. In ``make signoff`` the partition's run comes first and the figure is the strip's. The record was therefore written again after a partition run (r27).

Pictures
--------

The changed area after the round, with its 556 new cells highlighted, and the same area of release 1.2 with the 305 swept cells highlighted (``make eco-framing-pictures``).

.. image:: r26_changed_after.png

.. image:: r26_changed_before.png
