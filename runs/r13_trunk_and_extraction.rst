r13: the flow's extraction against sign-off's, planned trunk repeaters and the top's global routes
==================================================================================================

The top's trunk from S0 to S1 was its worst setup path at sign-off (+24.5 ps, r11) and read 35 ps better in the flow, whose repairs were aimed at +50 ps to cover the gap. Its repeaters were repair's own (BUFx2 to INVx3, transitions near 150 ps), and the top's global routes passed only under a raised marker limit. These runs look for the causes. The trials ran in a scratch build with six threads; every layout flow run of the top took three to four minutes.

Flow against sign-off
---------------------

The same timer, on the same routed top of r11 with the same constraints and libraries, reads the trunk bit ``u_station_s1.weight_data_out[11]`` as follows:

.. list-table::
   :header-rows: 1

   * - parasitics
     - slack (ps)
     - last wire, delay / slew at the S1 pin (ps)
   * - the flow's final SPEF (the layout tool's extraction)
     - +54.4
     - 16.4 / 178
   * - sign-off's SPEF of the same layout
     - +24.2
     - 26.4 / 197
   * - the open extractor that sign-off runs, on the flow's final DEF
     - +24.2
     - 26.4 / 197

The views, the derates, the slews and the port budgets were therefore not the cause. Both extractions give the same total resistance and capacitance for that wire (1.25 kohm and 23.2 fF against 1.26 kohm and 23.5 fF), but not the same network. The layout tool cuts a wire into resistors of about 45 ohm with its coupling spread along them (28 resistors for this net). Sign-off's extractor keeps each routed wire piece whole: the 500 um M6 piece is one resistor of 1,002 ohm, with 17 fF of its coupling on the node at its far end. The timer's reduced model of that network is slower. The gap grows with the square of a piece's length, so it mattered only on the long trunk wires. At the partition the two agreed within 5 ps (r11: flow +16.6 ps, sign-off +21.4 ps).

Two changes follow. The final parasitics of both levels now come from the open extractor that sign-off runs, read from the final DEF (``flow/stages/extract.tcl``), and the flow's final timing, the partition's timing views and flat timing read them. The layout tool's repair on the routed wires still extracts in its own way, and the planned repeaters below cut every trunk wire into spans of about 90 um, where the two extractions agree within a few picoseconds.

Planned trunk repeaters
-----------------------

The trials, each from the same placement start, in order:

.. list-table::
   :header-rows: 1

   * - trial
     - global route markers
     - setup at global routing (ps)
     - result
   * - three BUFx4 a wire, inserted after timing-driven placement
     - 9
     - -79.0
     - placement had already buffered the trunk its own way; the repeaters landed behind repair's, 180 um spans took 228 ps with slews up to 471 ps
   * - five a wire, fixed before timing-driven placement, two to a row from the spine's bottom row
     - 58
     - 
     - stopped; 52 markers in the gcell rows at the south partitions' edge
   * - groups spread over the spine's rows, a few rows clear of its edges
     - 39
     - +47.9
     - final +16.4 ps setup, trunk still worst: repair had left a chain of INVx1 between S0 and the trunk, and S0's clock arrives 92 ps after S1's
   * - a sixth repeater at S0's east edge
     - 729
     - 
     - stopped; the column stood among the merge FIFOs
   * - five a wire and each S0 driver an INVx3, held
     - 41
     - +50.4
     - kept: final +44.2 ps setup and +5.8 ps hold
   * - as kept, with the drivers fenced into S0
     - 20, 15 of them over their tracks
     - +58.0
     - final +29.0 ps setup and +2.0 ps hold
   * - as kept, with the drivers' input nets freed of M6
     - 406
     - 
     - stopped

The kept layout has 1,040 repeaters at x 218.2, 296.0, 398.8, 480.1 and 561.4 um (``flow/dms_top/global_hook.tcl``). The top's repair margins are back to the common ones, 0 ps before the clock tree and 10 ps on the routed wires. The routed repair read +38.6 ps with the layout tool's extraction, and the final timing on the open extractor's parasitics reads +44.2 ps setup and +5.8 ps hold at the flow's own check, where the worst setup path is now in the merge:

.. code-block:: text

   [INFO RCX-0911] Round 3 kept: setup slack 38.606, total 0.000, hold slack 10.072, pins at or over limits 0.
   worst slack max 44.2
   worst slack min 5.8
   u_merge.output_tile[0]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_SL) 1405.0 1360.7   44.2 (MET)

The kept trial was run twice and gave the same figures. Sign-off's whole run on this layout, r15, gives +37.6 ps setup and +4.2 ps hold, and r16 closes the last gap between the flow's extraction and sign-off's.

The top's global routes
-----------------------

The flow counts every marker that the global router leaves, and each is an edge one track over the router's 25% reserve. Of the 41 markers of the kept layout, 33 lie in one gcell row, y 87.21 to 87.78 um, from x 117 to 136 um: the row that the south partitions' spine edge (y 87.48 um) cuts in half, under S0. All 33 list the same five nets, the output nets of S0's bottom registers to their trunk drivers. With the whole trunk held to M6, those nets run in the 1.6 um of M6 between the partition edge and the lowest M6 strap pair (y 89.1 um), in a row whose lower half lies over the partition. In every one of the 33 the usage stays below the capacity (for example capacity 14, usage 9). Six markers of the 41 are a track over their capacity: three on M6 beside the pair 0 station (x 216 um) and three on M3 in the weight banks' channel (x 57 to 70 um, y 83.8 um), as in r10.

Freeing those nets' layers or fencing their drivers into S0 made the routes worse (table above), so the top keeps its limit of 60 markers. A marker cannot reach the GDS as a short: the detailed router ends with no violation, and the route stage stops the flow at any violation it leaves. The trial that spread the repeaters away from the spine's edges took that row from 52 markers to 2, which shows the cause of the earlier rows of markers.

Not done
--------

- The clock skew between S0 and S1 (S0's registers see the edge some 90 ps after S1's at SS) was not mended. With the planned repeaters the trunk no longer needs it.
- The markers over the reserve were not removed, only explained.
