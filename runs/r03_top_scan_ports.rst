r03 and r04: the top placed, and the scan ports at speed
========================================================

With the partition's placed views, the top (12,979 cells of its own) placed at -261.8 ps (r03). All 98 failing ends started at ``scan_en`` or ``scan_in``::

  400.0  400.0 v input external delay
    8.5  408.5 v scan_en (in)
  ...
    9.4  770.7 v u_partition_7/scan_en (dms_partition)
  -355.1  508.9   library setup time
          -261.8   slack (VIOLATED)

Inside a partition ``scan_en`` reaches 4,612 scan enables through a buffer tree, so the partition's view asks about 355 ps of setup at that pin. With the 400 ps input delay of the functional mode about 110 ps remain for 700 um of spine, which no buffering reaches.

In the functional mode ``scan_en`` is held at 0, and the shift mode times its paths at 4 ns. The top's constraints now hold it at 0 by case analysis in the functional mode, with that reason written beside it, and the flow leaves it free in no other way. The input delay of 400 ps stays on every scan port. With that, the top placed at +11.1 ps and no failing end (r04).

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r04
   * - worst slack (ps)
     - -261.8
     - +11.1
   * - TNS (ps)
     - -2,077
     - 0
   * - failing ends
     - 98
     - 0
   * - SLVT share of logic cells
     - 5.7%
     - 3.8%

The worst path of r04 is ``scan_in[7]`` into ``u_partition_7``, which the partition's view still times against its scan flop's setup, through 13 buffers along the spine::

  400.0  400.0 v input external delay
  ...
    2.4  778.9 v u_partition_7/scan_in[3] (dms_partition)
  -74.0  790.0   library setup time
            11.1   slack (MET)

The repair at the top goes by the worst end. While the scan ends could not meet, it left ends within reach behind, and a setting of the place-and-route tool that closes those took the TNS of r03 from -10,729 to -2,077 ps. It is one of the tool's hooks in ``tools/``.

Global routing was tried once on each level outside the flow, as a look ahead: 14 gcell edges overflow in the partition and 15 at the top, the worst at 107% and 102%. Routing is the next stage. Not run: the clock tree, hold, routing, power and drop.
