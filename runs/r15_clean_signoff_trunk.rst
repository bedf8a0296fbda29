r15: make signoff from a clean checkout with the planned trunk repeaters
========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in one go from a fresh clone of commit d92bcfc into an empty build folder, with the planned trunk repeaters of r13 and the final parasitics from sign-off's extractor. It took 5,550 s and exited 0. ``make handoff`` then wrote and read back every view from the same build (6 of 6 read-back checks passed).

.. code-block:: text

   SIGNOFF PASS dms_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS power sources: 840 feed points in build/dms_top/power/bumps.txt, the same in signoff/dms_top.toml
   SIGNOFF PASS dms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   12 passed, 0 failed
   exit 0 after 5550 s

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r15
   * - top setup, func, SS (sign-off)
     - +24.5 ps, the S0 to S1 trunk
     - +37.6 ps, ``rgb_ready`` into the merge
   * - top hold, FF (sign-off)
     - +5.7 ps
     - +4.2 ps
   * - top power
     - 438.5 mW
     - 438.8 mW
   * - top IR drop (summed with the partition's 0.123%)
     - 1.370% (1.493%)
     - 1.177% (1.300%)
   * - top SLVT share
     - 7.3%
     - 1.0%
   * - flat timing, func, SS setup / FF hold
     - +16.6 / +10.0 ps
     - +23.5 / +5.8 ps

The partition's layout and figures are those of r12.

The flow against sign-off
-------------------------

The side-by-side record of this run (``make timing-compare COMPARE_RUN=r15``) still showed a gap. The top's worst setup path read +44.3 ps in the flow and +38.7 ps with sign-off's parasitics in the same timer, and the worst hold +5.8 ps against +4.3 ps. The flow now ran sign-off's extractor, so the two SPEF files were compared. The technology LEF holds no via resistance, and sign-off sets each via layer's resistance before it extracts, while the flow's extraction had left them at zero. With the platform's via values, which its RC file gives, the flow's SPEF of both levels equals sign-off's byte for byte in every net. That change is in the next run, r16.

The worst hold paths of the top were scan hops between the merge FIFO's entries (``QN`` to ``SI``), where the missing via resistance counted most, about 4 ps.

Not done in this run
--------------------

- The record's cross-check of its own rerun failed at first on the top's setup, 44.22 ps against the flow's 44.3 ps, because the record timed both corners in one session while the final stage now times one corner a session. The record now does the same.
