r11: whole sign-off runs of both levels
=======================================

Both levels were signed off on the layouts of r10, with the partition's M5 straps at 2.16 um. Each run is the sign-off command's whole run in both modes at the three corners.

Partition
---------

The first run failed only its record check, since the outline and wire length had changed from r07. The run with ``--record`` then gave SIGNOFF PASS (``runs/dms_partition_signoff.txt``, ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, SS
     - +21.4 ps
   * - hold, func, FF
     - +8.0 ps
   * - clock skew
     - 26.9 ps
   * - static IR drop
     - 0.123% (limit 0.3%)
   * - power
     - 48.6 mW
   * - utilization
     - 54.0%
   * - DRC, router markers
     - 0, 0

Top
---

The first whole run of the top left four items open, each found for the first time:

.. code-block:: text

   OPEN  crossings    fail other/rst_n: reg_rst_n: matches no crossing that an earlier entry has not taken
   OPEN  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: reg_rst_n, rst_n
   OPEN  slack        fail setup/func/SS: -0.022973 ns ... u_station_s0.weight_data_out[12] to u_station_s1.weight_data_out[12]
   OPEN  constrained  fail port_hold: 2 ports are timed against a clock for setup, with hold cut: reg_rst_n, rst_n

The diagnosis and fixes:

- The crossing entry for the reset pins in shift matched nothing, because sign-off searches the functional mode alone. It was removed.
- The bypass cells of the reset synchronizers were held with ``dont_touch`` before ``buffer_ports``, which then left both reset ports unbuffered. They are now held after it.
- In shift the reset pins had input delays with hold cut. They are now bounded as asynchronous pins with ``set_max_delay 889 -ignore_clock_latency``, as in the functional mode.
- Trunk bits from S0 to S1 (521 um, repeaters of BUFx2 to INVx3 at slews near 150 ps) read 35 ps slower at sign-off than in the flow. The top's repairs now aim at +30 ps, and at +50 ps on the routed wires; the flow then reads +52.3 ps, and sign-off +24.5 ps.

The second run passed every check but one. ``sdc`` failed ``limits/shift: set_max_delay: 4 (at most 0.889)``, because the new bound in shift was one shift period. It is now 889 ps. That change does not touch the functional mode that the layout flow reads, and a rebuild from a clean checkout gave the same top GDS and DEF bit for bit.

.. list-table::
   :header-rows: 1

   * - figure, second run
     - value
   * - setup, SS
     - +24.5 ps
   * - hold, FF
     - +5.7 ps
   * - power, with each partition at 48.6 mW
     - 438.5 mW
   * - DRC, LVS, routing, IR drop, levels
     - pass
   * - checks
     - 28 passed, sdc failed

The third run, with the bound at 889 ps and ``--record``, gives SIGNOFF PASS: 29 checks passed (``runs/dms_top_signoff.txt``).

Flat timing and own checks
--------------------------

On the final layouts, ``make own-checks OWN_STAGE=final`` passes every check but the summed IR drop, which needs both levels' whole-run reports in ``build/signoff``: scan shift through all chains of both levels, no unknown control output after reset, SLVT 7.6% and 7.3%, channels 9.936 um, partition utilization 53.7%, outline 3.994:1, 238 of 238 ports on the west edge, broadcast 5 cycles and chain 5 cycles.

.. list-table::
   :header-rows: 1

   * - flat timing
     - setup WNS (ps)
     - hold WNS (ps)
   * - func, SS
     - +16.6
     - +24.3
   * - func, FF
     - +250.9
     - +10.0
   * - shift, SS
     - +507.3
     - +24.3
   * - shift, FF
     - +709.1
     - +10.0
