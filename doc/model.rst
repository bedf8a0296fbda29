Reference model
===============

The reference model in ``model/`` gives, bit for bit, the output stream that the engine must produce for a bank image and a raw stream. It is written from the Interface and Network arithmetic pages only, and it keeps the memories as the hardware has them: the weight banks as 1,024 words of 256 bits, and in each of the eight partitions two input buffers of 64-bit raw words, A, B and skip 1 as 64-bit words of eight bytes, skip 2 as 32-bit words of four bytes, and the output buffer as 30-bit pixel words. Layers read and write these words with the addresses of the Network arithmetic page, so a word that a layer does not write keeps whatever an earlier layer or batch left in it.

What it computes
----------------

For every batch the model decodes the program from the bank, descriptor word 1008 onward, with the weight and scale beats of each layer. Every partition then runs every layer, also the partitions that got no tile in a short batch, because the hardware runs them in lockstep on stale input. A layer gathers its input channels (upsampled source, then skip), sums the taps with zero padding over its window, scales, rounds, clamps and writes to the destination and the skip buffer, or packs RGB words into the output buffer in a head layer.

The sums are kept in numpy's int64, which is exact here because no valid layer gets past 2**25 before the scale or 2**41 after it. Every sum is checked against the 26-bit signed range, and leaving it stops the run. The engine can also run with a narrower accumulator (``accumulator_bits``), which wraps every sum to that width before the requantizer, to show what a 24-bit design would put out.

The stream level follows the Tile stream and Frame recovery sections. Beats are written into the open batch's input buffer as they arrive, so an incomplete tile leaves its beats behind there. A batch closes after eight tiles, on ``raw_last`` or on a cut, and its tiles come out in order, 128 beats each, with ``rgb_last`` on the last beat of a frame's last batch.

The model also tracks which memory bytes hold defined data. A word never written since power-up is undefined, and so is every result computed from one. Draining an undefined output word raises an error, so no case can depend on the SRAM contents at power-up.

Where the interface pages leave a choice, the model takes these rules:

- A layer reads source channel ``c`` of position ``(y, x)`` on a grid of side ``s`` from word ``(y * s + x) * (C / k) + c / k``, byte ``c % k``, where ``C`` is the buffer's channel count and ``k`` is 4 for the input buffer and skip 2 and 8 otherwise. This is the inverse of the write rule.
- After a frame has ended with ``raw_last``, beats without ``raw_first`` are dropped, as in the hunt.
- A beat in mid-frame with both ``raw_first`` and ``raw_last`` first cuts the open frame and then ends the new one at its first beat, so nothing of it comes out.
- The first batch after a core reset loads input buffer 0.
- A descriptor is rejected when its head bit and destination 2 disagree, when it reads and writes the same buffer, or when its fields are outside the values of the descriptor table. A program without a last-layer bit in words 1008 to 1023 is rejected.

Running it
----------

.. list-table::
   :header-rows: 1

   * - command
     - action
   * - ``python3 model/dms_model.py check``
     - runs the self-checks below and exits with 1 if any fails
   * - ``python3 model/dms_model.py check --window dec1a=4,8``
     - the same with a changed window in the stock program
   * - ``python3 model/dms_model.py cycles``
     - prints the schedule estimate of the stock program for 2 and 3 lane columns
   * - ``python3 model/dms_model.py run tests/cases/NAME``
     - runs a case folder and compares it with its ``rgb.hex``, optionally with ``--accumulator-bits 24``
   * - ``python3 model/gen_cases.py``
     - writes every case folder in ``tests/cases``

.. list-table:: Self-checks
   :header-rows: 1

   * - check
     - passes when
   * - bank round trip
     - the stock program with random weights reads back from the bank exactly as it was written
   * - literal reading
     - a second, loop-by-loop reading of the layer rules leaves every buffer word as the model does, for the stock program and both overflow programs
   * - schedule
     - the stock program has 60,904 cycles of arithmetic at 3 columns
   * - decoder trim
     - the stock program gives the same output pixels as one whose dec2b, dec1a and dec1b compute their whole grids, on 8 random tiles from random SRAM contents
   * - power-up contents
     - the stock program started from undefined SRAMs drains only defined words, and they equal those from random SRAMs
   * - exact sums
     - int64 and Python integers give the same sums and results on every layer of the stock and overflow programs
   * - accumulator range
     - no sum on random tiles leaves 26 bits
   * - directed overflow
     - the overflow programs reach their extreme sums, and 24-bit accumulators change the output
   * - framing
     - a stream with every kind of framing fault gives the expected tiles and frame ends
   * - case files
     - every folder in ``tests/cases`` reproduces its ``rgb.hex``, and each overflow case differs with 24-bit accumulators

The decoder trim check must fail on a window one ring too small. With dec1a on 4..11 it reports 896 of 2,048 pixels different, and with dec2b on 2..5 it reports 1,536.

Schedule estimate
-----------------

A layer takes ``ceil(W*W / LANE_COLUMNS) * G * T * C`` cycles of arithmetic, as the Network arithmetic page gives, plus the broadcast around it: the descriptor and scale beats at two cycles each, ``START_GAP`` and ``END_GAP``. The estimate leaves out the spine and lane pipeline, tile loading (which overlaps the previous batch) and any wait for the output stream.

.. list-table::
   :header-rows: 1

   * - ``LANE_COLUMNS``
     - arithmetic
     - broadcast
     - batch
   * - 3
     - 60,904
     - 726
     - 61,630
   * - 2
     - 87,920
     - 726
     - 88,646

Test cases
----------

The generator writes each case with the model and then reads its files back as a testbench would. The file formats are in the README of the case folder. Every raw field carries random values in its ignored top 4 bits.

.. list-table::
   :header-rows: 1

   * - case
     - stream
     - purpose
   * - stock_workload
     - two frames of 8 tiles
     - the stock program on synthetic scenes, two full batches back to back from both input buffers, and the throughput run
   * - short_program
     - one frame of 8 tiles
     - a full batch in about 3,600 cycles
   * - short_partial
     - frames of 3 and 8 tiles
     - a short batch closed by ``raw_last``, then a batch that starts again at partition 0
   * - short_framing
     - ``raw_last`` on beat 154 of a tile, 40 beats while hunting, ``raw_first`` on beat 100 of a tile, good frames between
     - frame recovery and ``rgb_last`` on cut frames
   * - short_framing_edges
     - 50 beats before the first ``raw_first``, a cut after 8 complete tiles, ``raw_first`` on a tile boundary, a one-beat frame, and 8 tiles cut at a tile boundary
     - the hunt after reset, and cut frames whose output ends without ``rgb_last``
   * - short_long_frame
     - one frame of 11 tiles
     - batches of 8 and 3 in one frame, ``rgb_last`` only at the end
   * - single_tile
     - three frames of one tile
     - ``raw_first`` and ``raw_last`` on the same tile
   * - head_only
     - frames of 1 and 2 tiles
     - bring-up: one 1 x 1 head layer from the input buffer, so each output pixel is 4 R, 2 (Gr + Gb) and 4 B of its quad after the shift by 4
   * - overflow_enc3b
     - one frame of 8 tiles
     - all activations at 255 into an enc3b layer
   * - overflow_dec2a
     - one frame of 8 tiles
     - all activations at 255 into a dec2a layer

The short program has two layers: a 3 x 3 layer from the input buffer into B (8 channels on 16 x 16) and a 1 x 1 head from B on quads 4 to 11. Its weights start at beat 611, a high half in bank 1, and its scales at beat 1301 in bank 2.

The overflow programs first fill their inputs with 255 by 1 x 1 layers from the input buffer, whose raw values are all 2048 or more. The directed layer has the fields of the stock layer, with weights of +127 on even output channels and -128 on odd ones, so its sums reach 127 or -128 times 255 times the taps and channels in range. A 1 x 1 head then passes 12 of its channels out at four times their value. The weights and scales of overflow_enc3b run up to beat 2015, the last beat before the descriptors.

.. list-table:: Overflow cases
   :header-rows: 1

   * - case
     - sums of the directed layer
     - sums that wrap at 24 bits
     - pixels that differ at 24 bits
   * - overflow_enc3b
     - -9,400,320 to 9,326,880
     - 1,024
     - 512 of 2,048
   * - overflow_dec2a
     - -14,100,480 to 13,990,320
     - 7,680
     - 1,920 of 2,048

With 26 bits an interior sum of -128 weights gives 0 after the ReLU, and one of +127 weights gives 249 in enc3b and 240 in dec2a. At 24 bits these sums wrap to the other sign, so the first become 197 and 46 and the second 0.

The stock weights are random int8 values. Their per-channel scales and each layer's shift are fitted on the workload's tiles so that the 99th percentile of a channel lands near 240 (or 1000 in the head). This gives the spread below over the 16 tiles.

.. list-table:: Stock workload values
   :header-rows: 1

   * - layer
     - sums
     - outputs
     - zero
     - at the limit
   * - enc1a
     - -71,303 to 167,550
     - 0 to 255
     - 10.8%
     - 0.5%
   * - enc1b
     - -120,640 to 199,951
     - 0 to 255
     - 21.9%
     - 0.6%
   * - enc2a
     - -155,298 to 291,880
     - 0 to 255
     - 22.5%
     - 0.5%
   * - enc2b
     - -201,192 to 384,904
     - 0 to 255
     - 28.5%
     - 0.6%
   * - enc3a
     - -194,861 to 334,130
     - 0 to 255
     - 29.0%
     - 0.6%
   * - enc3b
     - -278,041 to 433,095
     - 0 to 255
     - 29.0%
     - 0.6%
   * - dec2a
     - -437,872 to 502,823
     - 0 to 255
     - 33.9%
     - 0.6%
   * - dec2b
     - -219,066 to 338,532
     - 0 to 255
     - 21.7%
     - 0.7%
   * - dec1a
     - -230,573 to 364,216
     - 0 to 255
     - 16.7%
     - 0.6%
   * - dec1b
     - -148,965 to 230,312
     - 0 to 255
     - 23.9%
     - 0.5%
   * - head
     - -49,173 to 96,492
     - 0 to 1023
     - 18.1%
     - 0.8%
