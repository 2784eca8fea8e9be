Top cells by unit
=================

The top counted 28,979 logic cells after synthesis against about 7,000 in the plan (design review, C6), and the flat
netlist could not say which unit held them. ``make unit-cells`` runs ``scripts/unit_cells.tcl``, which reads and maps
the top as ``flow/synth.tcl`` does but keeps the hierarchy (``read_slang --keep-hierarchy``, ``synth`` without
``-flatten``), then multiplies each module's own cells by its instances. Its table is in the specification (Cells by
unit, top).

Runs
----

- top_units_1, on the RTL of commit 6d95fcf: 10,053 flops, 35,109 logic cells, 12,632 ties, 884,822 um2.
- top_units_2, after the two changes below: 34,157 logic cells, 877,024 um2.
- top_synth_count, ``make tfb_top-synth`` on the changed RTL with the partition views of the current build:

::

       51034 8.31E+05 cells
    Chip area for module '\tfb_top': 831490.795800

- top_count_1, ``signoff run signoff/tfb_top.toml --only lock,design,bench,mutants,coverage -j 2``:

::

    PASS  bench        21 of 21 items passed, 228 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  mutants      2 of 2 items passed, 916 s

Lock was not compared (N/A), since the checkout that ran it had no locked limits beside it.

Diagnosis
---------

Four units hold 20,872 of the 34,157 logic cells: write steering (6,912), the descriptor queues (6,528), the output
stage (5,487) and the read path (1,945). Their logic is wide multiplexers over flop arrays, which the plan counted
as a few gates for each flop. ABC maps them into two-input cells and inverters, nine per bit of a one-hot 4:1
select in write steering. The per-unit count keeps the hierarchy, so it is 20% above the flat count.

Two places held logic without a function. The slot base found the first row of a page in a 192-way compare table,
493 cells for each of its two instances, where a division by 3 gives the same values. The AXI slave reset its
address, data, strobe and read-data registers, which are read only behind flags that have their own reset.

Two more were tried on a module synthesized alone and left as they were. The merger's twelve pair subtractors
became six, with the other signs derived: 4,887 cells against 4,893, since ABC already shares them. The register
bank's read data without reset grew the bank by 227 logic cells at the same area.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Count
     - Before
     - After
     - Run
   * - slot base, logic cells (2 instances)
     - 986
     - 122
     - top_units_2
   * - AXI slave, logic cells
     - 266
     - 189
     - top_units_2
   * - top with hierarchy, logic cells
     - 35,109
     - 34,157
     - top_units_2
   * - top flat, logic cells
     - 28,979
     - 28,414
     - top_synth_count
   * - top flat, cells without SRAMs and partitions
     - 51,583
     - 51,018
     - top_synth_count
   * - top flat, area um2
     - 838,025
     - 831,491
     - top_synth_count
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - top_count_1
   * - lines, branches
     - 99.81%, 99.75%
     - 99.81%, 99.75%
     - top_count_1

The model tests (``python3 -m pytest tests/``) pass, 19 of 19. The four-state reset check on the RTL (``make
xprop-tfb_top XPROP_SOURCE=rtl``) passes, with every control output known after reset and the STATUS read of the
check returned as ``00bc00ff``:

::

    xprop: 9 control outputs sampled on 600 core cycles after the release, 0 failed
    XPROP PASS

Placement and the later stages were not run on this RTL, nor were the gate-level simulation, equivalence and the
scan flush.
