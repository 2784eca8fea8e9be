Partition in its 62% outline with a port band
=============================================

The RTL freeze set the partition's outline from its placed cell area at 62% utilization: 840.96 x 752.22 um, 199
rows, against the 840.96 x 790.02 um of the earlier builds. We rebuilt ``tfb_link`` in it from synthesis, with the
output buffers and launch flops placed by query at the north pins (Budgets, Port budgets), on 8 threads. The RTL of
the partition is that of commit 6d95fcf.

Port band
---------

``flow/tfb_link/place_pre.tcl`` runs after ``buffer_ports`` and before global placement. Four tries of the placement
stage found what the band needs:

- Cells placed by script must take their row's orientation, or their rails miss the grid (PSM-0069, 598 supply
  pins unconnected on the first try).
- A swapped master comes off the supplies, and a dont-touch instance cannot be connected again (ODB-0369), so the
  band connects its supplies before it marks the buffers.
- The scan stitch reconnects every flop's scan input, so the band's flops are FIRM but not dont-touch.
- The lock synchronizer's second stage is named after ``stat_lock`` by synthesis and was placed in the band, about
  500 um from its first stage. Synchronizer stages are now found by name or by a first stage within three gates of
  their data input (``flow/lib/synchronizers.tcl``) and stay out of the band.
- Hold repair in the clock stage tried to buffer between ``cfg_enable`` and its dont-touch input buffer and stopped
  (RSZ-3009), so the input buffers are FIRM only.

The placed-design check then reads::

    PASS utilization: 62.5% of the core, target 58% to 66%
    PASS ports: 299 band ports, buffers within 18.7 um (limit 25), flops within 73.5 um (limit 100)

First build and sign-off
------------------------

The first build (``tfb_link_outline_1``) routed without violations, and its final report read +0.637 ns of setup
at slow and +0.085 ns of hold at fast. Its whole sign-off run (``tfb_link_signoff_3``) passed the die-area goal and
every check but one::

    FAIL  electrical   16 of 19 items passed, 280 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst wr_orbit[9]$_SDFF_PN0_/D 2.541 ns (at most 2.507),
                 ANTENNA_3/A 2.541 ns (at most 2.507)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

The data input of the band flop behind ``wr_orbit[9]`` was driven by an a221oi_1 about 510 um away, next to the
beat buffer's orbit field, and the antenna diode that routing put on the net took its slew over the kit's limit.
The stitch joins each scan input straight to its chain's first flop, and in this build hold repair left
``scan_in[0]`` without a buffer. The second build (``tfb_link_outline_2``) repairs slew and capacitance to 80% of
their limits in placement and on the global routes, and puts a buffer at each scan input pin
(``flow/tfb_link/place_repaired.tcl``).

.. list-table::
   :header-rows: 1

   * - Stage (slow setup / fast hold, ns)
     - tfb_link_outline_1
     - tfb_link_outline_2
   * - placement, ideal clocks
     - +0.037 / +0.047
     - +0.025 / +0.091
   * - clock tree
     - -0.413 / +0.093
     - -0.409 / +0.093
   * - detailed routes
     - +0.198 / +0.038
     - +0.188 / +0.040
   * - final report
     - +0.637 / +0.085
     - +0.548 / +0.086

The clock stage misses on the enables of the beat buffer's clock gates, where a nor4_1 drives 0.1 pF at 2.6 ns of
slew. The clock stage has no design repair, and the repair on the global routes mends them.

The partition's picture (doc/images/tfb_link.png, ``make tfb_link-picture``) is drawn from the GDS of
``tfb_link_outline_2``. The port band is the strip of buffers under the north edge and the columns of flops below it.

Second sign-off
---------------

``tfb_link_signoff_4`` passed all 28 checks on the second build with the bench of commit 6d95fcf, and
``tfb_link_signoff_5`` again with the four-clock bench and the power window of this build::

    PASS  electrical   19 of 19 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS tfb_link: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Setup is +0.268 ns and hold +0.031 ns, the die area 632,587 um2 against the goal of 632,590 um2, power 17.02 mW on the
workload and the static drop 0.051%. The mutants catch 27 of 30 and 20 of 20, and coverage is 100% of lines and
branches.
