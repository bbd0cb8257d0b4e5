Clean rebuild of release 1.2
============================

Release 1.2 (commit 1fba576) was built once more by ``make signoff`` in a fresh clone
of that commit, with an empty build folder, so that its database comes from one run of
the committed flow. The run took 5 h 50 min and reached the end of ``make own-checks``
with exit status 0. Every database that it wrote is equal to the release build's, and
``signoff run`` ended ``SIGNOFF PASS``.

Stages
------

Each stage's database was compared by md5 with the release build's. The SPEF and GDS
files differ only in their date fields (the SPEF's ``*DATE`` line, the GDS's library and
structure dates); every other record is equal.

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Database against the release build
   * - synthesis
     - 1 min 43 s
     - ``1_2_yosys.v`` equal
   * - floorplan, placement
     - 14 min
     - ``2_floorplan.odb``, ``3_place.odb`` equal
   * - clock tree and its repairs
     - 11 min
     - ``4_cts.odb`` equal
   * - global route
     - 8 min 40 s
     - ``5_1_grt.odb`` equal
   * - detailed route (14 threads)
     - 2 h 36 min
     - ``5_route.odb`` (md5 ddb9965f) equal, 0 violations
   * - fill and final report
     - 7 min
     - ``6_final.odb`` (5953336c) and ``6_final.v`` equal
   * - ECO: clock, threshold-voltage, shift hold, check, report
     - 1 h 16 min
     - ``5_2_eco_clock.odb`` (695e57a9), ``6_final.odb`` (944f7520) equal, netlist md5
       bbea559b723d4fce968c20bd505551a0
   * - views
     - 8 min
     - written again from that database
   * - ``signoff run signoff/bpu.toml -j 6``
     - 40 min
     - see below

The detailed route gave the same violation counts in every iteration as the release
build's (25,672, 3,741, 2,485, 58, 10, 10, 0), and the ECO's steps printed the same
plan: 5 clock buffers, 35 threshold-voltage swaps, 4 delay cells before scan inputs.

Sign-off
--------

::

    PASS  slack        54 of 54 items passed, 1123 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... setup_slack_ns=0.007485 hold_slack_ns=0.001786 ... power_mw=36.328
    SIGNOFF PASS bpu: 29 passed; not applicable: lock, frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``runs/signoff.csv``)
     - Clean rebuild
   * - setup slack at SS
     - +7.485 ps
     - +7.485 ps
   * - hold slack at FF
     - +1.786 ps
     - +1.786 ps
   * - clock slew at TT
     - 54.2 ps
     - 54.159 ps
   * - wire length
     - 531,214 um
     - 531,214 um
   * - power
     - 36.328 mW
     - 36.328 mW
   * - cell area
     - 9,508.46 um2
     - 9,508.46 um2

``lock`` was not applicable in this run, because the clone had no locked folder beside
it (``there is no ../shared/lock, so nothing was compared``). Its files under
``signoff/``, ``tb/`` and ``tests/`` are those of the project's checkout, where
``signoff lock`` reports ``LOCK PASS`` (10 of 10 locked files equal). ``frozen``,
``antenna``, ``levels`` and ``faults`` were not applicable as in the release run.

Own checks
----------

``make own-checks`` ran in the same ``make signoff`` on the same database:
bump feed points, the floorplan and scan check, cell mix (52.43% utilization), spare
cells (32 clusters, 0.554% of cell area), the reset X check (11 outputs known in all 301
samples), the chain trace, and the scan shift simulation in Verilator (93 s) and
four-state Icarus (1,298 s, 12 chains, 24,272 bits), whose bad cases failed as they
should. The run ended ``own-checks: all passed``.

``make mbist-gate`` is not part of ``make signoff`` and was not run again; its record
(``mbist_final.rst``) is of a netlist with the same md5.
