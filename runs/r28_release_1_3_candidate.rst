r28: plain make signoff of the 1.3 candidate, failed on the ECO's bench cases
=============================================================================

``make signoff``, with no flags, ran from a fresh clone of commit 53400f5 into an empty build folder. That commit was the release 1.3 candidate, holding the recorded figures of r26 and r27. The two release levels passed. The ECO top's sign-off run then failed its bench and gate simulation, because ``make signoff`` had built the ECO without the case folders of the two new runs. Only ``make check`` had asked for them, through ``eco-framing-src``. The run was stopped once those checks had failed. The fix (8fcfa5b) makes ``eco-framing`` write them too.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dms_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dms_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   frozen_except: 305 swept cells, as listed
   registers: compare_traces: 2383 lines, equal but for 0 STATUS reads in bit 3 and 1 accesses of index 0x06; 2140 lines compared without their cycle
   framing: compare_traces: 4682 lines, equal but for 4 STATUS reads in bit 3 and 0 accesses of index 0x06; 0 lines compared without their cycle
   PASS power sources: 840 feed points in build/dms_top/power/bumps.txt, the same in signoff/dms_top_framing.toml
   FAIL  bench        13 of 15 items passed, 639 s
           fail run/test=framing_count,...: BENCH FAIL at 98.713 ns: build/eco/framing/src/tests/cases/framing_resets/raw.hex is missing or has no end line
           fail run/test=framing_saturation,...: BENCH FAIL at 31.560 ns: build/eco/framing/src/tests/cases/framing_saturation/raw.hex is missing or has no end line
   FAIL  gatesim      18 of 22 items passed, 1233 s

In both runs the equivalence proof of the ECO's final netlist against the patched RTL (``make eco-framing-equivalence``) found them equivalent and exited 0. The checker's own verdict line is kept with the tool notes (``tools/logs/r28_r29_equivalence.txt``).

The ECO top built in the clean clone has a final DEF equal byte for byte to r26's, and so does the release 1.2 top. The equivalence proof and the comparison of all nine runs of release 1.2's bench passed. Until the run was stopped, every other check of ``dms_top_framing`` passed: lock, size, structure, equiv, crossings, design, frozen, rtl, grid, lvs, placement, macros, parasitics, electrical, slack, corners, power, constrained, clocks, exceptions, sdc, ir and routing. Mutants and DRC had not finished. The release's own checks then passed in the same build (``make own-checks OWN_STAGE=final``, 12 of 12).

After the fix, in the same build
--------------------------------

After a pull of 8fcfa5b and ``make eco-framing-src``, which wrote the case folders, sign-off's checks that read the bench ran again on ``dms_top_framing`` (``--only lock,design,bench,coverage,gatesim,mutants``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  bench        15 of 15 items passed, 289 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      22 of 22 items passed, 470 s
   PASS  mutants      2 of 2 items passed, 1085 s
   SIGNOFF PARTIAL dms_top_framing (not signed off): 6 passed

The two new runs pass on the synthesized and the final ECO netlists in the gate simulation. The mutants that survive are the four partition survivors of release 1.2's top (21, 24, 26 and 103), none of them in the changed units.

``make own-checks-framing`` passed 9 of 10. Flat timing gave +10.8 ps setup and +8.3 ps hold, the SLVT share was 2.7%, and scan shift, the three four-state reset runs, the channels, the outline and the port edges all passed. The summed IR check failed because the stopped run had written no ``report.json`` for the ECO top. It reads only whole runs.

Not run: a whole plain ``make signoff`` of the fixed commit, and so sign-off's DRC on the ECO top of this build (r26 passed it on the same DEF), and ``make handoff``. Release 1.3 is not yet named, because no plain run of one commit has passed at all three levels.
