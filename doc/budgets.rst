Partition budgets and timing exceptions
=======================================

The link partition ``tfb_link`` is timed alone, so every port has a share of its path inside the partition and the
rest outside it in the top. We set the shares here, and ``sdc/tfb_link.sdc`` and ``signoff/tfb_link.toml`` carry
them. Delays count from the mean clock arrival at the partition's registers (``at_mean_arrival``), except the link
inputs, which count from ``rx_clk`` at the pin.

Every figure below is at the slow corner with 5% derates, and a setup check also loses the clock's setup
uncertainty: 0.261 ns on ``core_clk`` and 0.300 ns on ``rx_clk``.

Port budgets
------------

The page write port and the status outputs leave the partition from flops, and the inputs from the top come from the
top's flops. The plan keeps a flop and an output buffer near each output pin, so that the partition needs little of the
period there, while the top has to carry ``wr_*`` up to about 3.1 mm to its write steering and through a 4:1 mux into
the macro input register (the specification, Budgets). We therefore give most of the period to the top on the outputs.
The partition's placement keeps that plan by script (``flow/tfb_link/place_pre.tcl``). Before global placement, each
output's buffer is sized for the top's load and placed under its pin in the four rows below the north edge, and the
flop that launches the output stands in the rows below them, in the order of the pins along x. The control outputs
of the write port and ``wr_orbit`` and ``wr_flags``, which fan out to seven loads in the top, get drive 8, and the
data bits and events, with one to three loads, drive 4. The input buffers of ``wr_gnt``, ``cfg_enable`` and
``core_rst_sync_n`` stand at their pins, and an input's first flops join the band when they are eight or fewer. The
output flops of ``wr_gnt``'s page writer are those of the write port, so its enable tree stays in the band. Two
kinds of cells stay out of the band: the second stage of the lock synchronizer behind ``stat_lock``, which stays
beside its first stage, and the scan outputs, whose buffers the scan stitch places at each chain's last flop. All of
these cells are FIRM, and the output buffers dont-touch. Before this, placement left the drive-1 buffers of
``buffer_ports`` away from their pins (299 of 304 more than 100 um, ``wr_last``'s 787 um with 0.2 pF of route inside
the partition), and the top missed setup behind ``u_link3/wr_last`` (run record top_closure, Whole sign-off run of
the second ECO round). Our placed-design check bounds the distance from each pin to its buffer at 25 um and to its
flop at 100 um.

On the inputs
the partition needs the larger share, because ``wr_gnt`` enables about 300 output flops and ``core_rst_sync_n`` reaches
the reset logic of every ``core_clk`` flop, each through a fan-out tree of at most 8.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max / min (ns)
     - Inside, setup (ns)
     - Reason
   * - ``wr_req``, ``wr_data``, ``wr_last``, ``wr_words``, ``wr_frame_end``, ``wr_orbit``, ``wr_flags``
     - ``core_clk``
     - 6.0 / 0.0
     - 2.42
     - from flops at the north pins; the top's wire and write mux take the rest
   * - ``stat_lock``, ``evt_*``
     - ``core_clk``
     - 6.0 / 0.0
     - 2.42
     - from flops; the top's counters
   * - ``wr_gnt``, ``cfg_enable``, ``core_rst_sync_n``
     - ``core_clk``
     - 3.0 / 0.0
     - 5.42
     - from the top's flops in the control band, into fan-out trees inside
   * - ``rx_data``, ``rx_header``
     - ``rx_clk`` at the pin
     - 4.5 / 1.0
     - 5.20
     - the deserializer's output window (the hand-off sheet, Interfaces)
   * - ``rx_rst_n``
     - ``rx_clk``
     - 5.0 / 0.0
     - bounded at 8.68
     - asynchronous, into a reset synchronizer; the input delay only gives the path an arrival
   * - ``scan_in[0:1]``, ``scan_out[0:1]``
     - ``rx_clk``
     - 5.0 / 0.0
     - 4.70
     - half the period in the functional mode
   * - ``scan_in[2:7]``, ``scan_out[2:7]``
     - ``core_clk``
     - 4.34 / 0.0
     - 4.08
     - half the period in the functional mode
   * - every input and output in shift
     - ``scan_clk``
     - 10.0 / 0.0
     - 28.8
     - as the top's shift budget

The inside column is the period less the outside delay and the setup uncertainty. The outside minimum of 0.0 ns
means the top's flop must not change its output before the mean clock arrival of the partition, which holds because
both levels sit on one balanced ``core_clk`` tree. The link inputs keep their 1.0 ns hold against the pin, which the
clock tree stage meets with delay cells on ``rx_data`` and ``rx_header`` and not with an early branch of the rx tree.

``scan_en`` and ``scan_mode`` have no delay. Case analysis holds them at 0 in the functional mode and at 1 in shift.

Timing exceptions
-----------------

Every crossing between ``rx_clk`` and ``core_clk`` is a ``set_max_delay -ignore_clock_latency`` with a
``set_false_path -hold`` on the same paths. No clock groups or false paths between the clocks are used, because
either would drop the bound. The SDC finds the crossings by query in the functional mode:

- The first stages are the ``stage1`` flops of ``tfb_sync`` and ``tfb_reset_sync``. A multi-bit synchronizer carries
  a Gray pointer or the two bits of the FIFO reset handshake, and a single-bit one carries lock status or a reset
  input.
- The FIFO reads are the ``core_clk`` flop inputs, other than first stages, that ``rx_clk`` flops reach. Their
  sources are the FIFO entries.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound (ns)
     - Reason
   * - Gray write pointer (``rx_clk``)
     - its first stages in ``core_clk``
     - 4.0
     - one bit changes per step, and every bit of a step must arrive inside one period of either clock
   * - Gray read pointer (``core_clk``)
     - its first stages in ``rx_clk``
     - 4.0
     - as above
   * - reset handshake (request and cleared), both ways
     - their first stages
     - 4.0
     - the bound of the pointer synchronizers, which the handshake shares; tighter than the 8.68 ns it needs
   * - lock status (``rx_clk``)
     - its first stage in ``core_clk``
     - 8.68
     - it holds for several cycles of the receiving clock
   * - ``rx_rst_n``, ``core_rst_sync_n``
     - first stages of the rx reset synchronizers
     - 8.68
     - reset inputs, stretched to at least 4 cycles of the slowest clock they cross into
   * - FIFO entries (``rx_clk``)
     - the core read register
     - 8.68
     - an entry is read only after the synchronized write pointer shows it written, so it is stable for at least a
       ``core_clk`` period before it is taken

The 4.0 ns bound covers the datapath of each pointer bit. The spread between the bits of one bus (1.0 ns at most) is
not an SDC figure and needs a report of its own.
