r33: release 2.1's ECO, the runs that decided it
================================================

The runs that made the batch count ECO on release 2.0's routed top, from 3e1d6a4 to the release candidate. The ECO's stages take about four minutes with release 2.0's levels already built, so every change was carried to the final timing and the layout checks.

The cone
--------

The cone was written by hand as 13 spare gates and one spare flip-flop on release 2.0's netlist (``eco/batch/cone.txt``). Its first version gated count bit 0 with the clear before the carry chain as well as before bit 0's own gate, so that the whole count saw 0 under a clear. The clear then reached bit 15 through the ripple chain and missed setup by 8.7 ps at SS. Bits 1 to 15 are held at 0 by the clear through their reset terms anyway, so the chain now keeps the true bit 0 and only bit 0's own gate sees the clear. The final cone meets setup with 192 ps to spare on every new net.

The plan chose 14 spares, nearest first, in clusters 12, 19 and 02, each within 16 um of the centre of its connections. It moves 20 pins and reroutes 37 nets: 14 new ones, 16 of the release's signal nets and 7 tie nets. The scratch route on M2 to M5, with every other net held as fixed wiring, left no violation, and the read-back of the spliced DEF found no open (``check_wiring: 0 faults``) and no rule violation.

.. list-table::
   :header-rows: 1

   * - figure (flow timing on sign-off's parasitics)
     - release 2.0
     - first cone
     - final cone
   * - setup at SS
     - +15.1 ps
     - -8.7 ps (the clear into bit 15)
     - +14.7 ps
   * - hold at FF
     - +9.9 ps
     - not recorded
     - +10.1 ps
   * - least setup / hold slack through a new net
     -
     -
     - +192.4 / +36.4 ps (``wrap_n``)
   * - largest load slew on a new net, SS
     -
     -
     - 134.7 ps (``reset_n_clear``, 15 loads)

The worst paths of the final ECO top are release 2.0's and pass through none of the new nets.

Checks seen to fail
-------------------

Every check that this release adds was run once on a bad input:

- Sign-off's equivalence on a copy of the ECO's DEF in which the pin ``_18260_/C`` (count bit 8's reset term) was put back on its release net ``net3896``, with a scratch configuration outside the project: ``FAIL equiv 5 of 6 items passed``, ``1 of 6346 registers' next states differ from the synthesised netlist: u_sequencer.batch_count[8]``.
- The checksum step of the released layout, with one digit of the DEF's checksum changed: ``eco-batch: release 2.0's layout as rebuilt differs from the one the ECO was planned on``.
- The inventory with a used spare that is not in the DEF, and with a used spare that drives nothing: ``used spares not in ...: spare_nonexistent`` and ``the used spare spare_c00_nor2x1_0 drives no net``.
- The GDS comparison on its generated cases (``tests/cases/gds_layers/run.sh``): a changed base layer, M6 and V5 changed, a moved instance, a changed subcell, an unnamed layer and an unreadable and a missing file each fail, 13 of 13 verdicts as expected.
- The abstract comparison with a pin shape moved, with a pin removed and the size changed, and with a missing file.
- The patched bench on release 2.0's RTL, with a wrong list of expected failures (exit 2).
- The unit bench on its eight mutants, each caught (9 of 9 runs as expected).

Three checks failed on the first real input, and were mended:

- The GDS comparison stopped on a layer that the kit does not name, 31/0, five boxes in the top and five in the partition. The stream-out writes the DEF's placement blockages there. It is no mask, so the check names it ``PLACEMENT_BLK`` and it reads identical.
- The hand-off's manifest did not know the table of spares in reach, and the abstract comparison, a plain diff, found 3,808 differing lines. The two abstracts have the same 240 pins with the same 4,628 shapes, but the writer put VDD and VSS first in the ECO top's. The comparison now matches pins by name (``scripts/lef_compare.py``).
- The per-net timing script first read the database with the wrong program and then took a list of nets where it wanted one; it now runs in the layout tool and times each net alone.

Release 2.0's bench on both RTLs
--------------------------------

``make eco-batch-compare`` ran release 2.0's eleven bench runs on release 2.0's RTL and on the patched RTL with a trace of every port transfer (190 s). Ten runs gave equal traces line by line, from 1,430 lines (``min_resets``) to 15,070 (``partial``). In ``framing_count``, which writes ``ERROR_CLEAR`` with every bit but 0 and 1 set, the patched RTL clears the count, so 26 reads and 20 writes differ in ``STATUS`` bits 31:16, the only bits allowed to differ, and the run ends in its one allowed failure:

.. code-block:: text

   framing_count: ... ends in the allowed failure: BENCH FAIL at 15943.713 ns: framing_breaks, STATUS at the end: register 02 reads 00030004, expected 00050000 under mask ffff0003
   1002 lines, equal but for 26 reads and 20 writes in allowed bits and 0 accesses of new indexes; 0 lines compared without their cycle

Masks
-----

``make check-masks-batch`` compared the ECO top's GDS with release 2.0's layer by layer:

.. code-block:: text

   base layers: all 18 identical (well well.PIN fin P_SUB.PIN GATE GCut Active Nselect Pselect LIG LISD V0 PLACEMENT_BLK SDT SLVT LVT BOUNDARY DIEAREA)
   routing layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5
   subcells: 238 of 238 identical
   top placements: 0 cell instances gone or moved and 0 new or moved; 254 vias gone and 442 new
   gds_layers: PASS in 15.6 s

M1 and V1 change where a moved pin's access changes, 68 shapes out and 83 in. Nothing changes from V5 up.

.. image:: r33_changed_after.png

.. image:: r33_changed_before.png

The changed area after the ECO and in release 2.0 (``make eco-batch-pictures``), 42 to 76 um in x and 80 to 113 um in y: the used spares in green and the 37 rerouted nets in yellow. The three clusters lie in the register port's and core registers' area, and the reset and count nets run down to the sequencer's count near the bottom of the picture.

Sign-off runs of the ECO top
----------------------------

Two partial sign-off runs of ``dms_top_batch`` were made before the whole one. The first, on the ECO top before the patched bench was written, passed every check it finished and was cut off before ``goals``, ``ir`` and ``routing``. The second, on the final ECO top, passed every check it finished, among them ``frozen`` 16 of 16, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``lvs``, ``slack`` 36 of 36, ``routing``, ``grid``, ``ir`` and ``power``, and was stopped in ``drc`` after 45 minutes, when the whole run r34 began. ``antenna`` is not applicable, since the kit has no antenna rules. A whole sign-off run of ``dms_top`` with ``--record`` in the same build was stopped too, 7 minutes in, to leave the machine to r34; the top's layout is release 2.0's, whose figures r31 recorded.
