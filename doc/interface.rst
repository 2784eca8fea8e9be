Interface
=========

This note defines what Annatto-TFB shows at its ports and registers: the link block format, the partition's page
write port, the timeframe stream, the register map and the behaviour under reset. The testbench and the reference
model are written from it. Bit 0 is the least significant bit everywhere, and a 64-bit word placed in a 256-bit beat
as word k occupies bits ``64k+63:64k``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Function
   * - south
     - ``rx_clk<i>`` (i = 0 to 3)
     - in
     - 1
     - own
     - recovered clock of link i, 100 MHz
   * - south
     - ``rx_rst_n<i>``
     - in
     - 1
     - async
     - reset of link i's rx side, active low
   * - south
     - ``rx_data<i>``
     - in
     - 64
     - ``rx_clk<i>``
     - block payload, bit 0 received first
   * - south
     - ``rx_header<i>``
     - in
     - 2
     - ``rx_clk<i>``
     - sync header, bit 0 received first
   * - north
     - ``out_data``
     - out
     - 256
     - ``core_clk``
     - timeframe beat
   * - north
     - ``out_valid``, ``out_last``
     - out
     - 1
     - ``core_clk``
     - beat valid, last beat of a timeframe
   * - north
     - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - receiver takes the beat on this edge
   * - east
     - ``core_clk``, ``axi_clk``
     - in
     - 1
     -
     - 115.2 MHz, and 57.6 MHz divided from it at the generator
   * - east
     - ``core_rst_n``, ``axi_rst_n``
     - in
     - 1
     - async
     - resets, active low
   * - east
     - ``s_axi_*``
     - in, out
     - 1 to 32
     - ``axi_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - west
     - ``scan_clk``, ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - test clock, shift enable, test mode
   * - west
     - ``scan_in``, ``scan_out``
     - in, out
     - 48
     - ``scan_clk``
     - scan chains

``axi_clk`` rises with every other rising edge of ``core_clk``, and the two are timed together both ways. The chip
must deliver them to the east pins with the same phase, within the core_clk skew limit.

The AXI4-Lite ports are ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``,
``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. The protection inputs are not used.

Scan chains 8i to 8i+7 belong to partition ``u_link<i>``: chains 8i and 8i+1 hold its rx_clk flops and chains 8i+2 to
8i+7 its core_clk flops. Chains 32 to 46 hold the top's core_clk flops and chain 47 its axi_clk flops. In the RTL the
top's own scan outputs are tied low; the chains are stitched in the flow.

Link blocks
-----------

Each link delivers one 66-bit block per ``rx_clk`` cycle and never waits. The deserializer has already aligned the
blocks, so the partition does no slip.

Sync header and lock
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``rx_header``
     - Block
   * - ``2'b01``
     - data block, 64 payload bits
   * - ``2'b10``
     - control block, type code in payload bits 7:0
   * - ``2'b00``, ``2'b11``
     - invalid

Block lock is gained after 64 blocks in a row with a valid header. The first block written is the one after the 64th.
While locked, the blocks are counted in windows of 64, and lock is lost when a window holds 16 invalid headers; the
16th invalid block and all later ones are not written. The next window starts after each 64 blocks. After a loss the
count of 64 valid blocks starts again.

Invalid headers seen while locked are written to the FIFO with their word. The core side counts them as sync errors
and stores nothing for them.

Descrambler
~~~~~~~~~~~

The payload of every block is scrambled with the self-synchronizing polynomial x^58 + x^39 + 1, bit 0 first, and the
header is not. With ``s`` the received payload bit stream and ``d`` the descrambled one, ``d[n] = s[n] ^ s[n-39] ^
s[n-58]``. The descrambler shifts in every block that arrives, locked or not and whatever its header, so its output is
correct from the 59th bit after reset. All fields below are in descrambled payload bits.

Block types
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Header
     - Type (bits 7:0)
     - Block
     - Fields
     - Stored
   * - ``2'b10``
     - ``8'h1E``
     - idle
     - none
     - no
   * - ``2'b10``
     - ``8'h78``
     - heartbeat
     - bunch 27:16, orbit 63:32
     - no
   * - ``2'b10``
     - ``8'h33``
     - packet header
     - length 15:8 (data words), bunch 27:16, orbit 63:32
     - yes
   * - ``2'b10``
     - ``8'h87``
     - packet trailer
     - data word count 15:8, CRC-32 63:32
     - yes
   * - ``2'b01``
     - (none)
     - data word
     - 64 data bits
     - inside a packet
   * - ``2'b10``
     - any other
     - bad header
     - none
     - no

Bits outside a block's fields are ignored, and stored headers and trailers keep them.

A packet is a header, its data words and a trailer. The CRC is CRC-32 of IEEE 802.3 (polynomial ``32'h04C11DB7``,
reflected, initial value all ones, final value inverted) over the data words' bytes in order, byte 0 of a word being
bits 7:0. The CRC of a packet without data words is ``32'h00000000``. A packet may hold 0 to 255 data words.

Heartbeat frames
----------------

A heartbeat opens a frame, which the next heartbeat closes. The frame takes the orbit of the heartbeat that opened it.
Between the two, the partition stores the packet headers, data words and trailers of the link in arrival order, and
nothing else.

Frame rules
~~~~~~~~~~~

- A heartbeat always closes the open frame. It opens a new frame only if ``cfg_enable`` is high in that cycle, so a
  link that is enabled starts with its next heartbeat and a disabled link stores nothing after its current frame.
- Lock loss, and a reset of the link's rx side, close the open frame with the lock-loss flag. The frame keeps the
  words that were written to the FIFO before the loss. No frame is open again until the next heartbeat.
- Words that arrive while no frame is open are dropped without a flag.
- A data word outside a packet, a packet header inside a packet, a trailer outside a packet, a bad header, a trailer
  whose count field or actual count differs from the header's length, and a heartbeat inside a packet each set the
  protocol-error flag. A bad header and a data word outside a packet are not stored; the other words are.
- A trailer whose CRC differs from the CRC computed over the data words sets the CRC-error flag.
- Errors are counted (``evt_crc``, ``evt_protocol``) only while a frame is open. Invalid sync headers are counted
  (``evt_sync``) whether or not a frame is open.
- Every heartbeat, lock loss and rx reset ends the current packet. A packet header inside a packet starts a new one.
  Data words beyond the header's length are stored, and the trailer then sets the protocol flag.

Orbit check
~~~~~~~~~~~

The partition keeps the orbit of every heartbeat it sees while locked. At a frame's end, the opening orbit ``o`` is
accepted if the heartbeat before the opening one was seen without a lock loss in between and carried ``o - 1``, or if
the frame was closed by a heartbeat that carries ``o + 1``. Otherwise the frame gets the orbit-error flag and the top
discards it. One corrupted heartbeat orbit then costs the link exactly the frame that it opened. A closing orbit other
than ``o + 1`` sets the gap flag, so a frame that spans a lost heartbeat, or that is closed by a repeated orbit, is
marked. A frame closed by lock loss or an rx reset has no closing orbit and gets no gap flag. ``o - 1`` and ``o + 1``
are taken modulo 2^32.

Frame flags
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Set when
   * - 0
     - crc
     - a trailer's CRC differed
   * - 1
     - protocol
     - a framing rule above was broken
   * - 2
     - gap
     - the closing orbit is not the opening orbit plus one
   * - 3
     - lock_loss
     - lock loss or an rx reset closed the frame
   * - 4
     - sync
     - an invalid sync header was seen while locked
   * - 5
     - overflow
     - words of the frame were lost in the partition or the top
   * - 6
     - orbit
     - the opening orbit failed the orbit check

Partition ports
---------------

``tfb_link`` has the parameter ``FIFO_DEPTH`` (even, 8 to 24). All ports other than the link side are on the north
edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1
     - 
     - link clock and raw link reset (south)
   * - ``rx_data``, ``rx_header``
     - in
     - 64, 2
     - ``rx_clk``
     - link blocks (south)
   * - ``core_clk``, ``core_rst_sync_n``
     - in
     - 1
     - 
     - core clock, and the core reset synchronized by the top
   * - ``wr_req``
     - out
     - 1
     - ``core_clk``
     - a beat or a page-less descriptor is offered
   * - ``wr_data``
     - out
     - 256
     - ``core_clk``
     - four words, word k in bits ``64k+63:64k``, unused words zero
   * - ``wr_last``
     - out
     - 1
     - ``core_clk``
     - last beat of a page; the descriptor fields are valid
   * - ``wr_words``
     - out
     - 6
     - ``core_clk``
     - words in the page, 0 to 32
   * - ``wr_frame_end``
     - out
     - 1
     - ``core_clk``
     - the page closes its frame
   * - ``wr_orbit``
     - out
     - 16
     - ``core_clk``
     - low 16 bits of the frame's opening orbit, with ``wr_frame_end``
   * - ``wr_flags``
     - out
     - 7
     - ``core_clk``
     - frame flags, with ``wr_frame_end``
   * - ``wr_gnt``
     - in
     - 1
     - ``core_clk``
     - the offered transfer is taken
   * - ``cfg_enable``
     - in
     - 1
     - ``core_clk``
     - link enabled, applied at the next heartbeat
   * - ``stat_lock``
     - out
     - 1
     - ``core_clk``
     - block lock, synchronized
   * - ``evt_frame``, ``evt_crc``, ``evt_protocol``, ``evt_gap``, ``evt_lock_loss``, ``evt_sync``, ``evt_orbit``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulses: a frame closed, a packet with a CRC error, a protocol error, a frame with a gap, a lock loss
       (or rx reset) that closed or ended lock, an invalid sync header, a frame with an orbit error
   * - ``scan_clk``, ``scan_en``, ``scan_mode``
     - in
     - 1
     - 
     - test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``scan_clk``
     - chains 0 and 1 on rx_clk flops, 2 to 7 on core_clk flops

Page write port
~~~~~~~~~~~~~~~

A page is 8 beats, 32 words. The partition fills pages in order and starts a new page with every frame. It drives
every ``wr_*`` output from a flop.

- The partition raises ``wr_req`` with a beat and holds all ``wr_*`` outputs until it sees ``wr_gnt`` high. The top
  raises ``wr_gnt`` from a flop one cycle after it grants, for exactly one cycle, and ignores ``wr_req`` in that cycle.
  The partition offers its next transfer in the cycle after ``wr_gnt``, so a link transfers at most every other
  cycle.
- The last beat of a page has ``wr_last`` high and ``wr_words`` set to the words in the page. Only a frame's last page
  can be partial, and its last beat has ``wr_frame_end`` high, with ``wr_orbit`` and ``wr_flags``.
- A frame end with no words left to send (an empty frame, or a frame that ended on a page boundary) is a page-less
  descriptor: ``wr_last`` and ``wr_frame_end`` high and ``wr_words`` zero. It carries no page and writes nothing, and
  the link keeps its prefetched page.
- If the beat buffer is full when a beat must be pushed, the partition drops the rest of the frame's words, sets the
  overflow flag and still sends the frame end. Up to four frame ends can wait for room in the beat buffer, and every
  word that arrives while one waits is dropped. The frames behind the first one therefore close page-less, and every
  frame that lost words carries the overflow flag. A frame end that waits for room keeps the words of its last beat.
  A fifth frame end that arrives while four wait is lost.
- The frame end of a frame with the overflow flag may be page-less, or an empty last beat whose ``wr_words`` counts
  the page's earlier words.

Page buffer
-----------

The 192 pages lie in three groups of four macros. Beat b of page p is beat slot ``s = 8p + b``, stored in group ``s mod
3`` at row ``s div 3``; word k of the beat is in the group's macro k. The merger reads a page's beats in order.

Timeframe stream
----------------

When every enabled link has closed a frame of the same orbit, or the timeout has passed, the merger sends a timeframe:
a header beat, then the present links' pages in link order. Each link sends ``ceil(words / 4)`` beats, the last one
zero-padded. ``out_last`` marks the final beat of the timeframe, which is the header beat when no link is present.
Within a timeframe the beats follow each other on consecutive cycles while ``out_ready`` is high.

A beat on the pins is taken at the edge where ``out_valid`` and ``out_ready`` are both high, and the next beat (or a
low ``out_valid``) appears right after that edge. While ``out_valid`` is high, ``out_data``, ``out_valid`` and
``out_last`` change only after such an edge.

Timeframe header
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - orbit
   * - 19:16
     - present links (their pages follow)
   * - 23:20
     - late links (no closed frame of this orbit when the timeout passed)
   * - 27:24
     - missing links (their oldest frame is newer)
   * - 31:28
     - overflowed links (the frame lost words, none sent)
   * - 47:32
     - timeframe sequence number, zero for the first timeframe after a core reset
   * - 55:48
     - zero
   * - 63:56
     - ``8'hA5``
   * - 64+32i+15 : 64+32i
     - link i: words sent (zero unless present)
   * - 64+32i+22 : 64+32i+16
     - link i: frame flags (present or overflowed, else zero)
   * - 64+32i+31 : 64+32i+23
     - zero
   * - 255:192
     - zero

Each enabled link is in exactly one of the four masks; a disabled link is in none.

Merger rules
~~~~~~~~~~~~

The merger works on the closed frames at the head of each link's descriptor queue. Orbits are compared modulo 65,536:
``a`` is older than ``b`` when ``(b - a) mod 65536`` lies in 1 to 32,767.

1. Before each selection, a link's head frame is discarded, and its pages returned, if the link is disabled, if the
   frame has the orbit flag, or if a timeframe has already been built and the frame's orbit equals the last built
   orbit or lies up to 64 behind it. Step 1 also runs while no link is enabled.
2. The merger selects the oldest orbit ``X`` among the head frames of the enabled links. If the head orbits have no
   single oldest (some lie 32,768 apart), ``X`` may be any of them.
3. It waits until every enabled link has a closed head frame, or until ``TIMEOUT`` has passed since the first close of
   a head frame of orbit ``X`` without the gap and lock-loss flags, or of a head frame newer than ``X``. The time runs
   from that close, even while an earlier timeframe was still being sent. A head frame of orbit ``X`` with the gap or
   lock-loss flag may have been closed early, by an extra heartbeat, a lock loss or an rx reset, so its close starts
   a wait of ``TIMEOUT`` plus 58 units (4.03 us, the longest heartbeat interval). An early close on one link then
   makes no other link late.
4. A link whose head frame has orbit ``X`` is present, or overflowed if the frame has the overflow flag. A link whose
   head frame is newer is missing and keeps that frame. A link with no closed frame is late.
5. The header is sent, then the present links' pages. Present and overflowed frames leave the queue, and every page is
   returned after its last beat is read or, for an overflowed frame, at once.
6. ``X`` becomes the last built orbit.

While it waits at step 3 the merger repeats steps 1 and 2, so a frame of an older orbit that closes during the wait
becomes the new ``X``. Enables are sampled at step 1. A link that is disabled there has its head frames discarded at
that selection and at every later one while it stays disabled, including the frame that closes after the disable. It
takes part again from the first selection at which it is enabled. A ``TIMEOUT`` of zero means the merger waits for
no link whose frame has not closed.

Overflow
~~~~~~~~

A frame overflows in the top when its link needs a new page and none is free, or when a page descriptor finds the
link's descriptor queue full (32 page entries). The first cause is kept as a guard only. It cannot occur with 192
pages, because at most 128 queued pages, 4 prefetched pages and the 5 pages in the read pipeline are in use. The top
then returns the pages that the open frame already queued, takes and drops the frame's later beats, and queues its
frame end with the overflow flag. Frame ends have 8 entries of their own in each link's queue, so a frame end is lost
only when 8 closed frames wait already. It is then counted as an overflow and as a discarded frame, and the link will
be late or missing for that orbit. An overflowed frame is counted once in ``OVERFLOW<i>``, also when its frame end is
lost. With ``out_ready`` high, a frame overflows only if it needs more than 32 pages (for example when two heartbeats
in a row are lost), or if ``TIMEOUT`` is set above one heartbeat interval (57 units at 4 us) while a link stays
silent.

Register map
------------

Registers are 32 bits wide at word-aligned byte addresses. Address bits 1:0 are ignored. Counters occupy bits 15:0,
wrap, and are cleared by a core reset and by ``CONTROL.clear``. Bits that no field names read as zero and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x54464201``
     - identification
   * - ``0x004``
     - ``CONTROL``
     - RW
     - ``0x0``
     - 3:0 link enable, 8 clear (write 1 with ``wstrb[1]`` set to clear every counter, reads 0)
   * - ``0x008``
     - ``TIMEOUT``
     - RW
     - ``0x0020``
     - 15:0 timeout in units of 8 core_clk cycles (69.4 ns), counted on a free-running timer in these units, so a
       wait (also that of ``TIMEOUT`` plus 58 units) ends up to one unit before ``TIMEOUT`` x 8 cycles have passed
   * - ``0x00C``
     - ``STATUS``
     - RO
     - live
     - 3:0 block lock, 7:4 link enables as sampled at the merger's last selection (step 1), 23:16 free pages (188
       when idle, since each link holds one prefetched page)
   * - ``0x010``
     - ``TIMEFRAMES``
     - RO
     - 0
     - timeframes built, counted when the merger selects them (step 6)
   * - ``0x014``
     - ``LAST_ORBIT``
     - RO
     - 0
     - 15:0 last built orbit
   * - ``0x100 + 0x40i + 0x00``
     - ``FRAMES<i>``
     - RO
     - 0
     - frames closed by link i
   * - ``+0x04``
     - ``CRC<i>``
     - RO
     - 0
     - packets with a CRC error
   * - ``+0x08``
     - ``PROTOCOL<i>``
     - RO
     - 0
     - protocol errors
   * - ``+0x0C``
     - ``GAP<i>``
     - RO
     - 0
     - frames with a gap
   * - ``+0x10``
     - ``LOCK_LOSS<i>``
     - RO
     - 0
     - lock losses
   * - ``+0x14``
     - ``SYNC<i>``
     - RO
     - 0
     - invalid sync headers while locked
   * - ``+0x18``
     - ``OVERFLOW<i>``
     - RO
     - 0
     - frames that overflowed (partition or top)
   * - ``+0x1C``
     - ``ORBIT<i>``
     - RO
     - 0
     - frames with an orbit error
   * - ``+0x20``
     - ``LATE<i>``
     - RO
     - 0
     - timeframes in which link i was late
   * - ``+0x24``
     - ``MISSING<i>``
     - RO
     - 0
     - timeframes in which link i was missing
   * - ``+0x28``
     - ``DISCARDED<i>``
     - RO
     - 0
     - frames discarded by the merger (late, orbit error, disabled) or lost

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

- One read and one write can be in progress. A write is performed once both its address and data have arrived, in
  either order. ``s_axi_wstrb`` selects the bytes of a RW register that are written.
- A read of an unmapped address returns ``SLVERR`` and zero data; a write to one returns ``SLVERR`` and changes
  nothing. A write to a RO register returns ``OKAY`` and changes nothing.
- When a read and a write meet on one register, a read taken at or before the axi_clk edge at which the write's
  address and data are both in returns the old value, and one taken at a later edge returns the new value. A counter
  read in the cycle of an increment returns the old count. A clear and an increment in the same cycle leave the
  counter at zero.
- ``CONTROL`` and ``TIMEOUT`` take effect in the partitions and at the merger's next selection. A ``CONTROL`` write
  reaches the partitions' ``cfg_enable`` before its write response.

Resets of one domain
--------------------

Every reset input is asynchronous, active low, and enters its own domain through a two-flop synchronizer. Every
synchronized reset that crosses into an asynchronous domain is stretched to at least 4 cycles of the slowest clock it
crosses into. The core reset reaches axi_clk logic synchronously and needs no such stretch there.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Keeps running
   * - ``rx_rst_n<i>``
     - link i's rx side; through a synchronizer it holds that link's FIFO read side and parser in reset and closes the
       open frame with the lock-loss flag
     - the other links, the top, link i's packer and page writer
   * - ``core_rst_n``
     - every core_clk unit of the top and the partitions, and through a synchronizer each partition's FIFO write side
     - the AXI slave's channel logic
   * - ``axi_rst_n``
     - the AXI slave's channel logic only
     - the register bank (core_clk), which keeps its contents

The two halves of each link FIFO leave reset by handshake. Each half sends the other two signals: a reset request
(its own domain's reset is asserted) and cleared (the half is held in reset with its pointers at zero). A half leaves
reset when neither half requests reset and it has seen the other half cleared since the latest request began. A reset
of either domain alone therefore restarts the link with both pointers at zero.

Blocks sampled at a link's pins in the first 4 rx_clk cycles after ``rx_rst_n<i>`` falls may or may not be taken, and
later ones are not. After a core reset, blocks are dropped until the link FIFO has left reset, at most 24 rx_clk
cycles after the core side leaves reset. Whether ``LOCK_LOSS<i>`` counts an rx reset that falls while the link's core
half is held in reset is not specified.

No port accepts a transfer while the logic behind it is in reset. ``wr_gnt`` is low while the top's core side is in
reset. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low while either the axi_clk or the core_clk logic
is in reset, from the first axi_clk edge after the register bank enters reset. An access accepted before a core
reset completes after the core side leaves reset, and an access that the bank served before the reset is undone by
the reset like any earlier write. Accesses in progress when ``axi_rst_n`` is asserted get no response, and a write
among them may or may not be performed. The master must therefore be reset with the slave.

The synchronized resets act at the earliest 4 edges of their clock after the reset input falls (two synchronizer
stages, a stretch register and the reset flop). The AXI slave's channel registers also take ``axi_rst_n`` at the pin,
so ``s_axi_rvalid`` and ``s_axi_bvalid`` are low at every axi_clk edge after the first one that samples it low, and
stay low until a new request is accepted. ``out_valid`` is low during a core reset, and a timeframe cut by a core
reset is not completed.
