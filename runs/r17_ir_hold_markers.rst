r17: the top's IR miss, the hold repair and the global route markers
====================================================================

This run traces the three open points of r16 on its layout, rebuilt from a clean build folder at commit 341dbbf (the same final timing as r16 to the tenth of a picosecond: top +36.9 ps setup and +11.1 ps hold, partition +16.7 and +8.6), and lays both levels out again with the fixes (commits a098afb to 46ae6a9). The sign-off runs here are ``signoff run signoff/dms_top.toml --only ir``, each into a folder of its own. The whole sign-off of the new layout is r18.

Static IR drop
--------------

Sign-off's IR check alone on the r16 layout:

.. code-block:: text

   drop/VDD: 1.5677 % (at most 1.7), 11 mV at clkbuf_4_1__f_clk (563.328, 104.22)
   drop/VSS: 1.5493 % (at most 1.7), 10.8 mV at clkbuf_4_1__f_clk (563.328, 103.95)

The whole run of r16 read 1.747% and 1.723% at the same cell. The check run alone reads the same spot about a tenth lower; the reason was not traced, so the runs below compare like with like (the check alone, before and after), and r18 gives the whole run's figure.

``scripts/ir_map.py`` printed the drop map of the spine from x 540 to 592 um from that run's voltages and instance powers (VDD, worst drop in each 4 x 2.16 um bin, in mV; rows are y from the north partitions' edge down to the south ones'):

.. code-block:: text

   x (um)   540  544  548  552  556  560  564  568  572  576  580  584  588
   117.7    0.0  0.0  0.0  0.0  0.0  0.0  0.0  0.0  0.0  0.0  0.0  0.0  0.0
   109.1    0.1  0.1  0.1  0.1  0.1  0.1  0.1  0.1  0.1  0.1  0.1  0.0  0.0
   104.8    0.1  0.2  0.3  0.4  0.6  0.7  0.7  0.6  0.5  0.4  0.3  0.2  0.1
   102.6    0.2  0.6  1.6  5.2  8.6 11.0 10.5  8.7  6.6  4.6  2.5  0.6  0.2
   100.4    0.1  0.2  0.3  0.5  0.7  0.8  0.8  0.8  0.7  0.5  0.4  0.2  0.1
    91.8    0.1  0.1  0.2  0.4  0.6  0.8  0.8  0.7  0.6  0.5  0.3  0.1  0.1
    87.5    0.0  0.1  0.1  0.2  0.4  0.4  0.5  0.4  0.3  0.2  0.1  0.1  0.0

   power in the window by kind:
     clock buffers         2 cells   0.0477 mW
     trunk repeaters     208 cells   0.0754 mW
   cells that draw the most:
     0.0361 mW  clkbuf_4_1__f_clk   BUFx24_ASAP7_75t_R  (563.3, 104.2)  drop 10.97 mV
     0.0116 mW  clkbuf_leaf_2_clk   BUFx8_ASAP7_75t_R   (561.7, 104.2)  drop 10.13 mV
     0.0024 mW  trunk_repeater755   BUFx4_ASAP7_75t_L   (561.6, 104.2)  drop 10.13 mV
     0.0007 mW  each other trunk repeater, drop 0.5 to 0.8 mV

The drop is one row deep. The window lies over pair 2's pin group (about 553 to 576 um), where the power stage takes the spine's M5 straps off so that the station wires can reach the pins on M5, and the rails there are fed only from the straps on either side, up to 12 um away. The repeater column at x 561.4 um stands in that group in r15 as in r16, but its 208 repeaters draw 0.7 uW each and drop under 1 mV. What changed in r16 is that the clock tree put a BUFx24 of its fourth level and a BUFx8 leaf into one row of the group, and those two draw 48 uW on one rail.

The fix keeps the tree's buffers off every pin group: after the tree is built, the cts stage moves each clock buffer whose span meets a group in the spine to the nearer side of it, 1.5 um clear, and the stage's legalization places it (108 buffers in the new layout). The grid and the repeater columns are unchanged. The check alone on the new layout:

.. code-block:: text

   drop/VDD: 0.90529 % (at most 1.7), 6.34 mV at clkbuf_leaf_61_clk (68.418, 0.54)
   drop/VSS: 0.88571 % (at most 1.7), 6.2 mV at clkbuf_9_3__f_clk (68.742, 152.55)

and the same window:

.. code-block:: text

   x (um)   540  544  548  552  556  560  564  568  572  576  580  584  588
   117.7    0.1  0.1  0.2  0.2  0.3  0.4  0.4  0.5  0.6  0.7  0.7  0.3  0.1
   109.1    0.0  0.0  0.1  0.1  0.1  0.1  0.1  0.1  0.1  0.1  0.0  0.0  0.0
   104.8    0.1  0.1  0.2  0.3  0.5  0.6  0.6  0.6  0.4  0.3  0.2  0.1  0.1
   102.6    0.1  0.4  0.7  0.9  1.1  1.2  1.2  1.0  0.8  0.5  0.3  0.1  0.1
   100.4    0.2  0.1  0.2  0.4  0.5  0.6  0.6  0.6  0.5  0.4  0.2  0.1  0.1
    91.8    0.1  0.1  0.2  0.3  0.5  0.6  0.6  0.5  0.4  0.3  0.2  0.1  0.3
    87.5    0.0  0.1  0.1  0.3  0.4  0.5  0.5  0.5  0.3  0.3  0.2  0.1  0.0

   cells that draw the most:
     0.0114 mW  clkbuf_leaf_2_clk   BUFx6f_ASAP7_75t_R  (551.2, 104.2)  drop 0.69 mV
     0.0075 mW  clkbuf_8_5_0_clk    BUFx4_ASAP7_75t_R   (581.4, 119.9)  drop 0.72 mV
     0.0025 mW  trunk_repeater755   BUFx4_ASAP7_75t_L   (561.6, 104.2)  drop 1.23 mV

The worst spot of the top is now at the die's south and north edges in the west block, near the weight banks.

Hold: why the routed repair read hold better
--------------------------------------------

r16 aimed the routed repair at 22 ps because, at the common 10 ps, the repair read the top's hold at +10.1 ps and the final timing at -2.7 ps. The supposed cause was the two-corner session. It is not. On the layout of that trial, the worst hold path was timed four ways in the layout tool's timer:

.. list-table::
   :header-rows: 1

   * - parasitics
     - fast corner alone
     - slow and fast in one session
   * - sign-off's extractor (the final SPEF)
     - -2.69 ps
     - -2.69 ps
   * - the layout tool's extraction, written and read back as SPEF
     - +10.10 ps
     - +10.10 ps
   * - the same with no limit on a resistor's value
     - +9.75 ps
     - not run

Each corner of the session binds its own partition view and its own parasitics; the session itself changes nothing. The 13 ps come from the extraction. The path runs from ``u_partition_1/chain_out_data[53]`` into ``u_merge.south_input_data[53]``, and the capturing register's clock takes the tree's east branch through ``clkbuf_4_1__f_clk`` and back. Its stages read, in ps at FF:

.. list-table::
   :header-rows: 1

   * - stage of the capture clock
     - layout tool's extraction
     - sign-off's extractor
   * - ``clkbuf_4_1__f_clk``
     - 60.6
     - 70.6
   * - ``clkbuf_5_1_0_clk``
     - 56.8
     - 59.3
   * - ``clkbuf_6_4_0_clk``
     - 39.8
     - 44.7
   * - ``clkbuf_7_4_0_clk``
     - 34.4
     - 37.4
   * - clock at the register
     - 371.0
     - 398.1

The two extractions agree on each net's totals (``clknet_3_0_0_clk``: 3,831 against 3,838 ohm and 39.1 against 37.1 fF), but the layout tool spreads the capacitance along a wire in pieces of under 50 ohm, and sign-off's extractor keeps each wire piece whole (12 resistors on that net, the longest 1,945 ohm) with its capacitance at the piece's ends. On the long clock branches that makes sign-off's delays longer, and the capture clock later. The routed repair has only the layout tool's extraction.

The flow now has a stage ``final_repair`` after routing. It extracts the routed DEF with sign-off's extractor, reads that SPEF for both corners, pads only the ends under the common hold margin of 10 ps, and routes the changed nets again. The top's hold margin is back to the common one. Hold buffers in the top's final layout:

.. list-table::
   :header-rows: 1

   * - layout
     - hold margin of the tree's and the routed repair
     - hold buffers
     - hold, final timing at FF
   * - r15
     - 10 ps
     - 3,850
     - +5.8 ps
   * - r16
     - 22 ps
     - 6,844
     - +11.1 ps
   * - new
     - 10 ps, then ``final_repair`` at 10 ps
     - 3,811 (3,333 after the tree, 3,658 after the routed repair, 153 added by ``final_repair``)
     - +10.0 ps

The r15 count is from its layout rebuilt at d92bcfc. In the partition, ``final_repair`` added 36 hold buffers on 72 nets and took its hold from +8.6 to +10.0 ps.

Global route markers
--------------------

r16 left 13 markers, 8 of them in the gcell row at y 87.21 to 87.78 um, which the south partitions' edge at 87.48 um cuts in half. The gcells are 0.57 um square from the origin, so the south edge lies 0.27 um into its row and the north edge at 120.96 um 0.12 um into its own; no origin with that size puts both edges on gcell lines, and the spine's height, 33.48 um, is not a multiple of 0.57. A trial with ``global_route -grid_origin {0 270}`` left the grid where it was: the markers of that trial (22) stood in the same row at 87.21 to 87.78 um, and the router's own help says the option moves only the guides it saves. The gcell grid could not be placed.

In the new layout the top's global routes end with 5 markers, each one track over, all in the west block at x 60 to 67 um and y 83 to 85 um beside the weight banks, and none in the cut row. The top therefore returns to the flow's common limit of 10 markers. The cut row's markers went away with the hold buffers of the 22 ps margin; that is what was seen, and no other cause was tested.

The new layout in the flow
--------------------------

.. list-table::
   :header-rows: 1

   * - figure (final timing, sign-off's parasitics)
     - partition
     - top
   * - setup, SS
     - +16.7 ps
     - +24.3 ps, ``rgb_ready`` into the merge's read pointer
   * - hold, FF
     - +10.0 ps
     - +10.0 ps
   * - global route markers
     - 2
     - 5

``make handoff`` on the new layout wrote 26 views, now with the top's models at the typical corner and in shift mode at SS and FF, and passed all six read-back checks. Every partition cell is defined once in the top's GDS (0 of 222 repeated, where r15 had 215); the read-back was seen to fail on a copy with one kit cell's shapes doubled. The five models agree with the routed netlist within 0.78 ps at the ports compared.
