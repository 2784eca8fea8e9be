Integration notes
=================

Annatto-TFB is handed to chip integration as one hard block, ``tfb_top``, which contains four copies of the hard
partition ``tfb_link``. The deserializer macros sit to its south and the uplink transmitter to its north. The planned
sizes, pins and timing budgets are in the `Specification <specification.rst>`__, and what the ports and registers do
is in the `Interface <interface.rst>`__ note.

Views
-----

``make views`` builds every view of both levels from the routed databases. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - View
     - ``tfb_top``
     - ``tfb_link``
     - Note
   * - GDS
     - yes
     - yes
     - the top's GDS contains the partitions
   * - LEF
     - yes
     - yes
     - abstract with pins and obstructions
   * - Liberty
     - yes
     - yes
     - one file per corner: ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
   * - netlist
     - yes
     - yes
     - Verilog after routing, scan included
   * - SPEF
     - yes
     - yes
     - one per corner, with max RC at the slow corner and min RC at the fast one
   * - SDC
     - yes
     - yes
     - one per mode, ``func`` and ``shift``
   * - clock-tree reports
     - yes
     - yes
     - insertion and skew of every clock at every corner
   * - Gray-bus report
     -
     - yes
     - delay and bit-to-bit spread of every Gray pointer bus

The partition's views are needed only to rebuild or re-time the top. A chip-level timing run of the block reads the
top's Liberty, which times the partitions by their own Liberty. Paths that cross the partition boundary are checked
flat by our own script before hand-off.

The partition's Liberty serves both modes. It is written one corner a session from the partition's SDC without the
driving cell on its clock ports and without the case analysis on ``scan_mode`` and ``scan_en``, so that each pin has
its arcs against ``core_clk`` or ``rx_clk`` and against ``scan_clk``. A timing run that reads it stops, in each mode,
the other mode's clocks at the partition's clock pins, as ``sdc/tfb_top_func.sdc`` and ``sdc/tfb_top_shift.sdc`` do
with ``set_sense -type clock -stop_propagation``.

Pins
----

The pins by edge and their order are in the specification (Floorplan, Pins). For the chip they mean:

- The link groups lie on the south edge in deserializer order, link 0 at the west, each directly under its partition.
  Link i must come from deserializer i, since each partition has its own clock tree and input timing.
- ``out_data`` leaves the north edge in 64-bit lanes, bits 63:0 at the west, with ``out_valid``, ``out_last`` and
  ``out_ready`` in the middle.
- Clocks, resets and the AXI4-Lite port are on the east edge, and the test ports on the west edge.

Clocks
------

- ``core_clk`` and ``axi_clk`` come from the clock generator. ``axi_clk`` is ``core_clk`` divided by 2 and must rise
  together with a ``core_clk`` rising edge at our pins, because paths between the two are timed both ways as one
  tree. Any skew between the two pins adds to the setup and hold of those paths, so the chip must give us its
  figure.
- ``rx_clk<i>`` comes from deserializer i with its data. It is asynchronous to every other clock and may be up to
  100 ppm from nominal.
- ``scan_clk`` is used in ``shift`` only.
- The budgets of the north and east pins count from the mean arrival of ``core_clk`` (or ``axi_clk``) at our port
  registers. The clock-tree reports give that insertion, which the chip's tree must match at the receiver and the
  AXI master. The link inputs count from ``rx_clk<i>`` at our pin.

Periods and uncertainties are in the specification (Clocks and modes), and the port budgets in its Budgets section.

Resets
------

- Each of ``core_rst_n``, ``axi_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3`` may be asserted alone, at any time and for
  any length. Each is asynchronous and active low and has its own synchronizer inside.
- A pulse of one cycle is enough, because every synchronized reset is stretched inside the block.
- All flops reset synchronously, so the clocks must run during a reset. At power-up every reset is held low until
  all clocks run.
- A link whose ``rx_clk`` stops delivers no frames and is reported late. After a core reset its FIFO stays in the
  reset handshake until the clock runs again, and the other links are not held up.
- While a reset is asserted, the ports behind it accept no transfer, as the Interface note describes (Resets of one
  domain).

Scan
----

The block has two modes, ``func`` and ``shift``, set by ``scan_mode`` and ``scan_en`` as in the specification
(Clocks and modes). It has 48 chains on ``scan_in[47:0]`` and ``scan_out[47:0]``. Chains 8i to 8i+7 run through
``u_link<i>`` and chains 32 to 47 through the top's own flops. The chain lengths are in the specification (Scan). The
chains are stitched by location in the flow, so their order is the one in the routed netlist.

Power
-----

- The block has one supply net, ``VDD``, and one ground, ``VSS``. The macros' ``VDDARRAY`` is joined to ``VDD``
  inside.
- Its supply pins are the TopMetal2 straps of its mesh. The mesh covers TopMetal1 and TopMetal2 over the whole block,
  so chip signals are not routed across it.
- The static drop of 3% per rail is counted from our supply pins and shared out between the two levels inside
  (specification, Power). The drop of the chip's grid up to our pins is outside this share.

Partition placed four times
---------------------------

``tfb_link`` is hardened once and placed as ``u_link0`` to ``u_link3`` with the same GDS, LEF and Liberty. No
instance overrides a parameter, so ``FIFO_DEPTH`` is the default in the RTL for all four. The top's views already
contain the four copies, and chip integration places only ``tfb_top``.

out_ready
---------

The output stream is a valid and ready handshake in which a beat is taken at the edge where ``out_valid`` and
``out_ready`` are both high.

- ``out_data``, ``out_valid`` and ``out_last`` come from flops. While ``out_valid`` is high they change only right
  after an edge where the beat was taken. None of them depends on ``out_ready`` within a cycle.
- ``out_ready`` may change in any cycle and need not wait for ``out_valid``.
- ``out_ready`` decides the next beat in the same cycle, so it enters the block late and its path inside is the
  tightest of the block. The receiver must drive it from a flop and meet its arrival budget of the specification
  (Budgets, Timing).
- While ``out_ready`` stays low the block keeps taking link data, and links whose frames overflow are dropped whole
  from their timeframes.

Names that must not change
--------------------------

These names are used by the sign-off limits, the flow scripts and the bench, and a change breaks the hand-off:

- levels and configurations ``tfb_top`` and ``tfb_link``, and the instances ``u_link0`` to ``u_link3``
- clocks ``core_clk``, ``axi_clk``, ``rx_clk0`` to ``rx_clk3`` and ``scan_clk`` (partition ``core_clk``, ``rx_clk``,
  ``scan_clk``), with the same SDC and port names
- modes ``func`` and ``shift``
- every top port, with its prefix ``rx_``, ``out_``, ``s_axi_`` or ``scan_``, and the partition prefixes ``rx_``,
  ``wr_``, ``cfg_``, ``stat_``, ``evt_`` and ``scan_``
- the tokens ``group<g>`` and ``lane<k>`` in the macro instance paths, by which the floorplan finds the macros
- the bench figures ``words_lost`` and ``out_burst_rate_pct``, and ``full_rate_end_ns``, which ends the power
  window of both configurations

Rebuilding
----------

The repository builds from its own checkout with the installed tools and the IHP SG13G2 PDK. Build products go under
build/.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - Builds
   * - ``make signoff``
     - both levels from a clean checkout to GDS, the partition first, then the sign-off command and our own scripts
       on each level. It takes hours.
   * - ``make views``
     - the hand-off views above from the routed databases
   * - ``make ci``
     - the checks that run on every landing, in about 20 minutes (see the `Test plan <test_plan.rst>`__)
   * - ``make model``
     - the Murphi models, outside CI
