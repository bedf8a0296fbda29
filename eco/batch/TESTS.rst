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

Meeting cases
-------------

.. list-table::
   :header-rows: 1

   * - case in "Batch count clear and wrap"
     - covered by
   * - a completion and a bit 2 clear in the same ``clk`` cycle
     - ``batch_count`` (``clear_meeting_completion``), unit bench
   * - a completion when the count is 0xFFFF
     - unit bench
   * - a completion at 0xFFFF and a bit 2 clear in the same cycle
     - unit bench
   * - a completion and a ``STATUS`` read in the same cycle
     - ``batch_count`` (``clear_meeting_completion``)
   * - further completions after a wrap
     - unit bench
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

- ``STATUS`` bit 4 is never read at 1 at the ports. The top bench cannot wrap the count, and the unit bench drives the sequencer alone, so the path from the wrapped bit through the core registers to ``STATUS`` bit 4 is seen only at 0. A stuck-at-0 fault on that path, or a wrapped bit routed to another bit of ``STATUS``, passes every run. The wrapped bit's flip-flop is outside scan as well.
- A core reset that meets a completion or a clear in the same cycle is checked with the sequencer's own one-cycle reset only, not with the synchronized reset of the top.
- No register reset lost a clear. A reset in any cycle of the crossing left the clear carried out (8 of 8), as it leaves release 2.0's bank writes and ``CONTROL`` writes, so the case in which the cut clear is lost and only the second one acts is allowed by the bench but not seen.
- The meeting of a completion and a clear is checked only for a lone tile on an idle engine at one phase of the two clocks, and relies on the assumption above.
- Release 2.0's run ``registers`` writes ``ERROR_CLEAR`` with ``0xFFFFFFFE`` while the first batch runs, so on the patched RTL it also clears the count. It passes only because no batch has completed by then, and it does not check the count after that write.
- The gate-level runs of the sign-off command use the same list, so the sweep there finds its own offset. The ECO netlist's timing is not simulated.
