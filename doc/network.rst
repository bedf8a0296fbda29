Network arithmetic
==================

Every layer is a convolution over a square grid, followed by a requantizer. This page defines the result of one layer bit for bit, from the descriptor fields of the interface page. The reference model in ``model/`` follows it line by line, and the partitions compute the same numbers in a different order.

Inputs of a layer
-----------------

Let the grid side be ``n = 2**grid``, the source channels ``Cs`` and the skip channels ``Ck``. The layer's input ``X[c][y][x]`` has ``Cs + Ck`` channels on the ``n`` x ``n`` grid.

- For ``c < Cs`` it is channel ``c`` of the source at position ``(y >> u, x >> u)`` of a grid of side ``n >> u``, where ``u`` is the upsample bit.
- For ``c >= Cs`` it is channel ``c - Cs`` of the skip source at ``(y, x)``, on the grid of side ``n``.
- Outside ``0 <= y, x < n`` it is 0 (zero padding).

A source or skip buffer with ``k`` channels to a word (4 in the input buffer and skip buffer 2, 8 in the others) and ``C`` channels holds channel ``c`` of position ``(y, x)`` of its grid of side ``g`` in byte ``c % k`` of word ``(y * g + x) * (C / k) + c / k``, the inverse of the write rule below. Channel ``c`` of the input buffer is bits ``16c + 11 : 16c + 4`` of the raw beat, the 12-bit pixel shifted right by 4. All other buffers hold unsigned 8-bit activations.

Accumulation
------------

The output grid has side ``m = n >> s``, where ``s`` is the stride bit. For every output channel ``o`` below ``8G`` and every position ``(oy, ox)`` of the window (``w0 <= oy, ox < w0 + W``), the accumulator is

``acc = sum over c and taps t of weight[o][c][t] * X[c][oy * (1 + s) + dy(t)][ox * (1 + s) + dx(t)]``

with signed 8-bit weights and the tap offsets of the interface page. The sum is kept in 26 bits, signed. With at most 48 input channels and 9 taps it cannot overflow: the largest magnitude is 432 x 255 x 128 = 14,100,480, below 2**25.

Requantization
--------------

``p = acc * scale[o]`` with the 16-bit unsigned scale, exactly (42 bits). For a shift ``k`` above 0, ``r = (p + 2**(k-1)) >> k`` with an arithmetic shift, and ``r = p`` for ``k = 0``. The result is ``r`` clamped to 0 from below (ReLU) and to 255 from above, or to 1023 in a head layer.

Writes
------

Outside a head layer, channel ``o`` at ``(oy, ox)`` goes to byte ``o % 8`` of word ``(oy * m + ox) * G + o / 8`` of the destination buffer. With skip destination 1 it also goes to the same byte and word of skip buffer 1, and with skip destination 2 to byte ``o % 4`` of word ``(oy * m + ox) * 2G + o / 4`` of skip buffer 2. Words and positions that the layer does not write keep their old contents, and a later layer that reads them gets those.

In a head layer, output channel ``o = 8g + r`` with ``r`` below 6 is colour ``r % 3`` (0 R, 1 G, 2 B) of pixel ``p = 2g + r / 3`` of the quad, and channels with ``r`` of 6 or 7 are dropped. Pixel 0 of a quad is its top-left pixel, 1 top-right, 2 bottom-left and 3 bottom-right. The pixel goes to output buffer word ``Y * 16 + X`` with ``Y = 2 (oy - w0) + p / 2`` and ``X = 2 (ox - w0) + p % 2``, as R in bits 29:20, G in 19:10 and B in 9:0. A head layer therefore needs ``G = 2``.

Stock program
-------------

.. list-table::
   :header-rows: 1

   * - layer
     - source
     - skip
     - destination
     - in
     - out
     - kernel
     - stride
     - grid
     - window
   * - enc1a
     - input
     -
     - A
     - 4
     - 8
     - 3 x 3
     - 1
     - 16
     - 0, 16
   * - enc1b
     - A
     -
     - B, skip 1
     - 8
     - 8
     - 3 x 3
     - 1
     - 16
     - 0, 16
   * - enc2a
     - B
     -
     - A
     - 8
     - 16
     - 3 x 3
     - 2
     - 16
     - 0, 8
   * - enc2b
     - A
     -
     - B, skip 2
     - 16
     - 16
     - 3 x 3
     - 1
     - 8
     - 0, 8
   * - enc3a
     - B
     -
     - A
     - 16
     - 32
     - 3 x 3
     - 2
     - 8
     - 0, 4
   * - enc3b
     - A
     -
     - B
     - 32
     - 32
     - 3 x 3
     - 1
     - 4
     - 0, 4
   * - dec2a
     - B, upsampled
     - skip 2
     - A
     - 32 + 16
     - 16
     - 3 x 3
     - 1
     - 8
     - 0, 8
   * - dec2b
     - A
     -
     - B
     - 16
     - 16
     - 3 x 3
     - 1
     - 8
     - 1, 6
   * - dec1a
     - B, upsampled
     - skip 1
     - A
     - 16 + 8
     - 8
     - 3 x 3
     - 1
     - 16
     - 3, 10
   * - dec1b
     - A
     -
     - B
     - 8
     - 8
     - 3 x 3
     - 1
     - 16
     - 4, 8
   * - head
     - B
     -
     - output
     - 8
     - 12 (as 16)
     - 1 x 1
     - 1
     - 16
     - 4, 8

The window column gives the start and the size. The weights take beats 0 to 1861 in layer order, the scales the 22 beats after them, and the descriptors words 1008 to 1018.

Schedule
--------

A layer's positions are taken in raster order of its window, ``LANE_COLUMNS`` at a time, and the last group may be short. For each group the weight stream is sent once, each beat for two cycles, so a layer takes ``ceil(W*W / LANE_COLUMNS) * G * T * C`` cycles of arithmetic. Lanes of a short group that have no position compute values that are never written.
