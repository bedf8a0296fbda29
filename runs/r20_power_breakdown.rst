r20: where the power goes, on the release 1.1 layout
===================================================

A first breakdown of the workload power, made from the sign-off runs of r18 (the release 1.1 layout) with no new layout. ``scripts/power_breakdown.py`` sums the instance powers that sign-off's power check writes (``power/instances.tsv``, typical corner, workload bench) by kind and by unit, and adds what sign-off counts beyond them; ``scripts/clock_gating_share.py`` follows every register's clock pin in the routed netlist to the first clock gate. The SRAM enables and port activities are read from sign-off's activity file of the same run. Both scripts fail on a missing file, a level that is not there, or parts that do not add up to sign-off's figure, and were seen to fail on a missing folder and on a wrong level name.

Sign-off's lines:

.. code-block:: text

   power total 48.6 mW on the run test=workload, mode func, corner TT          (partition)
   note: each dms_partition counts with the 48.6 mW of its own run             (top)
   note: the power of fakeram_256x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

By kind
-------

The partition (``python3 scripts/power_breakdown.py build/signoff/dms_partition``):

.. code-block:: text

   kind                              cells  internal switching  leakage  total mW  share
   SRAMs                                 7    21.183     0.006    0.902    22.091  45.5%
   partitions                            0     0.000     0.000    0.000     0.000   0.0%
   clock buffers                       284     0.886     1.350    0.000     2.236   4.6%
   clock gates                          24     0.034     0.007    0.002     0.043   0.1%
   registers                          4612     3.673     0.150    0.007     3.830   7.9%
   trunk repeaters                       0     0.000     0.000    0.000     0.000   0.0%
   hold buffers                       1384     0.027     0.008    0.000     0.036   0.1%
   other buffers and inverters        5144     0.062     0.368    0.013     0.444   0.9%
   combinational logic               11743     0.428     0.487    0.010     0.925   1.9%
   physical cells                   212380     0.000     0.000    0.000     0.000   0.0%
   macros beyond their Liberty                                             19.000  39.1%
   all (sign-off power_mw)          235578                                 48.605
   
   units by power (mW), the 12 largest:
     (layout and top-level cells)        3.944  (clock buffers 2.236, combinational logic 0.925, other buffers and inverters 0.444, registers 0.304, hold buffers 0.036)
     u_activation_buffer_0               3.158  (SRAMs 3.158)
     u_activation_buffer_1               3.157  (SRAMs 3.157)
     u_skip_buffer_2                     3.156  (SRAMs 3.156)
     u_skip_buffer_1                     3.155  (SRAMs 3.155)
     u_input_buffer_0                    3.155  (SRAMs 3.155)
     u_input_buffer_1                    3.155  (SRAMs 3.155)
     u_output_buffer                     3.155  (SRAMs 3.155)
     u_lane_array                        2.098  (registers 2.073, clock gates 0.024)
     g_requantizer[*]                    0.984  (registers 0.980, clock gates 0.004)
     u_control                           0.264  (registers 0.262, clock gates 0.002)
     u_result_hop                        0.085  (registers 0.083, clock gates 0.002)

The top's own cells; the eight partitions count inside "macros beyond their Liberty" with 48.6 mW each (388.8 mW), beside the four weight banks' 8 mW each of ``power.macro_mw``:

.. code-block:: text

   kind                              cells  internal switching  leakage  total mW  share
   SRAMs                                 4    12.109     0.039    0.516    12.663   2.9%
   partitions                            8     0.000     0.000    0.000     0.000   0.0%
   clock buffers                       860     0.658     1.184    0.000     1.843   0.4%
   clock gates                          76     0.083     0.003    0.005     0.090   0.0%
   registers                          6323     2.029     0.106    0.003     2.139   0.5%
   trunk repeaters                    1040     0.072     0.318    0.002     0.392   0.1%
   hold buffers                       3811     0.005     0.001    0.001     0.006   0.0%
   other buffers and inverters        5865     0.058     0.272    0.007     0.338   0.1%
   combinational logic                4495     0.057     0.179    0.003     0.239   0.1%
   physical cells                  1206655     0.000     0.000    0.000     0.000   0.0%
   macros beyond their Liberty                                            420.837  96.0%
   all (sign-off power_mw)         1229137                                438.548
   
   units by power (mW), the 12 largest:
     u_weight_bank_2                     3.173  (SRAMs 3.173)
     u_weight_bank_3                     3.167  (SRAMs 3.167)
     u_weight_bank_0                     3.166  (SRAMs 3.166)
     u_weight_bank_1                     3.158  (SRAMs 3.158)
     (layout and top-level cells)        2.819  (clock buffers 1.843, trunk repeaters 0.392, other buffers and inverters 0.338, combinational logic 0.239, hold buffers 0.006)
     u_merge                             0.470  (registers 0.389, clock gates 0.080)
     u_station_s0                        0.366  (registers 0.366)
     u_station_pair_1                    0.299  (registers 0.299)
     u_station_pair_0                    0.299  (registers 0.299)
     u_station_s1                        0.299  (registers 0.299)
     u_sequencer                         0.276  (registers 0.271, clock gates 0.005)
     u_dispatcher                        0.151  (registers 0.149, clock gates 0.003)

Of the strip's 438.5 mW, 8 x 48.6 = 388.8 mW are the partitions. In each partition, 19.0 mW are the SRAMs' ``power.macro_mw`` of the locked limits (3.0 mW for each fakeram_256x64 and 2.0 mW for each fakeram7_256x32), which no design change moves, 22.1 mW are the SRAMs' own Liberty, and 7.5 mW are the standard cells, 2.2 mW of them the clock tree's buffers and 3.8 mW the registers.

The SRAMs
---------

The SRAMs' Liberty charges 1.345 pJ on each edge of their ``clk`` pin, whatever the enable: 2.69 pJ a cycle, 3.03 mW at 1.125 GHz, which is 21.2 of the 22.1 mW. The enables are seldom high on the workload (duty of ``ce_in``, the share of cycles in which the SRAM is enabled):

.. list-table::
   :header-rows: 1

   * - SRAM
     - ``ce_in`` high
     - ``we_in`` high
   * - ``u_activation_buffer_0``, ``_1``
     - 4.9%, 5.0%
     - 0.40%, 0.35%
   * - ``u_skip_buffer_2``
     - 2.5%
     - 0.15%
   * - ``u_input_buffer_0``, ``_1``
     - 0.71%, 0.71%
     - 0.08%, 0.08%
   * - ``u_skip_buffer_1``
     - 0.69%
     - 0.15%
   * - ``u_output_buffer``
     - 0.31%
     - 0.15%

So about 20 of the 22.1 mW in each partition, some 160 mW over the strip, are clock edges at SRAMs that do nothing in that cycle, and the four weight banks' 12.1 mW of clock-pin power are of the same kind. The address pins move in cycles without an enable too (``u_activation_buffer_0``: 0.013 toggles a bit a cycle against an enable duty of 4.9%), but their pins' energy is small (0.013 pJ an edge). This is the largest cause, and the power recovery starts there.

Registers behind a clock gate
-----------------------------

In the partition (``python3 scripts/clock_gating_share.py build/dms_partition/final/dms_partition.v --top dms_partition``):

.. code-block:: text

   unit                               registers   gated  share
   u_lane_array                            2360    1136  48.1%
   g_requantizer[*]                         915     210  23.0%
   u_scales                                 512     512 100.0%
   u_control                                240      54  22.5%
   (top-level registers)                    208       0   0.0%
   u_requests                               188     128  68.1%
   u_result_hop                             125      64  51.2%
   u_read_port                               64      64 100.0%
   all                                     4612    2168  47.0%

In the top:

.. code-block:: text

   unit                               registers   gated  share
   u_merge                                 4377    4096  93.6%
   u_register_port                          308     256  83.1%
   u_core_registers                         281     256  91.1%
   u_sequencer                              277     128  46.2%
   u_dispatcher                             236     132  55.9%
   u_station_pair_0                         208       0   0.0%
   u_station_pair_1                         208       0   0.0%
   u_station_s0                             208       0   0.0%
   u_station_s1                             208       0   0.0%
   u_command_arbiter                          8       0   0.0%
   u_core_reset_sync                          2       0   0.0%
   u_register_reset_sync                      2       0   0.0%
   all                                     6323    4868  77.0%

The 208 ungated registers at the partition's own level are the input registers of the spine buses, and 832 of the top's 1,455 ungated registers are the four stations; both load every cycle by design.

Activity on the partition's ports
---------------------------------

Mean toggles a bit a cycle on the workload: ``weight_data`` 0.091 with ``weight_valid`` high in 18.2% of cycles, ``tile_data`` 0.0053, ``chain_in_data`` 0.0009. The nets of ``u_lane_array`` toggle 0.26 times a cycle on average.

Not done in this run
--------------------

- Whether the MAC operands toggle in cycles whose products are thrown away, and whether weight bits move when no lane loads them, needs the activity of those nets against the lanes' load and valid signals cycle by cycle; the activity file gives only totals, and this was not traced.
- No recovery step has been made yet; the SRAM clock edges above are the first.
