Release 1.0
===========

Release 1.0 is commit d92bcfc. It hands over the strip ``dms_top`` with its eight ``dms_partition`` instances as a hardened block in ASAP7 for a 1.125 GHz core clock, signed off at full size.

What is delivered
-----------------

``make handoff`` writes the views below into ``build/handoff/`` from a clean checkout, with ``manifest.tsv`` naming each file's level, view, corner or mode and the stage that wrote it. "Hand-off views" in :doc:`integration` describes them and how a chip reads them.

.. list-table::
   :header-rows: 1

   * - view
     - ``dms_top``
     - ``dms_partition``
   * - GDS
     - the strip with the eight partitions merged in
     - the partition
   * - LEF
     - abstract, signal pins on the west edge, supply on the M9 straps
     - abstract
   * - Liberty
     - slow and fast, functional mode
     - slow, typical and fast, functional mode
   * - netlists
     - for timing, and with supply pins
     - for timing, and with supply pins
   * - SPEF
     - slow, typical and fast
     - slow, typical and fast
   * - SDC
     - functional and shift mode
     - functional and shift mode

The documents in this folder give the design, its ports and registers, the arithmetic, the bus plan as planned and as built, and the integration notes, with the partition as a hard block.

How it was signed off
---------------------

One ``make signoff`` from a fresh clone of the release commit into an empty build folder built both levels from the RTL to GDS, ran the sign-off command's whole run on each level in both modes at the three corners, and ran every own check and flat timing on the routed layouts (run r15). ``make handoff`` then wrote the views from the same build and read each one back.

.. code-block:: text

   SIGNOFF PASS dms_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS power sources: 840 feed points in build/dms_top/power/bumps.txt, the same in signoff/dms_top.toml
   SIGNOFF PASS dms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   12 passed, 0 failed
   exit 0 after 5550 s
   6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, func, SS (sign-off)
     - +21.4 ps
     - +37.6 ps
   * - hold, FF (sign-off)
     - +8.0 ps
     - +4.2 ps
   * - flat timing, func, setup at SS / hold at FF
     - +23.5 ps / +5.8 ps
     -
   * - static IR drop
     - 0.123%
     - 1.177%, 1.300% summed
   * - power, workload bench, TT
     - 48.6 mW
     - 438.8 mW
   * - die area
     - 14,928 um2
     - 173,519 um2

The own checks passed on the routed layouts: scan shift through every chain of both levels, no unknown control output after reset, SLVT share, channels, utilization, outline, west-edge pins, both latencies and the summed IR drop. The hand-off read-back found no unmatched name or unconstrained endpoint, and the top's Liberty models agree with the routed top within 0.8 ps at the ports compared.

What stays open
---------------

- The release's SPEF files, and the partition's timing views written from them, count no via resistance, because the technology LEF holds none and the flow's extraction did not take the platform's values. Sign-off's own extraction counts them, so its figures above stand, but the delivered SPEF reads the top's worst path about 6 ps better than sign-off. The commits after the release mend that. The top laid out again with them (r16) misses the top's static IR limit with 1.747% against 1.7%, which is the next work.

- Crosstalk is not analysed at either level, and the layout's repair runs without its crosstalk fixes. The trunk's 208 wires run side by side on M6 between the repeaters, about 90 um a span (see "Crosstalk" in :doc:`integration`).
- The SRAMs have typical views only and no layout, so every figure through them, their power and the IR drop are estimates, and their cells are empty in the GDS.
- The top's global routes end with some tens of markers a track over the router's reserve (41 in r15), under a limit of 60 where the flow's own limit is 10. The detailed router clears them (r13, r15).
- The layout tool's stages time both corners in one session, where the top's hold reads a few picoseconds better at FF than in a session of the fast corner alone (+10.1 ps against +5.8 ps in r15, 13 ps on the result chains' hops into the merge in r16).
- On the same parasitics, sign-off's timer and the layout tool's differ by about 1 ps on the top's worst paths, and sign-off reads the partition's worst setup path about 5 ps better, which is not explained.
- The top's GDS holds the shapes of 215 standard cells twice, in cells that the kit's GDS and the partition's GDS both define. The geometry is the same, and DRC and LVS pass.
- Seven mutants survive the benches, each with the reason that no port can see it (see the testbench notes).
