Framing-break tests
===================

The new runs check ``FRAMING_BREAKS`` and the framing bit of ``STATUS`` through the ports alone, like the other runs of ``dms_tb``. Each run streams one or more case folders in steps. After every step the bench reads ``FRAMING_BREAKS`` and ``STATUS`` and compares the count, the framing bit and the error bit with the values that the reference model gives for the same beats. The folders are written at build time by ``eco/framing/framing_cases.py`` with the patched model of the copy, so the expected counts follow the model's framing rules and are never typed into the bench.

The ``framing_count`` run starts every register from a random value (``+verilator+rand+reset+2`` with seed 7), so its resets at minimum length at time 0 act on a random start state.

``make eco-framing-src`` writes the folders into ``build/eco/framing/src/tests/cases``. The runs find them through ``+cases``, which the copy's design description points at the copy's case folder. The bench code is ``eco/framing/tb/dms_tb_framing.svh``, which ``tb.patch`` includes into ``dms_tb`` together with the two new names of the run dispatch.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - cases
     - time
     - what it checks
   * - ``+test=framing_count``
     - framing_resets, framing_breaks
     - 1.0 s
     - Both resets at their minimum lengths from time 0, then a count of 0. A core reset in a frame after four breaks, with a ``FRAMING_BREAKS`` read in the first register cycle after it, and later beats of the cut frame (one with ``raw_last``) dropped in the hunt without a count. A register reset in each cycle of a ``FRAMING_BREAKS`` read, with the count unchanged in the first access after each. A random stream of 300 beats that leaves the count at 30, then both resets together at their minimum lengths and a count of 0. Then, with the head_only program running: each kind of break (``raw_last`` in mid-tile and on the first beat of a second tile, ``raw_first`` in mid-tile and on a tile boundary, ``raw_first`` on consecutive beats, ``raw_first`` with ``raw_last`` in the hunt and in an open frame, which is one break), ``raw_last`` beats dropped in the hunt and a frame that ends normally (no break), reads of ``FRAMING_BREAKS`` while tiles and breaks stream, ``ERROR_CLEAR`` with bit 1 alone while the error bit is set, with bits 0 and 1 together, with bit 0 alone, with no field bit and with bit 1 among other bits, writes of 0 and of all ones to ``FRAMING_BREAKS``, which change nothing, the clear swept across a single break and a clear inside a stream of breaks. The five output tiles are compared with the model as in the other runs.
   * - ``+test=framing_saturation``
     - framing_saturation
     - 4.5 s
     - 61,440 one-beat breaks with ``FRAMING_BREAKS`` read during them, then the count at 0xFFFE, at 0xFFFF and still at 0xFFFF after 16 more breaks (read during them as well), ``ERROR_CLEAR`` bit 0 leaving the saturated count, bit 1 clearing it and the next break counting 1.

The times are Verilator's processor time on a quiet machine, where the nine runs of release 1.2 took 36.0 s together. The bench therefore takes about 41.6 s, over the aim of 40 s, and the saturation run accounts for most of the increase. It cannot be much shorter. A beat with both ``raw_first`` and ``raw_last`` is the cheapest break, but the dispatcher takes one only every second cycle, so 65,535 breaks need at least 131,070 cycles (117 us at 889 ps). If the time matters more than the check, the run can leave the sign-off list, and then no run shows a count that wraps or saturates early.

Case folders
------------

Each folder holds ``raw.hex`` (and ``rgb.hex``, ``bank.hex`` and ``words.hex`` for framing_breaks) in the format of the other cases, and ``steps.hex``. A line of ``steps.hex`` is one step of ten hexadecimal words, and a line of all ones ends the list.

.. list-table::
   :header-rows: 1

   * - word
     - name
     - meaning
   * - 0, 1
     - start, stop
     - the step streams beats ``start`` to ``stop - 1`` of ``raw.hex``
   * - 2
     - passes
     - how many times the beats are streamed
   * - 3
     - action
     - bit 0 reads ``FRAMING_BREAKS`` during the stream, bit 1 sets the error bit by a bank write while busy, bit 2 writes ``ERROR_CLEAR`` after the check, bit 3 sweeps a clear across the step's single break, bit 4 clears during the stream, bit 5 resets the core after beat ``at``, bit 6 cuts reads with register resets, bit 7 applies both resets, bit 8 writes ``FRAMING_BREAKS`` after the check
   * - 4
     - clear
     - the value written to ``ERROR_CLEAR`` or ``FRAMING_BREAKS``
   * - 5, 6
     - count, framing
     - ``FRAMING_BREAKS`` and the framing bit after the stream
   * - 7, 8
     - count_after, framing_after
     - the same after the write or the resets
   * - 9
     - at
     - the beat after which the core reset falls

The error bit is kept by the bench. It is set by the bank write while busy and cleared by ``ERROR_CLEAR`` bit 0 and by a core reset.

Break and clear in the same cycle
---------------------------------

A clear crosses from ``reg_clk``, so the bench cannot place it in a chosen core cycle. Instead it starts an ``ERROR_CLEAR`` write with bit 1 sixteen times and offers one break 0 to 15 ``clk`` cycles after ``reg_req`` rises. The break therefore lands before the clear, in its cycle and after it. Before the clear the count must end at 0 with the bit clear, and from the clear's cycle on at 1 with the bit set. A design that drops only the bit or only the count in the shared cycle fails, and so does one whose clear acts late enough that no break is cleared. Which offset meets the clear's cycle depends on the crossing's latency, which the interface does not give. A design in which the clear wins over the break entirely therefore looks like a slightly slower crossing, and no port-level check can tell the two apart.

A second check clears during 64 one-beat breaks, one every second cycle. The count after it may hold no break taken before ``reg_req`` rose and must hold every break taken after ``reg_ack`` was seen, and the framing bit must be set.

Faults seen
-----------

Every check failed on at least one fault made by hand in a copy of the patched RTL, or on a bad case folder. Where an earlier check caught the fault first, the later one was reached with a shortened ``steps.hex`` (marked "shortened"). The unpatched RTL fails both runs at the first count that is not 0.

.. list-table::
   :header-rows: 1

   * - fault
     - checks seen failing
   * - ``raw_last`` counted in the hunt
     - framing_count, count after the core reset in a frame
   * - a beat with both flags counted twice
     - framing_count, count after the random stream
   * - ``raw_last`` on a tile's last beat counted
     - framing_count, read during traffic above the count after the step
   * - ``raw_first`` on a tile boundary not counted
     - framing_count, count after the step
   * - count not cleared by a core reset
     - framing_count, first access after the core reset in a frame, after both resets (shortened) and, from a random start (``+verilator+rand+reset+2``), after the resets at time 0
   * - count cleared by a register reset
     - framing_count, first access after a register reset
   * - framing bit never set
     - both runs, ``STATUS`` after the first step with a break; framing bit after a clear during breaks (shortened)
   * - bit 16 of ``FRAMING_BREAKS`` set with the framing bit
     - both runs, full-width compare
   * - ``ERROR_CLEAR`` bit 0 also clears the count
     - both runs, count after the write of 1
   * - ``ERROR_CLEAR`` bit 1 also clears the error bit
     - framing_count, error bit after the write of 2
   * - the clear needs bit 0 as well as bit 1
     - framing_count, count after the write of 2; count after a clear during breaks above its bound (shortened)
   * - the clear stays on until the next access
     - framing_count, race sweep with no break counted; count after a clear during breaks below its bound (shortened)
   * - the clear acts after the request falls
     - framing_count, race sweep with no break counted
   * - the bit or the count alone cleared in the shared cycle
     - framing_count, race outcome with count and bit disagreeing
   * - a write of ``FRAMING_BREAKS`` clears the count
     - framing_count, count after the write of 0
   * - no error bit on a bank write while busy
     - framing_count, error bit after the bank write
   * - count wraps at 0x10000
     - framing_saturation, read during the 16 breaks past the limit
   * - count stops at 0xFFFE
     - framing_saturation, count after 65,535 breaks

A missing ``steps.hex``, a step beyond the end of ``raw.hex`` and a stream that ends before the clear is acknowledged each fail the run with their own message. A clear that wins over a break in the shared cycle, for the bit and the count alike, passes, as explained above.
