FIFO depth of the link partition
================================

``FIFO_DEPTH`` is set from the partition's cell count as placed, ties included, which should come nearest the
planned 17,000 cells. We synthesized ``tfb_link`` at depths 8, 10 and 16 and took each through floorplan, scan
insertion and placement with timing repair (``flow/lib/floorplan.tcl`` and ``flow/lib/place.tcl``). The depth-16 run
is the one that ``make tfb_link-place`` gave. The other two ran the same stage scripts with the parameter set for
synthesis.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells, synthesis
     - Ties
     - Cells, placed
     - Utilization
     - core_clk WNS (ns)
   * - 8
     - 15,265
     - 4,061
     - 16,796
     - 57%
     - +0.009
   * - 10
     - 15,489
     - 4,203
     - 17,135
     - 58%
     - -0.020
   * - 16
     - 17,071
     - 4,599
     - 18,862
     - 64%
     - -0.004

The ties are one ``sg13g2_tiehi`` on the reset pin of every flop, none shared, and eight ``sg13g2_tielo`` on the
scan outputs, which stitching removes. Placement adds 1,500 to 1,800 repair buffers. Depth 10 comes nearest 17,000 as placed (135 over), so the RTL default goes to 10.

Placed timing at the slow corner, with ideal clocks, 5% derates and the locked uncertainties, is within 0.02 ns of
every period at each depth. The worst ``core_clk`` paths end at ``u_parser.u_crc.state``, the 64-bit-per-cycle
CRC-32 update. ``rx_clk`` keeps more than 4 ns.

Not checked in these runs: the RTL was still changing while they ran (two syntheses at depth 16 gave 17,111 and
17,071 cells), the depth-8 run read an SDC whose reset handshake exceptions matched nothing, and no run went past
placement.
