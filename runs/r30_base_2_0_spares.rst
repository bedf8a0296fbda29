r30: release 2.0's base, the framing function folded and spares designed in
===========================================================================

The runs that decided release 2.0's source and flow, from b155934 to 64699f1. Every flow run here took two to seven minutes for both levels, so each change was judged at placement and global route and then carried to the final timing.

The fold
--------

The framing ECO's four patches were applied to ``rtl/``, ``model/``, ``tb/`` and ``designs/dms_top.json``, and ``dms_tb_framing.svh`` was copied into ``tb/`` (1c831c4, b155934). Compared file by file with the patched copy that ``make eco-framing`` built in r29's build folder, ``rtl/``, ``model/`` and ``tb/`` are equal; the copy lacks only ``tb/README.rst`` and the scan benches, which it never held. The design description differs from the copy's only by the copy's folder prefix on its paths. ``model/framing_cases.py`` writes the three framing case folders equal to r29's, and ``signoff lock`` passed again (61 of 61 files). The partition's synthesized netlist did not change.

The top from the new source
---------------------------

The first top built from the folded RTL, still without spares, failed its global route with 30 markers against the limit of 10, where release 1.2 had one:

.. code-block:: text

   Layer   Resource   Demand  Usage (%)  Max H / Max V / Total Congestion
   M6       2702068   299256     11.08%      1 /  0 / 23
   Error: global_route.tcl, 41 30 global route markers, more than 10

Twenty-three of them lay in the one row of gcells at the spine's south edge over pair 0, x 129 to 169 um, each one track over on M6, where the trunk, the merge FIFOs' gated clocks and the S0 station's wires pass together. Release 1.2's single marker was in the same row. The global routes kept a quarter of every layer in reserve for the detailed router. M6 and M7 carry the trunk and long wires in the spine with no pins to reach, so they now keep a tenth (``route_adjustments`` of the top). The markers fell to 2 to 9 over the runs below, and the detailed router finished every run without a violation.

A second hotspot then showed at the mouth of the south bank channel (12 markers on M3 and M5). The first spare plan put four clusters there, to give the result word registers deep in the channel two reaches. Registers inside a keep-out now get one reach, and the markers fell to 2.

The partition's setup
---------------------

With the first spares the partition's flow timing fell from +27.1 to +17.1 ps. The worst paths are the chain outputs. Their required time follows the clock tree's common path, and the spares changed the tree a little: the reconvergence credit fell from 19.9 to 13.3 ps and one output buffer came out LVT instead of SLVT, 6.4 ps slower. Repair aimed at 0 ps of setup, so it left them. It now aims at 20 ps in the partition, and the flow read +29.1 ps, then +39.5 ps with the final spare plan. Sign-off of that intermediate build read +40.8 ps setup, +10.0 ps hold and 27.532 mW, and every check but record passed.

.. list-table::
   :header-rows: 1

   * - build
     - partition setup / hold (flow, ps)
     - top setup / hold (flow, ps)
     - top markers
   * - release 1.3 (r29)
     - +27.1 / +10.0
     - +12.9 / +9.4
     - 1
   * - folded RTL, no spares
     - +27.1 / +10.0
     - global route failed
     - 30
   * - spares, M6 and M7 at a tenth
     - +17.1 / +10.1
     - +13.3 / +10.1
     - 9
   * - partition repair at 20 ps
     - +29.1 / +10.0
     - global route failed
     - 12
   * - one reach in bank channels
     - +29.1 / +10.0
     - +29.4 / +9.2
     - 2
   * - clusters per clock, fences kept out
     - +39.5 / +10.1
     - +15.1 / +9.9
     - 5

Spares
------

The stage places clusters by query on the globally placed database. Its log for the final plan:

.. code-block:: text

   spares: 14 clusters reach every control register
   spares: 29 of 5505 control registers reach fewer clusters than planned (2, or 1 for the 415 in a keep-out)
   spares: 580 cells in 20 clusters for 5505 control registers
   spares: 3 clusters reach every control register
   spares: 0 of 304 control registers reach fewer clusters than planned (2, or 1 for the 0 in a keep-out)
   spares: 90 cells in 6 clusters for 304 control registers

The mix came from ``scripts/spare_mix.py`` on the synthesized netlists, which counts the gates in the cones of the control registers:

.. list-table::
   :header-rows: 1

   * - family
     - top (2,922 gates of 1,140 registers, merge left out)
     - partition (1,151 gates of 306 registers)
   * - INV
     - 30.6%
     - 24.8%
   * - AO, OA
     - 55.1%
     - 39.8%
   * - AND, OR
     - 8.2%
     - 19.7%
   * - NAND, NOR
     - 1.8%
     - 7.9%
   * - AOI, OAI
     - 3.6%
     - 1.7%
   * - XOR, XNOR
     - 0.2%
     - 4.0%

Four problems showed on the way:

- The first tie nets were named like their tie cells, and sign-off's netlist reader stopped on the duplicate name in the crossings check. They are now ``spare_cNN_low_K``.
- The top's repair moved the LVT spare flip-flops to RVT, so the spare count failed against a plan of LVT flip-flops. The plan now names RVT flip-flops.
- The third design review found that all 20 clusters at the top had their flip-flops on ``clk``, so the register port's ``reg_clk`` logic had none. The new final-layout spare check, which counts only flip-flops on a register's own clock, failed on that build: ``FAIL spare_reach: 5505 control registers, the least served finds 28 gates and 0 flip-flops of its clock within 40.0 um (needs 20 and 4), 308 short``. Clusters now serve one clock each.
- With that change the same check failed again on the final layout: a merge register had been pushed 174 um by the clock tree stage's legalization, away from a cluster held in the S0 station's fence. Clusters now keep out of every fence, and no register moves more than 1.3 um after placement.

The floorplan check's spare verdicts were also run on release 1.3's placed partition, which has no spares, and failed as they should: ``FAIL spare_count: 0 spares of 0 kinds and 0 ties in 6 clusters``, ``FAIL spare_ties``, ``FAIL spare_reach: 304 control registers, the least served finds 0 gates and 0 flip-flops within 40.0 um (needs 10 and 2), 304 short``.

A run of sign-off's structure, crossings, equiv, rtl and lvs checks on a top with spares passed all five, and a whole run of the partition passed everything but record. The spares need no listing.

Four-state runs
---------------

The lanes' overflow assertion that fails on unknowns in four-state runs was traced to its first unknown. It comes from the SRAM model ``rtl/models/fakeram_256x64.sv``, whose words start unknown, and not from the RTL. In a short batch the partitions without a tile run the same program in lockstep and read their input buffer, which may never have been written. In ``backpressure`` partition 3 reads word 0 of input buffer 1 at 17,980 ns, and the unknown passes through the read port, the staging word and the activation into the product and the sum, where the assertion's own test is unknown. A real SRAM returns some value, the merge drains only the partitions that hold a tile, and the sum's bound of 14,100,480 holds for any data, so the assertion points to no hazard. Per batch, every one of the failures (385,240 in ``backpressure`` and ``partial``, 2,885,896 in ``framing``, and 1,254,400 in ``framing_count``, which fails too) fell in a partition without a tile on never-written words, and no control signal was unknown in any cycle. With the input buffers filled at the start, all eleven runs exit 0 in four states. We list it as a weakness of the bench's SRAM model and left the model as it is. These four-state runs were made by hand and are not a make target.
