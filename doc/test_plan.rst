Test plan
=========

The design is tested at the top, where all four partitions stand. The self-checking testbench ``tfb_tb`` is written
from the specification and the `Interface <interface.rst>`__ note, never from the RTL, and a Python reference model
turns link block streams into the expected timeframe stream with its drops. The page protocol and the
buffer pipeline are model-checked in Murphi before the top's RTL (see the `Models <models.rst>`__ note).

Bench runs
----------

Every run drives the four links from the bench with their own rx clock, phase and offset, checks every beat and every
timeframe header against the specification, and checks at every cycle that ``out_data``, ``out_valid`` and
``out_last`` hold while ``out_valid`` is high and ``out_ready`` low. Every run also makes the drop checks below. A run
ends with ``BENCH PASS`` only when all its checks passed, and a watchdog ends a run that hangs. The twelve runs
together take under 40 s (16 s in the bench check of the run in Results).

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Run
     - Checks
     - Covers
   * - ``+test=workload``
     - 40,000 core cycles at full rate with ``out_ready`` high, then the two stalls of the Drop checks below. The
       full-rate part prints ``FIGURE words_lost`` (goal 0, words of the frames closed in that part that were not
       sent) and ``FIGURE out_burst_rate_pct`` (goal 100, beats on every cycle from a timeframe's header to its last
       beat), and no link may be dropped in it. It ends at ``FIGURE full_rate_end_ns``, and only that part gives the
       activity for power.
     - R1, R3
   * - ``+test=stall_long``
     - long ``out_ready`` stalls with traffic running. Whole links are dropped as overflowed, every beat sent is
       correct, no beat is lost or repeated, traffic recovers, and the free-page count is back to 192 at the end.
       Before the stalls, thirteen long frames (1,076 to 1,124 blocks) overflow on all four links at once, so the
       higher links wait for the rollbacks of the lower ones with full beat buffers, and their closing heartbeats
       fall before, inside and after that wait. Then link 0 keeps one frame open over ten heartbeats with
       ``TIMEOUT`` at 1,024 units, so eight empty frames wait on links 1 to 3 and the frame ends of their next frames
       (30 pages each) are lost and counted. While the top returns those pages, link 3's next frame overflows in its
       beat buffer and its frame end waits there, link 3 closes one more frame 340 ns later, and link 2's frame of
       31 words closes into a full buffer with seven beats of its page pushed.
     - R3
   * - ``+test=stall_toggle``
     - ``out_ready`` toggling every cycle, then at random. Every beat is taken exactly once.
     - R3
   * - ``+test=late``
     - a link late past the timeout, a link silent for many timeframes while the others never overflow (with
       ``TIMEOUT`` inside the bound of the specification, Budgets), a frame that closes after its timeframe was
       built, a repeated orbit
     - cases 3 and 5
   * - ``+test=heartbeat``
     - a lost heartbeat, two lost heartbeats in a row (only that frame is lost), a heartbeat with one orbit bit
       flipped (exactly one frame is lost). With ``TIMEOUT`` at 32 (2.2 us) and 4 us frames, link 1 repeats its orbit
       0.5 us into a frame, and link 2 loses lock 1.2 us into another and stays unlocked over its next heartbeat.
       All four links must be present in both orbits, link 1's second frame of its orbit is discarded, and link 2 is
       late in the next orbit.
     - R2, cases 1 and 2, the early-close finding of the reference model
   * - ``+test=lock``
     - lock loss and relock, a link enabled mid-run, a link disabled with closed and open frames and enabled much
       later
     - R2, case 4
   * - ``+test=frames``
     - empty frames and frames that end on a page boundary over many heartbeats, free-page count back to 192
     - R4
   * - ``+test=errors``
     - CRC errors, gaps, bad block types, data outside packets, length mismatches, invalid sync headers while
       locked, with the header flags and the link counters
     -
   * - ``+test=reset_rx``
     - each ``rx_rst_n<i>`` alone for 1, 2 and 3 rx cycles in mid-traffic, with link activity in the first cycle
       after it ends. The other links go on and the reset link restarts cleanly.
     - R5, case 6
   * - ``+test=reset_core``
     - ``core_rst_n`` alone for 1, 2 and 3 core cycles in mid-traffic, with an access in the first cycle after it
       ends. Registers reset and the links restart cleanly.
     - R5, case 6
   * - ``+test=reset_axi``
     - ``axi_rst_n`` alone for 1, 2 and 3 axi cycles, with an AXI access in the first cycle after it ends. The
       register bank keeps its contents and the ready outputs are low during the reset. Then 40 accesses are cut by
       pulses of 1 to 4 axi cycles that start 0 to 3 cycles after a read's or a write's acceptance, or while its
       response waits with the ready low, and the master is reset with them. ``s_axi_rvalid`` and ``s_axi_bvalid``
       must be low at every edge after the first one with ``axi_rst_n`` low and until a new request has been
       accepted, and that request, presented as the pulse ends, must be answered. ``make bench-axi-cut-fails``
       shows the run failing with 65 errors on a slave whose channel registers take only the synchronized reset.
     - 
   * - ``+test=registers``
     - every register with its reset value, RW and RO behaviour, ``s_axi_wstrb``, unmapped addresses, address before
       data and data before address, back-to-back accesses, a read and a write meeting on one register, counter
       clear. It starts with ``scan_mode`` high and ``scan_en`` low, the functional clocks held low and ``scan_clk``
       running at 40 ns, so every flop runs on ``scan_clk``. ``STATUS`` must show no lock before 64 blocks and all
       four links locked after 150.
     -

The queue contracts of the read issue, the descriptor queues and the output stage are immediate assertions in
their modules, outside synthesis, and each run fails on a failed assertion. Each is checked only after its module
has been reset in that simulation, since the gate-level runs start from random values and the synchronized reset
reaches these modules some cycles after the start. ``make assert-fails`` shows each assertion firing on a copy of
the RTL broken for it.

Link clocks
~~~~~~~~~~~

Every run drives ``core_clk`` at 8.68 ns and ``axi_clk`` at 17.36 ns, rising together, and each ``rx_clk<i>`` from a
generator of its own. The four offsets lie within the 100 ppm of the specification (Clocks and modes) and the first
edges are spread over the rx period. Each run prints them at its start as ``CLOCK`` lines, and each link's heartbeat
interval, first heartbeat and fill as ``LINK`` lines.

.. list-table::
   :header-rows: 1

   * - Clock
     - Offset
     - Period
     - First rising edge
     - First heartbeat in ``+test=workload``
   * - ``rx_clk0``
     - -100 ppm
     - 10.001000 ns
     - 1.3 ns
     - block 200
   * - ``rx_clk1``
     - -30 ppm
     - 10.000300 ns
     - 3.9 ns
     - block 253
   * - ``rx_clk2``
     - +40 ppm
     - 9.999600 ns
     - 6.2 ns
     - block 307
   * - ``rx_clk3``
     - +100 ppm
     - 9.999000 ns
     - 8.6 ns
     - block 361

Links 0 and 3 lie 200 ppm apart, so over the 514 us of ``+test=workload`` their edges slip past each other by about
100 ns, ten rx periods. Each rx clock moves 1.32 ns against ``core_clk`` in every rx period, so the Gray pointers are
sampled at every phase within a few cycles.

Drop checks
~~~~~~~~~~~

The second part of ``+test=workload`` stalls ``out_ready`` twice, with heartbeats every 4 us as before. Each stall
lasts 20 us. A link at full rate fills its 32 page entries in about 10 us (13 pages a frame at 3.1 pages/us), so it
overflows, while a link at 20% fill (about 3 pages a frame) does not. A link closes at most six frames in a stall, so
its 8 frame-end entries never run out and no frame end is lost. After each stall the links run at 50% fill for 30 us,
so that the top catches up.

- First stall: links 0 and 1 at full rate, links 2 and 3 at 20% fill. Links 0 and 1 must overflow, and every frame
  of links 2 and 3 must be sent.
- Second stall: all four links at full rate, and every link must overflow.

From the start of a stall until 30 us after its end, a frame of a link that may overflow is either sent or dropped as
overflowed. Every other frame must be sent. Then the links stop at one orbit, the output drains and the registers are
read.

The drop checks below are made in every run, and each failure prints ``ERROR ... drop:`` with its cause. The payload
words are random 64-bit values, so the bench finds the frame of every payload word that it sees on the pins.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Fails when
   * - dropped link absent
     - a payload word on the pins belongs to a frame that its timeframe does not carry: a frame of a link that the
       header marks late, missing or overflowed, or any frame other than the present one of its link
   * - no partial frame
     - at the end of a timeframe, a present frame has not had every one of its payload words sent exactly once
   * - nothing of a dropped frame
     - at the end of the run, a frame that was never sent has had any payload word sent
   * - free list
     - ``STATUS`` shows other than 188 free pages (192 less one prefetched page per link) after the stalls and the
       drain, in ``+test=workload``
   * - overflow reached
     - in ``+test=workload``, link 0 or 1 is overflowed in no timeframe of the first stall, or any link in none of
       the second
   * - no other drop
     - in ``+test=workload``, a link is late or missing after the full-rate part, where no frame end is lost
   * - other links whole
     - in ``+test=workload``, no timeframe that marks a link dropped carries another link's frame whole. In the first
       stall links 2 and 3 must be sent, so a drop of either fails as a lost frame as well.

The checks that every run makes as well still hold here: each beat against the expected one, the header masks, flags
and word counts, and at the end the ``OVERFLOW<i>`` and ``DISCARDED<i>`` counters against the overflowed and
discarded frames that the bench counted.

``make bench-drop-fails`` shows the drop checks failing on a bad input. It copies the RTL, applies
tests/cases/bench_drop_no_rollback.patch, which leaves out the rollback of an overflowed frame's queued pages in the
top's write port, and runs ``+test=workload`` on that copy with Verilator and the kit's cell and SRAM models. The
full-rate part must pass with no error, and the run must then fail with a dropped frame's words sent in a later
timeframe and with pages missing from the free list at the end.

Results
~~~~~~~

The figures below are from the ``+test=workload`` log of the bench check in ``signoff run signoff/tfb_top.toml
--only lock,design,bench,mutants,coverage`` on this revision, where all twelve runs pass.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - ``bench_words_lost``, full-rate part
     - 0
   * - ``bench_out_burst_rate_pct``, full-rate part
     - 100
   * - full-rate part
     - 42,365 core cycles up to 367,724 ns, 87 timeframes, 137,720 words checked, no link dropped
   * - first stall, timeframes with the link overflowed
     - links 0 and 1 in 4 each, links 2 and 3 in none
   * - second stall, timeframes with the link overflowed
     - 4 for each link
   * - timeframes with a link dropped
     - 8. In the 4 of the first stall, links 2 and 3 are sent whole beside links 0 and 1
   * - frames dropped
     - 24, with 8,973 payload words, none of which was sent
   * - late or missing links after the full-rate part
     - none
   * - free pages
     - 94 and 75 about 1.5 us before the end of each stall, 188 after the drain
   * - whole run
     - 59,217 core cycles (514 us), 120 timeframes, 160,444 words checked

Gate-level runs
~~~~~~~~~~~~~~~

The sign-off command's gatesim check runs the bench on the synthesized netlist and on the final netlist of each
level, from three random starts and from all ones. It takes every run of the bench list in the level's design file
(``designs/tfb_top.json``, ``designs/tfb_link.json``), and it has no setting that picks runs, so ``+test=workload``
with its stalls is among them at both levels. At the top the partitions stand as their RTL. At the partition level
the partition's netlist stands in the top's RTL, in all four places. The random starts change the link data and the
packet lengths, and the drop checks hold for any of them. On the RTL we ran ``+test=workload`` from seeds 1 to 7,
and every one passed with the same overflow counts.

On this revision the gatesim check passed 24 of 24 items at each level, twelve runs on each of the two netlists,
every one from all four starts. At the top it read the synthesized netlist and final database that the whole run
``top_signoff_6`` judged, and at the partition those of the partition's last whole run. Every start of
``+test=workload`` passed with 24 frames dropped in the stalls, none of their words sent, and 188 free pages at the
end.

Each counterexample that a Murphi model finds becomes a case in one of these runs. Where the timing of the links
leaves an outcome open (a frame closing within a few cycles of the timeout), the bench accepts exactly the outcomes
that the specification allows.

Misses
~~~~~~

No run fails on the present RTL. ``+test=stall_long`` failed while the packer held a single waiting frame end: link
3 closed an empty frame 340 ns after a frame end that still waited for room in its beat buffer, and the second one
was lost. The packer now holds four, and the run passes.

The Interface (Page write port) says that a frame end which waits for room keeps the words of its last beat. The
bench still accepts both outcomes for link 2's second short frame in ``+test=stall_long``, so a design that dropped
those words would pass that run.

Checks in CI
------------

``make ci`` runs on every landing and aims at 20 minutes. It stops at the first failure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What fails it
   * - top function
     - ``signoff run signoff/tfb_top.toml --only lock,design,bench,mutants,coverage``, with mutants from the first
       landing whose testbench passes and coverage from RTL freeze on
   * - partition flow
     - ``tfb_link`` through global placement, failing on an unconstrained endpoint, a constraint that matches
       nothing, an illegal macro or an unconnected supply
   * - early checks
     - ``signoff run --early`` on the partition's placed database and on the top's synthesized netlist
   * - model tests
     - the reference model's tests under tests/
   * - placed design
     - our own check of utilization, keep-outs, pin sides, macro orientation, scan chains, routing layers and the
       partition's port band (each band port's buffer within 25 um of its pin and its flop within 100 um) against
       the specification, seen to fail on a pin on the east edge and on an output buffer 450 um from its pin
       (``make check-placed-fails``)

The Murphi models run outside CI with ``make model``, and the whole build and sign-off of both levels with ``make
signoff``.

Own scripts
-----------

These cover what the sign-off command does not measure. Each one is seen to fail once on a bad input kept in
tests/cases/, and a script that cannot run, or meets a line it cannot read, fails.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Script
     - Checks
     - Level
   * - scan shift simulation
     - a pattern shifted through every chain of the netlist in ``shift`` mode comes out intact, 48 chains of at
       most 1,000 flops
     - both
   * - four-state simulation
     - a short Icarus run in which no control output is unknown after reset
     - top
   * - flat timing
     - setup and hold across the partition boundary on both levels' netlists and parasitics, core_clk skew and
       insertion across the levels
     - top
   * - Gray-bus report
     - delay and bit-to-bit spread of every Gray pointer bus in every partition against the crossing bounds
     - partition
   * - current density
     - every segment and via of the supply nets, from the currents of the IR run, against the DC limits of the
       technology LEF
     - both
   * - link-input check
     - setup and hold of ``rx_data`` and ``rx_header`` against ``rx_clk`` at the pin, at the fast and slow corners
     - top

Coverage and mutants
--------------------

- All runs together reach 90% of the RTL's lines and 90% of its branches, from RTL freeze on.
- The runs catch at least 26 of 30 mutants drawn over all modules and 14 of 20 drawn in control logic.
- A surviving mutant gets a better test, and the design is never changed to remove one.
- A run that fails stays in the list as a miss, with its reason in signoff/pending, until it passes.

Mutant survivors
~~~~~~~~~~~~~~~~

The default draw of ``signoff run signoff/tfb_top.toml --only lock,design,bench,mutants`` left eight survivors, and
the same check on ``tfb_link`` (the partition's mutants go into all four instances) left eight more. We answered
each one with a run that catches it where some legal stimulus shows the change at the ports. The others are listed
here with the reason why no test can see them, or why none does yet.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Level
     - Mutant
     - Outcome
   * - top
     - link 1's rx clock mux keeps ``rx_clk1`` when ``scan_mode`` is high
     - caught by ``+test=registers``, whose ``scan_mode`` phase finds link 1's lock bit unchanged
   * - top
     - entry 5 of link 2's beat buffer is loaded in every cycle that its write index points at it
     - caught by ``+test=stall_long``. A full buffer with a heartbeat waiting overwrites its oldest beat with a
       frame end, and the overflow and discard counters of link 2 are off by one
   * - top
     - the free list never clears the bit of page 170 when the page is taken
     - unreachable. The free list hands out the lowest free page, and at most about 140 pages are out of its bitmap
       at once (the 137 of the Interface note, section Overflow, plus its candidate and staged page), so page 170
       is never taken
   * - top
     - link 0's packer loses a frame end that has to wait (``pending`` stuck at 0)
     - unreachable. A frame end waits only for a full beat buffer, and link 0's never fills. The top withholds
       ``wr_gnt`` for long only while it rolls back a link's open frame or a frame whose end was lost, one page per
       cycle and lowest link first, so link 0 waits about 33 cycles at most, while eight beats and the port register
       take 36 words, about 41 core cycles at one word per ``rx_clk`` cycle.
       In the pile-ups of ``+test=stall_long`` the buffers of links 1 to 3 fill and link 0's does not
   * - top
     - link 1's FIFO read side counts its reset stretch 4, 7, 2, 5, 0 instead of 4, 3, 2, 1, 0
     - equivalent. The stretch is non-zero for the same four cycles and is read nowhere else
   * - top
     - link 1's core half of the reset handshake shows ``cleared`` at all times
     - not visible. After an rx reset the core half has cleared its pointers before the rx request falls, as in
       the design. After a core reset the core half clears its pointers in its first held cycle, so the rx half,
       which now stops waiting for ``cleared``, still finds both pointers at zero. The link only resumes writing a
       few cycles earlier, while ``cfg_enable`` is still low from the reset, and the specification does not fix
       that cycle
   * - top
     - link 1's core half enters hold two cycles after its reset instead of at once
     - not visible. ``core_rst_sync_n`` stays low for at least six cycles, which keeps ``word_valid`` and the loss
       marker in reset over the two cycles, and the pointers are cleared before the half leaves hold
   * - partition
     - ``rx_clk`` mux keeps the functional clock when ``scan_mode`` is high
     - caught by ``+test=registers``, as at the top
   * - partition
     - the packer drops a beat that finds the beat buffer full without setting the overflow flag
     - caught by ``+test=stall_long``. Frames of links 1 and 2 are delivered with words missing
   * - partition
     - the packer loses the orbit flag of a frame end that waits for room
     - caught by ``+test=stall_long``. The frame with the flipped orbit is sent as overflowed instead of discarded
   * - partition
     - while a frame end waits for room, the packer clears its overflow state
     - caught by ``+test=stall_long``. Link 3's frame that lost words in its beat buffer arrives present with 36 of
       its 42 words instead of overflowed
   * - partition
     - while a frame end waits for room, the packer clears bit 2 of its beat count
     - caught by ``+test=stall_long``. Link 2's frame of 31 words arrives with 15
   * - partition
     - the rx reset synchronizer stretches for two cycles instead of four
     - not visible. The rx request then lasts three rx cycles instead of five. It rises two cycles after the last
       FIFO write, so the core half has read every word when it sees the request and enters hold at once
   * - partition
     - the rx half of the handshake leaves hold up to three cycles late (its cleared count wraps)
     - not visible. After an rx reset those cycles come long before lock, and after a core reset they fall
       while ``cfg_enable`` is low, at a restart cycle that the specification leaves open
   * - partition
     - the core half raises ``cleared`` during its own reset
     - not visible, for the reasons of the top's ``cleared`` mutant above

The mutant and coverage figures before and after these runs were added come from ``signoff run ... --only
lock,design,bench,mutants`` and ``--only coverage`` on each configuration. The partition's configuration needs the
``[[macro]]`` entry of the page buffer's SRAM, which the top's bench instantiates, or its bench does not build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before
     - After
   * - top mutants, all modules
     - 27 of 30
     - 28 of 30
   * - top mutants, control logic
     - 15 of 20
     - 16 of 20
   * - partition mutants, all modules
     - 23 of 30 (below the bar)
     - 26 of 30
   * - partition mutants, control logic
     - 19 of 20
     - 19 of 20
   * - top lines, branches
     - 99.53%, 99.25%
     - 99.81%, 99.75%
   * - partition lines, branches
     - 98.97%, 97.85%
     - 100%, 100%

The slot base is now a division by 3 (Specification, Cells by unit), so its unreachable mutant of page 175 is no
longer drawn. With that RTL and the stalls and drop checks of ``+test=workload``, ``signoff run signoff/tfb_top.toml
--only lock,design,bench,mutants,coverage`` passes every run (run top_function_1). It catches 29 of 30 and 18 of 20
mutants, and leaves three survivors, the free list's clear mask and link 1's reset stretch and ``cleared`` bit, each
listed above. The partition's mutants were not drawn again.

The one place the top's runs never reach is the descriptor queue's count of time-stamp wraps, because the stamp
wraps once every 65,536 units of 8 core cycles (4.55 ms), far beyond any run.
