Own simulation checks
=====================

Every flop of Annatto-TFB is a scan flop on one of 48 chains, and the flops behind its control outputs are brought to
known values by synchronous resets. The sign-off command does not flush the chains, and its gate simulations start
from random values rather than unknown ones, so two short Icarus simulations of our own cover both: a flush of every
scan chain in ``shift`` mode, and a four-state run in which no control output may be unknown after reset. Both are in ``flow/checks.mk``, and each has a bad input that must make it fail.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Target
     - Runs
     - Files
   * - ``make scan-flush``
     - the scan flush of the partition, then of the top with the four partitions' netlists
     - ``scripts/scan_flush.tcl``, ``scripts/scan_flush.sv``
   * - ``make scan-flush-fails``
     - the partition's flush with chain 5 one flop short, which must fail on chain 5 alone
     - ``tests/cases/scan_flush_bypass.tcl``
   * - ``make xprop``
     - the four-state run of the partition, then of the top
     - ``scripts/xprop_reset.tcl``, ``scripts/xprop_reset.sv``
   * - ``make xprop-fails``
     - the partition's four-state run with the reset of ``wr_req`` removed, which must fail on ``wr_req``
     - ``tests/cases/xprop_reset_wr_req.patch``

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Variable
     - Default
     - Use
   * - ``SCAN_STAGE``
     - ``3_place``
     - database of the top that the netlist is written from (``6_final`` once the top is routed)
   * - ``SCAN_LINK_STAGE``
     - ``SCAN_STAGE``
     - database of the partition, for both levels
   * - ``XPROP_SOURCE``
     - ``rtl``
     - ``rtl`` for the word-level netlist of the RTL, ``synth`` for the synthesized netlists
   * - ``CHECK_DIR``
     - ``build/checks``
     - netlists, logs and simulations
   * - ``CHECK_TIMEOUT``
     - 600
     - seconds for one simulation, after which it fails

A check passes only when its simulation ends with its own ``PASS`` line and printed no ``FAIL`` line. A missing
database or chain list, an error from OpenROAD, Yosys or Icarus, a crash and a time-out all fail.

Cell models
-----------

Both checks use the kit's Verilog models of the standard cells and of the SRAM, with one change made by
``flow/checks.mk`` in a copy under ``CHECK_DIR``: the output buffer of every flop and latch gets 50 ps. The models
have no delay of their own, and Icarus then lets a flop's output change before the same clock edge has reached flops
that sit behind more clock buffers. On the partition's clock tree database the unchanged models lost bits in chain 2
(76 of 128 bits matched), and with the 50 ps every chain passed.

Scan shift
----------

``scripts/scan_flush.tcl`` reads the level's database, counts its flops and compares the count with the chain list
that the flow wrote when it stitched the chains (``build/<block>/scan_chains.txt``). A flop without scan, or a count
that differs from the list, fails here. It then writes the Verilog netlist without fill and decap cells.

The testbench ``scripts/scan_flush.sv`` holds ``scan_mode`` and ``scan_en`` at 1 and every functional clock, reset and
input at 0, so that each domain's clock mux selects ``scan_clk`` and every clock gate is open through its test enable.
It shifts at 25 MHz. Every ``scan_in`` gets 128 bits of its own (a walking one, a walking zero and random bits), and
each bit must appear at the matching ``scan_out`` exactly the chain's length of shifts later. Chain lengths come from
the chain lists. At the top, chains 8i to 8i+7 run through ``u_link<i>``, simulated from the partition's netlist, and
take the partition's lengths. A chain fails on any bit that differs or is unknown, and the log names the chain, the
bit and the shift.

Four-state reset
----------------

``scripts/xprop_reset.tcl`` elaborates the RTL with Yosys into a flat word-level netlist that Icarus 13 can read, which
the RTL itself is not, because several files index packed 2-D arrays with a variable. Every ``if`` and ``case``
becomes a multiplexer, and no optimization runs. An unknown select then gives an unknown result wherever the two
inputs differ. The run is not optimistic the way an ``if`` on an unknown condition is, and not as pessimistic as mapped
gates (see Limits). Clock gates, clock muxes and the SRAMs keep the kit's models. At the top, the partitions are
elaborated from their RTL with it.

The testbench ``scripts/xprop_reset.sv`` gives no flop and no memory a start value. It runs ``core_clk`` at
115.2 MHz, ``axi_clk`` at half of it on every other rising edge, and each rx clock at 10 ns with its own phase (two of
them 200 ppm off). Every input is driven. Each link sends frames of 32 scrambled blocks: a heartbeat with the next
orbit, one packet of one data word whose trailer has a wrong CRC, and idle blocks. Every reset is asserted for 24 core
cycles, then all are released together. The top then writes ``CONTROL`` to enable the four links and reads
``STATUS``. At the partition, ``wr_gnt`` answers ``wr_req`` as the top does.

From the release on, the control outputs are sampled on every falling edge of ``core_clk`` for 600 cycles, and any
unknown or floating bit fails. The log gives, for each output, the samples in which it was not zero, which shows that
the run moved it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Control outputs
   * - partition
     - ``wr_req``, ``wr_last``, ``wr_frame_end``, ``stat_lock``, ``evt_frame``, ``evt_crc``, ``evt_protocol``,
       ``evt_gap``, ``evt_lock_loss``, ``evt_sync``, ``evt_orbit``
   * - top
     - ``out_valid``, ``out_last``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``,
       ``s_axi_rvalid``, ``s_axi_bresp``, ``s_axi_rresp``

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Expected result
   * - ``tests/cases/scan_flush_bypass.tcl``, sourced before the netlist is written
     - The last flop of partition chain 5 takes its scan input from the flop two places before it. Chain 5 fails,
       and the seven other chains pass.
   * - ``tests/cases/xprop_reset_wr_req.patch``, applied to a copy of the RTL
     - ``wr_req`` has no reset and keeps its unknown start value. ``wr_req`` fails, and the port register that it
       enables makes ``wr_last`` and ``wr_frame_end`` fail later. The eight other outputs pass.

Results
-------

These are from ``make scan-flush scan-flush-fails xprop xprop-fails`` with ``SCAN_STAGE=3_place``, on the placed
databases in ``build/`` at the time (partition: 4,195 flops, setup WNS 0.055 ns at placement; top: 9,913 flops,
setup WNS -0.865 ns at placement) and the RTL of the same checkout. Times are wall-clock for each make target on one core. The clock tree row used
``SCAN_LINK_STAGE=4_cts`` and the last row ``XPROP_SOURCE=synth`` on the synthesized netlists of the same time.

.. list-table::
   :header-rows: 1
   :widths: 24 40 18 18

   * - Check
     - Result
     - Time
     - Verdict
   * - scan flush, partition
     - 8 chains (452 and 453 rx_clk flops, 548 to 549 core_clk flops), 677 shifts, every bit matched
     - 5 s
     - pass
   * - scan flush, top
     - 48 chains (0 to 31 through the partitions, 32 to 46 with 655 or 656 flops, 47 with 86), 784 shifts, every
       bit matched
     - 57 s
     - pass
   * - scan flush, partition clock tree database (``SCAN_LINK_STAGE=4_cts``)
     - 8 chains with 775 hold buffers on the scan paths, every bit matched
     - 8 s
     - pass
   * - scan flush, bad input
     - ``FAIL chain 5: 548 flops, 80 of 128 bits matched, first miss at bit 7 after 555 shifts: expected 0, got 1``
     - 5 s
     - fails as expected
   * - four-state, partition
     - 11 outputs known in all 600 samples (``wr_req`` high in 26, ``evt_frame`` in 13, ``evt_crc`` in 14)
     - 1 s
     - pass
   * - four-state, top
     - 9 outputs known in all 600 samples (``out_valid`` high in 65, ``out_last`` in 13), ``STATUS`` read as
       ``0x00bc00ff``
     - 4 s
     - pass
   * - four-state, bad input
     - ``FAIL wr_req: unknown in 600 of 600 samples, first at 217.00 ns``
     - 1 s
     - fails as expected
   * - four-state, synthesized netlists (``XPROP_SOURCE=synth``)
     - partition: 9 of 11 outputs unknown from 989.52 ns; top: ``out_valid`` and ``out_last`` unknown from
       1163.12 ns
     - 35 s
     - fails, not used

Limits
------

- The gate-level four-state run fails from the pessimism of mapped logic, not from a missing reset. In the partition,
  ``u_fifo_read.u_pointer.count[0]`` is cleared by logic of the form ``!((a & q) | !(q | b))``, which is 0 for either
  value of ``q`` while the clear is on, but unknown for an unknown ``q``. The bit never becomes known, and the first
  FIFO read spreads the unknown value to the outputs. With that bit forced known, the top still fails at 1527.68 ns,
  from the low bits of ``u_core.u_merger.walk_remaining``, which are loaded the same way. We therefore check the
  word-level netlist of the RTL and keep ``XPROP_SOURCE=synth`` for diagnosis.
- The word-level run is only as faithful as Yosys's elaboration. Bitwise multiplexers become AND and OR gates, and
  unknown operands of arithmetic and comparisons give unknown results, both on the pessimistic side.
- The four-state run releases all resets together and checks only control outputs. Resets of one domain alone and
  data outputs are left to the testbench.
- The scan flush is a zero-delay simulation of shift only. Hold in shift, and capture, are not covered here.
- The flush takes the chain lengths from the flow's chain list and the flop count from the database, but does not
  compare the chain order with the first and last flops that the list names.
- At the top, the partitions are simulated from their netlist of ``SCAN_LINK_STAGE``, while the top was placed
  against the partition's abstract.
