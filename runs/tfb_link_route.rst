First routed link partition
===========================

This was the first run of the partition through routing, with the stages ``flow/lib/clock.tcl``,
``flow/lib/route.tcl`` and ``flow/lib/final.tcl`` at ``FIFO_DEPTH`` 10 (14,657 cells from synthesis). Its GDS went
through the first run recorded in "Sign-off of the link partition".

Antenna repair on global routes
-------------------------------

The route stage first repaired antennas on the global routes, five rounds with a ratio margin of 30. The check
found its violations and then did not finish. After 15 minutes without a line in the log the process was stopped,
and a stack trace showed it in ``grt::RepairAntennas::checkAntennaViolations``:

.. code-block:: text

   [INFO GRT-0012] Found 90 antenna violations.
   [INFO GRT-0302] Inserted 0 jumpers for 0 nets.

The stage now routes first and repairs on the detailed routes. The fill cells are removed for the diodes and
placed again, and the changed design is routed once more:

.. code-block:: text

   [INFO ANT-0002] Found 87 net violations.
   [INFO GRT-0015] Inserted 104 diodes.
   [INFO ANT-0002] Found 3 net violations.

Each check of the routed partition took about four minutes and each detailed route about nine, with 4 threads.
Three nets were left, all of them link inputs (``rx_data[18]``, ``[40]`` and ``[47]``) on which hold repair had put
a delay buffer between the pin and the input buffer, at the end of a long Metal3 wire. In the rebuild one round
left ``rx_data[40]`` (ratio 339.37 on Metal2 at its input buffer), so the stage now repeats the round, up to three
times. The next rebuild needed all three, and each later round rerouted in two to five minutes:

.. code-block:: text

   [INFO ANT-0002] Found 83 net violations.
   [INFO GRT-0015] Inserted 96 diodes.
   [INFO ANT-0002] Found 2 net violations.
   [INFO GRT-0015] Inserted 2 diodes.
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 0 net violations.

Figures
-------

Global routing used Metal2 to Metal4, with 65% of Metal2 held back, and ended without overflow. Slack below is at
the slow corner and hold at the worse corner. Up to the route stage it rests on estimated parasitics, and the final
line on the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells
     - Area (um2)
   * - placement
     - +0.055
     - 0.000
     - +0.051
     - 16,081
     - 370,511
   * - clock tree
     - +0.115
     - 0.000
     - +0.088
     - 18,229
     - 412,547
   * - global route
     - -0.484
     - -33.813
     - +0.058
     - 18,229
     - 412,547
   * - detailed route
     - +0.078
     - 0.000
     - +0.027
     - 18,483
     - 415,594
   * - final, extracted
     - +0.531
     - 0.000
     - +0.004
     - 18,483
     - 415,594

The detailed router ended with no violation. The clock arrival at the slow corner was 1.294 to 1.466 ns for
``rx_clk`` and 1.743 to 1.978 ns for ``core_clk``.

What failed
-----------

The sign-off run of this GDS found the scan enable unbuffered (4,220 scan pins on the pin's net, 87 ns slew),
the scan outputs driven straight from their chains' last flops, a hold miss of 4 ps on ``rx_data[63]`` at the slow
corner, hold misses in shift on the crossings from ``rx_clk`` into ``core_clk``, and the three antenna nets. The
fixes went into the next run:

- The scan enable's case analysis is lifted while placement buffers the ports and repairs the design, so it gets
  a buffer tree.
- Each scan output gets a buffer of its own when the chains are stitched.
- Every link input gets an ``sg13g2_dlygate4sd3_1`` behind its input buffer after the clock tree, ahead of hold
  repair, so that repair does not put its delay on the pin side.
- In shift the crossing paths into the synchronizers' first stages and the FIFO read register keep no hold check,
  as in the functional mode.
