r08: the top through its clock tree to global routing
=====================================================

With the routed partition's views, the top went through its clock tree and into global routing, where the stage stops on any overflow or on setup below -10 ps. It has not passed that stage, so the top has no detailed route, SPEF or GDS yet.

Floorplan and tree
------------------

The chain inputs of ``u_partition_6`` and ``u_partition_7`` lay on the strip's east edge, where the router cannot reach them for their tie cells. The west block is now 108.0 um wide and a 2.16 um margin lies east of pair 3, with the partitions' origins at x = 117.936 + 174.96 p, still on the 0.432 um grid, and the ties stand in that margin. The tree balances the top's registers to the partitions' inner latency as their views give it (190 to 230 ps at the slow corner): the partitions' clock pins arrive at about 340 ps and the top's registers at 553 to 577 ps, with 16 ps of skew.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow, last route
   * - t2
     - trunk on M6, set after the tree
     - -105.2
     - -646
     -
     - 99 edges
   * - t3
     - layers set before placement, wide scan wires, stations centred, density 0.5
     - -29.4
     - -89
     - +5.5
     - 4 edges
   * - t4
     - the new M8 and M9 mesh
     - -50.0
     -
     -
     - 23 edges
   * - t5
     - M5 straps taken off the partitions' pin groups, trunk repeaters spread
     - -39
     -
     - +4.2
     - 16 edges, one track each

The trunk was planned on M4, but with it there the spine at pair 0, where the merge FIFOs stand with S0, the pair 0 station and the FIFOs' 64 gated clock nets, overflowed by hundreds of edges. It runs on M6, and the bus plan says so. The results move by tens of edges on small changes, so only large steps were judged.

Every failing end at global route is a functional-mode scan path: ``scan_in`` into partitions 6 and 7 and ``scan_out`` out of partitions 0 and 1::

  Startpoint: scan_in[7] (input port clocked by clk)
  Endpoint: u_partition_7 (rising edge-triggered flip-flop clocked by clk)
     400.0  889.5 v input external delay
     ...      13 repeaters along about 730 um of spine
             1226.7   data arrival time
             1146.5   data required time
              -80.2   slack (VIOLATED)

The partition's view times its scan flops' scan inputs, since a view cannot see that ``scan_en`` is held at 0 in the functional mode, so the 400 ps budgets of the two levels leave about 260 ps for 730 um of spine. These paths carry nothing in the functional mode. In an experiment with the partitions' scan pins relaxed in that mode, setup at global route read +46 to +70 ps with no scan end failing. The choice between an exception with its proof and smaller scan budgets is open.

After global routing the tool's repair also buffered about 6,000 nets against crosstalk, which no limit asks for. Turned off in an experiment, the last route had 8 edges over instead of 16, and 5 with the scan paths relaxed as well.

Power
-----

The first M8/M9 mesh gave 5.6% of drop in a small solver of the project's, outside the flow. The mesh now has 2 um straps, M8 every 10 um and M9 every 6 um, and the solver gives 1.44% on VDD and 0.91% on VSS against the top's 1.7%. Those are estimates; sign-off's drop check has not run on the top. The feed points are 801 points on the 40 um bump grid, in ``[power]`` of the top's configuration.
