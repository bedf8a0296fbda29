r22: SRAM clocks gated by their enables
=======================================

The first power recovery step, taken at the largest cause that r20 found. Every SRAM's Liberty charges 1.345 pJ on each edge of its ``clk`` pin, whether ``ce_in`` is high or not, and on the workload the enables are high in 0.3 to 6.6% of the cycles. r21 showed that every read is consumed, so there are no needless enables to remove: the energy goes into clock edges of idle macros.

Change
------

Commit 3ecb7d8 puts a clock gate (``dms_clock_gate``, the kit's ICG) into each of the three SRAM wrappers, with the SRAM's own enable as the gate's enable and the test enable tied low. The macro's ``clk`` pin then sees an edge exactly in the cycles whose ``ce_in`` is high. The same wrappers serve the seven SRAMs of each partition and the four weight banks of the top, so the step covers 60 macros. No other RTL file changed since release 1.1 (``git diff 1a83e8e 3ecb7d8 -- rtl/`` lists only the three wrappers).

Both levels were laid out again from that commit with the flow unchanged (``make final-partition final-top``, 5.6 minutes). Each clock gate drives its macro alone, so the clock tree stage moves it onto a supply strap like the SRAM clock buffers before it.

Power
-----

Sign-off's power check alone on the new partition (``signoff run signoff/dms_partition.toml --only power``):

.. code-block:: text

   PASS  power        3 of 3 items passed, 650 s
   figures: power_mw=27.509

``python3 scripts/power_breakdown.py`` on that run, against r18 (release 1.1):

.. list-table::
   :header-rows: 1

   * - kind
     - r18 cells
     - r18 mW
     - r22 cells
     - r22 mW
   * - SRAMs, own Liberty
     - 7
     - 22.091
     - 7
     - 1.356
   * - clock buffers
     - 284
     - 2.236
     - 333
     - 1.854
   * - clock gates
     - 24
     - 0.043
     - 31
     - 0.056
   * - registers
     - 4,612
     - 3.830
     - 4,612
     - 3.817
   * - hold buffers
     - 1,384
     - 0.036
     - 1,743
     - 0.054
   * - other buffers and inverters
     - 5,144
     - 0.444
     - 5,569
     - 0.463
   * - combinational logic
     - 11,743
     - 0.925
     - 11,708
     - 0.908
   * - SRAM adders of the limits (``power.macro_mw``)
     -
     - 19.000
     -
     - 19.000
   * - partition
     -
     - 48.605
     -
     - 27.509

The SRAMs' own power falls from 22.1 to 1.4 mW, of which 0.9 mW is their leakage, and the partition from 48.6 to 27.5 mW. The 19.0 mW of adders in the limits now make up 69% of a partition. The strip's figure needs the whole top run with the partitions' own runs beside it, and r23 gives it.

Timing
------

Sign-off's timing checks alone on the new layouts (``--only slack,electrical,clocks``, each into a folder of its own) passed at both levels:

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r22
   * - partition setup, func, SS
     - +21.4 ps
     - +27.5 ps
   * - partition hold, FF
     - +9.7 ps
     - +10.0 ps
   * - top setup, func, SS
     - +19.9 ps
     - +10.3 ps
   * - top hold, FF
     - +9.8 ps
     - +9.5 ps

The top's worst setup path is still ``rgb_ready`` into the merge's read pointer. In the new layout it passes two hold buffers on its way in, which the flow's hold repair put on that input, and it lost 9.6 ps. The partition has 359 more hold buffers (1,743). Chains that end at an SRAM pin hold 294 of them against 176 before: each macro's clock now arrives through its gate, later than the registers that drive its inputs. The rest of the change is spread over the partition and was not traced. Their power is 0.05 mW.

Function
--------

A gated macro keeps its read data through a cycle without an enable, where the ungated model drove unknowns, so the change alters the macro's sequential state, and it cannot be shown equal to release 1.1 by equivalence at the macro's pins. The function is covered as follows:

- The locked benches of both levels pass on the new RTL (sign-off's bench check, 61,635 cycles a batch as before).
- The top's bench was run in four states, all nine of its runs, on the release 1.1 RTL and on the new one, with the same file list and the simulator's four-state recipe of ``tools/tools.mk``. These runs were made by hand and are not a make target. With the ungated models a macro drives unknowns after an edge without ``ce_in``, and the bench compares each output word with ``!==`` and fails on unknown output data. Each run printed the same log on both RTLs, line for line. Six runs passed cleanly. The ``backpressure``, ``partial`` and ``framing`` runs printed BENCH PASS but exited 1, because the lanes' overflow assertion (``dms_lane.sv``) failed on unknowns in partitions 3 to 7 (2 to 7 in ``framing``): 385,240, 385,240 and 2,885,896 times, the same counts on both RTLs. Those partitions get no tile in a short batch, and their lanes run over input buffer words that were never written. That is a weakness of the four-state runs that we list here and have not traced further. Sign-off's simulator runs in two states and fills memories, so it does not see it.
- The flow's equivalence checks prove the synthesized and the placed partition equal to the new RTL (``make equivalence-partition equivalence-placed``).
- ``tests/unit/sram`` (``make unit``) drives each wrapper with 20,000 random cycles of enable, write, address and data for each of three seeds. It checks each read against a reference array, and that the macro's clock has risen exactly once for each enabled cycle. Run on the release 1.1 wrappers it failed at the first idle edge (``narrow: 1 macro clock edges after 0 enabled cycles``).
- Sign-off's mutants (``make signoff-design``) keep the survivors of release 1.1, three at the partition and four at the top, and none survives in the wrappers. One mutant fell on a new gate, the clock pin of ``u_skip_buffer_1``'s gate in the partition's draw, and the workload run caught it.
