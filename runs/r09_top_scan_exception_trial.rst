r09: trial of a scan exception and of the crosstalk repair at the top
=====================================================================

Two changes were tried on the top's flow in a build folder of their own, with the partition's routed views copied in, up to the global route stage. Neither is in the flow yet.

- In the functional mode, ``set_false_path -setup`` to the partitions' scan inputs and through their scan outputs, with hold kept. The reason: ``scan_en`` is held at 0 in that mode and every scan flop's enable is on ``scan_en`` (the floorplan check counts 6,323 of 6,323 at the top and 4,612 of 4,612 in the partition), so no scan input reaches a register, and the shift mode times these paths at 4 ns.
- The place-and-route tool's repair without its crosstalk cures, which no limit asks for.

.. list-table::
   :header-rows: 1

   * - run
     - overflow, first and last route (edges)
     - setup WNS / TNS (ps)
     - hold (ps)
     - crosstalk buffers
   * - the flow as it is
     - 3, 16
     - -39.0 / -68.8
     - +4.2
     - 6,192
   * - both changes
     - 10, 6
     - +29.4 / 0
     - +4.7
     - 14
   * - the exception alone
     - 10, 4
     - -55.9 / -87.3
     - +4.4
     - 6,410
   * - the repair change alone
     - 6, 7
     - -52.8 / -142.4
     - +5.7
     - 5

The run as it is repeated the recorded r08 figures exactly, so the differences are the changes' own. With both changes no scan path fails, the worst paths being ``rgb_ready`` into the merge FIFO's read pointer (+29.4 ps) and S0's tile bus (+49 ps), and the exceptions still leave the scan paths' hold checks in place and met. The early sign-off run passes with the changed constraints, and its exceptions check asks for the project's proof of the two false paths inside one clock, which the reason above gives.

Six edges still overflow on the last route, three of them with more wires than tracks: one in the spine near pair 0 at (210.9, 91.2) um and two in the west block at x = 21.7 um. With the exception, the clock tree stage's repair also read the trunk much worse before routing (-330 ps against -103 ps) and added about 900 more hold buffers, which the repair after global routing recovered. That is not explained yet. Detailed routing was not started.
