Batch count tests
=================

Release 2.1 is checked by release 2.0's testbench ``dms_tb`` with one run more, ``batch_count``, on the patched RTL, and by the unit bench of the sequencer in ``unit/``. The top bench sees the engine at its ports only, as release 2.0's runs do. Its expected counts follow "Batch count clear and wrap" in the Interface page, and in the framing runs they come from the reference model, which now keeps the batch count and the wrapped bit as well. ``make eco-batch-src`` writes the patched model, bench and bench list into ``build/eco/batch/src``, and the sign-off command runs that list::

    make eco-batch-src
    signoff run signoff/dms_top_batch.toml -j 4 --only lock,design,bench --out build/signoff/dms_top_batch.bench

What changes
------------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``model.patch``
     - The engine keeps the batch count, which every closed batch advances modulo 65,536, and the wrapped bit. ``ERROR_CLEAR`` bit 2 clears both, and a completion in the clear's cycle counts after it. The self-check "batch count" of ``dms_model.py check`` covers the wrap, the meeting cases, every combination of the clear bits and the core reset. ``framing_cases.py`` writes the model's batch count before and after each step's clear into two more columns of ``steps.hex``, and the three ``steps.hex`` files are regenerated. Their raw and expected beats are unchanged.
   * - ``tb.patch``
     - The run ``batch_count``. At the end of every case ``STATUS`` bits 15:4 must read 0, where release 2.0 looked at the count, busy and error only. In the framing runs a clear with bit 2 waits until every batch that the steps so far have closed has completed, and the count must then equal the model's before and after the write.
   * - ``tb/dms_tb_batch.svh``
     - the parts of ``batch_count``
   * - ``design.patch``
     - ``+test=batch_count`` joins the bench list with a random start state, which makes twelve runs, the most that the sign-off command takes
   * - ``unit/run.sh``
     - three more mutants, below

The run ``batch_count``
-----------------------

The run uses the head_only program, whose batch takes about 1,650 cycles. Its tile 0 is a frame of its own, and most parts send it again and again as a lone batch. Each part prints its name when it starts, and each failure message starts with the part's name.

.. list-table::
   :header-rows: 1

   * - part
     - what it checks
     - meeting cases
     - simulated time
   * - ``power_on``
     - Both resets at their minimum lengths (16 ``clk`` and 4 ``reg_clk`` cycles) from time 0, from the random start state that ``+verilator+rand+reset+2`` gives. The first access after them reads ``STATUS`` and ``FRAMING_BREAKS`` as 0, the wrapped bit among them. The program load follows.
     - core reset
     - 4.0 us
   * - ``clear_in_traffic``
     - A bit 2 clear requested while output beat 23 of batch A drains at 70% ``rgb_ready`` and the tiles of batch B stream in with 40% gaps. Batch B closes after the acknowledge, so the count reads 0 after the clear and 1 after batch B.
     - bit 2 alone
     - 4.5 us
   * - ``clear_meeting_completion``
     - A completion swept against a ``STATUS`` read and a bit 2 clear, one ``clk`` cycle at a time (below). The read in the completion's cycle returns the count from before it with busy at 1, and the read a cycle later the new count with busy at 0. Clears with the completion one cycle before their cycle, in it and one cycle after it leave the count at 0, 1 and 1, with the wrapped bit at 0. Each trial is checked against the case it was planned to hit.
     - completion and clear in the same cycle, completion and read in the same cycle
     - 60.7 us
   * - ``clear_combinations``
     - Every ``ERROR_CLEAR`` value from 0 to 7 with the error bit, the framing bit, ``FRAMING_BREAKS`` and the count all set before the write. The odd values also carry every bit without a field (``0xFFFFFFF9`` and so on). Each bit must clear its own fields and nothing else, and 0 changes nothing.
     - bit 2 alone, bits in any combination
     - 17.1 us
   * - ``other_indexes``
     - ``0xFFFFFFFF``, bit 2 among them, written to each of the 255 other indexes while every field is set. ``STATUS`` and ``FRAMING_BREAKS`` are read after each 16 indexes and must not change.
     -
     - 8.3 us
   * - ``register_resets``
     - A register reset of 4 ``reg_clk`` cycles in each cycle of a ``STATUS`` read with every field set. The first access after each reset reads every field unchanged.
     - register-domain reset alone
     - 2.8 us
   * - ``clear_twice``
     - A register reset in each cycle of a bit 2 clear. The first access after the reset shows whether the clear was carried out. A lone batch then completes, and the host clears again, which must leave the count at 0. The clear must have been carried out before the reset at least once, so that it is carried out twice with the completion between.
     - clear carried out twice
     - 32.6 us
   * - ``core_reset``
     - A core reset of 16 cycles while a batch computes, with every field set. The first access after it reads ``STATUS`` and ``FRAMING_BREAKS`` as 0, no beat of the cut batch comes out, and the next batch counts 1.
     - core reset
     - 4.8 us

The whole run simulates 135 us and takes 6.3 s of processor time in the sign-off command's build. On the patched RTL it passes, and so does every run of release 2.0 in the same list.

The sweep
~~~~~~~~~

The bench cannot see busy fall or the core carry out an access, so it places the completion by moving the lone tile's last raw beat. Offset ``n`` means that the beat is taken ``n`` cycles after the first ``clk`` edge that follows the access's request. The core carries out the access a fixed number of cycles after that edge only if every ``reg_clk`` edge of the crossing meets the ``clk`` edges at the same phase in each trial. The trials therefore stand on a grid of slots 708 ``reg_clk`` cycles apart, which is within 2 ps of 3,982 ``clk`` cycles, and the first slot is chosen so that none of the 16 ``reg_clk`` edges after a request comes within 4 ps of a ``clk`` edge in any of the 24 slots. Every trial must also give its first output beat the same number of cycles after its last raw beat, or the engine did not meet it in the same state.

Reads then find, by halving the range from -1,673 (the first output beat comes before the request) to +33 (the last raw beat comes after the acknowledge), the offset at which the read returns the count from before the completion. On the patched RTL that is -1,650, after 14 reads, and the three clears follow at -1,651, -1,650 and -1,649.

This rests on one assumption that the Interface page does not state: the core carries out a read and a write in the same cycle of their crossing. A clear that acted a cycle after a read of the same timing would shift the step of the clears by one offset and fail like a clear that wins its cycle.

Times
-----

Processor times of the sign-off command's bench check on the patched RTL, all runs passing:

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - processor time
   * - ``workload``
     - 297 us
     - 11.5 s
   * - ``backpressure``
     - 28 us
     - 1.5 s
   * - ``partial``
     - 156 us
     - 7.5 s
   * - ``registers``
     - 19 us
     - 1.1 s
   * - ``framing``
     - 46 us
     - 3.2 s
   * - ``core_reset``
     - 37 us
     - 1.5 s
   * - ``reg_reset``
     - 19 us
     - 0.7 s
   * - ``min_resets``
     - 20 us
     - 0.8 s
   * - ``overflow``
     - 160 us
     - 6.5 s
   * - ``framing_count``
     - 19 us
     - 0.8 s
   * - ``framing_saturation``
     - 118 us
     - 5.0 s
   * - ``batch_count``
     - 135 us
     - 6.3 s

The list takes 46 s in all, of which 40 s are release 2.0's runs, and the sign-off command notes that more than 40 s slows its gate-level and mutant checks.

On release 2.0's RTL
--------------------

``make eco-batch-bench-on-2.0`` copies the patched RTL, takes ``rtl.patch`` back out, and runs the patched bench and model on the result. It passes when ``framing_count`` and ``batch_count`` fail with the bench's own verdict and every other run passes, and so it did (107 s with the team's simulator):

.. list-table::
   :header-rows: 1

   * - run
     - first failure on release 2.0's RTL
   * - ``framing_count``
     - ``framing_breaks step 12, batch count after a clear with bit 2: register 02 reads 0004000c, expected 00000000 under mask ffff0010``
   * - ``batch_count``
     - ``clear_in_traffic, STATUS after the clear: register 02 reads 00010004, expected 00000004 under mask ffffffff``

Unit bench
----------

The wrap cannot be reached here. It takes 65,536 batches, about 4 x 10^9 cycles with the stock program of 61,635 cycles a batch, and still over 10^8 with head_only, which at the 24,000 cycles a second of this bench would take more than an hour. The unit bench in ``unit/`` drives the sequencer alone through three wraps in 19.4 million cycles, and covers the rows that need one (see its README). Five mutants were added to its three, and the bench fails on each:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - first failure
   * - ``wrap_beats_clear``
     - a wrap in the cycle of a clear leaves the wrapped bit at 1
     - ``clear in the completion cycle at 0xFFFF: count 0x0001 wrapped 1, expected 0x0001 0``
   * - ``wrapped_at_ffff``
     - the wrapped bit is set as the count reaches 0xFFFF
     - ``count to 0xFFFF, completion 65535: count 0xffff wrapped 1, expected 0xffff 0``
   * - ``clear_keeps_wrapped``
     - a clear leaves the wrapped bit as it is
     - ``clear while wrapped: count 0x0000 wrapped 1, expected 0x0000 0``
   * - ``clear_keeps_bit0``
     - a clear leaves bit 0 of the count as it was
     - ``clear between batches: count 0x0001 wrapped 0, expected 0x0000 0``
   * - ``reset_keeps_wrapped``
     - a core reset leaves the wrapped bit as it is
     - ``core reset in a completion cycle while wrapped: count 0x0000 wrapped 1, expected 0x0000 0``

The wrap at the ports
---------------------

Neither ``batch_count`` nor the unit bench reads ``STATUS`` bit 4 at 1 through the core registers, and the top bench cannot reach a wrap by running batches. The bench ``dms_wrap_tb`` in ``wrap/`` therefore starts the count near the wrap. After both resets and the head_only program it writes the count register directly, once for each value it needs, and from then on it works at the ports alone with release 2.0's source, sink, host and port monitor. The wrapped bit is never written. Only a completion at 0xFFFF can set it. The two levels share every file but the one that writes the count:

.. list-table::
   :header-rows: 1

   * - level
     - file
     - what the deposit writes
   * - patched RTL
     - ``wrap/count_rtl.sv``
     - ``u_sequencer.batch_count``, by a force and a release, so that the always_ff block holds the value until the count next changes
   * - ECO top's netlist, with the partition's final netlist
     - ``wrap/count_gates.sv``
     - the state of the 16 flip-flops ``u_sequencer.batch_count[N]$_SDFFE_PP0P_``. They are SDFHx1 cells with QN alone, and the cell models that ``scripts/cell_models.py`` writes hold their state inverted in ``IQN``, so each bit is written inverted

Every deposit is made at a falling ``clk`` edge on an idle engine, and the next access reads ``STATUS`` back whole, so a bit written with the wrong polarity or to the wrong flip-flop fails at once.

Both levels run in four states from an unknown start, in the simulator's four-state recipe as the own checks run theirs (``judged_simulation`` in ``scripts/checks.mk``). The run passes on exit 0 with ``BENCH PASS`` and no ``BENCH FAIL``. A missing input, a build error, the simulator's time-out of 600 s, the bench's own watchdog at 400 us and a run without a verdict all fail. Each part prints a ``PASS`` line when the next one starts::

    make check-wrap-rtl check-wrap-gates
    make check-wrap-bad-inputs

``check-wrap-rtl`` writes the patched sources first if they are out of date. The netlists are never rebuilt from here. They default to ``build/eco/batch/final/dms_top.v``, the partition's ``FLAT_PARTITION_NETLIST`` and, for the bad inputs, release 2.0's ``build/dms_top/final/dms_top.v``, and ``WRAP_TOP_NETLIST``, ``WRAP_PARTITION_NETLIST`` and ``WRAP_RELEASED_NETLIST`` name others, such as those of a cached build.

Input buffers
~~~~~~~~~~~~~

In four states the partitions that get no tile in a lone batch compute on SRAM words never written, which are unknown and trip the lanes' overflow assertion of the RTL (the weakness found in r30). The first part therefore runs two batches of eight copies of tile 0, one frame each, which write both input buffers of every partition. The sink checks all 1,024 output beats of each against tile 0's expected beats. No unknown reaches the datapath after that, and no assertion is disabled.

The parts
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - what it checks
     - simulated time
   * - ``power_on``
     - Both resets at their minimum lengths from time 0, then ``STATUS`` and ``FRAMING_BREAKS`` read 0. The program is loaded, run is set, and the two batches of eight tiles fill the input buffers.
     - 13.9 us
   * - ``wrap``
     - From a deposit of 0xFFFE, lone batches read back as count 0xFFFF with bit 4 at 0, then count 0 with bit 4 at 1, then count 1 with bit 4 still at 1. ``FRAMING_BREAKS`` reads 0 while bit 4 is 1.
     - 6.1 us
   * - ``wrapped_kept``
     - With bit 4 at 1, the error bit and the framing record set, ``ERROR_CLEAR`` 0x1, 0x2, 0x3 and 0xFFFFFFFB each clear their own fields and leave bit 4 and the count. After 16 framing breaks ``FRAMING_BREAKS`` reads 0x10 with bit 4 of ``STATUS`` at 1, then ``ERROR_CLEAR`` 0x4 clears the count and bit 4 alone, and ``FRAMING_BREAKS`` still reads 0x10.
     - 6.9 us
   * - ``resets``
     - From a deposit of 0xFFFF a batch wraps the count. A register reset of 4 ``reg_clk`` cycles leaves bit 4 at 1. A core reset of 16 cycles with every field set clears them all, and the next batch counts 1.
     - 6.3 us
   * - ``high_clears``
     - Deposits of 0xFFFF (with bit 4 at 1 from a wrap), 0xAAAA, 0x5555 and 0x7FFF, each read back and cleared by ``ERROR_CLEAR`` 0x4 to count 0 with bit 4 at 0. A batch after the last clear counts 1. Every count bit, bits 8 to 15 among them, is 1 in at least one of them when the clear acts.
     - 4.6 us
   * - ``meeting``
     - The sweep of ``batch_count`` ("The sweep" under "The run batch_count"), on the same phase grid of 708 ``reg_clk`` cycles: 14 ``STATUS`` reads find the offset at which the completion falls in the access's cycle (-1650 clk cycles at both levels). Bit 2 clears then meet a completion from deposited counts: at 0xFFFF with bit 4 already 1, at 0xFFFF with bit 4 at 0, and at 0xAAAA, 0x5555 and 0x7FFF, each ending at count 1 with bit 4 at 0. A clear one cycle after a wrap from 0xFFFF ends at count 0 with bit 4 at 0.
     - 73.3 us

Results
~~~~~~~

Both runs pass, on the patched RTL and on the ECO top's final netlist with the partition's, with the same log line for line. The whole bench simulates 111.1 us, about 125,000 ``clk`` cycles. Times are wall-clock on the 15-core build machine, with the simulator on 3 threads:

.. list-table::
   :header-rows: 1

   * - target
     - what runs
     - time
   * - ``check-wrap-rtl``
     - the patched RTL
     - 2.6 s
   * - ``check-wrap-gates``
     - cell models from Liberty (8 s), then the ECO top and eight partitions, about 216,000 cells besides fill and taps, in 1.3 GB
     - 25 to 27 s
   * - ``check-wrap-bad-inputs``
     - the five bad inputs below
     - 30 to 38 s

The bench also builds in the simulator's two-state build and passes there on the patched RTL from the random start of ``+verilator+rand+reset+2``, in 15 s. That run was made by hand and is not a target.

``check-wrap-bad-inputs`` makes each bad input with the edits of ``wrap/mutate.py``, runs the bench on it and passes only if the bench fails with its own verdict in the check given here. An edit that does not apply exactly once, a bad input that passes and a failure elsewhere all fail the target.

.. list-table::
   :header-rows: 1

   * - bad input
     - change
     - first failure
   * - ``wrapped_stuck_low``
     - RTL: ``STATUS`` bit 4 tied to 0 in the core registers
     - ``wrap, after the completion from 0xFFFF: register 02 reads 00000004, expected 00000014``
   * - ``wrapped_in_breaks``
     - RTL: the wrapped bit ORed into bit 4 of the ``FRAMING_BREAKS`` read
     - ``wrap, after the completion from 0xFFFF: register 06 reads 00000010, expected 00000000``
   * - ``clear_keeps_high``
     - RTL: the clear keeps count bits 15:8
     - ``high_clears, ffff, after ERROR_CLEAR 00000004: register 02 reads ff000004, expected 00000004``
   * - ``pin_back``
     - ECO netlist: pin C of ``_18260_``, count bit 8's next-state gate, put back on ``net3896``, its release 2.0 reset net
     - ``high_clears, ffff, after ERROR_CLEAR 00000004: register 02 reads 01000004, expected 00000004``
   * - ``released``
     - release 2.0's final netlist, which has no wrapped bit
     - ``wrap, after the completion from 0xFFFF: register 02 reads 00000004, expected 00000014``

We ran the ``batch_count`` run of the patched bench by hand on each RTL mutant, and it passes on all three. The unit bench catches ``clear_keeps_high`` alone, so the first two were seen by no run before this one. In another run by hand, an unknown deposited into count bit 8 of the netlist failed the read after it (``fXfe0004``), so unknowns do reach the bench's compares.

What stays uncovered
~~~~~~~~~~~~~~~~~~~~

- The count reaches 0xFFFF by a deposit, not by 65,535 completions, so the count's logic is seen only from the deposited values upward. The deposit on the netlist relies on the flip-flops' instance names and on the state name of the cell models. A netlist with other names fails to build, which fails the check.
- The cells are simulated without delays, so the ECO netlist's timing is not simulated here either.
- The meeting of a clear and a completion is checked for a lone tile on an idle engine at one phase of the two clocks, on the same assumption as ``batch_count``. A core reset that meets a wrap, a completion or a clear in the same cycle is still checked only by the unit bench, with the sequencer's own one-cycle reset.
- A register reset in the middle of a clear while bit 4 is 1, and a clear in traffic while bit 4 is 1, are not run.
- The wrapped bit's flip-flop stays outside scan, and a deposit is no pattern that a tester can apply, so in production its faults can still be tested only by a functional pattern of 65,536 batches.
- The bench fills the input buffers before it starts, so the four-state weakness of r30 is avoided here, not resolved.
- ``check-wrap-gates`` takes the netlists it is given and does not compare them with the layout that sign-off signed off.

Meeting cases
-------------

.. list-table::
   :header-rows: 1

   * - case in "Batch count clear and wrap"
     - covered by
   * - a completion and a bit 2 clear in the same ``clk`` cycle
     - ``batch_count`` (``clear_meeting_completion``), unit bench
   * - a completion when the count is 0xFFFF
     - unit bench, ``dms_wrap_tb`` (``wrap``)
   * - a completion at 0xFFFF and a bit 2 clear in the same cycle
     - unit bench, ``dms_wrap_tb`` (``meeting``)
   * - a completion and a ``STATUS`` read in the same cycle
     - ``batch_count`` (``clear_meeting_completion``)
   * - further completions after a wrap
     - unit bench, ``dms_wrap_tb`` (``wrap``)
   * - ``ERROR_CLEAR`` with bit 2 alone
     - ``batch_count`` (``clear_in_traffic``, ``clear_combinations``)
   * - ``ERROR_CLEAR`` with bits 0, 1 and 2 in any combination
     - ``batch_count`` (``clear_combinations``), ``framing_count`` (``0xFFFFFFFC`` and ``0xFFFFFFFE``)
   * - a core reset
     - ``batch_count`` (``power_on``, ``core_reset``), unit bench
   * - a core reset meeting a completion or a clear
     - unit bench, with a reset of one cycle
   * - a register-domain reset alone
     - ``batch_count`` (``register_resets``, ``clear_twice``)
   * - a clear carried out twice, after a reset in the middle of its crossing
     - ``batch_count`` (``clear_twice``), and the unit bench for two clears with a completion between

What no run covers
------------------

- The count reaches 0xFFFF only by a deposit in ``dms_wrap_tb``, never by 65,535 completions at the ports. The gate-level deposit depends on the synthesized instance names and on the cell models' state variable, and other names stop its build. A deposit is no tester pattern, so the wrapped bit's flip-flop still has no scan coverage.
- ``dms_wrap_tb`` leaves these out: a core reset that meets a wrap, a completion or a clear, a register reset in a clear's crossing while bit 4 is 1, a clear in traffic while bit 4 is 1, and ``FRAMING_BREAKS`` values other than 0, 1 and 16. It fills the input buffers first to keep unknown SRAM words out of the lanes, which assumes that a tile's output does not depend on its place in the batch.
- A core reset that meets a completion or a clear in the same cycle is checked with the sequencer's own one-cycle reset only, not with the synchronized reset of the top.
- No register reset lost a clear. A reset in any cycle of the crossing left the clear carried out (8 of 8), as it leaves release 2.0's bank writes and ``CONTROL`` writes, so the case in which the cut clear is lost and only the second one acts is allowed by the bench but not seen.
- The meeting of a completion and a clear is checked only for a lone tile on an idle engine at one phase of the two clocks, and relies on the assumption above.
- Release 2.0's run ``registers`` writes ``ERROR_CLEAR`` with ``0xFFFFFFFE`` while the first batch runs, so on the patched RTL it also clears the count. It passes only because no batch has completed by then, and it does not check the count after that write.
- The gate-level runs of the sign-off command use the same list, so the sweep there finds its own offset. Neither they nor ``check-wrap-gates`` simulate cell delays, so the ECO netlist's timing is not simulated.
