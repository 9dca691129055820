TSU interface specification
===========================

The TSU schedules one fused group of up to ``SLOTS`` convolution and pooling layers over image tiles.
Software writes the layer descriptors over APB, then sends one tile command per output tile of the
last layer. For each tile the TSU computes every layer's input window, issues one address stream per
layer, and moves MAC array data into and out of the per-layer ring buffers while it saves and restores
the halos that neighbouring tiles share. This page gives everything that is seen at the ports and in the
registers. It is written for you as a verification or integration engineer, and every rule that a
testbench needs is stated once, here.

``SLOTS`` is 6 in this revision, the setting nearest the planned size after the first synthesis. ``LANES`` is 4 and there are 4 overlap caches.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk_core``
     - Core clock. 820 MHz in the base revision, 850 MHz after the ECO, 100 MHz in scan modes.
   * - ``pclk``
     - APB clock, 200 MHz, asynchronous to ``clk_core``. 100 MHz in scan modes.
   * - ``core_rst_n``
     - Active-low reset of the ``clk_core`` domain. Asserted asynchronously, released through a
       two-flop synchronizer.
   * - ``presetn``
     - Active-low reset of the ``pclk`` domain, handled in the same way.

Every register except the synchronizers takes its domain's synchronized reset synchronously. Every
ready and valid output is the AND of its register and the synchronized reset, so it falls as soon as
the reset pin is asserted and no handshake can complete at an edge while its domain is in reset.
Clock gates are held open while their domain's synchronized reset is asserted.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it covers
   * - ``core_rst_n``
     - 8 ``clk_core`` periods and 6 ``pclk`` periods, whichever is longer (30 ns at the functional
       clocks, 80 ns in scan modes)
     - Two clocked edges behind the synchronizer and the clock gate latches, and the APB request's
       withdrawal in ``pclk`` and its return to the core (see APB during a core reset)
   * - ``presetn``
     - 4 ``pclk`` periods, and 5 ``clk_core`` periods plus 2 ``pclk`` periods, whichever is longer (20 ns
       at the functional clocks, 70 ns in scan modes)
     - The ``pclk`` synchronizer and two clocked edges, and the abandoned request's acknowledge through the
       core and back into ``pclk``

After a reset ends, the first transfer can be offered in the very next cycle. The port's ready rises at
the third rising edge of its clock after the reset pin rises at the latest, so the transfer is accepted at
the fourth.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A ``core_rst_n`` reset clears every register of the core: descriptors, control and status registers,
tiles in flight, lane queues, ring and cache pointers. The contents of the ring buffers and overlap
caches are not cleared. The APB side sees the reset as described below.

A ``presetn`` reset returns the APB side to idle and leaves every core register alone. An APB access in
flight when ``presetn`` falls gets no response. A write in flight may or may not have been performed,
depending on whether its request had reached the core. The first access after ``presetn`` rises is
handled normally, and waits if the core is still finishing the abandoned one.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 0
     - 0
   * - ``shift``
     - 1
     - 1
   * - ``capture``
     - 0
     - 1

In ``test_mode`` both reset synchronizers are bypassed, so the reset pins act directly. Clock gates pass
the clock while ``scan_en`` is high. ``scan_in[16:0]`` and ``scan_out[16:0]`` are the 17 scan chains.
Chains 0 to 15 are clocked by ``clk_core`` and chain 16 by ``pclk``. In the RTL ``scan_out`` is tied low
and ``scan_in`` is unread. The chains are stitched after synthesis, so in a netlist each ``scan_out`` shows
the last flop of its chain, and its value in ``func`` mode is not specified.

Ports
-----

All inputs are sampled into a register in their first cycle, and all outputs come from registers. No
port has a combinational path to another port. Valid and ready follow the usual rule: a transfer takes
place at a rising edge at which both are high, and a valid output with its data holds until it is taken.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_pstrb``
     - in
     - 32, 4
     - ``pclk``
     - Write data and byte strobes
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - Read data, ready, error
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 1, 48
     - ``clk_core``
     - Tile command
   * - ``cmd_ready``
     - out
     - 1
     - ``clk_core``
     - Tile command accepted
   * - ``done_valid``, ``done_data``
     - out
     - 1, 16
     - ``clk_core``
     - Tile done status
   * - ``done_ready``
     - in
     - 1
     - ``clk_core``
     - Done status taken
   * - ``arr_wr_valid``, ``arr_wr_addr``, ``arr_wr_data``
     - in
     - 4, 44, 256
     - ``clk_core``
     - Array writes, one lane per 11 address bits and 64 data bits
   * - ``arr_wr_ready``
     - out
     - 4
     - ``clk_core``
     - Array write accepted, per lane
   * - ``arr_rd_valid``, ``arr_rd_addr``
     - in
     - 4, 44
     - ``clk_core``
     - Array read requests
   * - ``arr_rd_ready``
     - out
     - 4
     - ``clk_core``
     - Array read request accepted, per lane
   * - ``arr_rd_rvalid``, ``arr_rd_rdata``
     - out
     - 4, 256
     - ``clk_core``
     - Array read data, per lane. The array always takes it.
   * - ``as_valid``, ``as_addr``
     - out
     - ``SLOTS``, 32 x ``SLOTS``
     - ``clk_core``
     - Address streams, one per slot
   * - ``as_ready``
     - in
     - ``SLOTS``
     - ``clk_core``
     - Address taken, per stream
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 17
     - both
     - Test controls and chain inputs
   * - ``scan_out``
     - out
     - 17
     - both
     - Chain outputs

Lane ``i`` uses ``arr_wr_addr[11*i +: 11]``, ``arr_wr_data[64*i +: 64]`` and the same bits of the read
buses. Stream ``s`` uses ``as_addr[32*s +: 32]``.

Registers
---------

Registers are 32 bits wide at word addresses. ``apb_pstrb`` selects the bytes that a write changes.
Fields read back as written, reserved bits read as zero and ignore writes, and an address that is not
listed reads zero and ignores writes without an error. Every field resets to zero.

.. list-table:: Control registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Function
   * - 0x000
     - ``CTRL``
     - [3:0] ``LAST_SLOT``
     - RW
     - Index of the group's last layer slot. Slots 0 to ``LAST_SLOT`` are active, and ``L`` below is
       ``LAST_SLOT + 1``. A value at or above ``SLOTS`` acts as ``SLOTS - 1``.
   * - 0x004
     - ``STATUS``
     - [0] ``BUSY``, [1] ``SLOT_ERR``, [15:8] ``SLOT_COUNT``
     - RO, W1C, RO
     - ``BUSY`` is high while a tile has been accepted and its done status not yet taken. ``SLOT_ERR``
       is set by an array access that names a slot at or above ``SLOTS``, and cleared by writing 1.
       ``SLOT_COUNT`` reads ``SLOTS``.
   * - 0x008
     - ``TILE``
     - [15:0] ``TILE_W``, [31:16] ``TILE_H``
     - RW
     - Tile size in pixels of the last layer's output
   * - 0x00C
     - ``OUT``
     - [15:0] ``OUT_W``, [31:16] ``OUT_H``
     - RW
     - Size of the last layer's output

Slot ``s`` has 16 words at ``0x100 + 0x40 * s``. Slots at or above ``SLOTS`` are not mapped.

.. list-table:: Slot descriptor, offsets from the slot's base
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Function
   * - 0x00
     - ``KERNEL``
     - [3:0] ``KSIZE``, [7:4] ``DIL``, [11:8] ``PAD``, [13:12] ``STRIDE_LOG2``, [16] ``REUSE_X``,
       [17] ``REUSE_Y``
     - Kernel size (1 to 15), dilation (1 to 15), padding, stride as a power of two (1, 2, 4 or 8).
       ``REUSE_X`` and ``REUSE_Y`` enable column and row halo reuse for this slot's ring buffer.
   * - 0x04
     - ``CHANNELS``
     - [7:0] ``ICB_M1``, [15:8] ``OCB_M1``
     - Input and output channel blocks, minus one
   * - 0x08
     - ``IN_SIZE``
     - [15:0] ``IN_W``, [31:16] ``IN_H``
     - Size of the slot's input feature map, 1 to 32767
   * - 0x0C
     - ``RING``
     - [3:0] ``RING_ROWS_M1``
     - Rows held by the slot's ring buffer, minus one
   * - 0x10
     - ``CACHE``
     - [7:0] ``COL_BASE``, [15:8] ``COL_HALF``, [23:16] ``ROW_BASE``, [31:24] ``ROW_STEP``
     - The slot's areas in its overlap cache, in words
   * - 0x14
     - ``BASE``
     - [31:0]
     - Base address of the slot's input feature map
   * - 0x18 to 0x24
     - ``STRIDE0`` to ``STRIDE3``
     - [31:0]
     - Address steps for one input channel block, one column, one row and one output channel block
   * - 0x28
     - ``KSPAN``
     - [15:0], read only
     - ``(KSIZE - 1) * DIL``, computed when ``KERNEL`` is written

Software must not write a slot that a tile in flight uses, or ``CTRL``, ``TILE`` and ``OUT`` while
``BUSY`` is set. The outcome of such a write is not specified.

APB access
~~~~~~~~~~

Every access crosses into ``clk_core`` through one request and acknowledge handshake, so ``apb_pready``
stays low for some cycles in the access phase. A normal access ends with ``apb_pslverr`` low. Accesses
complete in order, and a read that follows a write returns the written value.

APB during a core reset
~~~~~~~~~~~~~~~~~~~~~~~

The core's synchronized reset is passed into ``pclk``. While it is asserted, ``apb_pready`` stays low. An
access that is in its access phase at any time while the core's reset is seen in ``pclk`` ends after the
reset has ended, with ``apb_pready`` and ``apb_pslverr`` high and ``apb_prdata`` zero. Such a write has
no effect on the core, whose registers read their reset values. An access that starts after the reset
has ended is handled normally. The minimum ``core_rst_n`` length above makes sure that the core never
sees a request from before its reset.

Layer geometry
--------------

Coordinates are signed 16-bit pixel positions. Slot ``s`` has stride ``st = 2**STRIDE_LOG2``,
kernel span ``k = KSPAN`` and padding ``p = PAD``. Its input window for an output range ``[a, b]`` is
``[max(0, a*st - p), min(IN_W - 1, b*st + k - p)]`` in x, and the same with ``IN_H`` in y.

Tile commands
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``cmd_data`` bits
     - Field
     - Function
   * - [15:0]
     - ``X0``
     - First output column of the tile, in the last layer's output
   * - [31:16]
     - ``Y0``
     - First output row of the tile
   * - [39:32]
     - ``TCOL``
     - Tile column index. It selects the row-halo area and, by its lowest bit, the column-halo half.
   * - [47:40]
     - ``TAG``
     - Returned in the done status

A tile is in the first column when ``X0`` is 0 and in the last when ``X0 + TILE_W >= OUT_W``, and the
same holds for rows with ``Y0``, ``TILE_H`` and ``OUT_H``. Software sends tiles in raster order, with
``X0`` a multiple of ``TILE_W``, ``Y0`` a multiple of ``TILE_H``, and ``TCOL = X0 / TILE_W``. With
``REUSE_X`` or ``REUSE_Y`` set on an active slot, software sends every tile of the image. Without reuse it
may leave tiles out.

Extent walk
~~~~~~~~~~~

For each tile the TSU walks the slots from ``L - 1`` down to 0, one slot per cycle, and keeps four
ranges in each direction. In x they are the tile's own output range ``[a, b]``, the end ``l`` of the left
neighbour's output range, and the start ``r`` of the right neighbour's output range. The walk starts at
slot ``L - 1`` with ``a = X0``, ``b = min(X0 + TILE_W, OUT_W) - 1``, ``l = X0 - 1`` and
``r = X0 + TILE_W``. At slot ``s`` it computes:

- the input window ``[ws, we]`` from ``[a, b]`` as above, which the slot's address stream walks,
- the left neighbour's window end ``lw = min(IN_W - 1, l*st + k - p)``,
- the right neighbour's window start ``rw = max(0, r*st - p)``.

The ranges for slot ``s - 1`` are then ``b = we``, ``l = lw``, ``a = lw + 1`` if slot ``s - 1`` has
``REUSE_X`` set and the tile is not in the first column (else ``a = ws``), and ``r = we + 1`` if slot
``s - 1`` has ``REUSE_X`` set (else ``r = rw``). The y direction is the same with ``Y0``, ``TILE_H``,
``OUT_H``, ``IN_H`` and ``REUSE_Y``.

So when a slot reuses halos, the layer before it computes only the pixels that the neighbouring tile
has not computed already. Adjacent tiles' output ranges then meet without overlap, and their input
windows overlap by the halo.

Ring geometry
~~~~~~~~~~~~~

Ring buffer ``s`` holds the output of slot ``s``, which is the input of slot ``s + 1``, for slots 0 to
``L - 2``. One ring word holds one pixel. In a tile, the ring holds the input window of slot ``s + 1``
as ``H`` rows of ``W`` words, where ``W`` and ``H`` are that window's width and height. Row ``j`` of the
tile lies at word ``(j mod N) * W``, with ``N = RING_ROWS_M1 + 1``. Software keeps ``N * W`` at most 128.

For ring ``s``, with ``[ws, we]``, ``lw`` and ``rw`` taken from slot ``s + 1`` in x (and the same in y),
the halo sizes are:

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``rx``
     - ``lw - ws + 1`` if ``REUSE_X`` and not the first column, else 0
     - Leading words of each row restored from the left neighbour
   * - ``ry``
     - ``uw - ws_y + 1`` if ``REUSE_Y`` and not the first row, else 0
     - Leading rows restored from the neighbour above
   * - ``sx``
     - ``we - rw + 1`` if ``REUSE_X`` and not the last column, else 0
     - Trailing words of each row saved for the right neighbour
   * - ``sy``
     - ``we_y - rw_y + 1`` if ``REUSE_Y`` and not the last row, else 0
     - Trailing rows saved for the neighbour below

Each is limited to the range 0 to ``W`` (or ``H`` for rows). Ring ``L - 1`` and rings of inactive slots
have no halos and are plain memories.

Address streams
---------------

Stream ``s`` issues, for each tile and each active slot, the addresses of the slot's input window
``[ws, we] x [ws_y, we_y]``, in this order (outermost loop first):

.. code-block:: text

   for o in 0 .. OCB_M1
     for y in ws_y .. we_y
       for x in ws .. we
         for i in 0 .. ICB_M1
           as_addr = BASE + y*STRIDE2 + x*STRIDE1 + o*STRIDE3 + i*STRIDE0   (modulo 2**32)

A stream issues one address per cycle while ``as_ready`` is high, with no gap at a loop wrap. A stream
has issued an address when ``as_ready`` takes it.
``as_valid`` of an inactive slot stays low.

With ``as_ready`` high on every stream, the first address of a tile appears on some stream at most
``SLOTS + 8`` cycles after the rising edge that accepted its command, provided the TSU has no other tile
streaming at that time or the other tile's streams end within that time.

Tiles in flight
~~~~~~~~~~~~~~~

The TSU holds at most two tiles, each from the acceptance of its command until its done status is taken.
A tile waits from its acceptance until every active stream has started it. ``cmd_ready`` is high, within
8 cycles, while fewer than two tiles are held, no tile waits, and either no tile streams or some active
stream has at most ``SLOTS`` addresses of its current tile left to issue, all of them in the last row of
its loop nest (``o = OCB_M1`` and ``y = we_y``). It is low, within 8 cycles, while two tiles are held, a
tile waits, or every active stream has more than ``SLOTS`` addresses of its current tile left. Otherwise
it may be either. Each stream starts the next tile as soon as it has issued the last address of the
current one, so the stream that ends a tile last starts the next one within 2 cycles, while a stream that
ends early waits for the next command. ``tile_gap_cycles`` in the sustained workload is therefore bounded
by the longest stream of a tile plus ``SLOTS + 8`` cycles when each tile's done status is taken before
the next tile's streams come within ``SLOTS`` addresses of their end.

Done status
~~~~~~~~~~~

``done_data`` is ``{8'h00, TAG}``. A tile's done status is sent when every active stream has issued the
tile's last address, every ring ``0 .. L - 2`` has completed the tile's ``H`` rows, and every save of the
tile has been written to its cache. Done statuses are sent in command order. A tile without halos, and
the bottom-right tile of an image, are complete under the same rule.

Array lanes and ring buffers
----------------------------

Each lane address is ``{slot[3:0], word[6:0]}``. A write stores its data in that slot's ring buffer. A
read returns the word on ``arr_rd_rvalid`` and ``arr_rd_rdata`` of the same lane.

- Reads on one lane return in the order in which they were accepted.
- A read accepted at edge ``n`` returns no earlier than the cycle after edge ``n + 5`` (minimum
  latency 5 cycles). The latency grows only when the read waits at its ring buffer for other lanes or
  for the ordering rules below.
- Each ring buffer takes one write and one read per cycle. Writes come from the four lanes and from the
  overlap controller's restores, reads from the four lanes. Each port grants round robin, so a request
  waits for at most four other grants. Lanes that read the same word in one cycle may be granted
  together.
- An access to a slot at or above ``SLOTS`` completes without touching a ring buffer, and sets
  ``STATUS.SLOT_ERR``. Such a read returns zero.
- ``arr_wr_ready`` and ``arr_rd_ready`` are registered and fall when the lane's queue is full.

Ordering
~~~~~~~~

A read returns the data of the last write to its word that was accepted before it, on any lane, or in the
same cycle as it (the write counts first). A restore counts as accepted in the cycle in which the write
that completes the previous row is accepted. A tile's leading restores (those ahead of its first array
word) count as accepted in the cycle that accepts its command, or, while its ring still holds the
previous tile, in the cycle that accepts the write that completes that tile's last row. To get this, a
read waits while any lane holds a write to its word, or a write to its ring other than a word ahead of
the last in the ring's current or next row, and while its ring has a restore to that word still to write.
Every read of a ring whose slot has ``REUSE_X`` or ``REUSE_Y`` set also waits from the edge after a
command is accepted until the ring takes that tile, except while the ring still expects array words of
its current tile, and throughout a tile with ``rx = W``. It also waits for such writes and restores
accepted after it, so its latency grows for as long as the array keeps writing row ends of its ring. A
write accepted after a read, to the same word, may or may not be seen by that read, so the array must not
rely on either outcome. The ring buffer never reads and writes one word in the same cycle. Two writes to
one word accepted in the same cycle on different lanes take effect in lane order, so the word keeps the
data of the higher lane.

Rows and halos
~~~~~~~~~~~~~~

While a tile is active on ring ``s``, the overlap controller follows the ring's current row ``j``.

- Entering row ``j``: if ``j < ry``, all ``W`` words of the row are restored from the row-halo area.
  Otherwise the first ``rx`` words are restored from the column-halo area. Restores are written in
  increasing word order.
- Every write into the current row, from a lane or a restore, is saved when it falls in a halo. A word
  at offset ``c`` in row ``j`` goes to the column-halo area when ``c >= W - sx``, and to the row-halo area
  when ``j >= H - sy``. A word in both goes to both. Taking saves from restores is what carries the
  corner words between four tiles.
- Row ``j`` is complete once its last word (offset ``W - 1``) and all its restores have been written.
  The controller then enters row ``j + 1``. After row ``H - 1`` the ring finishes the tile and takes the
  next tile's geometry.
- The array writes only the words that are not restored, row by row, and writes each row's last word
  after its other words. A write outside the current row is stored but is not saved and completes no row.
- While ring ``s`` has finished one tile and the next tile's geometry is not ready, writes to it wait in
  the lane queues. A tile is in flight from the edge that accepts its command until its done status is
  taken, as ``STATUS.BUSY`` shows. When no tile is in flight, every ring is a plain memory. A write
  accepted in or before the edge that accepts a command is no write of that tile. The array must not
  write a ring for a tile before the rising edge after the one that accepted that tile's command, and
  must not read a restored word of a tile before then either.
- The next tile's leading restores start as soon as the ring finishes a tile, and can overwrite the
  places of that tile's last rows. The array must read what it needs of a tile's last rows before it
  writes the tile's last word.

Overlap caches
~~~~~~~~~~~~~~

Slot ``s`` uses overlap cache ``s mod 4``. Cache addresses are taken modulo 256.

.. list-table::
   :header-rows: 1

   * - Area
     - Address of word ``c`` of tile row ``j``
   * - Column halo, save
     - ``COL_BASE + TCOL[0]*COL_HALF + j*sx + (c - (W - sx))``
   * - Column halo, restore
     - ``COL_BASE + (1 - TCOL[0])*COL_HALF + j*rx + c``
   * - Row halo, save
     - ``ROW_BASE + TCOL*ROW_STEP + (j - (H - sy))*W + c``
   * - Row halo, restore
     - ``ROW_BASE + TCOL*ROW_STEP + j*W + c``

Software allocates the areas so that they do not overlap: for each slot ``H * sx <= COL_HALF`` and
``sy * W <= ROW_STEP``, and the row areas of all tile columns fit in the cache. The widest tile row that
fits is therefore ``(256 - 2*COL_HALF) / ROW_STEP`` tile columns for one slot on a cache. A halo that does
not fit is not reused: software clears ``REUSE_X`` or ``REUSE_Y`` for that slot, and the layer before
it then computes the halo again over its full window.

Each cache does one save or restore read per cycle, shared by its slots. A restore reads its word after
every save that its slot requested before the row was entered. When a slot's saves fall behind, writes to
its ring wait, so no save is lost and the array sees ``arr_wr_ready`` fall. The caches keep pace with
the array when, for each cache, the halo words saved and restored per row, summed over the slots that
share it, are no more than the cycles that the array takes to write a row of each of those slots.

Throughput figures
------------------

The sustained workload offers tile commands back to back over two rows of three tiles, with ``as_ready``
high, every slot active and no slot reusing halos. Each ring ``s`` from 0 to ``L - 2`` is written by
lane ``s mod 4`` alone and read by lane ``(s + 1) mod 4`` alone, each at one word per cycle. The array
starts a tile's writes to ring ``s`` ``SLOTS + 12`` cycles after the tile's command is accepted, or once it
has finished the ring's previous tile, and writes a row only after the reads of the row that it overwrites
have returned. It reads the first ``W - 4`` words of each row that it has completed, none within 4 cycles
after a row's last write. The workload prints these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Bound
   * - ``stream_issue_permille``
     - Addresses issued per 1000 cycles in which a stream is between the first and last address of a
       tile with ``as_ready`` high, over all streams
     - at least 1000
   * - ``cmd_to_addr_cycles``
     - Worst cycles from an accepted command to the first address of that tile on any stream
     - at most ``SLOTS + 8``
   * - ``ring_grant_permille``
     - For each ring buffer port, the cycles in which a lane transfer to that ring is accepted, per 1000
       cycles in which some lane offers a transfer to it, over all write and read ports
     - at least 1000 with one lane per ring and direction and no halo reuse
   * - ``tile_gap_cycles``
     - Worst cycles on any stream from the last address of one tile to the first of the next
     - at most the longest stream of a tile plus ``SLOTS + 8``, when each tile's done status is taken
       before the next tile's streams come within ``SLOTS`` addresses of their end
