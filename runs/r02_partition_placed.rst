r02: partition placed on its floorplan
======================================

The synthesized partition (20,313 cells) went through floorplan, taps and power grid, scan flop swap, global placement with the four chains stitched by location, timing repair and detailed placement, each stage in a session of its own and saved as a database.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair and legalization
   * - worst slack (ps)
     - +12.7
     - +9.2
   * - TNS (ps)
     - 0
     - 0
   * - cells, taps and repair buffers included
     -
     - 23,979
   * - utilization, cells and SRAMs over the core
     -
     - 54.5%
   * - SLVT share of logic cells
     -
     - 8.2%

The worst path after repair runs inside a requantizer, from a partial product to its sum, through a chain of full adders::

  Startpoint: g_requantizer[2].u_requantizer.nibble_product[1][9]$_DFF_P_
  Endpoint: g_requantizer[2].u_requantizer.sum_3[31]$_DFF_P_
     94.1   94.1 v .../QN (SDFHx1_ASAP7_75t_R)
     34.3  128.4 ^ _25410_/CON (FAx1_ASAP7_75t_L)
  ...
     48.7  764.4 ^ _28412_/CON (FAx1_ASAP7_75t_R)
                  812.0   data arrival time
                  821.3   data required time
                    9.2   slack (MET)

An earlier flow ran placement, repair and legalization in one session. Its own report disagreed with a fresh read of the saved database by up to 150 ps on long nets, because the place-and-route tool keeps its plans for long nets in the session only. Each of these steps now runs in a session of its own, and the figure above is read after legalization from the saved database.

The four chains hold 1,153 scan flops each, with no plain flip-flop left, and every item of the floorplan check passes (outline, placement, utilization, halos, taps, pin edges and tracks, matching chain pins, macro orientation and pin tracks, routing and supply layers, chains, the ``scan_en`` tree). Not run: the clock tree, hold repair, routing, power and drop.
