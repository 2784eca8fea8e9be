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
``out_last`` hold while ``out_valid`` is high and ``out_ready`` low. A run ends with ``BENCH PASS`` only when all its
checks passed, and a watchdog ends a run that hangs. The twelve runs together take under 40 s.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Run
     - Checks
     - Covers
   * - ``+test=workload``
     - 40,000 core cycles at full rate with ``out_ready`` high, rx clocks at independent phases and offsets up to
       100 ppm. Prints ``FIGURE words_lost`` (goal 0) and ``FIGURE out_burst_rate_pct`` (goal 100, beats on every
       cycle from a timeframe's header to its last beat). Gives the activity for power.
     - R1
   * - ``+test=stall_long``
     - long ``out_ready`` stalls with traffic running. Whole links are dropped as overflowed, every beat sent is
       correct, no beat is lost or repeated, traffic recovers, and the free-page count is back to 192 at the end.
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
     - a lost and an extra heartbeat, two lost heartbeats in a row (only that frame is lost), a heartbeat with one
       orbit bit flipped (exactly one frame is lost)
     - R2, cases 1 and 2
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
       register bank keeps its contents and the ready outputs are low during the reset.
     - 
   * - ``+test=registers``
     - every register with its reset value, RW and RO behaviour, ``s_axi_wstrb``, unmapped addresses, address before
       data and data before address, back-to-back accesses, a read and a write meeting on one register, counter
       clear
     -

Each counterexample that a Murphi model finds becomes a case in one of these runs. Where the timing of the links
leaves an outcome open (a frame closing within a few cycles of the timeout), the bench accepts exactly the outcomes
that the specification allows.

Checks in CI
------------

``make ci`` runs on every landing and aims at 20 minutes. It stops at the first failure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What fails it
   * - top function
     - ``signoff run signoff/tfb_top.toml --only lock,design,bench``, with mutants from the first landing whose
       testbench passes and coverage from RTL freeze on
   * - partition flow
     - ``tfb_link`` through global placement, failing on an unconstrained endpoint, a constraint that matches
       nothing, an illegal macro or an unconnected supply
   * - early checks
     - ``signoff run --early`` on the partition's placed database and on the top's synthesized netlist
   * - model tests
     - the reference model's tests under tests/
   * - placed design
     - our own check of utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers against
       the specification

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
- A run that fails stays in the list as a miss, with its reason in tb/pending, until it passes.
