r10: the outline at 53%, and the top routed to GDS
=================================================

The partition was widened to the outline that 53% utilization asks for, and the top was laid out again around it, through detailed routing, fill, extraction and GDS. Every run below used 8 threads from the same synthesized netlists, at the slow corner unless a corner is named.

Partition
---------

At 165.024 um the routed partition held 7,906 um2 of cells and SRAMs (55.6%, r07). At 53% that asks for 14,917 um2, which at the same height is 395 steps of 0.432 um, so the partition is now 170.64 x 87.48 um. Two faults came up on the way.

- One global route edge above ``u_activation_buffer_0`` stayed a track over. The write data of three SRAMs ran along the 0.3 um strip above the row from one pin channel to the next. The region adjustment that was meant to close that strip changed none of its edges (the same edge, capacity 7 and usage 8, with the adjustment, without it, and with the region widened by a gcell). Obstructions on M2 and M4 above each SRAM closed it, and the global routes then ended with no overflow.
- Sign-off's electrical check failed ``port_buffers``: 45 chain inputs met logic with no buffer. The repair after global placement had rebuilt 88 cones of logic and taken 48 port buffers into them (``RSZ-9903``). Holding the port nets with ``dont_touch`` did not stop it, and ``buffer_ports`` after that repair gives those ports their buffer again.

.. list-table::
   :header-rows: 1

   * - partition
     - area (um2)
     - utilization
     - setup, extracted (ps)
     - hold, extracted (ps)
   * - 165.024 um (r07)
     - 7,906
     - 55.6%
     - +23.0 (sign-off)
     - +3.8 (sign-off, FF)
   * - 170.64 um, before the port buffers
     - 8,014
     - 53.7%
     - +10.8
     - +10.0
   * - 170.64 um, with the port buffers
     - 8,029
     - 53.8%
     - +5.7
     - +9.4
   * - 170.64 um, M5 straps at 2.16 um
     - 8,018
     - 53.7%
     - +16.6
     - +10.0

The partition's whole sign-off run on the layout with the port buffers failed only its static IR drop: 0.971% on VDD and 0.926% on VSS, against 0.3%, at ``clkbuf_leaf_6_clk`` (39.69, 66.96) um. All 62 pins under the limit sat on one row of rails in the pin channel between ``u_skip_buffer_1`` and ``u_skip_buffer_2``. At a pitch of 5.4 um the channel held one VDD strap, 4.7 um from the leaf buffer along M1 and M2 rails of 0.018 um, because the strap on the channel's other side fell in the SRAM's halo, where rows and their vias stop. The straps now stand every 2.16 um. A pitch of 2.7 um was tried first and put the last strap on the east edge, beside the chain inputs on M4, where detailed routing left 40 violations.

Top
---

With the partitions 5.6 um wider the strip grew to 832.464 um, and a 27 um spine left a 4.12:1 outline. The spine now takes what 4:1 leaves, 33.48 um, and the strip is 832.464 x 208.44 um. The global routes were then judged one change at a time.

.. list-table::
   :header-rows: 1

   * - change
     - overflow at the last global route
     - setup / hold after repair (ps)
   * - wider partitions, 27 um spine
     - 8 edges, 5 short of tracks, where nets from the spine dipped over the partitions' edges
     - -22.7 / +0.4
   * - 33.48 um spine
     - 40 markers, 38 of them along x = 21.7 um, the port column's east side
     - +50.5 / -0.4
   * - every port between the banks
     - 6 edges, 2 short of tracks
     - +64.6 / +6.1
   * - ports at every third track
     - 17 markers at x = 21.7 um (taken back)
     - +30.0 / +7.4
   * - register port unfenced
     - 2 edges, 1 short of tracks
     - +19.7 / +0.8
   * - bank channel two steps wider
     - 5 edges, 4 short of tracks
     - +13.8 / +5.2

Two trials were taken back at once: a reserve of 0.15 on M4 to M7 gave 13 edges, and obstructions on M6 and M7 over the partitions, or over a 1.2 um band along their spine edges, gave 4,498 and 9 edges. The nets need the layers over the partitions.

The column at x = 21.7 um was the cause of most of the overflow. 826 nets crossed it, 262 of them from the register port's bank data registers to the core, and the tile and output streams, whose ports stood beside the banks and had to come back to the gap between them. With every port between the banks and only the reset synchronizers fenced, the column cleared.

The last few edges move about with every change of placement, and the last global routing rounds stall on them. A detailed routing trial on the run with 5 edges ended with no violation in 75 s, and setup and hold on the extracted wires were +11.4 ps and +10.0 ps. The flow now lets up to 10 markers through to detailed routing, and the top up to 60 (see below).

Three further faults followed.

- The reset synchronizers' bypass was mapped into one OA222 whose pin input stayed sensitized with ``test_mode`` at 0, so the functional mode timed ``rst_n`` to ``raw_ready`` and ``rgb_valid``. The wrapper now instantiates an inverter and an AO22, which the flow holds with ``dont_touch``.
- The repair after global routing left trunk bit 81 from S0 to S1 at -12.0 ps, below the floor for detailed routing. The top's repairs now aim at +10 ps.
- Every top stage had read the partition's slow view for the fast corner as well, so hold repair saw a clock-to-output of 306 ps where the fast view gives 176 ps. Flat timing found it: the chain from ``u_partition_0`` into the merge missed hold by 20.6 ps at FF, while the flow read +7.7 ps. With each corner's view the tree stage pads 1,784 ends, and 42 markers stay a track over the reserve in the gcell rows that the partitions' spine edges cut in half, none short of tracks. Detailed routing ended with no violation.

.. code-block:: text

   global routes: 42 markers of overflow, within the limit of 60
   [INFO DRT-0199]   Number of violations = 0.
   [INFO RCX-0911] Round 4 kept: setup slack 35.132, total 0.000, hold slack 10.077, pins at or over limits 0.

The extracted top read +36.2 ps setup and +10.1 ps hold in the flow. Rebuilt around the partition with the denser straps, the top's global routes end with 10 markers, detailed routing with no violation, and the extracted top reads +11.9 ps setup and +8.6 ps hold.

Flat timing
-----------

``make check-flat-timing`` reads both final netlists, each partition's SPEF at its instance and the top's SPEF, in a session for each mode and corner. Its first run failed by some 700 ps everywhere, because the constraints' mean clock arrival stayed at zero in that script. Once it was told that the trees were built, the input paths still missed hold by up to 126 ps: the mean of all registers takes in the partitions' registers, which the tree clocks about 100 ps before the top's. The check now takes the reference registers that the top's own view picks, and in shift the reset pins carry no hold requirement, because every register loads its scan input there.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func, SS
     - +11.9
     - +16.1
   * - func, FF
     - +238.7
     - +9.8
   * - shift, SS
     - +495.4
     - +16.1
   * - shift, FF
     - +705.5
     - +9.8

These are the figures on the final layouts of both levels, with the partition's straps at 2.16 um. With the straps at 5.4 um the same check had read +21.5 ps setup at SS and +9.9 ps hold at FF.

The whole sign-off runs of both levels are recorded in :doc:`r11_signoff_both_levels`.
