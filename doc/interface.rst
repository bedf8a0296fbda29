Interface
=========

This page gives what is seen at the ports and registers of ``dms_top`` and at the pins of ``dms_partition``, fully enough to build a testbench from. All ports are on the west edge of the strip. Bit 0 is the least significant bit of every bus.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 889 ps
   * - ``rst_n``
     - in
     -
     - core reset, active low, any timing
   * - ``reg_clk``
     - in
     -
     - register port clock, 5 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     -
     - register port reset, active low, any timing
   * - ``raw_valid``
     - in
     - ``clk``
     - a raw beat is offered
   * - ``raw_ready``
     - out
     - ``clk``
     - the engine takes the beat at this edge
   * - ``raw_data[63:0]``
     - in
     - ``clk``
     - one Bayer quad
   * - ``raw_first``
     - in
     - ``clk``
     - first beat of a frame
   * - ``raw_last``
     - in
     - ``clk``
     - last beat of a frame
   * - ``rgb_valid``
     - out
     - ``clk``
     - an output beat is offered
   * - ``rgb_ready``
     - in
     - ``clk``
     - the sink takes the beat at this edge
   * - ``rgb_data[63:0]``
     - out
     - ``clk``
     - two RGB pixels
   * - ``rgb_last``
     - out
     - ``clk``
     - last beat of a frame
   * - ``reg_req``
     - in
     - ``reg_clk``
     - access request, four-phase
   * - ``reg_write``
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr[7:0]``
     - in
     - ``reg_clk``
     - register index
   * - ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - ``reg_clk``
     - access done, four-phase
   * - ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is 1 after a read
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     -
     - 1 in scan mode, 0 in functional mode
   * - ``scan_in[10:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[10:0]``
     - out
     -
     - scan chain outputs

A transfer on either stream happens at a rising ``clk`` edge where valid and ready are both 1. A source must hold its beat and valid until the transfer, and the engine does the same on the output stream. Ready may change at any edge.

Tile stream
-----------

A tile is 32 x 32 raw pixels, the 16 x 16 output pixels and an 8-pixel halo on every side. It arrives as 256 beats, one 2 x 2 Bayer quad per beat, in raster order of the quads (beat ``n`` is quad row ``n / 16``, quad column ``n % 16``). A frame is one or more tiles, sent back to back.

.. list-table:: Raw beat
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - R, top-left pixel of the quad
   * - 31:16
     - Gr, top-right
   * - 47:32
     - Gb, bottom-left
   * - 63:48
     - B, bottom-right

Each pixel is in the low 12 bits of its field, and the top 4 bits are ignored. ``raw_first`` is 1 on the first beat of a frame, and ``raw_last`` on its last beat. A one-tile frame has both on different beats of the same tile.

The engine collects tiles into batches of up to eight. A batch closes after its eighth tile, or after the tile whose last beat carries ``raw_last``. Tile ``k`` of a batch goes to partition ``k``, so every batch starts at partition 0.

Frame recovery
~~~~~~~~~~~~~~

After a core reset the engine accepts beats and discards them until one arrives with ``raw_first``, which it takes as the first beat of a frame. The same hunt starts when the framing breaks:

- ``raw_last`` on a beat that is not the last beat of a tile. The incomplete tile is discarded.
- ``raw_first`` on any beat but the first of a frame. The incomplete tile, if any, is discarded, and this beat starts a new frame at once, so no beat of the new frame is lost.

In both cases the complete tiles of the open batch close as the last batch of the cut frame, and its last output beat carries ``rgb_last``. If the cut leaves the open batch with no complete tile, the cut frame's output ends without ``rgb_last``. While hunting, every beat without ``raw_first`` is dropped, one per cycle. A break or a frame's end takes effect when the dispatcher reaches that beat, after the beats held ahead of it. A frame that ends normally, with ``raw_last`` on a tile's last beat, also leaves the engine hunting, so beats between frames are dropped until the next ``raw_first``. A beat with both ``raw_first`` and ``raw_last`` starts a frame and breaks it at once, so nothing of that frame comes out.

Back pressure
~~~~~~~~~~~~~

Behind the port the engine has room for two beats, and ``raw_ready`` is 0 while both are full. The dispatcher passes on one beat per cycle, but spends one more cycle on every beat with ``raw_first`` and on every tile start, while the tile start command goes out (two if a batch start takes the command bus in that cycle), and it stops at a tile that would start into an input buffer that is still in use. A frame of eight tiles offered at full rate to an idle engine therefore takes 2,057 cycles for its 2,048 beats. Each partition has two input buffers, and a batch loads into one of them in all eight partitions. The first batch after a core reset uses buffer 0. The next batch loads into the other one, and a buffer is free again once the batch that computes from it has finished its last layer and the batch before it has been drained from the partitions. For a program that ends with a head layer the second condition already holds, because the head layer waits for that drain. ``raw_ready`` is also 0 until the engine has left reset.

Output stream
-------------

Every tile returns 128 beats, its 16 x 16 output pixels in raster order, two pixels per beat. Tiles leave in the order in which they arrived. ``rgb_last`` is 1 on the last beat of a frame's last tile.

.. list-table:: Output beat
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - B of the first pixel
   * - 19:10
     - G of the first pixel
   * - 29:20
     - R of the first pixel
   * - 31:30
     - 0
   * - 61:32
     - the second pixel, in the same order
   * - 63:62
     - 0

The first pixel of beat ``m`` of a tile is output pixel ``2m``, so its row is ``2m / 16`` and its column ``2m % 16``.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req`` and holds all four until ``reg_ack`` is 1. The engine raises ``reg_ack``, with ``reg_rdata`` valid for a read, and holds it until the host drops ``reg_req``. The engine then drops ``reg_ack``, and the host may start the next access once it has seen ``reg_ack`` at 0.

Registers in the core domain are reached through a crossing into ``clk``. An access to them takes 5 to 7 ``reg_clk`` cycles, counted from the ``reg_clk`` edge that launches ``reg_req`` to the first edge that samples ``reg_ack`` at 1. It is acknowledged only after the core has carried it out, and it waits while the core is in reset and for 7 ``clk`` cycles after the core leaves reset. Accesses to the register-domain registers take 2 cycles, counted the same way.

.. list-table:: Registers
   :header-rows: 1

   * - index
     - name
     - access
     - domain
     - contents
   * - 0x00
     - ``IDENT``
     - read
     - register
     - 0x444D5301
   * - 0x01
     - ``CONTROL``
     - read, write
     - core
     - bit 0 run, reset 0
   * - 0x02
     - ``STATUS``
     - read
     - core
     - bit 0 busy, bit 1 error, bit 2 run, bit 3 framing (added in release 1.3), bit 4 count wrapped (added in release 2.1), bits 31:16 batches completed since the last core reset or count clear, modulo 65536
   * - 0x03
     - ``ERROR_CLEAR``
     - write
     - core
     - a write with bit 0 at 1 clears the error bit, with bit 1 at 1 (added in release 1.3) the framing bit and ``FRAMING_BREAKS``, and with bit 2 at 1 (added in release 2.1) the batch count and the count-wrapped bit
   * - 0x04
     - ``BANK_WRITE``
     - write
     - core
     - bits 9:0 word address. Writes the staging word into that bank word
   * - 0x05
     - ``BANK_READ``
     - write
     - core
     - bits 9:0 word address. Copies that bank word into the staging word
   * - 0x06
     - ``FRAMING_BREAKS``
     - read
     - core
     - bits 15:0 framing breaks since the last clear or core reset, held at 0xFFFF once reached, reset 0 (added in release 1.3)
   * - 0x08 to 0x0F
     - ``BANK_DATA0`` to ``BANK_DATA7``
     - read, write
     - register
     - bits ``32i+31:32i`` of the 256-bit staging word, no reset

Reads of a write-only register and accesses to other indexes return 0 and change nothing. A write's data bits that have no field are ignored. A write to ``IDENT``, ``STATUS`` or ``FRAMING_BREAKS`` changes nothing.

Framing status
~~~~~~~~~~~~~~

Release 1.3 adds a record of the framing breaks, made as an ECO on the release 1.2 layout. A framing break is one of the two cases in "Frame recovery": ``raw_last`` on a beat that is not the last beat of a tile, or ``raw_first`` on any beat but the first of a frame. Every break sets the framing bit, ``STATUS`` bit 3, and adds 1 to ``FRAMING_BREAKS``. A beat that carries both ``raw_first`` and ``raw_last`` is one break, whether it arrives in a frame or while the engine hunts. Beats that the engine drops while it hunts, between frames or after a reset, are not breaks. The bit stays set and the count keeps counting until a write of ``ERROR_CLEAR`` with bit 1 at 1 or a core reset. The count stops at 0xFFFF and does not wrap.

The count is kept in ``clk`` cycles. The break is counted in the cycle after the beat that the dispatcher takes as a break, and the clear acts in the cycle in which the core carries out the ``ERROR_CLEAR`` write. A break on a beat that waits behind the port is counted when the dispatcher reaches that beat. The cases that can meet are these:

.. list-table:: Meeting cases of the framing status
   :header-rows: 1

   * - case
     - outcome
   * - a break and a clear in the same ``clk`` cycle
     - the break wins: the bit ends at 1 and the count at 1
   * - a break and a ``STATUS`` or ``FRAMING_BREAKS`` read in the same cycle
     - the read returns the bit and the count as they stood before that break
   * - a break when the count is 0xFFFF
     - the count stays at 0xFFFF and the bit at 1
   * - ``ERROR_CLEAR`` with bit 0 alone
     - clears the error bit only
   * - ``ERROR_CLEAR`` with bit 1 alone
     - clears the framing bit and the count only
   * - ``ERROR_CLEAR`` with bits 0 and 1
     - clears all three in one write
   * - a core reset
     - clears the bit and the count, as it clears the error bit
   * - a register-domain reset alone
     - leaves the bit and the count as they are
   * - a clear carried out twice, after a reset in the middle of its crossing
     - the same as once, but that a break between the two is cleared as well

Apart from this record, release 1.3 behaves exactly as release 1.2 at every port. An access to index 0x06 is now carried out in the core, so it takes the time of a core-domain access rather than the 2 cycles of release 1.2's unused index.

Batch count clear and wrap
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 lets the host restart the batch count, ``STATUS`` bits 31:16, without a core reset, and tell when it has wrapped. It is made as a metal-only ECO on the release 2.0 layout. A write of ``ERROR_CLEAR`` with bit 2 at 1 sets the batch count to 0. The count-wrapped bit, ``STATUS`` bit 4, is set when a completed batch takes the count from 0xFFFF to 0, and stays set until a write of ``ERROR_CLEAR`` with bit 2 at 1 or a core reset. Bits 0, 1 and 2 of ``ERROR_CLEAR`` act independently: any combination of them in one write clears what each clears, and nothing else.

A completed batch is counted at the rising ``clk`` edge at which busy falls. Busy stays 0 for at least one cycle before the next batch starts, so every batch falls on an edge of its own. The core carries out every access in one ``clk`` cycle, and the clear acts at the edge that ends the cycle in which the core carries out the ``ERROR_CLEAR`` write. Reads and writes take the same number of ``clk`` cycles from the request to the cycle in which the core carries them out. A completion and a clear in the same cycle are the two at the same edge. A core reset meets them when the synchronized reset first holds the core at that edge. The cases that can meet are these:

.. list-table:: Meeting cases of the batch count (added in release 2.1)
   :header-rows: 1

   * - case
     - outcome
   * - a completion and a bit 2 clear in the same ``clk`` cycle
     - the clear acts first and the completion counts: the count ends at 1 and the wrapped bit at 0
   * - a completion when the count is 0xFFFF
     - the count becomes 0 and the wrapped bit 1
   * - a completion at 0xFFFF and a bit 2 clear in the same cycle
     - the count ends at 1 and the wrapped bit at 0, as for any completion meeting a clear
   * - a completion and a ``STATUS`` read in the same cycle
     - the read returns the count and the wrapped bit as they stood before that completion
   * - further completions after a wrap
     - the count goes on from 0 and the wrapped bit stays at 1
   * - ``ERROR_CLEAR`` with bit 2 alone
     - clears the count and the wrapped bit only
   * - ``ERROR_CLEAR`` with bits 0, 1 and 2 in any combination
     - each bit at 1 clears what it clears alone; a write with all three at 0 changes nothing
   * - a core reset
     - clears the count and the wrapped bit, as before
   * - a core reset meeting a completion or a clear
     - the reset wins: the count ends at 0 and the wrapped bit at 0
   * - a register-domain reset alone
     - leaves the count and the wrapped bit as they are
   * - a clear carried out twice, after a reset in the middle of its crossing
     - the same as once, but that a completion between the two is cleared as well

Apart from this, release 2.1 behaves exactly as release 2.0 at every port and register: ``STATUS`` bits 15:5 still read 0, and an ``ERROR_CLEAR`` write with bit 2 at 0 does what it did.

The run bit lets batches start. When it is cleared the batch in flight finishes, and busy then falls. Busy is 1 from the start of a batch to the end of its last layer. A ``BANK_WRITE`` or ``BANK_READ`` while busy is acknowledged, changes neither the banks nor the staging word, and sets the error bit, which stays set until ``ERROR_CLEAR``. Every core-domain access has the same effect if it is carried out twice, which a reset in the middle of a crossing can cause. The one exception is the count clear of release 2.1, which also clears a batch completed between the two.

Weight banks and the program
----------------------------

The four weight banks form one space of 1,024 words of 256 bits. Bank ``n`` holds words ``256n`` to ``256n+255``. The host loads it word by word: eight writes of ``BANK_DATA0`` to ``BANK_DATA7``, then a write of ``BANK_WRITE`` with the word's address. The banks are not reset.

The program is a list of up to 16 layers. The descriptor of layer ``L`` is word ``1008 + L``, and the layer whose descriptor has the last-layer bit ends the list. Every batch runs the whole program. Weights and scales go anywhere else in the space, addressed by beat: beat ``b`` is the low half (bits 127:0) of word ``b / 2`` when ``b`` is even, and the high half when it is odd.

.. list-table:: Descriptor word
   :header-rows: 1

   * - bits
     - field
     - values
   * - 1:0
     - source
     - 0 the batch's input buffer, 1 activation buffer A, 2 activation buffer B
   * - 2
     - upsample
     - 1 reads the source at position (y/2, x/2)
   * - 8:3
     - source channels
     - 4 (input buffer), 8, 16 or 32
   * - 10:9
     - skip source
     - 0 none, 1 skip buffer 1, 2 skip buffer 2
   * - 15:11
     - skip channels
     - 0, 8 (skip buffer 1) or 16 (skip buffer 2)
   * - 17:16
     - destination
     - 0 A, 1 B, 2 output buffer
   * - 19:18
     - skip destination
     - 0 none, 1 skip buffer 1, 2 skip buffer 2
   * - 22:20
     - output groups
     - 1 to 4, output channels in groups of 8
   * - 23
     - kernel
     - 1 for 3 x 3, 0 for 1 x 1
   * - 24
     - stride
     - 1 for stride 2
   * - 27:25
     - grid
     - log2 of the input grid side: 4, 3 or 2
   * - 31:28
     - window start
     - first output row and column computed
   * - 36:32
     - window size
     - output rows and columns computed, 1 to 16
   * - 41:37
     - shift
     - rounding shift of the requantizer, 0 to 31
   * - 42
     - head
     - 1 writes RGB pixels to the output buffer
   * - 127:43
     - 0
     -
   * - 138:128
     - weight beat
     - the layer's first weight beat
   * - 149:139
     - scale beat
     - the layer's first scale beat
   * - 150
     - last layer
     - 1 ends the program
   * - 255:151
     - 0
     -

Bits 127:0 are what the partitions receive as the layer's descriptor. A layer with destination 2 is a head layer, has the head bit set and no skip destination, and should be the last. No layer reads the buffer that it writes. The taps times the source and skip channels must be at least 8, because the requantizer needs 8 cycles for an output group of one position group. A 1 x 1 layer on the 4-channel input buffer is therefore written as a 3 x 3 layer with weights on the centre tap only. The output side of a head layer is pixels, and it needs window size 8 or less. The window lies inside the output grid, and every buffer that a layer reads or writes holds its grid in 256 words. Other descriptors are not allowed.

A layer with ``G`` output groups has ``G`` scale beats. Beat ``g`` holds the scales of output channels ``8g`` to ``8g+7``, channel ``8g+r`` in bits ``16r+15:16r`` as an unsigned number.

The weight stream of a layer is, for each output group ``g``, each tap ``t``, each input word ``w`` and each channel pair ``q``, one beat. The layer has ``G * T * (C/2)`` beats stored, where ``T`` is 9 or 1 taps and ``C`` the source channels plus the skip channels. Tap ``t`` is offset ``(t / 3 - 1, t % 3 - 1)`` in (row, column) for a 3 x 3 kernel, and ``(0, 0)`` for 1 x 1. The words are those of the source, then those of the skip source, with 4 channels in a word of the input buffer or skip buffer 2 and 8 in the others. Pair ``q`` of a word holds its channels ``2q`` and ``2q+1``. In the beat, the signed 8-bit weight from input channel ``2q + j`` of the word to output channel ``8g + r`` is in bits ``64j + 8r + 7 : 64j + 8r``. The stored stream is the one for a single position group; the engine sends it once for each group.

How the network is computed from these fields, and the stock program, are on the page Network arithmetic.

Resets
------

Each reset passes through a two-stage synchronizer in its own domain, with no asynchronous clear, so it is asserted and released at clock edges. Count the rising edges of the domain's clock after the pin changes as 1, 2, 3 and so on. When the pin falls, transfers at edges 1 and 2 complete normally, the domain's registers are cleared at edge 3, and from edge 3 on ``raw_ready`` and ``rgb_valid`` (core) or ``reg_ack`` (register domain) are 0, so no transfer completes while the logic behind a port is in reset. When the pin rises, the registers leave reset at edge 3, and a port can complete its first transfer at edge 4. No output is defined before a reset has acted once.

.. list-table:: Reset lengths
   :header-rows: 1

   * - reset
     - minimum length
     - derivation
   * - ``rst_n``
     - 16 ``clk`` cycles, with ``clk`` running
     - 2 synchronizer stages, 2 spine stages, the partition's input register and the 4-stage result chain, 9 in all, with room to spare
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, with ``reg_clk`` running
     - 2 synchronizer stages and the front end's state

A core reset clears the dispatcher, the sequencer, the merge and every partition's control, and clears the run bit, the error bit, the batch count and, from release 1.3, the framing bit and ``FRAMING_BREAKS``, and from release 2.1 the count-wrapped bit. The banks and the SRAMs inside the partitions keep their contents. The engine then hunts for ``raw_first``, and an output frame in flight is cut off without ``rgb_last``. A core-domain access that is in flight when a core reset arrives is acknowledged either within 3 ``reg_clk`` cycles after edge 3 of the reset, the ``clk`` edge that clears the core's registers, or after the core has left reset. An access acknowledged within those 3 cycles was carried out before edge 3, and the reset clears what it set in the core's registers. After a short reset this acknowledge can come once the reset has ended. An access acknowledged later was carried out after the reset, and may have been carried out before it as well. After a core reset the host should therefore write ``CONTROL`` again. A ``BANK_WRITE`` in flight has written its word in either case, because the banks are not reset.

A register-domain reset alone clears the front end and drops ``reg_ack``. It leaves every core-domain register, the framing bit, ``FRAMING_BREAKS``, the batch count and the count-wrapped bit among them. The staging word and the payload of a crossing are not reset, so a crossing in flight completes in the core with its old data or not at all. The host must restart its access after the reset.

In scan mode (``test_mode`` at 1) the synchronizers are bypassed, and each reset pin acts directly on its domain's registers.

Partition pins
--------------

Every copy of ``dms_partition`` has the same pins. Pins on the spine edge are registered at the partition's input.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - meaning
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - core reset, synchronous, active low
   * - ``partition_id[2:0]``
     - in
     - this copy's number, tied at the top
   * - ``weight_valid``
     - in
     - a beat is on the weight bus in this cycle
   * - ``weight_kind[1:0]``
     - in
     - 0 weights, 1 scales, 2 descriptor
   * - ``weight_data[127:0]``
     - in
     - the beat
   * - ``tile_valid``
     - in
     - a raw beat for partition ``tile_target``
   * - ``tile_target[2:0]``
     - in
     - the partition that takes the beat
   * - ``tile_data[63:0]``
     - in
     - the raw beat
   * - ``command_valid``
     - in
     - a command is on the bus
   * - ``command_code[3:0]``
     - in
     - the command
   * - ``command_target[2:0]``
     - in
     - the partition it is for, where it has one
   * - ``chain_in_valid``
     - in
     - a result word from the partition to the east
   * - ``chain_in_data[63:0]``
     - in
     - the word
   * - ``chain_out_valid``
     - out
     - a result word to the west, one cycle after it entered
   * - ``chain_out_data[63:0]``
     - out
     - the word
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[3:0]``
     - in
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - scan chain outputs

.. list-table:: Commands
   :header-rows: 1

   * - code
     - name
     - target
     - action
   * - 1
     - tile start 0
     - one
     - the next 256 tile beats for this partition fill input buffer 0 from word 0
   * - 2
     - tile start 1
     - one
     - the same for input buffer 1
   * - 3
     - batch start 0
     - all
     - the batch that follows computes from input buffer 0
   * - 4
     - batch start 1
     - all
     - the same for input buffer 1
   * - 5
     - drain
     - one
     - send the next 16 words of the output buffer on the chain

The weight bus carries one beat every other cycle at most: ``weight_valid`` is 1 in the first cycle of a beat and 0 in the second. For each layer the top sends the descriptor beat, the scale beats, ``START_GAP`` idle cycles, then the weight stream once per position group without gaps, then ``END_GAP`` idle cycles before the next layer. A batch-start command arrives before the first descriptor of its batch. Both gaps are in the package.

A drain sends 16 words, one every other cycle, each holding output pixels ``2m`` and ``2m+1`` as on the output stream. The drain pointer steps through the 128 words of a tile and wraps, so the eighth drain ends the tile. A partition inserts its word into the chain in place of the word from the east, and the top never asks for a drain that could meet another partition's words on the same chain.
