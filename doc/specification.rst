Annatto-TFB specification
=========================

Annatto-TFB builds timeframes from four detector links. Each link delivers one 64b/66b block per cycle of its own
recovered clock. A link partition checks block lock, descrambles the block, crosses into core_clk through an elastic
FIFO, parses the heartbeat frames and packs their words into 256-byte pages, which it writes into a page buffer at the
top. When every enabled link has closed its frame of one orbit, the merger sends a timeframe header and then each
present link's pages in link order, one 256-bit beat per core_clk cycle on the north edge.

We harden one partition, ``tfb_link``, and place it four times in the top level ``tfb_top``, as ``u_link0`` to
``u_link3`` from west to east in deserializer order. All four are the same layout and no instance overrides a
parameter. The block formats, frame rules, merger rules, register map and what a reset does at the ports are fixed in
the `Interface <interface.rst>`__ note. This note says how the design is built and derives its sizes and margins.

Data flow
---------

A word takes this path from the south pins to the north pins:

- The partition registers ``rx_data`` and ``rx_header`` at its south pins on ``rx_clk``.
- Block lock checks the sync headers, the descrambler removes the x^58 + x^39 + 1 scrambling, and while the link is
  locked the 66-bit block is written into the elastic FIFO.
- The core side reads the FIFO whenever it holds a word, at up to one word per core_clk cycle. The parser follows the
  packets and heartbeat frames, the CRC unit checks each packet, and the packer puts four words into each 256-bit beat.
- Beats wait in an 8-beat buffer until the page writer offers them on the ``wr_*`` port at the partition's north edge.
- At the top, the bank-group arbiter grants the beat, the write steering moves it into the input registers of one
  group of macros, and the page's descriptor goes into the link's descriptor queue.
- The merger picks the orbit to build, reads the present links' pages back through the read path and sends them after
  the timeframe header through the output FIFO and the output register at the north pins.

Units
-----

Link partition
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Clock
     - Function
   * - input register
     - rx
     - ``rx_data`` and ``rx_header`` at the pins, on the balanced rx tree
   * - block lock
     - rx
     - lock after 64 valid headers in a row, loss at 16 invalid in a window of 64, no slip
   * - descrambler
     - rx
     - self-synchronizing, 64 bits per cycle, shifts every block whatever its header
   * - FIFO write
     - rx
     - writes the 66-bit block while locked and advances the Gray write pointer
   * - elastic FIFO
     - rx, core
     - ``FIFO_DEPTH`` entries in flops with one clock gate per entry, Gray pointers over 2 x ``FIFO_DEPTH`` states
   * - FIFO read
     - core
     - read mux into a core-side read register, Gray read pointer back to rx
   * - parser
     - core
     - block types, packets, heartbeat frames, orbit checkpoint, orbit check, gap and length checks, frame flags
   * - CRC-32
     - core
     - 64 bits per cycle over the data words, compared with the trailer
   * - packer
     - core
     - four words per beat, a frame end flushes the partial beat and page
   * - beat buffer
     - core
     - 8 beats of 256 bits in flops, one clock gate per entry
   * - page writer
     - core
     - request and grant on the ``wr_*`` port, word count, frame end, orbit and flags of each descriptor
   * - status
     - core
     - ``stat_lock`` through a synchronizer, one-cycle ``evt_*`` pulses for the top's counters

The pointers count 2 x ``FIFO_DEPTH`` states in a Gray code that changes one bit per step, the wrap included. Where that
count is not a power of two, it is the middle run of the next larger reflected Gray code, whose first and last
codes differ only in the top bit.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Clock
     - Function
   * - free-page list
     - core
     - 192-bit bitmap with a find-first-set, several frees per cycle
   * - allocator
     - core
     - one prefetched page per link, always the lowest free page
   * - bank-group arbiter
     - core
     - per group, the merger's read wins and writers are served round-robin, grants registered
   * - write steering
     - core
     - per lane and group a 4:1 mux that loads the granted partition's word into the macro input register
   * - page buffer
     - core
     - 12 macros in three groups, behind the ``tfb_sram`` wrapper
   * - descriptor queues
     - core
     - per link, 32 page entries (page, word count) and 8 frame-end entries (orbit, flags, page count, close time)
   * - merger
     - core
     - the merger rules of the Interface note, with the timeout of each orbit counted from its first close
   * - read path
     - core
     - macro output register, per-lane select registers and 3:1 group mux, transport register
   * - output stage
     - core
     - output FIFO of 8 beats and the output register at the north pins, with the credit count for the merger
   * - register bank
     - core
     - control, status and counters of the register map
   * - AXI4-Lite slave
     - axi
     - channel logic, handshake with the register bank
   * - resets and clocks
     - all
     - reset synchronizers, clock muxes for core_clk and axi_clk

Page buffer
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - macro
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um, 12 instances, BIST inputs tied low, ``A_DLY`` and
       ``A_BM`` tied high
   * - group
     - four macros side by side, lane k holds word k of the beat, 256 bits x 512 rows, one access per cycle
   * - page
     - 8 beats, 32 words, 256 bytes
   * - interleave
     - beat b of page p is slot s = 8p + b, stored in group s mod 3 at row s div 3
   * - size
     - 1,536 slots, 192 pages, 48 KB

Pages were first bound to groups, so a link's whole frame could sit in one group. The merger, whose reads win, then
held that group for about 100 cycles while a link writing its next frame there had only its 8-beat buffer, and words
were lost with ``out_ready`` high (review finding R1). With the interleave, the beats of every page rotate over the
three groups, so reading a page takes one access in three from each group and a writer waits a few cycles at most,
whichever page the allocator gave it.

Pipelines
---------

Cycles are counted at core_clk edges, and edge n starts cycle n.

Write
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Partition
     - Top
   * - 0
     - ``wr_req`` high, the beat held in the output register
     - the arbiter sees the request
   * - 1
     - sees ``wr_gnt`` high for this cycle
     - grant and steering select registered, ``wr_gnt`` high
   * - 2
     - offers its next beat
     - the macro input register takes the held beat through the write mux
   * - 3
     -
     - the macro writes

Grant and steering never fall in the same cycle, and a link writes at most every other cycle. A page-less descriptor
is granted like a beat and writes nothing.

Read
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - 0
     - read grant registered
   * - 1
     - macro input register (address, enable)
   * - 2
     - macro clock edge
   * - 3
     - macro output register, with only a buffer at the macro pin in front of it, and the lane selects of the group
       mux, one register set per 64-bit lane
   * - 4
     - per-lane 3:1 group mux into the transport register
   * - 5
     - output register at the north pins (the output FIFO adds no cycle when it is empty)

A page read reaches the north pins 5 cycles after its grant when nothing contends. The merger issues a read only
against a credit of the 8-entry output FIFO, so the beats in flight when ``out_ready`` falls (6 at most) always find
room.

Output stage and out_ready
~~~~~~~~~~~~~~~~~~~~~~~~~~

The beat on the pins changes exactly at the edge where it is taken, with ``out_valid`` and ``out_ready`` both high. A
registered ``out_ready`` would see the receiver one cycle late, lose one beat when ready falls and send one twice when
it rises (review finding R3). So ``out_ready`` goes from its pin straight to the few flops that choose the next beat,
for example the head select of a two-entry output queue or one clock gate per lane. A registered copy drives the FIFO
pop and the credits. This path has about 3.6 ns at the slow corner (see Budgets), which allows a buffer tree, a mux
select or a clock-gate enable and nothing more. The ``out_ready`` pin sits in the middle of the north edge to halve
its wire.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - Clock
     - Period
     - Uncertainty setup / hold
     - Tree
   * - ``core_clk``
     - 8.68 ns
     - 0.261 / 0.05 ns
     - one balanced tree over the top, its 12 macros and the four partitions
   * - ``axi_clk``
     - 17.36 ns
     - 0.521 / 0.05 ns
     - core_clk divided by 2 at the generator, rising with a core_clk rising edge, balanced with core_clk and timed
       both ways
   * - ``rx_clk<i>``
     - 9.999 ns
     - 0.300 / 0.05 ns
     - inside its partition only, 100 MHz recovered clock taken 100 ppm fast
   * - ``scan_clk``
     - 40 ns
     - 1.2 / 0.05 ns
     - reaches every flop through one clock mux per domain while ``scan_mode`` is high

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional clocks, every clock gate on its enable
   * - ``shift``
     - 1
     - 1
     - every flop on ``scan_clk``, every clock gate open through its test enable

Clock gates are the kit's ``sg13g2_slgcp_1`` behind ``tfb_clock_gate``, and clock muxes, synchronizers and the SRAMs
are behind wrappers too. Every flop has a synchronous reset or none.

Crossings
---------

Every bound below is a ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` on the same paths, with a
comment on the line above it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Crossing
     - Scheme
     - Bound
   * - Gray write pointer rx to core, Gray read pointer core to rx
     - two-flop synchronizer
     - 4.0 ns per bit, 1.0 ns spread between the bits of a bus
   * - FIFO entries to the core read register
     - qualified by the synchronized write pointer
     - 8.68 ns
   * - lock status rx to core
     - two-flop synchronizer
     - 8.68 ns
   * - FIFO reset request and cleared, both ways
     - two-flop synchronizer
     - 8.68 ns
   * - reset inputs
     - two-flop synchronizer in the receiving domain, and ``axi_rst_n`` also a synchronous reset of the AXI slave's
       channel registers
     - 8.68 ns
   * - core_clk and axi_clk
     - synchronous, timed both ways
     - none

The spread bound keeps every bit of a Gray bus inside one sampling window, so the receiving side sees the old or the
new pointer and never a mix. A FIFO entry is read at least two core edges after the first synchronizer stage has seen
its pointer, so the 8.68 ns bound on the entry leaves one core cycle of margin. Our own Gray-bus report gives the
delay and spread of every pointer bit in every partition.

Resets
------

What each reset does at the ports, and the FIFO handshake rule, are in the Interface note (Resets of one domain). This
section gives the structure.

- ``core_rst_n`` enters the top through ``tfb_reset_sync`` on core_clk. The output is stretched to at least 5 core
  cycles (43.4 ns), which covers 4 cycles of the slowest rx_clk (40.0 ns). It resets ``tfb_core``, the register bank
  and, as ``core_rst_sync_n``, the core side of every partition. The AXI slave samples it directly, since axi_clk
  is synchronous.
- ``axi_rst_n`` enters through ``tfb_reset_sync`` on axi_clk and resets only the slave's channel logic. The channel
  registers also take the input at the pin as a synchronous reset.
- ``rx_rst_n<i>`` enters partition i through ``tfb_reset_sync`` on its rx_clk, stretched to 4 rx cycles, which
  covers 4 core cycles. It resets the rx units and the FIFO write half.
- The two FIFO halves leave reset by the handshake of the Interface note. Its reset request and cleared signals cross
  each way through two-flop synchronizers.
- A reset of the rx side holds the core half and the parser in reset through the handshake, and the parser closes the
  open frame with the lock-loss flag.

The first version of this handshake had each half wait until it saw the other's reset released, so each waited for
the other and neither ever left reset (second review, case 6). The cleared signal breaks that loop.

Scan
----

The design has 48 chains. Every flop is replaced by its scan twin (``sg13g2_sdfrbpq_1``) and the chains are stitched
by location after placement. While ``scan_mode`` is high, each domain's clock mux selects ``scan_clk``. With
``scan_en`` high as well the chains shift (mode ``shift``). With ``scan_en`` low every flop captures its functional
input on ``scan_clk``, which is the capture state of a scan test. The testbench uses it to run the links on
``scan_clk`` alone with the functional clocks held low. Only ``func`` and ``shift`` are timed modes.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - Chains
     - Level
     - Domain
     - Flops (planned)
   * - 8i and 8i+1
     - ``u_link<i>``
     - rx_clk
     - about 1,300 at ``FIFO_DEPTH`` 16, 1,800 at 24
   * - 8i+2 to 8i+7
     - ``u_link<i>``
     - core_clk
     - about 3,200
   * - 32 to 46
     - ``tfb_top``
     - core_clk
     - about 9,200
   * - 47
     - ``tfb_top``
     - axi_clk
     - about 200

A chain stays inside one functional clock domain, holds at most 1,000 flops and never ends on a synchronizer's first
stage. The fullest chains are the partition's two rx chains, with about 900 flops each at depth 24. A full load
takes 1,000 shifts, 40 us at 25 MHz.

Floorplan
---------

Data enter at the south and leave at the north, and the page buffer lies between them with one group per row and one
lane per column. Partition i sits under column i, and lane k of the output leaves the north edge above column k, so
the read path needs no wiring across the die.

::

   north   out_data[63:0]     [127:64]    out_valid  [191:128]      [255:192]
                                          out_last
                                          out_ready
   +--------------------------------------------------------------------+
   | output band: group muxes, transport register, output FIFO,         |
   |              output register                                       |
   | gap [G2 L0] gap [G2 L1] gap [G2 L2] gap [G2 L3] gap    R0, pins S  |
   | channel: input registers and read buffers of G1 and G2, steering   |
   | gap [G1 L0] gap [G1 L1] gap [G1 L2] gap [G1 L3] gap    MX, pins N  |  east:
   | gap [G0 L0] gap [G0 L1] gap [G0 L2] gap [G0 L3] gap    R0, pins S  |  core_clk
   | control band: G0 registers, write steering, arbiter, allocator,    |  axi_clk
   |   free list, descriptor queues, merger, register bank, AXI slave   |  resets
   | [ u_link0 ] 30 [ u_link1 ] 30 [ u_link2 ] 30 [ u_link3 ]           |  s_axi_*
   +--------------------------------------------------------------------+
   south   link 0           link 1           link 2           link 3
   west: scan_clk, scan_en, scan_mode, scan_in, scan_out

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Region
     - Size (planned)
     - Reason
   * - die
     - 3,708.96 x 2,048.76 um
     - width from the macro rows and their gaps, height from the stack (Budgets, Die), core margin 17.5 um. The first
       plan's 3,500 x 1,950 um did not route (Measured)
   * - partition
     - 840.96 x 752.22 um
     - 62% of the placed cell area at RTL freeze (RTL freeze, below), 1,752 sites by 199 rows
   * - channels between partitions
     - 30 um
     - plain channels with no cells, the limit of the hand-off sheet
   * - control band
     - 419.6 um (250 um planned)
     - about 500,000 um2 of cells at 60% need 833,000 um2, 240 um over the 3,465 um core width. Words 2 and 3 of
       partitions 0 and 1 and words 0 and 1 of partitions 2 and 3 cross its middle on Metal3 and Metal5, 512 wires
   * - macro row
     - 191.34 um high
     - one group of four macros
   * - gaps in a row
     - 130.08 um between macros, about 90 um at the die edges
     - sized from the 1,007 nets that cross the G0 and G1 rows, at most 265 in one gap, on Metal2 and Metal4. The
       gaps hold no standard-cell rows, so that no rail or via stack takes their tracks
   * - channel between G1 and G2
     - at least 80 um
     - macro pins face it from both sides, and 40 um channels between stacked SRAMs failed global routing on this kit
   * - output band
     - at least 120 um
     - about 2,600 flops and the group muxes at 60%, with room for the clock tree and repair buffers
   * - halos
     - 10 um
     - around every macro, inside the neighbouring band. G0 and G1 stand back to back, 10 um apart.

Each lane sends 192 wires north through every row. At G0 and G1 these are the 128 write wires of G1 and G2 and the 64
read wires of G0, and at G2 the read wires of all three groups. Metal5 is the only signal layer over a macro and runs
east-west, so these wires use Metal2 and Metal4 in the gaps. The first plan counted only these and gave each gap
72.4 um. The placed netlist has 1,007 nets that cross the G0 and G1 rows (control, addresses, enables and the G1 pins
that face north besides the data), and after the router's layer adjustments a gap of width w holds 1.35 w / 0.48
tracks. The gaps are therefore 130.08 um between macros and about 90 um at the die edges, which hold 1,602 tracks for
the 1,007 nets (63%). The control band grows to 419.6 um for the 1,195 nets that run along it on Metal3 and Metal5.
At 381.8 um, global routing after the clock tree still overflowed by one to three wires a gcell in the column of a
TopMetal1 strap near the middle of the die, where the via stacks down to the Metal1 rails take tracks on every
layer. The extra 38 um give the crossing about 150 horizontal tracks.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Edge
     - Pins
     - Order
   * - south
     - ``rx_clk<i>``, ``rx_rst_n<i>``, ``rx_data<i>``, ``rx_header<i>``
     - one group per link directly under ``u_link<i>``, link 0 at the west
   * - north
     - ``out_data``, ``out_valid``, ``out_last``, ``out_ready``
     - ``out_data[64k+63:64k]`` above column k, the three controls in the middle
   * - east
     - ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``, ``s_axi_*``
     - clocks in the middle of the edge, next to the control band
   * - west
     - ``scan_clk``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - chain order

The partition has pins on its north and south edges only. The ``rx_*`` pins are on the south edge in bit order and
all other pins on the north edge, with the ``wr_*`` port grouped in the middle.

Macro rows
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Row
     - Orientation
     - Pins face
     - Registers
   * - G0
     - R0
     - south
     - in the control band, next to the write steering
   * - G1
     - MX
     - north
     - in the channel between G1 and G2
   * - G2
     - R0
     - south
     - in the channel between G1 and G2

The macros' signal pins are on Metal2 along one long edge, and their supply pins on Metal4.

Power
-----

- The partition has Metal1 rails, Metal4 straps and Metal5 straps. The Metal5 strap segments are the partition's
  supply pins. Signals use Metal1 to Metal4.
- The top has a TopMetal1 and TopMetal2 mesh. Metal5 straps run across every macro row and meet the macros' Metal4
  pins (``VDD``, ``VDDARRAY``, ``VSS``), and TopMetal1 crosses the partitions' Metal5 pins. ``VDDARRAY`` is on the
  ``VDD`` net. Signals use Metal1 to Metal5.
- The hand-off sheet allows a static IR drop of 3% per rail. Since the drops of the two levels add, the partition gets
  1.0%, measured from its own pins, and the top 2.0%, from the block's pins to the partition pins and to its own cells.
- Current density is checked against the DC limits of the technology LEF by our own script, on the currents of the IR
  run of each level.

Budgets
-------

Every figure in this section is planned, from the unit list, the kit's cell sizes and the macro's Liberty. Cell areas
are those of the kit's LEF (scan flop 63.50 um2, tie cell 7.26 um2).

Throughput
~~~~~~~~~~

- Four links at 100 M words/s of 64 bits carry 25.6 Gb/s.
- One 256-bit beat per core cycle is 29.5 Gb/s, 15% above that.
- A 4 us heartbeat interval holds 400 words per link, which is 100 beats and 13 pages (the last one half full).
- A timeframe of four full links is 401 beats with its header, sent in the 460.8 core cycles of one interval (87%).
- The page buffer serves 100 M writes/s and about 100 M reads/s against 3 x 115.2 M accesses/s, a load of 58%.
- A partition writes at most one beat every other cycle (57.6 M/s) and needs 25 M/s.

Elastic FIFO depth
~~~~~~~~~~~~~~~~~~

The core side drains at up to one word per core cycle, 15% faster than the fastest rx_clk, so the FIFO cannot fill
while the core side is out of reset. Its depth only has to cover the pointer round trip. A word is seen by the read
side after its Gray pointer crosses (up to 3 core cycles), is read in the next cycle, and its entry is seen as free
after the read pointer crosses back (up to 3 rx cycles). About 7 words are written in that time, so 8 entries is the
floor. We plan 16, and 8 to 24 are accepted. The depth moves size more than anything else (66 flops per entry), so it
is chosen from the partition's cell count as placed, nearest to 17,000.

Page buffer and descriptor queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``out_ready`` high and all links present, a link holds its closed frame (13 pages) until the merger reads it, and
writes about 8 pages of its next frame meanwhile. That is 21 of its 32 page entries, and about 84 of 192 pages for
all four links.

The worst case with ``out_ready`` high is one silent link. The merger then waits ``TIMEOUT`` from the first close of
each orbit, and the healthy link read last holds its 13 pages while it writes 3.125 pages/us during the timeout and
the 1.75 us in which the two links before it are read. From 13 + 3.125 x (T + 1.75 us) = 32, the timeout may reach
4.3 us. We therefore keep ``TIMEOUT`` at most one heartbeat interval, 57 units of 69.4 ns, which leaves one page
entry spare. The reset value of 32 units (2.2 us) lies inside this.

A frame longer than 32 pages (1,024 words, for example two lost heartbeats at full rate) overflows in the top even
with ``out_ready`` high. The overflow costs that frame only, because the top rolls back its pages and its frame end has
one of 8 entries of its own (second review, case 1).

Cells and area, partition
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Item
     - Cells
     - um2 each
     - um2
   * - scan flops
     - 4,500
     - 63.50
     - 285,750
   * - reset ties, one per flop
     - 4,500
     - 7.26
     - 32,670
   * - other cells
     - 8,000
     - about 11.2
     - about 89,300
   * - total
     - 17,000
     -
     - about 407,700

Every flop of the kit has a reset pin, and with synchronous resets each one is tied, so the count as placed is the
synthesized count (about 12,500) plus 4,500 ties (review finding R6). At 62% the cells need 657,600 um2, which gave
the first outline of 1,752 sites of 0.48 um by 209 rows of 3.78 um, 840.96 x 790.02 um. The outline was set again
from the area as placed at RTL freeze (RTL freeze, below): 199 rows, 840.96 x 752.22 um, with its core one row and
ten sites in from each edge. Choosing the depth from the synthesized count would have picked 24 and an outline of about 840 x 865 um,
which the die height below cannot take.

Of the 4,500 flops, the FIFO holds 1,056 at depth 16 and the beat buffer 2,048.

Cells, top
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Cells
   * - descriptor queues, 4 x (32 x 14 + 8 x 58 bits)
     - 3,648 flops
   * - output FIFO, 8 x 258 bits
     - 2,064 flops
   * - macro input and output registers
     - 1,600 flops
   * - free list, allocator, arbiter, merger, read path, register bank, AXI slave
     - about 2,100 flops
   * - other cells
     - about 7,000
   * - total before ties
     - about 16,400
   * - reset ties, one per flop
     - about 9,400
   * - SRAM pin ties, 12 x 207
     - 2,484
   * - total with one tie per pin
     - about 28,300
   * - total with ties shared up to the kit's fanout limit of 8
     - about 17,900

A page entry holds the page (8 bits) and its word count (6 bits). A frame-end entry holds the orbit (16), the flags
(7), the page count (6), the frame's word count (11), the close time (16) and a 2-bit count of timer wraps. The split
queue of the second review (case 1) and the close times (case 5) add about 1,100 flops to the first plan's 2,560 in
the descriptor queues, so the top's own logic is about 16,400 cells against 15,000 in the hand-off sheet. The
hand-off sheet's 83,000 cells count the top without ties. The cell counts recorded in runs/ say whether ties are
shared.

Revised cell budget, top. The first build from the RTL of the second RTL freeze (``top_place_10``, synthesis of the
same run) counts more than the plan above; the revised budget for the top's own cells is the count of that build,
by stage:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Planned
     - Built
   * - flops
     - about 9,400
     - 9,947
   * - clock gates
     -
     - 203
   * - logic cells, inverters included (3,731)
     - about 7,000
     - 28,979
   * - ties (10,727 high, 1,727 low), not shared
     - about 11,900
     - 12,454
   * - total after synthesis
     - about 28,300
     - 51,583
   * - repair buffers added at placement
     -
     - 8,393
   * - total as placed
     -
     - 59,976
   * - clock tree, clones, and slew and timing repair added at the clock stage
     -
     - 14,513
   * - total after the clock stage
     -
     - 74,489

The counts leave out the 12 SRAMs and the four partitions. The flops are within 6% of the plan; the logic is four
times it. The plan's "other cells" was an estimate and not counted from the units, and the next section counts them
unit by unit. The revised budget replaces the 15,000 of the hand-off sheet for the top's own cells: about 29,000
logic cells and 9,950 flops after synthesis, 60,000 cells as placed with unshared ties and 74,500 after the clock
stage. The die holds them at the placement density of 0.60 (Die, below).

The table counts the build from the RTL of commit 6d95fcf (run top_place_10). With the changes of the next section
the top has 28,414 logic cells and 51,018 cells after synthesis (run top_synth_count), and 60,167 as placed with the
write ports and SRAM data registers placed by query and buf_1 left out of repair (run top_place_16).

Cells by unit, top
~~~~~~~~~~~~~~~~~~

``make unit-cells`` (``scripts/unit_cells.tcl``) synthesizes the top with the settings of ``flow/synth.tcl`` but
keeps the hierarchy, and counts each module's own cells times its instances. The table is its output for the RTL
after the changes below (run top_units_2). Logic includes inverters. Ties are one per flop, one per constant SRAM
pin and one per constant that crosses a module port. The area is the kit's cell area of flops, logic, ties and
buffers. The buffers are the feed-throughs that the hierarchy adds (117, against 2 in the flat netlist) and are left
out of the table.

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 10 10 10 12

   * - Unit
     - Inst.
     - Flops planned
     - Flops
     - Logic
     - Ties
     - Area um2
   * - write steering
     - 3
     - 0
     - 0
     - 6,912
     - 0
     - 49,326
   * - descriptor queues
     - 4
     - 3,648
     - 2,960
     - 6,528
     - 2,960
     - 224,446
   * - output stage
     - 1
     - 2,064
     - 2,845
     - 5,487
     - 2,845
     - 208,784
   * - register bank
     - 1
     -
     - 769
     - 4,659
     - 774
     - 81,670
   * - merger
     - 1
     -
     - 546
     - 3,724
     - 618
     - 63,046
   * - free-page list
     - 1
     -
     - 318
     - 2,096
     - 318
     - 36,103
   * - read path
     - 1
     -
     - 483
     - 1,945
     - 483
     - 44,046
   * - write ports
     - 4
     -
     - 244
     - 1,304
     - 244
     - 25,944
   * - read issue
     - 1
     -
     - 151
     - 549
     - 151
     - 13,223
   * - bank-group arbiters
     - 3
     -
     - 57
     - 420
     - 57
     - 6,554
   * - AXI4-Lite slave
     - 1
     -
     - 86
     - 189
     - 88
     - 6,672
   * - core glue (rollback, discard events)
     - 1
     -
     - 8
     - 126
     - 8
     - 1,667
   * - slot base
     - 2
     -
     - 0
     - 122
     - 0
     - 1,081
   * - allocator
     - 1
     -
     - 4
     - 44
     - 4
     - 595
   * - page groups (macro registers)
     - 3
     - 1,600
     - 1,569
     - 18
     - 1,569
     - 88,414
   * - SRAM wrappers
     - 12
     -
     - 0
     - 12
     - 2,484
     - 18,115
   * - clock gates
     - 203
     -
     -
     -
     -
     - 6,261
   * - resets, clock muxes, top
     - 5
     -
     - 13
     - 22
     - 29
     - 1,074
   * - total
     -
     - about 9,400
     - 10,053
     - 34,157
     - 12,632
     - 877,024

The plan put about 2,100 flops in the control units together (rows without a planned figure) and about 7,000 other
cells in the whole top, with no split by unit. Those units hold 2,679 flops. With the hierarchy kept, nothing is
optimized across a module's ports, so the total is 20% above the flat count of the same RTL, 28,414 logic cells
(run top_synth_count). Before the changes below it was 35,109 logic cells (run top_units_1) against 28,979 flat.
ABC's result for a module moves by a few tenths of a percent between runs of the same RTL (the register bank gave
4,670 and 4,659 logic cells).

What the logic of each unit does:

- Write steering selects, for each group, the granted partition's 256-bit beat with a one-hot 4:1 select per bit.
  It is mapped as nine two-input cells and inverters per bit, 2,304 cells a group.
- The descriptor queues hold 32 page entries of 8 bits and 8 frame-end entries of 56 bits per link in gated flops.
  Their logic is the read muxes of the head and tail page (32:1, 8 bits each) and of the head frame end (8:1,
  58 bits), the pointers, the full flags and the timer-wrap counts of each entry. The tail page is kept in an
  8-bit register of its own, loaded on a push with the pushed page and on a rollback drop through the tail read
  mux with the entry before, so that the rollback's release into the free list starts at a flop (Top closure,
  the tail page register). The table's counts were taken before that register.
- The output stage holds the 8-entry output FIFO, the two-entry next-beat queue of review finding R3 and the output
  register, all 257 bits wide. Its logic is the FIFO's 8:1 read mux, the fill select and the head select in front of
  the output register.
- The register bank increments, clears and resets 45 counters of 16 bits and reads the map through a 64:1 mux for
  the counters and a case for the rest.
- The merger runs the timer, compares the orbits of every pair of queue heads and each head's age with the
  timeout, picks and matches the orbit, forms the header fields and walks the chosen frames' pages.
- The free-page list decodes three release ports into the 192-bit bitmap, finds the lowest free page in two stages
  and keeps the candidate, the staged page and the free count.
- The read path carries the read tags, the 192-bit header register and the lane selects, and its logic is the 3:1
  group mux and header select in front of the 256-bit transport register.
- A write port classifies its link's request, steps the page's slots, grants, and counts the open frame's pages and
  words for overflow and rollback.
- The read issue queues four page reads, steps each through its slots and counts the output credits.
- An arbiter gives the read priority, serves the writers round-robin and registers the grant and row.
- The AXI4-Lite slave runs the five channels and the handshake with the register bank.
- The core glue picks one link's rollback at a time and counts out the discard events.
- The slot base turns a page number into its first slot's row and group, a division by 3.
- The allocator chooses the link that takes the staged page.
- The page groups hold the macro input and output registers, with only the enable logic beside them. The SRAM
  wrappers hold one tie for each of the 207 constant macro pins.

Most of the difference from the plan is in the wide multiplexers, where the plan counted a few gates for each flop.
Write steering, the descriptor queues, the output stage and the read path, whose logic is mostly such
multiplexers, take 20,872 of the 34,157 logic cells. The flow's mapping builds them from two-input cells and
inverters, so a logic cell is smaller than the plan's 11.2 um2 (8.7 um2 on average in the flat netlist).

Logic that served no function was removed with this table as the reason (run top_units_2 against top_units_1):

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Unit
     - Change
     - Logic cells
   * - slot base
     - The first row and group came from a 192-way compare table. A division and remainder by 3 give the same
       values for every page (0 to 191).
     - 986 to 122
   * - AXI4-Lite slave
     - The write address, data and strobe, the read address and the read data lose their reset. Each is read only
       while its full flag, request or ``s_axi_rvalid`` is set, and each of those flags is reset.
     - 266 to 189

In the flat synthesis of the top (``make tfb_top-synth``, run top_synth_count) the logic went from 28,979 to
28,414 cells and the top's cells after synthesis from 51,583 to 51,018, with 831,491 um2 against 838,025 um2. The
flat netlist saves less than the two modules alone, because synthesis had already shrunk part of the table there.
The flops (9,947) and ties (12,454) are unchanged, since every flop of the kit keeps its reset pin.

We also tried two changes that the table did not support, and kept the RTL as it was:

- The merger computes the orbit difference of each ordered pair of heads. Taking the sign of one order from the
  other's difference left the merger alone at 4,887 cells against 4,893, since synthesis already shares them.
- Without its reset, the register bank's read data register grew the bank by 227 logic cells at the same area.

The rest serves the function. Counters, status, control and every flag reset because the Interface note gives their
values after reset. The next-beat queue is the fix of review finding R3, and the four lane-select copies are that of
T1. Nearly every data register already has no reset. The register bank's read data and the arbiters' link select
keep theirs, 44 flops in all.

Die
~~~

- The die is 3,708.96 x 2,048.76 um, with core margins of 17.5 um, and was 2,086.56 um high with the partition's
  first outline. The first plan below was 3,500 x 1,950 um.
- Four macros of 784.48 um and five gaps of 72.4 um made up the first plan's die width. Four partitions of 840.96 um with three
  channels of just under 30 um take 3,453 um of the core width, and a partition may grow to 843 um.
- From south to north the stack is 752 um of partitions (790 um in the first outline), 260 um of control band with the G0 halo, G0, 10 um, G1,
  100 um of channel with both halos, G2 and 130 um of output band with the G2 halo. With three macro rows of
  191.34 um that is 1,864 um, and the 51 um left of the core height go to the control band and the output band.
  The 75 um that a depth-24 partition would add does not fit.

Timing
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Path
     - Budget (slow corner)
   * - macro read
     - 6.7 ns clock-to-output with 5% derate is 7.04 ns. With 0.26 ns uncertainty and about 0.2 ns setup, 1.18 ns
       are left for wire and skew, and 1.58 ns with the macro clock 0.4 ns early. The pins also allow only 64 fF of
       load. So each pin drives a buf_4 beside it, and the output register stands where its read logic pulls it,
       within the time left: on the clock stage of ``top_cts_21`` the worst read path has 0.839 ns of slack at the
       slow corner, with the register up to 811 um from its buffer.
   * - macro write hold
     - the data inputs need about 1.05 ns of hold at the slow corner (1.1 ns with a slow clock edge) and 0.41 ns at
       the fast one. With the macro clock 0.4 ns early, the input register's clock-to-output and wire must reach
       about 0.7 ns at the slow corner.
   * - write steering
     - grant register, select fan-out to 768 muxes, 4:1 mux and up to 1.7 mm of wire into the macro input register,
       about 3 ns of 8.68 ns. The data leg from the partition is up to 3.1 mm (``u_link0`` to lane 3).
   * - link inputs
     - data valid 4.5 ns after rx_clk at the pin and held 1.0 ns, timed against the pin. The input register stays
       on the balanced rx tree, because an early branch cannot meet both hold and the 0.5 ns skew (review finding
       R7). Hold is met with about 1.0 ns of delay cells on ``rx_data`` and ``rx_header``. The data then leave at
       1.0 + 0.34 (input path) + 1.0 = 2.34 ns against 1.8 ns insertion, 0.05 ns uncertainty and under 0.1 ns of
       flop hold, about 0.4 ns spare. For setup the delay cells take about 2 ns, and 4.5 + 1.05 x (0.34 + 2.0) =
       6.96 ns meets 9.999 - 0.30 + 0.95 x 1.8 - 0.1 = 11.31 ns with about 4.3 ns spare.
   * - output
     - 8.68 - 4.3 - 0.26 = 4.12 ns from the mean clock arrival to the pin, about 4 ns for the output register's
       clock-to-output and the wire. Hold needs 0.35 ns at the fast corner.
   * - ``out_ready``
     - 8.68 - 4.6 - 0.26 - 0.2 = 3.6 ns from the pin to the flops or clock-gate enables that choose the next beat
   * - AXI4-Lite
     - 7.0 ns outside each way on axi_clk, 9.8 ns inside
   * - partition boundary
     - outputs from flops, inputs into flops or a short path, derived in the `Budgets <budgets.rst>`__ note

Port budgets on the north and east edges count from the mean clock arrival at the port registers. The link inputs
count from ``rx_clk<i>`` at the block's pin, so the insertion delay of the rx tree is part of their path.

Clock trees
~~~~~~~~~~~

- ``core_clk`` has an insertion of at most 5.1 ns at any flop or macro and a skew of at most 0.8 ns across both
  levels. The top's tree is built by script from the placed database (``flow/tfb_top/clock.tcl``), and the tree
  builder buffers only scan_clk. Every top register is the same number of cells from the clock mux:

  - A repeated trunk runs from the east pin to the clock mux in the middle of the control band.
  - From the mux, one trunk runs to the middle of each band of the top's own cells, the 420 um control band
    counted as three bands of 140 um. Each has the same buffers and wire (three and 963 um on this floorplan), the
    shorter ones with a detour in the control band.
  - Each band tap splits in two along its band, three times, into eight columns of 459 um, with mirror-image
    branches.
  - Below each column tap come two levels of branch buffers and then a group: a clock gate, or a pair buffer in its
    place for free registers, a group buffer, and leaf buffers of at most 8 registers. A group holds at most 64
    registers within 200 um, so a gate with more, or with registers in more than one column or band, is cloned.
- The 0.8 ns skew is shared out. The macros take core_clk from their column tap through two branch buffers and a
  leaf buffer, two cells fewer than a register, which clocks them about 0.3 ns ahead of their registers for the
  read path. Buffers beside a macro's leaf bring every macro to the latest one. Each write-data register drives
  its macro pin through a delay cell placed beside it, which with the hold repair meets the macro's input hold of
  about 0.4 ns at fast. The other 0.4 to 0.5 ns covers the spread of every flop in both levels.
- The partitions take core_clk from the end of the east trunk, ahead of the mux, through an H of their own whose
  four legs are alike. It runs along the top layer of the control band, clear of the crowded strip where the
  partitions' write buses leave them, and drops to each pin. The clock stage reads the partition's insertion from
  its timing view (midway between its min and max clock tree paths at slow) and puts delay buffers at the H's root,
  or behind both muxes, until the partitions' latest flop (the pin's arrival plus the view's max clock tree path)
  meets the latest of the top's flops. Matched by their means, the partitions' latest flops came 0.12 ns after the
  top's and set the skew. Clock wires are estimated
  with the values of Metal4 and Metal5, their routing layers, so that the match holds on the routes.
- The routes can undo the balance: a split route that finds no free track along its band detours, and the clock
  stage's estimates can't see that. After the second ECO round, the last one that routes every net again, the flow
  measures every core_clk sink on the extraction (``flow/tfb_top/clock_balance.tcl``). Each column, branch, SRAM and
  the partitions' H whose earliest sink comes more than 0.6 ns before the latest sink then gets delay buffers in
  front of it, no more than keep its own latest sink at or under the latest. The other 0.2 ns of the skew is left
  for the later rounds and for sign-off's extraction.
- ``rx_clk<i>`` has a skew of at most 0.5 ns and an insertion of at most 2.7 ns from the partition pin. We plan
  1.8 ns, the value that the link-input budget above assumes.
- ``axi_clk`` has as many cells from its mux as core_clk, and delay buffers behind its mux meet the mean of the
  core_clk flops, because paths between them are timed both ways.
- ``scan_clk`` reaches the top's flops through the clock muxes and the core_clk and axi_clk trees, and each
  partition at its ``scan_clk`` pin. The partitions' branches are delayed to the mean arrival at the top's flops,
  from which the scan ports' budgets count.

Models
------

The page protocol and the buffer pipeline are model-checked in Murphi (``make model``). What each model checks, what it
leaves out and what had to be decided are in the `Models <models.rst>`__ note.

Measured
--------

Placed and routed figures are not in this note. They are kept in runs/, with one table of runs and a record of each
run that decided something, and the README's table compares them with the targets.

Where the runs moved the plan:

- ``FIFO_DEPTH`` is 10. The partition places at 17,135 cells there (4,195 of them ties), the count nearest to
  17,000, against 18,862 at 16 (runs, fifo_depth).
- The top's own logic places at 59,738 cells, 12,441 of them ties (run top_place_5), far above the estimate above.
  The estimate counted flops and a few gates for each, while the mapped muxes of the output stage, the descriptor
  queues and the write steering take several times that. The top is not area-capped, and its cell budget will be
  revised with the routed figures.
- Global routing of the top overflowed in the G0 and G1 rows (runs, top_route). The 72 um gaps held fewer vertical
  tracks than the nets that must cross those rows, and standard-cell rows in the gaps took tracks too. The gaps are
  now 130.08 um with no rows. Global routing of the placed top then ended without overflow, but after the clock
  tree 169 to 197 gcells still overflowed, nearly all horizontally in one strip of the control band where the
  partitions' write data cross (runs, top_floorplan). With the control band at 419.6 um and the die
  3,708.96 x 2,086.56 um, global routing after the clock tree ends without overflow (runs, top_closure).
- The partition ended at 65.1% utilization in its first outline of 840.96 x 790.02 um (run tfb_link_rebuild), and
  is now built in the outline of 840.96 x 752.22 um that the RTL freeze set.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit a06b390. The routed top then missed setup by 1.080 ns at the slow corner in front
of the transport register, where one decoded select of the stage-3 tag fanned out over all four columns and its
buffer tree took 5.4 ns of the worst path (run top_signoff_4). The read path now registers that select once for
each 64-bit lane (design review, T1), and the RTL is frozen again at commit 6d95fcf, the last change to rtl/. The
layouts and sign-off runs of the top up to top_eco_8 were made from the RTL of commit a06b390. Later changes go
through the design review like any change of the architecture.

The partition's outline at 62% utilization comes from its placed cell area, 384,384 um2 in the place stage of run
tfb_link_rebuild. That needs a core of 619,975 um2, which over the 831.36 um core width is 197 rows of 3.78 um
(744.66 um, 62.1%). With the margins of 4.80 um at the sides and 3.78 um at the top and bottom the outline is
840.96 x 752.22 um, a die area of 632,587 um2, against 664,375 um2 before, and the partition is now built in it.
