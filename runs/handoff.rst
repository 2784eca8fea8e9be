Hand-off views
==============

``make handoff`` writes the hand-off of both levels into ``build/handoff`` (Integration notes, Hand-off). Run
``handoff_1`` took the final databases as found (``HANDOFF_AS_FOUND=1``): the top of ``top_eco_10`` with sign-off's
extraction and netlist of ``top_signoff_6``, and the partition of ``tfb_link_rebuild`` with those of
``tfb_link_signoff_2``. It ran at commit 8110925 with two threads and took 11 min 22 s. The six Liberty sessions of the
top took about 6 minutes and the two reports about 4. An earlier run of the same files at commit ac965b3, before long
lines were wrapped, gave the same digest for every file.

.. list-table::
   :header-rows: 1

   * - Files
     - Size
   * - ``tfb_top``: GDS, LEF, netlist
     - 118.0 MB, 120 kB, 10.7 MB
   * - ``tfb_top``: Liberty, 2 modes x 3 corners
     - 567 kB each
   * - ``tfb_top``: SPEF, 3 corners
     - 86.5 MB each
   * - ``tfb_top``: SDC ``func``, ``shift``
     - 305 kB, 1.93 MB
   * - ``tfb_link``: GDS, LEF, netlist
     - 20.8 MB, 62 kB, 2.6 MB
   * - ``tfb_link``: Liberty and SPEF, 3 corners
     - 686 kB and 19.1 MB each
   * - ``tfb_link``: SDC ``func``, ``shift``
     - 220 kB, 394 kB
   * - clock-tree and Gray-bus reports, ``slow`` and ``fast``
     - 2.5 to 5.6 kB each

The reports are the same, line for line below their headers, as those of ``top_sta_4``: ``FAIL clocks slow:
core_clk skew 1.519 ns; core_clk insertion 5.127 ns``, and a pass at fast and of every Gray bus.

Stale sign-off folder
---------------------

The first attempt (``handoff_0``) read the top's extraction from ``build/signoff/tfb_top``, the folder that
``make signoff`` writes, which held a sign-off run of an earlier layout::

   handoff: build/signoff/tfb_top extracted another database than build/tfb_top/6_final.odb

The top's views would have been written on the parasitics of another layout. The hand-off now compares sign-off's layout
with the final database and stops on a difference (``make handoff-fails`` points the top at the partition's sign-off
folder). ``handoff_1`` names ``TOP_SIGNOFF=build/signoff/top_signoff_6``.

Order of constraints and parasitics
-----------------------------------

``flow/lib/views.tcl`` now also writes the SDC, and sign-off reads the SPEF before the SDC, so that the reference
registers of the port delays are chosen on the extracted clock arrival. Read in that order for the timing view, the
partition's output arcs came out 0.09 ns slow at every load (``evt_crc`` 2.125 ns at 1 fF against 2.034 ns). A check
in OpenSTA showed why: once the SPEF is read first, a later ``set_load`` is not seen, so the SDC's 20 fF stayed on each
output net under the loads that ``write_timing_model`` steps through::

   SPEF, SDC, set_load 0.001:  0.142    0.896    0.714    2.613 ^ output72/X (sg13g2_buf_1)
   SDC, SPEF, set_load 0.001:  0.123    0.777    0.637    2.536 ^ output72/X (sg13g2_buf_1)

The timing views keep the old order (SDC, then SPEF) and the written SDC takes sign-off's. The partition's Liberty
from the script is the same, byte for byte, as before the change.

Clock drivers
-------------

The top's SDC drives every input through ``sg13g2_buf_4``, its clock ports too, and ``set_drive 0`` on a port does not
take a driving cell away: the partition's Liberty with it was the same as with the driver, whose arcs differ by up to
0.21 ns from those without it. ``flow/lib/views.tcl`` therefore gives a driving cell only to the inputs that are not
clock sources while it reads the SDC for a timing view.

Timing of the hand-off files
----------------------------

The hand-off was read back in OpenSTA as a timing run of the block would read it: the cell, SRAM and partition
Liberty of the slow corner, ``tfb_top.v``, ``tfb_top_slow.spef`` and ``tfb_top_<mode>.sdc``.

.. list-table::
   :header-rows: 1

   * - Cell Liberty
     - ``func`` setup, TNS, hold
     - ``shift`` setup
   * - the flow platform's (revision 0.1.3), as sign-off reads it
     - -0.991 ns, -93.107 ns, +0.179 ns
     - +24.322 ns
   * - the kit's in ``$PDK_ROOT`` (revision 0.1.4)
     - -1.158 ns, -118.641 ns, +0.138 ns
     -

With the platform's Liberty the written SDC, netlist and SPEF give sign-off's figures of ``top_signoff_6``. The source
SDC in ``sdc/`` gives -1.158 ns with the kit's Liberty as well, so the difference is the cell Liberty alone. The flow
and every timing view read the kit's revision, sign-off the platform's. The worst path (``u_link3/wr_last`` into the
descriptor queue of link 3) arrives 0.146 ns later with the newer revision.

What was not checked
--------------------

- The top's Liberty was not compared with flat timing of its netlist.
- The typical corner has views and SPEF, but the clock-tree and Gray-bus reports cover ``slow`` and ``fast`` only, and
  the clock-tree report leaves out ``scan_clk``.
- Sign-off chooses the reference register of the port delays again at each corner, and with its own cell Liberty.
  Its ``core_clk`` register at slow (in ``u_core.g_group[1]``) is not the one of our SDC, and at typical and fast it
  takes others again. The SDC of the hand-off keeps the slow corner's choice for every corner.
- The run took the databases as found, so the manifest names no commit for the files copied from them.

Run handoff_2
-------------

Run ``handoff_2`` took the final databases as found (``HANDOFF_AS_FOUND=1``) in a checkout of commit f4c2c1b whose
build folder held them, with four threads. The top is the final layout of build 25 after its fourth ECO round
(``top_final_25_r4``), with sign-off's extraction and netlist of ``top_signoff_9``. The partition is that of
``tfb_link_signoff_7``, with that run's extraction and netlist, and its LEF and Liberty are the views that the top
was built with. The run's console log does not record how long it took. Sizes are those of the manifest.

.. list-table::
   :header-rows: 1

   * - Files
     - Size
   * - ``tfb_top``: GDS, LEF, netlist
     - 113.9 MB, 120 kB, 10.0 MB
   * - ``tfb_top``: Liberty, 2 modes x 3 corners
     - 566 kB (``func``) and 567 kB (``shift``) each
   * - ``tfb_top``: SPEF, 3 corners
     - 84.2 MB each
   * - ``tfb_top``: SDC ``func``, ``shift``
     - 282 kB, 1.90 MB
   * - ``tfb_link``: GDS, LEF, netlist
     - 20.7 MB, 62 kB, 2.6 MB
   * - ``tfb_link``: Liberty and SPEF, 3 corners
     - 686 kB and 19.2 MB each
   * - ``tfb_link``: SDC ``func``, ``shift``
     - 220 kB, 404 kB
   * - clock-tree reports, ``slow`` and ``fast``
     - 7.1 kB, 7.0 kB
   * - Gray-bus reports, ``slow`` and ``fast``
     - 37.3 kB each

The clock-tree report at slow gives ``FAIL clocks slow: core_clk skew 1.036 ns; core_clk insertion 5.192 ns``. The
one at fast and both Gray-bus reports pass. ``make clock-report`` returns an error on the FAIL, which the hand-off
ignores, and every report with a verdict line is copied. The four reports are the same, byte for byte, as those of
``top_sta_6``.

The manifest names the partition's sign-off run with its SIGNOFF PASS, but no sign-off run for the top's final
database. The manifest traces a database by its path and digest among the inputs of the sign-off report.
``top_signoff_9`` read the layout from the build folder of its ECO rounds (``-D layout=``), and its report lists
the partition's GDS, the top's netlist, views and constraints among its inputs but not the top's database or GDS.
The manifest was written again after ``top_signoff_9`` had ended, with the same result. As in ``handoff_1``, no commit is named for the files copied from the databases.

Against the pin positions of ``handoff_1``, the top's abstract has its east and west pin groups 37.80 um further
south. The die and the south and north pins are unchanged.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Timing was not read back through the files of ``handoff_2``. The figures in the Integration notes are sign-off's
  own (``top_signoff_9``) and those of our own checks (``top_sta_6``).
- The top's Liberty was not compared with flat timing of its netlist.

Run handoff_3
-------------

Run ``handoff_3`` is the hand-off of the fifth round's layout (``top_final_25_r5``) with sign-off's extraction and
netlist of ``top_signoff_10``, and the partition of ``tfb_link_signoff_7``, taken as found
(``HANDOFF_AS_FOUND=1``) with two threads.

Its first try ran in the build folder of ``handoff_2``. With ``HANDOFF_AS_FOUND=1`` the hand-off's files have no
prerequisites, so make kept the top's GDS, netlist, SPEF, LEF and Liberty of ``handoff_2``. The manifest then named
them copies of the fifth round's files, with the digests of the old ones: its ``tfb_top.gds`` had the digest
5f910fea2da6 of the fourth round's GDS, not c04372e0723e of the fifth's. The manifest now compares each copy with
its source and fails on a difference, and ``make handoff-fails`` shows that on a stale copy. The hand-off runs in an
empty folder, and the second try, at commit 4cad1d9, wrote a manifest whose copies match their sources:
``tfb_top.gds`` c04372e0723e, ``tfb_top.v`` 37b8bcd7a04b (``top_signoff_10``'s netlist). As in ``handoff_2``, the
manifest traces no sign-off run to the top's database, since ``top_signoff_10`` read the layout with ``-D layout=``.
The reports' verdicts are those of ``top_sta_7``: the clock-tree report fails at slow (skew 1.036 ns, insertion
5.192 ns), and the one at fast and both Gray-bus reports pass.

Run handoff_5
-------------

Run ``handoff_5`` is the hand-off of build 29 after its clock insertion trim, with sign-off's extraction and netlist
of ``top_signoff_15`` and the partition of ``tfb_link_signoff_9``: ``make handoff TOP_SIGNOFF=build/signoff/top_signoff_15
HANDOFF_RUN=handoff_5 tfb_top_RUN=top_trim_2 tfb_link_RUN=tfb_link_signoff_9`` at 4 threads, into an empty folder,
on commit 6b13b97 with this record's documentation changes not yet committed (the manifest says "with local
changes"). The manifest traces both final databases to their sign-off runs, both SIGNOFF PASS, and every copy
matches its source. The clock-tree and Gray-bus reports pass at slow and fast, and are the same, byte for byte, as
those of ``top_sta_10``. As for the earlier hand-offs, timing was not read back through the handed-off files, and
the top's Liberty was not compared with flat timing of its netlist.
