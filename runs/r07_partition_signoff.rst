r07: the partition routed, and its whole sign-off runs
======================================================

The partition went from placement through the clock tree, global and detailed routing, fill, extraction and GDS, and then through four whole sign-off runs, both modes at the three corners, each in 20 to 22 minutes.

Clock tree and repair
---------------------

The tree is bounded to 25 ps of skew and 50 ps of slew, and the constraints are read again once it is built, so the port budgets count from the real mean arrival. Setup and hold are then repaired with the slow and fast corners loaded. The tree's own figures were 9.8 ps of skew and 221 to 231 ps of latency, and the repair took the slack from -8.9 ps (setup) and -30.0 ps (hold) to +17.0 and +10.0 ps, with 1,053 hold buffers, most of them at the SRAMs' inputs.

Global routing
--------------

The first global route overflowed 20 gcell edges, all at the pin channels between facing SRAMs, where the macros' M4 pins, the read registers and the channel mouths meet. Fifteen runs followed, each changing what the congestion map and the layout picture showed. The changes that stayed:

- soft blockages over the SRAM row's band, and soft bands under each channel mouth (without them the first route had 190 edges over);
- placement density 0.55 and routability-driven placement;
- one site of padding beside scan flops, which carry M2 across most of their width;
- 0.15 in place of 0.25 as the adjustment on M4 and M5, which hold no cell pins;
- the 0.3 um strip above the SRAMs closed to horizontal routes;
- a second full global route after repair in place of an incremental one.

The last route has no overflow. Detailed routing then ended with no marker, and the repair on the routed wires lifted setup from +4.2 to +11.8 ps and hold from +7.7 to +10.1 ps.

Sign-off
--------

The first whole run (r1) failed two checks for real::

  fail port_buffers: 3 ports meet logic with no buffer or pad between:
       chain_in_data[12], chain_in_data[1], chain_in_data[7]
  fail drop/VDD: 0.57857 % (at most 0.3), 4.05 mV at clkbuf_leaf_57_clk (77.598, 86.94)

Setup repair had folded three of the chain's port inverters into AO22 gates, and the SRAMs' own clock buffers at the channel tops drew from the end of the top rail. The flow now keeps every port buffer and inverter from the back-end repairs, and the clock tree hook moves each SRAM clock buffer onto the nearest VDD strap over its own row. Runs r2 to r4 pass both checks.

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - r4
   * - verdict
     - FAIL
     - OPEN, 27 checks pass, record open
   * - setup, func SS (ps)
     - +22.8
     - +23.0
   * - hold, func FF (ps)
     - +3.0
     - +3.8
   * - hold, TT and SS (ps)
     - +10.3, +21.2
     - +12.8, +22.0
   * - clock latency, skew, slew at TT
     - 213 ps, 13.7 ps, 34.2 ps
     - 212 ps, 14.8 ps, 32.9 ps
   * - static IR drop, VDD
     - 0.579%
     - 0.232% (limit 0.3%)
   * - DRC markers, router markers
     - 0, 0
     - 0, 0
   * - power, of which SRAMs (mW)
     - 48.24
     - 48.21, 41.09
   * - cell area, utilization
     - 3,690.8 um2, 55.6%
     - 3,692.7 um2, 55.6%

The worst hold is at the tile data inputs (``tile_data[60]`` to ``tile_data_q[60]``, +3.8 ps at FF). It is a port path, which the top times through the partition's view. The worst hold between registers is +9.0 ps, on a scan path in the lane array. DRC ran on 36 of the die's 153 windows of 10 um, as the command does at this size. A fifth run with ``--record`` wrote the partition's figures into ``runs/signoff.csv`` and failed only because the pending list still held a record row for the partition. With that row narrowed to the top, the sixth run gives SIGNOFF PASS at the partition level, with 28 checks passed and the rest not applicable. Its verdict lines are in ``dms_partition_signoff.txt``.

The placed figures of the partition moved with the new floorplan settings: the placed worst slack is now +17.3 ps at 55% utilization, against +9.2 ps and 54.5% in r02. The utilization after the tree and repair, 55.6%, is two and a half points over the planned 53%, and the own utilization check fails on it: the outline is to be set from the synthesized area at RTL freeze.
