r32: release 2.0, the plain run
===============================

One plain ``make signoff``, with no flags, of commit 8719a98 from a fresh clone into an empty build folder, then ``make handoff`` from the same build. The run took 5,835 s and exited 0. It rebuilt both levels, and their final DEFs, the top's GDS and both spare inventories equal those of r31's build byte for byte.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dms_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS power sources: 840 feed points in build/dms_top/power/bumps.txt, the same in signoff/dms_top.toml
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS ir_drop: dms_partition 0.135% + dms_top 0.843% = 0.978%, limit 2%
   PASS flat_timing func slow setup: WNS 15.1 ps, TNS 0.0 ps (parasitics from SPEF, propagated clocks)
   PASS flat_timing func fast hold: WNS 9.9 ps, TNS 0.0 ps (parasitics from SPEF, propagated clocks)
   15 passed, 0 failed

Sign-off's record check compared every recorded figure of r31 at both levels, and both power goals were met. The own checks, the spare checks of both final layouts among them, passed 15 of 15.

``make handoff`` wrote 28 files into ``build/handoff/``, the two spare inventories among them, and read each one back, 7 check steps of 7. Both abstracts keep release 1.3's outline, pins and pin shapes:

.. code-block:: text

   PASS handoff_manifest: 28 files as listed
   PASS lef_pins dms_partition: outline FOREIGN dms_partition 0 0 ; CLASS BLOCK ; SIZE 170.64 BY 87.48 ;, 353 pins and 2117 pin shapes equal to the reference; obstructions equal
   PASS lef_pins dms_top: outline FOREIGN dms_top 0 0 ; CLASS BLOCK ; SIZE 832.464 BY 208.44 ;, 240 pins and 4388 pin shapes equal to the reference; obstructions equal
   PASS handoff_layout: both LEFs and both GDS files read back
   7 passed, 0 failed

Not run here: the four-state bench runs (see r30) and any ECO on the 2.0 database.
