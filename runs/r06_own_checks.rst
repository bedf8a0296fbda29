r06: the project's own checks
=============================

``make own-checks`` runs the checks that the project writes for itself, for the targets of the Specification that sign-off does not measure. Each check has a make target of its own, prints a PASS or FAIL line for every item and exits non-zero on a failure. A check that cannot run fails as well: a missing file or report section, a line it cannot read, a crash or a time-out of 30 minutes.

.. list-table::
   :header-rows: 1

   * - target
     - check
     - input
   * - ``check-scan-dms_partition``, ``check-scan-dms_top``
     - scan shift through every chain, in the four-state simulator
     - placed netlists (``OWN_STAGE``), chain reports of the layout flow
   * - ``check-reset-unknowns-rtl``, ``check-reset-unknowns-synth``
     - no unknown control output after the minimum resets, in the four-state simulator
     - RTL, synthesized netlists
   * - ``check-slvt-share``
     - SLVT at most 25% of the logic cells at each level
     - placed DEFs
   * - ``check-channels``
     - channels between neighbouring partitions at most 10 um
     - the top's placed DEF
   * - ``check-utilization``
     - partition utilization within two points of 53%
     - the partition's placed DEF
   * - ``check-outline``
     - strip outline 4:1 within 5%, long axis east-west
     - the top's placed DEF
   * - ``check-port-edges``
     - every signal port of the top on the west edge
     - the top's placed DEF
   * - ``check-latencies``
     - weight broadcast at most 6 cycles and the same in all eight partitions, result chain at most 7
     - the latency testbench on the RTL
   * - ``check-ir-drop``
     - static drop of both levels added up, at most 2%
     - reports of whole sign-off runs
   * - ``check-flat-timing``
     - setup and hold of the strip as one netlist, modes func and shift, slow and fast corners
     - final netlists and extracted parasitics of both levels

Scan shift
----------

The scan check runs the netlist in shift mode (``scan_en`` and ``test_mode`` at 1, resets inactive, both clocks at 4 ns) from an unknown start. It shifts 128 pseudo-random bits into every chain at once and compares each chain's output bit by bit, which must appear exactly the chain's length of edges later. Every SDFH flop of the kit has QN only, so a chain of odd length returns its pattern inverted. Chain lengths are traced from the netlist, through buffers and inverters, and must agree with the layout flow's chain report. The expected polarity is that of the flops alone, so an inverter on a chain's path fails the check.

The cells are simulated from models written out of their Liberty views (functions, flip-flops and the clock gate's latch), because the kit's Verilog covers RVT only. The flip-flops load without delay, which is safe because clock buffers and gates are continuous assignments. Each run takes seconds in the four-state simulator. The same benches also build and pass in Verilator, where the top's netlist takes about 6 minutes to compile.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops
     - polarity at scan out
   * - dms_partition
     - 0 to 3
     - 1,153 each
     - inverted
   * - dms_top
     - 0 to 7, through four partitions each
     - 4,612 each
     - as shifted in
   * - dms_top
     - 8
     - 3,006
     - as shifted in
   * - dms_top
     - 9
     - 3,007
     - inverted
   * - dms_top
     - 10, on ``reg_clk``
     - 310
     - as shifted in

Unknown outputs after reset
---------------------------

The reset check starts from an unknown state with ``rst_n`` low for 16 ``clk`` cycles and ``reg_rst_n`` low for 4 ``reg_clk`` cycles, the minimum lengths of the Interface page, and every other input idle. From the first rising edge after each pin rises it samples ``raw_ready``, ``rgb_valid``, ``rgb_last`` and the eight partitions' ``chain_out_valid`` (on ``clk``) and ``reg_ack`` (on ``reg_clk``) 10 ps before every edge, for 200 ``clk`` cycles and then through one read of ``IDENT``. One unknown sample fails the check. The RTL runs with the project's models of the SRAMs and the clock gate, and the netlists with the cell models described above.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - measured
     - limit
     - verdict
   * - scan shift, partition
     - 4 chains, 128 bits out of each after 1,153 edges, inverted
     - every bit
     - pass
   * - scan shift, top
     - 11 chains, 128 bits out of each after its length
     - every bit
     - pass
   * - unknown control outputs, RTL
     - 0 in 246 ``clk`` and 41 ``reg_clk`` samples, IDENT reads 0x444D5301
     - none
     - pass
   * - unknown control outputs, synthesized netlists
     - 0 in 246 ``clk`` and 41 ``reg_clk`` samples, IDENT reads 0x444D5301
     - none
     - pass
   * - SLVT share
     - partition 8.3% (1,787 of 21,609), top 4.1% (732 of 17,798)
     - 25%
     - pass
   * - channels
     - 9.936 um, all six
     - 10 um
     - pass
   * - partition utilization
     - 54.2% (cells 3,614 um2, SRAMs 4,213 um2, outline 14,436 um2)
     - 53% +- 2
     - pass
   * - outline
     - 810.000 x 201.960 um, 4.011:1
     - 4:1 +- 5%, east-west
     - pass
   * - signal ports
     - 238 of 238 on the west edge
     - all
     - pass
   * - weight broadcast
     - 5 cycles, the same in all eight
     - 6
     - pass
   * - result chain
     - 5 cycles
     - 7
     - pass
   * - static IR drop, both levels
     - no whole run yet
     - 2%
     - fail
   * - flat timing
     - no final top yet
     - 0 ps
     - fail

The partition's first routed layout appeared while these checks were written, and some of them were run on a copy of it (``OWN_STAGE=final`` for the partition alone). On its final netlist, which has the clock tree and fill, the scan check passes on all four chains, and the SLVT share is 7.6% (1,734 of 22,884). Its utilization is 55.2% (cells 3,761 um2 without fill), which is outside the band: clock and repair buffers added about 150 um2 after placement::

  FAIL utilization dms_partition: 55.2% (cells 3761 um2, macros 4213 um2, outline 14436 um2), target 53% +- 2

The IR drop check fails because no whole sign-off run of either level exists yet, and flat timing fails because the top has no final netlist or extracted parasitics yet::

  FAIL ir_drop: [Errno 2] No such file or directory: 'build/signoff/dms_partition/report.json'
  FAIL flat_timing: missing input build/dms_top/final/dms_top.v

Flat timing was also run on the placed netlists, without parasitics and with ideal clocks, to try the script. Those figures time no wire and no clock tree, and are only a test of the script:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func
     - slow
     - +67.9
     - 0
     - +12.7
     - 0
   * - func
     - fast
     - +300.0
     - 0
     - -11.3
     - -18,036
   * - shift
     - slow
     - +603.4
     - 0
     - +12.7
     - 0
   * - shift
     - fast
     - +751.6
     - 0
     - -11.3
     - -18,036

The hold failures at the fast corner end at the SRAM pins, whose Liberty asks for 50 ps of hold. No hold repair has run yet, for example::

  Startpoint: u_partition_0/u_requests.activation_enable[1]$_DFF_P_
  Endpoint: u_partition_0/u_activation_buffer_1.u_macro
    34.9   34.9 ^ u_partition_0/u_requests.activation_enable[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    11.8   46.7 v u_partition_0/_22826_/Y (INVx2_ASAP7_75t_R)
    50.0   58.0   library hold time
                 -11.3   slack (VIOLATED)

Seen to fail
------------

Each check was run once on a bad input, made in a scratch folder under ``build/own_checks/bad`` from copies of the placed and synthesized results. Every run exited non-zero.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - scan shift, partition
     - the placed partition netlist with ``SE`` of ``weight_data_q[101]`` tied to 0
     - ``chain 1, edge 1153: scan_out 0, expected 1 (bit 0)`` and ``SCAN FAIL: 65 bits differ``
   * - scan shift, top
     - the same partition netlist in all eight instances
     - ``chain 5, edge 4612: scan_out 0, expected 1 (bit 0)`` and ``SCAN FAIL: 129 bits differ``
   * - scan shift, polarity
     - the placed partition netlist with an inverter in front of the ``SI`` pin of ``weight_data_q[101]``
     - ``dms_partition chain 2: 1153 flops, 1153 elements, 1 inversions besides the flops`` and ``SCAN FAIL: 128 bits differ``
   * - scan shift, chain report
     - the partition's chain report with chain 0 at 1,152 flops
     - ``FAIL scan_chains: dms_partition chain 0 has 1153 elements, the flow's report 1152``
   * - unknown control outputs
     - the synthesized top netlist with the ``D`` pin of ``u_merge.rgb_valid`` on its own ``QN``, so that the register never resets
     - ``16.454 ns: rgb_valid is x`` and ``RESET FAIL: 245 samples of a control output were unknown``
   * - either simulation
     - the tool include without the simulator's recipe
     - ``the tool include defines no four_state_simulation.  Stop.``
   * - SLVT share
     - the placed partition DEF with every LVT and RVT cell renamed to its SLVT twin
     - ``FAIL slvt_share dms_partition: 21454 of 21454 cells, 100.0%, limit 25%``
   * - channels
     - the placed top DEF with ``u_partition_2`` moved 1 um east
     - ``FAIL channel u_partition_0 to u_partition_2: 10.936 um, limit 10 um``
   * - partition utilization
     - the placed partition DEF with the die 97.2 um tall
     - ``FAIL utilization dms_partition: 48.8% (cells 3613 um2, macros 4213 um2, outline 16040 um2)``
   * - partition utilization
     - the placed partition DEF cut off after 3 MB
     - ``no END DESIGN, the file is cut short``
   * - outline
     - the placed top DEF with the die turned to 201.96 x 810 um
     - ``FAIL outline dms_top: 201.960 x 810.000 um (east-west by north-south), 0.249:1``
   * - signal ports
     - the placed top DEF with ``raw_valid`` moved to the north edge
     - ``FAIL port_edges dms_top: 237 of 238 signal ports on the west edge raw_valid (M4 at 399.904, 201.948)``
   * - latencies
     - the testbench's log with ``FIGURE broadcast_cycles 7``, and the log without its ``BENCH PASS`` line
     - ``FAIL broadcast_cycles: 7 cycles, limit 6`` and ``FAIL latency_bench: no BENCH PASS line``
   * - static IR drop
     - two reports in the form of whole runs, with 0.5% for the partition and 1.7% for the top
     - ``FAIL ir_drop: dms_partition 0.500% + dms_top 1.700% = 2.200%, limit 2%``
   * - flat timing
     - the placed netlists with a SPEF of one net for each level
     - ``FAIL flat_timing func slow: 209678 drivers without parasitics``

Not checked
-----------

Flat timing has not run on two final netlists with their parasitics. With the partition's final netlist and SPEF, read at each of the eight instances, and the placed top, every partition net was annotated and only the top's 18,933 drivers were left without parasitics, so the check failed as it should. How the top's own SPEF names the partitions' pins will show with the first routed top. Clocks were ideal in these trial runs, because the placed top has no clock tree. The four-state runs use models without delays, so they show function and unknowns, not timing. The channel check measures the gaps between partitions of a row, not the channel between the west block and pair 0, which has no instance to measure.
