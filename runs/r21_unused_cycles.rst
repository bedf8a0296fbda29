r21: what the lanes, the weight trunk and the SRAMs do in unused cycles
=======================================================================

r20 left one question open: do the MAC operands, the weight bits and the SRAM pins move in the cycles whose results are thrown away? Sign-off's activity file gives only totals, so we counted on the RTL instead. ``make activity-trace`` compiles ``scripts/activity_monitor.sv`` with the workload bench of each level (``+test=workload``, the run whose activity gives sign-off's power) and binds counters into ``dms_lane``, ``dms_lane_array``, ``dms_partition`` and ``dms_top``. Each counter samples its nets at every rising edge of ``clk`` and judges the cycle by the control signals around it. ``scripts/activity_trace.py`` turns the counts into the tables in ``build/activity/dms_partition/activity.txt`` and ``build/activity/dms_top/activity.txt``.

The run is the whole workload bench: 334,450 cycles of ``clk`` at 0.889 ns, reset and program load included, as sign-off counts it (no power window is set). The bench still ends in ``BENCH PASS`` with ``FIGURE batch_cycles 61635``. Figures are for ``u_partition_0``, whose power is the partition's in sign-off. The eight partitions have the same weight bus counts, SRAM accesses and address toggles. Their operand toggles lie within 2.6% of each other, and their SRAM write data toggles differ with their data.

The counts agree with r20 where both have a figure: the SRAM enable duties (4.9%, 5.0%, 2.5%, 0.71%, 0.69% and 0.31%), ``weight_valid`` high in 18.2% of cycles and 0.091 toggles a bit a cycle on ``weight_data``.

When a result counts as used
----------------------------

A lane registers its two nibble products at every edge of the ungated ``clk``. The accumulator takes them only while ``acc_enable`` is high, which the lane sequencer raises in the two cycles after a weight beat reaches the lanes (``beat_2`` and ``beat_3``). We therefore took these rules:

- The operands of a cycle (the column's ``activation`` register and the row's eight bits of ``weight_half``) are used when ``acc_enable`` is high in the next cycle, the one in which their product sits in the product registers.
- The product registers are used in a cycle with ``acc_enable`` high.
- The adder output is used in a cycle with ``acc_enable`` high and ``acc_clear`` low, because a clear loads the product alone.
- The accumulator's toggles are split by whether it was loaded at the edge before.

A product that the accumulator takes counts as used, also when it is zero and also when its column's position lies past the window, so that no write follows.

For the SRAMs, a read counts as consumed when the register behind the macro loads in the next cycle from that macro: the read port's data register (``data_load`` with the buffer's bit of ``data_select``) for the six activation buffers, ``word_load`` of the drain for the output buffer, and at the top the weight bus register (``bus_pending``), the descriptor fields (``fields_pending``) or the register port's result word (``READ_WAIT``) for the bank that ``read_bank`` names.

MAC lanes
---------

The lanes accumulate in 121,808 cycles (36.4%) and hold in 212,642. Bits are the lane pins, 24 lanes at a time. The activation nets are shared by the eight lanes of a column and the weight nets by the three lanes of a row, so the rates a bit are those of the nets.

.. code-block:: text

   item                bits  toggles used  toggles dropped  used per bit per cycle  dropped per bit per cycle  dropped share
   activation operand   192     9,004,264            1,264                 0.14022                    0.00002           0.0%
   weight operand       192    11,655,297                0                 0.18151                    0.00000           0.0%
   product registers    576    24,646,800            3,218                 0.12794                    0.00002           0.0%
   adder output         648    14,561,438          123,239                 0.06719                    0.00057           0.8%
   accumulator          624    14,627,106                0                 0.07009                    0.00000           0.0%

The operands hold still between weight beats, so almost nothing switches in the 64% of cycles that accumulate nothing. Nearly all dropped adder toggles fall in the clear cycles: a separate count on lane 0 of column 0 put 4,984 of its 5,139 there. What those cycles do cost is clock edges. The 576 product registers, 24 activation registers and 624 accumulator bits (1,224 of the array's 2,360 registers, the ungated ones of r20) take every edge of ``clk``, 212,642 of them with nothing to load.

Of the 2,923,392 accumulated products, 1,021,328 (34.9%) have a zero activation, and 10,992 (0.4%) a zero weight. Padding, positions past the window and zeros after the activation function are not told apart.

Weight bits
-----------

Each cycle is judged by its own bus's valid and kind. A weight beat is the only kind that the lanes load. A scale beat goes to the scale store and a descriptor beat to the layer configuration.

.. code-block:: text

   bus            bits  cycles of the class        cycles    toggles  per bit per cycle  per bit per cycle of the class
   weight_data     128  valid low                 273,480          0            0.00000                         0.00000
                        weight beat                60,904  3,896,992            0.09103                         0.49989
                        scale or descriptor beat       66      4,059            0.00009                         0.48047
   weight_data_q   128  valid low                 273,480          0            0.00000                         0.00000
                        weight beat                60,904  3,896,992            0.09103                         0.49989
                        scale or descriptor beat       66      4,059            0.00009                         0.48047
   weight_high      64  not clocked               273,526          0            0.00000                         0.00000
                        weight beat loaded         60,904  1,953,988            0.09129                         0.50130
                        reset                          20          0            0.00000                         0.00000
   weight_half      64  not clocked               212,622          0            0.00000                         0.00000
                        weight beat loaded         60,904  1,941,667            0.09071                         0.49814
                        high half moved in         60,904  1,943,432            0.09079                         0.49859
                        reset                          20          0            0.00000                         0.00000

At the top, each of the five trunk segments (the sequencer's output register, S0's outputs, which cross the repeaters to S1, and the outputs of S1 and of the two pair stations) shows exactly the rows of ``weight_data`` above: 0 toggles in the 273,480 cycles with valid low, 3,896,992 with weight beats and 4,059 with scale or descriptor beats. The sequencer's weight data register is clock gated by ``bus_pending``, and the stations only pass on what it holds, so the trunk keeps its last beat between beats. Bits toggle without a lane load only in the 66 scale and descriptor beats (0.1% of the bus's toggles). The stations' 832 registers and each partition's 208 input registers have no clock gate, so they take every edge. In 81.8% of cycles the weight bus in them has valid low and unchanged data. Their tile and command bits were not counted.

SRAMs
-----

Every read is consumed, in the partitions and in the banks:

.. list-table::
   :header-rows: 1

   * - SRAM
     - enable
     - write
     - read, all consumed
     - address toggles, enable low (a bit a cycle)
     - write data toggles without a write (a bit a cycle)
   * - ``u_input_buffer_0``, ``_1``
     - 2,372 (0.71%)
     - 256
     - 2,116
     - 4,354 (0.00163), 4,346 (0.00162)
     - 107,003 (0.00500), 107,391 (0.00502)
   * - ``u_activation_buffer_0``
     - 16,400 (4.9%)
     - 1,352
     - 15,048
     - 0
     - 27,736 (0.00130)
   * - ``u_activation_buffer_1``
     - 16,820 (5.0%)
     - 1,168
     - 15,652
     - 0
     - 33,778 (0.00158)
   * - ``u_skip_buffer_1``
     - 2,312 (0.69%)
     - 512
     - 1,800
     - 0
     - 50,361 (0.00235)
   * - ``u_skip_buffer_2``
     - 8,256 (2.5%)
     - 512
     - 7,744
     - 0
     - 0
   * - ``u_output_buffer``
     - 1,024 (0.31%)
     - 512
     - 512
     - 0
     - 0
   * - ``u_weight_bank_0``
     - 21,952 (6.6%)
     - 256
     - 21,696
     - 62,102 (0.02321)
     - 88,281 (0.00103)
   * - ``u_weight_bank_1``
     - 6,400 (1.9%)
     - 256
     - 6,144
     - 62,102 (0.02321)
     - 88,150 (0.00103)
   * - ``u_weight_bank_2``
     - 19,264 (5.8%)
     - 256
     - 19,008
     - 62,102 (0.02321)
     - 87,950 (0.00103)
   * - ``u_weight_bank_3``
     - 14,329 (4.3%)
     - 185
     - 14,144
     - 61,894 (0.02313)
     - 98,583 (0.00115)

This corrects r20 on the address pins. The 0.013 toggles a bit a cycle of ``u_activation_buffer_0`` all fall in cycles with the enable high, because the request registers load the address only with a request. Only the input buffers' addresses move with the enable low, when the select in front of them turns back from the tile address to the read address.

Some pins carry data that the SRAM does not take. The input buffers' write data is ``tile_data_q``, which carries the tile beats of all eight partitions. Buffers A, B and skip buffer 1 share the ``word_data`` register, so a write to one of them moves the data pins of the other two. The banks share one address, the sequencer's word address (``beat_address[8:1]`` while it streams), which steps at the edge after each read. It therefore moves in the cycles between reads, with every bank's enable low. Only 208 toggles, at bank 3, came with an enable.

The banks read 60,992 words: 60,970 for the beats on the bus (60,904 weight beats, 44 scale and 22 descriptor beats) and 22 descriptor peeks. A separate count in the sequencer found the 22 peeks and no bank read by the register port. A beat read fetches 256 bits and the bus register takes 128 of them, so every weight word is read once for each half. The input buffers' reads are consumed, but the read port keeps 32 of their 64 bits (bits 11:4 of each 16-bit field).

Seen to fail
------------

``make activity-trace ACTIVITY_MONITOR=scripts/missing_monitor.sv`` stopped before the run with ``FAIL activity: missing source files: scripts/missing_monitor.sv`` and make's exit code 2. A monitor that does not compile stopped it with ``FAIL dms_tb: exit 1, see build/activity/dms_partition/sim.log``. The tables step exited 1 on a copy of the partition's log with one garbled count (``line not understood``), on a copy without the output buffer's line (``lacks SRAM lines``), on the partition's log read as the top's (``lane lines in the top run``) and on a top log without one bank (``lacks weight bank lines``).

Not measured
------------

- No energy. These are toggle and access counts on the RTL. The clock edges at ungated registers and at the SRAMs' clock pins are not toggles of the nets counted here, and their power stays that of r20.
- Glitches. The adder output and the other nets are sampled once a cycle.
- Accumulated products of columns whose position lies past the window, which no write follows, are counted as used and not separated.
- The weight bus's ``valid`` and ``kind`` bits, and the tile and command buses on the trunk, were not counted.
- The RTL counts were not compared net by net with sign-off's activity of the final netlist, which keeps every register by name.
