Models
======

We keep two kinds of model ahead of the RTL. A Python reference model turns the link block streams into the
timeframe stream that the testbench must see, drops included. Two Murphi models, checked with rumur, cover the page
protocol between the partitions and the merger, and the arbiter, allocator and free-list pipeline cycle by cycle. All
rules come from the Interface note. Where that note leaves a choice open, the decision taken is listed below and should
move into the note.

Reference model
---------------

The model is in ``model/``:

- ``tfb_link.py`` holds the link level: scrambler and descrambler (x^58 + x^39 + 1, bit 0 first), block lock, the
  frame rules, the orbit check, the frame flags and CRC-32 (``zlib.crc32`` over the data words' little-endian bytes).
- ``tfb_merger.py`` holds the top: allocator with one prefetched page per link, 192 pages, descriptor queues with 32
  page entries and 8 frame-end entries, overflow rollback, the merger rules, the header layout and the output drain.
- ``tfb_model.py`` generates a seeded stimulus from a scenario file, runs it and prints the timeframes. It is also the
  library that ``tests/test_model.py`` uses.

A scenario (``tests/cases/model_*.json``) gives the number of frames, the heartbeat interval, ``TIMEOUT``, schedules
in core cycles of ``TIMEOUT``, ``CONTROL`` enables and ``out_ready``, and per link the clock offset (ppm), the phase
and a list of faults. The faults are lost, extra, delayed or corrupted heartbeats, silent links, lock loss, rx reset,
CRC errors and frames of an exact word count. For example::

   python3 model/tfb_model.py tests/cases/model_lost_heartbeat.json --seed 1 \
       --blocks build/stimulus --beats build/stimulus/beats.txt

writes one file of scrambled blocks per link (``H DDDDDDDDDDDDDDDD`` per rx cycle, or ``reset N``) and the expected
beats (``LAST DATA``), and prints one line per timeframe with its masks, word counts and flags, then the counters of
each link.

Timing assumption
~~~~~~~~~~~~~~~~~

The model is a model of rules. It needs the time at which each page and frame end reaches the top, and it derives that
from one fixed latency: a block at the pin at rx edge ``k`` lands in core cycle ``floor(t_k / 8.68 ns) + 12``, where
``t_k`` follows the link's own period and phase. A page is queued at its 32nd word, a partial page and the frame end at
the closing heartbeat, lock loss or reset. Arbitration wait and the beat buffer are not modelled, so a partition never
overflows. The merger starts a timeframe in the cycle its rules allow. Its beats leave at one per cycle while
``out_ready`` is high, and a page and its queue entry are released when the page's last beat leaves. The RTL reads up
to 13 beats ahead (8 in the output FIFO, 5 in the read pipeline), so it releases pages a little earlier.

These outcomes depend on exact timing, and the bench must compare them with tolerance or steer clear of the edge:

- whether a link is present or late when its frame closes within a few cycles of the timeout;
- which frame is the first to overflow during a stall, and whether its frame end still finds an entry;
- the page numbers used, and the cycles of the output beats.

Word contents, header fields, masks and counters are exact in every other case.

Decisions on open points
~~~~~~~~~~~~~~~~~~~~~~~~

- A page entry leaves the queue when the page's last beat is read, and a frame-end entry when its frame's last page is
  read. An overflowed or empty frame leaves at its selection.
- When a page descriptor finds the 32 page entries full, the page that was just written stays with its link as the
  prefetched page.
- A frame whose frame end finds the 8 frame-end entries full returns its pages at once.
- A heartbeat inside a packet sets the protocol flag on the frame it closes. A packet header inside a packet starts a
  new packet. Data words beyond the header's length are stored, and the trailer then sets the protocol flag.
- ``STATUS`` counts a prefetched page as taken, so it reads 188 free pages when idle with four links.

Findings
~~~~~~~~

Each finding but the last has a scenario in ``tests/cases/`` and a test in ``tests/test_model.py``. The bench runs the
same cases: the early extra heartbeat and the early lock loss in ``+test=heartbeat``, the two lost heartbeats in
``+test=heartbeat``, the silent link in ``+test=late`` and the long stalls in ``+test=stall_long``. The last finding
needs 64 lost heartbeats in a row and is not run.

.. list-table::
   :header-rows: 1

   * - Finding
     - Counterexample
     - Scenario
   * - A frame closed early starts its orbit's timeout early. Every other link is then late for that orbit and its
       frame is discarded, so one link's fault costs all four links a frame.
     - Link 1 sees an extra heartbeat, with the current orbit, 0.5 us into a 4 us frame. ``TIMEOUT`` = 32 (2.2 us)
       has passed when the other links close, so the timeframe holds only link 1 (51 words, gap flag) and links 0, 2
       and 3 are late. A lock loss 1.2 us into a frame does the same. Fixed in the merger rules (Interface, Merger
       rules, step 3): a head frame with the gap or lock-loss flag waits one heartbeat interval longer, so the
       timeframe now holds all four links and only link 1's second frame of that orbit is discarded.
     - ``model_extra_heartbeat_early``, ``model_link_errors``
   * - "With ``out_ready`` high, no frame overflows" does not hold for a frame longer than 32 pages.
     - Link 2 at full rate with 4 us heartbeats loses two heartbeats in a row. Its frame holds about 1,190 words (38
       pages) and overflows at page 33 with ``out_ready`` high. It is then discarded as late, and ``OVERFLOW2`` counts
       it.
     - ``model_two_lost_heartbeats``
   * - With ``TIMEOUT`` above one heartbeat interval, a silent link makes the others overflow with ``out_ready``
       high.
     - Link 3 silent, 4 us heartbeats at full rate. The table below gives the overflows in 12 frames.
     - ``model_silent_link_long_timeout``
   * - The free list can never run dry, so "no free page" is not a reachable cause of overflow.
     - A link holds at most 32 queued pages and one prefetched page, so four links hold at most 132 of the 192 pages.
       The longest stall leaves 60 pages free.
     - ``model_stall``
   * - A frame that closes more than 64 orbits behind the last built orbit is not discarded. Being the oldest head,
       it gets a timeframe of its own, out of orbit order.
     - Found by the page protocol model with the discard window cut to one orbit (fault ``no_lag_bound`` below). At
       full scale it takes a frame that stays open, or a link that runs behind, for more than 64 heartbeats.
     - none, as it needs 64 lost heartbeats

Overflows with link 3 silent (``model/tfb_model.py tests/cases/model_silent_link.json --timeout N``):

.. list-table::
   :header-rows: 1

   * - ``TIMEOUT``
     - Time
     - Overflowed frames, links 0 to 3
     - Fewest free pages
   * - 29
     - 2.01 us
     - 0, 0, 0, 0
     - 131
   * - 58
     - 4.03 us
     - 0, 0, 0, 0
     - 110
   * - 65
     - 4.51 us
     - 0, 0, 4, 0
     - 105
   * - 86
     - 5.97 us
     - 0, 4, 4, 0
     - 92
   * - 115
     - 7.99 us
     - 4, 4, 4, 0
     - 92

Tests
~~~~~

``tests/test_model.py`` runs in about 2 s. Every test was seen to fail on a broken model: we copied ``model/`` and the
tests to a scratch folder, broke one rule at a time and ran the tests. All 22 broken models were caught.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
     - A broken rule that fails it
   * - ``test_scrambler_matches_bit_serial_reference``
     - word-wide scrambler against a bit-serial one, descrambler recovery
     - tap 39 moved to 38
   * - ``test_crc_is_ieee_over_little_endian_bytes``
     - CRC-32 of zero and two words
     - initial CRC value
   * - ``test_lock_needs_64_valid_and_drops_at_16_invalid``
     - lock after 64 valid, 15 invalid per window kept, loss at the 16th
     - lock at 63, loss at 17
   * - ``test_frame_rules_and_orbit_check``
     - protocol, CRC, gap and orbit flags on hand-built frames
     - no gap flag, close orbit not accepted
   * - ``test_clean_workload``
     - every frame present, words equal to the generated packets, header layout
     - word order in a beat
   * - ``test_lost_heartbeat``
     - link late for two orbits, one discard, no overflow
     - no discard behind the last built orbit
   * - ``test_extra_heartbeat_late_in_frame``
     - short frame present with the gap flag, the second frame discarded
     - no gap flag
   * - ``test_extra_heartbeat_early_costs_only_its_link``
     - the counterexample above, with the fix: all four links present
     - late links marked missing
   * - ``test_two_lost_heartbeats_overflow_with_ready_high``
     - the counterexample above
     - 40 page entries
   * - ``test_orbit_bit_flip_costs_one_frame``
     - orbit bit 3 and bit 20 flipped, each costs exactly one frame
     - orbit check on 16 bits
   * - ``test_late_frame_after_its_timeframe``
     - late, then discarded behind the last built orbit
     - no discard behind the last built orbit
   * - ``test_disabled_link_leftover_frames``
     - queued frames discarded as disabled, link in no mask afterwards
     - disabled heads kept
   * - ``test_silent_link_times_out_without_overflow``
     - timeframe starts exactly ``8 x TIMEOUT`` cycles after the first close
     - timeout from the last close
   * - ``test_timeout_above_heartbeat_interval_overflows_with_ready_high``
     - the counterexample above
     - 40 page entries
   * - ``test_empty_and_page_aligned_frames``
     - 0, 32, 64 and 96 words, pages back to 188 free plus 4 prefetched
     - page-less descriptor takes a page
   * - ``test_stall_drops_whole_links``
     - overflowed links send nothing, at least 60 pages stay free
     - rollback keeps the pages
   * - ``test_stall_with_empty_frames_loses_frame_ends``
     - frame ends lost after 8, counted as overflow and discard
     - 80 frame-end entries
   * - ``test_link_errors_flag_their_frames``
     - CRC, lock-loss, sync and reset flags on their frames
     - no sync flag, no lock-loss flag
   * - ``test_cli_writes_blocks_and_beats``
     - the command line writes blocks and beats
     - ``LAST`` inverted

Murphi models
-------------

``make model`` generates each verifier with rumur (4 threads, stuck-state deadlock detection), builds
it with ``gcc -O2 -mcx16`` and runs it under a 15-minute limit. It fails on a property failure, an error trace, a
time-out or a missing tool, and then runs the Python tests. ``make model-faults`` builds one broken
copy per fault under ``build/model/`` and fails unless every one is caught. Neither runs in CI.

Page protocol
~~~~~~~~~~~~~

``model/murphi/tfb_pages.m`` has two links, 3 pages of 2 words (one word stands for one beat), 2 page entries and 1
frame-end entry per link, and 2 frames per link of 0 to 3 words. That is the smallest size at which a page-aligned
frame, a page-less descriptor, a full page queue, a full frame-end queue and an empty free list all occur. Orbits
advance by 0, 1 or 2 per frame, which stands for an extra heartbeat, a normal one and a lost one. Link 0 may send a
frame with the orbit-error flag, and link 1 may be disabled at any time.

Each link offers one transfer at a time (a beat, a last beat with its descriptor, or a page-less descriptor) and holds
it until the top takes it. The top checks each message against its own page position and treats any other as an error.
The merger applies the discard rules, picks the oldest orbit and may start a timeframe whenever one head frame is
closed, which covers every timeout. Reads may stall at any point, which covers ``out_ready`` stalls.

Properties:

- every page has exactly one owner (free list, prefetch register or a queue entry);
- queued pages belong to queued or open frames;
- a read returns the link, frame and word index that were written, and the word count matches the descriptor;
- every present frame has the timeframe's orbit, frames of a link are sent in order, and timeframes are in orbit order;
- from every state, a state with every frame sent or dropped and every page back is reachable (liveness), and no
  state is stuck.

The model assumes that no link runs, or keeps a frame open, more than the discard window behind the last built orbit.
Without that assumption the order property fails (finding above).

Arbiter, allocator and free list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/murphi/tfb_arbiter.m`` fires one rule per core_clk edge. It has two links, three groups, 3 pages of 2 beats
placed by ``s = 2p + b`` in group ``s mod 3`` and row ``s div 3``, and 2 page entries per link. In every cycle each link
may raise ``wr_req``, a frame may end on either link, link 1 may roll back its open pages, and ``out_ready`` may be low.

The model holds every table: registered grants with their steering selects, macro input registers, the macros
themselves, the round-robin pointers, the prefetch registers, the queues and the free bitmap. Per group the merger's
read wins and writers take turns. ``wr_gnt`` comes from a flop one cycle after the grant, the macro input register loads
from the held beat in that cycle, and the macro writes on the next edge. A beat that has no page is taken at once and
dropped. The allocator gives the lowest free page to one link per cycle, and a freed page can be allocated one cycle
later at the earliest, because the plan states no bypass. A page is freed at the grant of its last beat's read, or at
once by a rollback or a full queue.

Properties: every page has one owner, a read returns the beat that was written to its slot, a free page is never freed
again, and from every state each link's pending request can be granted.

Left out: the per-link page sequence number (a stale read is caught because free pages are undefined in the model),
frames and orbits (covered by the page protocol model), and a bound on the writers' wait, which is checked only as
eventual progress.

Runs
~~~~

From ``make model`` on this revision, 4 threads each (logs in ``build/model/``):

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``tfb_pages``
     - 5,254,941
     - 20,354,686
     - 100 s
     - no error
   * - ``tfb_arbiter``
     - 1,306,361
     - 8,311,515
     - 83 s
     - no error

A first page model with 4 pages, 2 frame-end entries, 3 frames per link and faults on both links passed 77 million
states in 10 minutes without an error and without finishing, and was cut down to the size above. A first arbiter model
with a two-bit page sequence number and a wait counter per link did not finish in 10 minutes either.

Faults from ``make model-faults``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - Result
   * - a page-less descriptor queues the link's prefetched page with zero words
     - ``tfb_pages``
     - the merger reads a word that was never written
   * - rollback does not return the open frame's pages
     - ``tfb_pages``
     - "every page has exactly one owner" fails
   * - no bound on how far a link runs behind the merger
     - ``tfb_pages``
     - "timeframe out of orbit order". Link 0's frame end for orbit 0 waits at the write port while the merger builds
       orbit 0 without it (timeout) and then orbit 2. It reaches the queue two orbits behind, outside the window, and
       orbit 0 is built a second time.
   * - the allocator leaves a page's free bit set
     - ``tfb_arbiter``
     - "every page has exactly one owner" fails
