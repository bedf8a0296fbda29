r12: one make signoff from a clean checkout, on the layouts of r11
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in one go from a fresh clone of commit 826e70c into an empty build folder, outside CI. It synthesized both levels, took them through the layout flow to GDS, ran the sign-off command's whole run on each level in both modes, checked the top's feed points against its sign-off configuration, and ran every own check on the routed layouts (``make own-checks OWN_STAGE=final``), flat timing among them. It took 5,828 s and exited 0. The layouts are those of r11, and the figures equal r11's, so ``--record`` added no row to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS dms_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS power sources: 840 feed points in build/dms_top/power/bumps.txt, the same in signoff/dms_top.toml
   SIGNOFF PASS dms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   12 passed, 0 failed
   exit 0 after 5828 s

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, func, SS (sign-off)
     - +21.4 ps
     - +24.5 ps
   * - hold, FF (sign-off)
     - +8.0 ps
     - +5.7 ps
   * - power (sign-off, workload bench)
     - 48.6 mW
     - 438.5 mW
   * - die area (goal)
     - 14,928 um2 (at most 14,930)
     - 173,519 um2 (at most 173,530)
   * - SLVT share
     - 7.6%
     - 7.3%

The own checks gave: scan shift through every chain of both levels, no unknown control output after reset on the RTL and on the synthesized netlist, channels 9.936 um, partition utilization 53.7%, outline 3.994:1, 238 of 238 signal ports on the west edge, broadcast 5 cycles in all eight partitions, chain 5 cycles, and summed IR drop 1.493% (0.123% + 1.370%).

.. list-table::
   :header-rows: 1

   * - flat timing
     - setup WNS (ps)
     - hold WNS (ps)
   * - func, SS
     - +16.6
     - +24.3
   * - func, FF
     - +250.9
     - +10.0
   * - shift, SS
     - +284.0
     - +24.3
   * - shift, FF
     - +589.0
     - +10.0

The shift-mode setup figures are lower than those of r11 (+507.3 ps and +709.1 ps), which were taken before the reset pins were bounded at 889 ps in shift. The worst path of that mode now starts at the reset pin ``rst_n``.
