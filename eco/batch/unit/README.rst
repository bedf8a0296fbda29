Batch count unit test
=====================

``tb_dms_sequencer_count.sv`` drives the patched ``dms_sequencer`` alone and checks the batch count (``batch_count``), its clear (``count_clear``) and the wrapped bit (``count_wrapped``) against "Batch count clear and wrap" in the interface specification. Small models stand in for the rest of the top. Four weight banks with a one-cycle read hold a one-layer program, a dispatcher offers a closed batch whenever the bench lets it, the command grant answers after 0, 1 or 2 cycles in turn, and the merge reports drained except for 6 cycles after each batch's results. The program is one head layer with one scale beat and one weight beat at a single position. That is the shortest batch the sequencer walks, about 74 cycles, most of them the end gap.

The expected behaviour is taken from the specification alone. A batch completes in the cycle in which busy falls, which we read as the last cycle with busy high, so the count changes at the same edge as busy. A clear in that cycle meets the completion and the count ends at 1. A clear in the next cycle, with busy already low, comes after it and leaves 0.

Checks
------

A reference of the count runs in every cycle. From the core reset, the clear and the fall of busy in one cycle it predicts the count and the wrapped bit of the next, and the sequencer must match it in every cycle, so the wrapped bit must also hold between completions and while idle. After a mismatch the reference takes the sequencer's values, so that each divergence is counted once. Each step below also checks the count after every completion against its own expected value.

The bench puts a clear or a reset into a completion cycle by waiting for ``results_ready`` in a cycle with busy high. It checks that busy falls exactly after such cycles, and that every batch sends its 3 weight beats.

.. list-table::
   :header-rows: 1

   * - step
     - what is checked
   * - reset
     - count 0 and bit 0 after a 16-cycle core reset, then 3 completions
   * - clear alone
     - a clear between batches gives 0 and stays so while idle, and a clear within a batch gives 0 and its completion then 1
   * - clear meeting a completion
     - at 0x0005 the count ends at 1 and the bit at 0
   * - clear next to a completion
     - with the batch held at its end by the merge, a clear in the cycle before the completion gives 0 then 1, and a clear in the cycle after it gives 0
   * - clear twice
     - two clears with a completion between leave 0
   * - count to 0xFFFF
     - 65,535 completions from 0 with the bit at 0, then a clear meeting the completion at 0xFFFF gives 1 and 0
   * - first wrap
     - 65,534 completions to 0xFFFF, the wrap to 0 with the bit rising exactly there, 20 further completions and 200 idle cycles with the bit held, then a clear alone gives 0 and 0
   * - second wrap
     - 65,536 completions from 0 to the wrap, 5 further, then a clear meeting a completion while wrapped gives 1 and 0
   * - third wrap
     - 65,535 completions from 1 to the wrap, 3 further, then a one-cycle core reset in a completion cycle gives 0 and 0
   * - reset meeting a clear
     - a one-cycle core reset together with a clear within a batch, and a one-cycle core reset together with a clear and a completion, both give 0 and 0
   * - core reset within a batch
     - a 16-cycle core reset gives 0 and 0, and counting then restarts at 1

The run ends with the number of completions and cycles, then ``SEQUENCER_COUNT PASS`` or ``SEQUENCER_COUNT FAIL: N checks failed``, and on failure the bench exits non-zero. The simulator adds its own closing lines after the verdict. Only the first 20 failures are printed.

Running
-------

The patched sources must be written first with ``make eco-batch-src``. Then::

    eco/batch/unit/run.sh [RTL_DIR]

``RTL_DIR`` (an argument or a variable) is the patched source folder, ``build/eco/batch/src`` by default. ``BUILD_DIR`` sets the build folder (``build/eco/batch/unit``), and ``SIMULATOR_BUILD`` the simulator's build command (Verilator by default, the team's simulator with the command of the same name in ``tools/tools.mk``). The script builds and runs the bench on the patched sequencer and then on each mutant below, a copy of that sequencer with one scripted edit. It fails if the bench fails on the patched sequencer, if a mutant passes, or if an edit does not apply exactly once. The last line reads ``N passed, N failed``.

.. list-table:: Mutants
   :header-rows: 1

   * - name
     - edit
     - first failure it gives
   * - ``wrapped_pulse``
     - the wrapped bit is cleared in every cycle without a completion, so it is set only for the cycle after the wrap
     - ``cycle 9700491: count 0x0000 wrapped 0, reference 0x0000 1``, then ``completions after the first wrap, completion 1: count 0x0001 wrapped 0, expected 0x0001 1``
   * - ``wrapped_next_completion``
     - the wrapped bit takes ``batch_count == 16'hFFFF`` at every completion, so the next completion clears it
     - ``completions after the first wrap, completion 1: count 0x0001 wrapped 0, expected 0x0001 1``
   * - ``clear_wins``
     - a clear in a completion cycle sets the count to 0
     - ``clear in the completion cycle at 0x0005: count 0x0000 wrapped 0, expected 0x0001 0``
   * - ``wrap_beats_clear``
     - a clear in the cycle of a wrap leaves the wrapped bit at 1
     - ``clear in the completion cycle at 0xFFFF: count 0x0001 wrapped 1, expected 0x0001 0``
   * - ``wrapped_at_ffff``
     - the wrapped bit is set by the completion that takes the count to 0xFFFF, one completion early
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

Times
-----

Every run covers 262,202 completions in 19,403,415 cycles. The build takes a few seconds. The times of the first seven runs were taken while the machine carried a load of about 9 of its 15 cores, and vary by half from run to run.

.. list-table::
   :header-rows: 1

   * - simulator
     - processor time of one run
     - whole script, seven runs (nine now, 129 s in all at a load of about 10 cores)
   * - the team's simulator (``tools/tools.mk``)
     - 22.7 s, mutants 15.8 to 19.5 s
     - 128 s
   * - Verilator 5.046
     - 7.8 s, mutants 7.7 to 13.9 s
     - 115 s

Limits
------

The bench covers the sequencer only. The decode of ``ERROR_CLEAR`` bit 2 into ``count_clear``, the ``STATUS`` fields, combinations of clear bits, the register-domain reset and a clear carried out twice across a crossing reset belong to ``dms_core_registers`` and the top-level bench. A clear here is always a one-cycle pulse, and the core resets that meet a clear or a completion last one cycle, which is shorter than the synchronized core reset of the top. The bench finds the completion cycle from ``results_ready`` and ``busy``, so it relies on ``results_ready`` marking exactly the last busy cycle, and it says so if that fails.
