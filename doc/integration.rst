Integration notes
=================

Annatto-TFB is handed to chip integration as one hard block, ``tfb_top``, of 3,708.96 x 2,048.76 um. It contains the
four copies ``u_link0`` to ``u_link3`` of the hard partition ``tfb_link`` and the 12 SRAMs of the page buffer. The
deserializer macros sit to its south and the uplink transmitter to its north. What the ports and registers do is in
the `Interface <interface.rst>`__ note, and the plan behind the pins, clocks and budgets is in the `Specification
<specification.rst>`__.

The block is signed off at both levels. The partition, in its 62% outline of 840.96 x 752.22 um, passes its whole
sign-off run (``tfb_link_signoff_9``). The top's hand-off comes from build 29 after its clock insertion trim (run
``handoff_5``), on the RTL of commit aae0225, and the top's whole sign-off run on that layout gives SIGNOFF PASS
(``top_signoff_15``). Our own checks pass on the sign-off netlists and parasitics of both levels (``top_sta_10``):
across both levels ``core_clk`` insertion is 5.074 ns and skew 0.643 ns at slow, against 5.1 and 0.8 ns. The
hand-off is made from the final database of each level, and what is still not covered is listed at the end of this
note.

Hand-off
--------

``make handoff`` writes the hand-off into ``build/handoff``. It builds through every stage of both levels first, so a
fresh checkout runs the whole flow. ``make handoff HANDOFF_AS_FOUND=1`` takes the final databases in ``build/`` as
they are. None of the files is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Files
     - Content
   * - ``tfb_top/tfb_top.gds``
     - the block's layout, with the partitions' and the SRAMs' layouts merged in
   * - ``tfb_top/tfb_top.lef``
     - abstract: pins, supply straps and an obstruction over every layer from Metal1 to TopMetal2
   * - ``tfb_top/tfb_top_<mode>_<corner>.lib``
     - timing model of the block, one for each mode (``func``, ``shift``) and corner (``slow``, ``typ``, ``fast``)
   * - ``tfb_top/tfb_top.v``
     - netlist of the top after routing and the four ECO rounds, scan included, the partitions as instances of
       ``tfb_link``, fill and decap cells left out
   * - ``tfb_top/tfb_top_<corner>.spef``
     - parasitics of the top at each corner
   * - ``tfb_top/tfb_top_<mode>.sdc``
     - constraints of each mode, as sign-off reads them
   * - ``tfb_link/*``
     - the same views of the partition: GDS, LEF, one Liberty per corner, netlist, SPEF per corner, SDC per mode
   * - ``reports/clock_tree_<corner>.txt``
     - clock-tree report of every clock at ``slow`` and ``fast``, across both levels (``make clock-report``)
   * - ``reports/gray_<corner>.txt``
     - delay and bit spread of every Gray pointer bus of the partition at ``slow`` and ``fast`` (``make gray-report``)
   * - ``manifest.txt``
     - every file with its size, digest, the step and run that made it and the commit, then the sign-off run that
       judged each level's final database and the verdict line of each report

The corners are the kit's ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` (the SRAM's fast Liberty is
characterized at -55 C).

Where each file comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~

- GDS, netlist and SPEF are the final stage's. Once sign-off has extracted a level, its netlist and its extraction of
  each corner are handed off, as our own timing checks read them (``flow/sta.mk``). Before that the flow's single
  nominal extraction stands for every corner. The manifest names which one was used. Sign-off's extraction is taken
  only from the sign-off run whose layout is the very database of the hand-off, and ``make handoff`` stops
  otherwise (``make handoff-fails`` shows it).
- The top's LEF and Liberty are written by ``flow/lib/views.tcl`` from the top's final database, one OpenROAD session
  for each mode and corner. Each session reads the corner's SPEF and the partition's Liberty of the same corner.
- The partition's LEF and Liberty are the views that the top was built and signed off with
  (``make top-link-views``). They are written one corner a session from the partition's final database and the
  flow's extraction, scaled to sign-off's capacitance at ``slow`` (1.12) and ``fast`` (0.88).
- Every Liberty is written from an SDC without a driving cell on the clock ports, because ``write_timing_model``
  would count that cell into every arc.
- The SDC of each mode is written by ``write_sdc`` after the slow corner's SPEF, with every query of our constraints
  resolved to names, so it reads without the sign-off helper that the source constraints in ``sdc/`` load.

How a timing run reads the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- **Chip-level timing with the block as a cell.** Read ``tfb_top_<mode>_<corner>.lib`` for the mode of the run. Its
  arcs count from the block's clock pins and include the block's clock trees, the partitions' trees among them. The
  chip's own SDC constrains the chip. The block's SDC is not read in this run.
- **Timing of the block itself, or flat timing of the chip.** Read the kit's standard-cell Liberty, the SRAM's Liberty
  and ``tfb_link_<corner>.lib`` of one corner, then ``tfb_top.v``, ``tfb_top_<corner>.spef`` and
  ``tfb_top_<mode>.sdc``. The partitions are then timed by their Liberty. For a flat run, read ``tfb_link.v`` and
  ``tfb_link_<corner>.spef`` for each of the four instances instead, as ``make flat-timing`` does.
- Each mode's SDC stops the other mode's clocks at the partitions' clock pins, since the partition's Liberty carries
  arcs for both modes.

The top's timing figures are sign-off's own, from run ``top_signoff_15`` on the layout and extraction of the
hand-off: functional setup +0.241 ns at the slow corner, and hold +0.073 ns at the fast corner, the least of every
mode and corner. Timing has not been read back through the files of run ``handoff_5``. Sign-off reads the cell Liberty of the flow platform (``$FLOW_HOME/platforms/ihp-sg13g2/lib``,
revision 0.1.3), whereas the flow and the timing views use the kit's copy in ``$PDK_ROOT`` (revision 0.1.4). The
timing views are therefore not characterized with the cell Liberty that sign-off reads.

Pins
----

Every signal pin is on the block's edge. The positions are pin centres in um from the block's lower left corner, from
the abstract of run ``handoff_2``. Against ``handoff_1``, the east and west groups lie 37.80 um further south, and
the south and north groups are where they were.

.. list-table:: South edge, Metal2, positions along x
   :header-rows: 1
   :widths: 16 34 16 34

   * - Link
     - Pins, west to east
     - From
     - To
   * - 0
     - ``rx_header0[1:0]``, ``rx_clk0``, ``rx_rst_n0``, ``rx_data0[63:0]``
     - 499.68
     - 596.16
   * - 1
     - the same for link 1
     - 1,370.40
     - 1,466.88
   * - 2
     - the same for link 2
     - 2,241.12
     - 2,337.60
   * - 3
     - the same for link 3
     - 3,111.84
     - 3,208.32

Each group lies directly under its partition, on a 1.44 um pitch with bit 0 at the west. Link i must come from
deserializer i.

.. list-table:: North edge, Metal4, positions along x
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - From
     - To
   * - ``out_data[63:0]``, bit 0 at the west
     - 96.48
     - 868.80
   * - ``out_data[127:64]``
     - 1,010.88
     - 1,783.20
   * - ``out_valid``, ``out_last``, ``out_ready``
     - 1,844.64
     - 1,864.32
   * - ``out_data[191:128]``
     - 1,925.76
     - 2,698.08
   * - ``out_data[255:192]``
     - 2,840.16
     - 3,612.48

Lane k of ``out_data`` leaves above SRAM column k, on a 12.26 um pitch.

.. list-table:: East edge, Metal3, positions along y
   :header-rows: 1
   :widths: 40 30 30

   * - Pins, south to north
     - From
     - To
   * - AXI write channels: ``s_axi_awaddr``, ``awprot``, ``awready``, ``awvalid``, ``bready``, ``bresp``, ``bvalid``,
       ``wdata``, ``wready``, ``wstrb``, ``wvalid``
     - 866.88
     - 984.90
   * - ``core_rst_n``, ``core_clk``, ``axi_clk``, ``axi_rst_n``
     - 989.94
     - 1,002.12
   * - AXI read channels: ``s_axi_araddr``, ``arprot``, ``arready``, ``arvalid``, ``rdata``, ``rready``, ``rresp``,
       ``rvalid``
     - 1,007.16
     - 1,124.76

``core_clk`` is at y = 994.14 and ``axi_clk`` at y = 997.92, near the middle of the edge where the control band and
the clock trunk begin.

.. list-table:: West edge, Metal3, positions along y
   :header-rows: 1
   :widths: 40 30 30

   * - Pins, south to north
     - From
     - To
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - 877.38
     - 882.00
   * - ``scan_in[0]`` to ``scan_in[47]``
     - 884.52
     - 998.34
   * - ``scan_out[0]`` to ``scan_out[47]``
     - 1,000.86
     - 1,114.68

The partition has its ``rx_*`` pins on its south edge and every other pin on its north edge, all on Metal2. Only the
top's floorplan uses them.

Clocks
------

Insertion is the arrival at the registers, midway between early and late, from the block's pin, as the clock-tree
reports of run ``handoff_2`` give it. Those reports are the same, byte for byte, as the ones of run ``top_sta_6``,
our own checks on the same databases. The reports of ``handoff_5`` on build 29 after its trim are the same, byte for byte, as those of
``top_sta_10`` (core_clk insertion 5.074 ns and skew 0.643 ns at slow); the table below keeps the figures of
``handoff_2`` on build 25.

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 25 25

   * - Clock
     - Pin
     - Source on the chip
     - Insertion, slow
     - Insertion, fast
   * - ``core_clk``
     - east
     - clock generator, 115.2 MHz
     - 3.880 to 4.916 ns, mean 4.248 ns, late arrival up to 5.192 ns (SRAMs 3.913 to 4.151 ns)
     - 1.500 to 1.947 ns, mean 1.687 ns, late arrival up to 2.062 ns
   * - ``axi_clk``
     - east
     - clock generator, ``core_clk`` divided by 2
     - 4.373 to 4.645 ns, mean 4.474 ns, late arrival up to 4.905 ns
     - 1.774 to 1.915 ns, mean 1.822 ns, late arrival up to 2.028 ns
   * - ``rx_clk<i>``
     - south
     - deserializer i, 100 MHz recovered clock
     - mean 1.281 to 1.286 ns in the four partitions, 0.06 ns of it to the partition pin
     - mean 0.528 to 0.530 ns, 0.02 ns of it to the partition pin
   * - ``scan_clk``
     - west
     - the chip's test clock, 25 MHz, ``shift`` only
     - 2.60 to 5.04 ns in ``shift`` (clock-tree paths of the Liberty, rising edge)
     - 1.62 to 2.19 ns in ``shift``

- ``axi_clk`` must rise with a ``core_clk`` rising edge at our pins, because paths between the two are timed both ways
  without a clock group. Any skew between the two pins at the chip adds to the setup and hold of those paths.
- ``rx_clk<i>`` is asynchronous to every other clock and may be 100 ppm fast. Its data are timed against the clock at
  our pin, so the chip must keep ``rx_clk<i>`` and its data matched up to our pins.
- The Liberty of each mode gives each clock pin a ``min_clock_tree_path`` and a ``max_clock_tree_path``. For
  ``rx_clk<i>`` these hold only the top's wire to the partition (0.3 to 0.4 ps), because the partitions are cells of the
  model. Their trees are inside the arcs.
- The clock ports were timed with a ``sg13g2_buf_4`` driving them. The chip's clock driver must give a slew no worse
  than that buffer's into about 0.05 pF (``core_clk`` and ``axi_clk``) or 0.04 pF (``rx_clk<i>``), the pin
  capacitance in the slow Liberty of ``handoff_2``.

Port timing
-----------

Port delays count from a reference point inside the block. For the north and east edges it is the clock pin of the
register whose clock arrival is nearest the mean arrival of its clock, chosen on the slow corner's extraction. The
external delay is thus measured from the clock as our registers see it, so the chip's tree must clock the stream's
receiver and the AXI master in step with our registers, that is with the insertion above. The link inputs count from
``rx_clk<i>`` at our pin.

.. list-table:: Mode ``func``
   :header-rows: 1
   :widths: 26 14 20 40

   * - Ports
     - Delay max / min
     - Clock
     - Reference
   * - ``rx_data<i>``, ``rx_header<i>`` in
     - 4.5 / 1.0 ns
     - ``rx_clk<i>``
     - the block's pin ``rx_clk<i>``
   * - ``out_data``, ``out_valid``, ``out_last`` out
     - 4.3 / -0.3 ns
     - ``core_clk``
     - ``u_core.u_free_list.bitmap[19]$_SDFF_PN1_/CLK``
   * - ``out_ready`` in
     - 4.6 / 0.0 ns
     - ``core_clk``
     - the same register
   * - ``s_axi_*`` in and out
     - 7.0 / 0.0 ns
     - ``axi_clk``
     - ``read_request$_SDFF_PN0_/CLK``
   * - ``core_rst_n``, ``axi_rst_n`` in
     - 4.34 / 0.0 ns
     - ``core_clk``
     - the clock's edge at its source, with an 8.68 ns bound to the first synchronizer stage (for ``axi_rst_n`` also
       to the AXI slave's channel registers)
   * - ``rx_rst_n<i>`` in
     - 5.0 / 0.0 ns
     - ``rx_clk<i>``
     - the clock's edge at its source, with an 8.68 ns bound to the partition pin
   * - ``scan_in``, ``scan_out``
     - half a period / 0.0 ns
     - the clock of the chain's flops
     - as for that clock

In ``shift`` every input but the clocks and the two mode pins has 10.0 / 0.0 ns against ``scan_clk``, and so has every
output. Inputs are driven by ``sg13g2_buf_4`` and outputs carry 20 fF in both modes. The written SDC holds each of
these with its reference pin by name, and the partition's SDC does the same with its own registers
(``u_beat_buffer.entries[1137]$_DFF_P_/CLK`` for ``core_clk`` and ``entries[249]$_DFF_P_/CLK`` for ``rx_clk``).

Resets
------

- Each of ``core_rst_n``, ``axi_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3`` may be asserted alone, at any time and for
  any length, and no release order is required. Each is asynchronous and active low and has a synchronizer of its
  own.
- Every flop resets synchronously and the synchronizers have no reset, so the clocks must run during a reset. At
  power-up every reset is held low until every clock runs.
- A synchronized reset acts at the earliest 4 edges of its clock after the input falls, and is stretched so that a
  one-cycle pulse is enough. ``core_rst_n`` is stretched to 5 core cycles, which covers 4 cycles of the slowest
  ``rx_clk``.
- The core side leaves reset at the 8th ``core_clk`` edge after ``core_rst_n`` rises, the AXI slave at the 8th
  ``axi_clk`` edge after ``axi_rst_n`` rises, and a link's rx side at the 7th ``rx_clk<i>`` edge after
  ``rx_rst_n<i>`` rises. Each link FIFO then leaves reset by its handshake, without help from the chip.
- While a reset is asserted the ports behind it accept no transfer. ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` stay low until both the axi_clk and the core_clk logic are out of reset, so the AXI master needs
  only to wait for ready. A request that waits through the resets is accepted by the 12th ``axi_clk`` edge after the
  later release of ``core_rst_n`` and ``axi_rst_n``.
- Accesses in progress when ``axi_rst_n`` is asserted get no response, and a write among them may or may not be
  performed. The master is therefore reset with the slave.
- A link whose ``rx_clk`` stops delivers no frames and is reported late. The other links are not held up.

Scan
----

The block has two timed modes, ``func`` (``scan_mode`` 0, ``scan_en`` 0) and ``shift`` (both 1). With ``scan_mode`` 1
and ``scan_en`` 0 every flop captures its functional input on ``scan_clk``, which is the capture state of a scan test
and is not timed. In ``shift`` every flop runs on ``scan_clk`` through its domain's clock mux.

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 38

   * - Chains
     - Level
     - Domain in ``func``
     - Flops per chain
   * - 8i and 8i+1
     - ``u_link<i>``
     - ``rx_clk<i>``
     - 452 and 453
   * - 8i+2 to 8i+7
     - ``u_link<i>``
     - ``core_clk``
     - 560 or 561
   * - 32 to 46
     - ``tfb_top``
     - ``core_clk``
     - 657 or 658
   * - 47
     - ``tfb_top``
     - ``axi_clk``
     - 86

The chains are stitched by location after placement, so their order is the one in the routed netlists, and their
lengths are those of ``build/tfb_link/scan_chains.txt`` and ``build/tfb_top/scan_chains.txt``. A full load takes 658
shifts, 26.3 us at 25 MHz. Run ``top_scan_flush_4`` shifted patterns through all 48 chains of the final layouts
without a failure.

Power
-----

- The block has one supply, ``VDD``, and one ground, ``VSS``. The SRAMs' ``VDDARRAY`` is joined to ``VDD`` inside.
- The supply pins are the TopMetal2 straps of the block's mesh, 28 for ``VDD`` and 29 for ``VSS``, each running the
  width of the block. Most are 4 um wide, one every 75.6 um for each net. Each net also has a 5 um strap along the
  south edge and one along the north edge, and those of ``VSS`` stop 8.26 um short of the west and east edges. The
  mesh covers TopMetal1 and TopMetal2 over the whole block, so no chip signal can cross it.
- Sign-off takes the supply at the west and east ends of these straps (``[power] sources`` in
  ``signoff/tfb_top.toml``, 56 points for ``VDD`` and 58 for ``VSS``, from ``scripts/power_sources.tcl``). The chip's
  ring or straps must therefore meet every strap at both edges.
- The specification's static drop of 3% per rail is shared between the levels, since their drops add. The top has
  2.0%, from its supply pins to the partition pins and to its own cells. Each partition has 1.0%, from its Metal5
  pins. The chip's own drop up to our pins is outside this 3%.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Level
     - Share
     - Static drop
     - Run
   * - ``tfb_top``
     - 2.0%
     - 0.62% (7.49 mV)
     - ``top_signoff_15``
   * - ``tfb_link``
     - 1.0%
     - 0.051% (0.61 mV), with every Metal5 pin fed, so a lower bound
     - ``tfb_link_signoff_7``

Both drops come from the power of the bench's workload, 178.9 mW for the top with its partitions (``top_signoff_10``)
and 17.0 mW for one partition (``tfb_link_signoff_7``). Current density against the technology LEF's DC limits is
0.771 of the limit at the top and 0.181 in the partition (``make em-check``, run ``top_sta_10``).

What is not signed off
----------------------

The design is signed off when one whole run gives SIGNOFF PASS at both levels and our own checks pass. That holds
for build 29 after its trim (``tfb_link_signoff_9``, ``top_signoff_15``, ``top_sta_10``). These checks are still
not covered, or are covered only in part, each with the run that shows it:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Check
     - Figure
     - Run
   * - crossings listed under scheme ``other``
     - ``rx_rst_n0``, the partitions' ``evt_crc`` and the write ports' ``wr_gnt``, listed in ``func`` since one view
       serves both modes. Sign-off takes them on their reason and does not verify them
     - ``top_signoff_10``
   * - four-state reset simulation
     - runs on the RTL flattened by Yosys. On the mapped netlists gate-level X pessimism leaves outputs unknown
     - own check
   * - metal density
     - not checked by sign-off's DRC decks
     - ``tfb_link_signoff_7``
   * - timing views against flat timing
     - the top's Liberty was not compared with flat timing of its netlist, and the views use the kit's cell Liberty
       0.1.4 where sign-off reads 0.1.3
     - ``handoff_2``
   * - typical corner and ``scan_clk`` in the reports
     - the clock-tree and Gray-bus reports cover ``slow`` and ``fast`` only, and the clock-tree report leaves out
       ``scan_clk``
     - ``handoff_2``
   * - reference registers of the port delays
     - chosen once at slow with the kit's cell Liberty. Sign-off chooses again at each corner with its own, and its
       ``core_clk`` and ``scan_clk`` registers differ from ours at every corner. Its ``axi_clk`` register is ours
     - ``handoff_2``, ``top_signoff_9``, ``top_signoff_10``

The pending list (``signoff/pending``) is empty. Every check of ``top_signoff_15`` passes (30 checks, DRC, LVS 11
of 11, electrical in both modes at the three corners, routing, IR among them), and so does every check of
``tfb_link_signoff_9``.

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
``build/``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Builds
   * - ``make handoff``
     - every stage of both levels, then the hand-off above in ``build/handoff``. ``HANDOFF_RUN``, ``tfb_top_RUN`` and
       ``tfb_link_RUN`` name the runs in the manifest, and ``TOP_SIGNOFF`` and ``LINK_SIGNOFF`` name the sign-off
       folders whose extraction is taken
   * - ``make signoff``
     - both levels from a clean checkout to GDS, the partition first, then the sign-off command and our own scripts
       on each level. It takes hours
   * - ``make ci``
     - the checks that run on every landing, in about 20 minutes (see the `Test plan <test_plan.rst>`__)
   * - ``make model``
     - the Murphi models, outside CI
