Runs
====

Every flow run that reached a stage, newest first. The mutation runs of the bench are
in ``mutants.rst``. WNS and TNS are setup at the slow corner
in the func mode, hold is the worst hold slack, area is the standard-cell area without
macros. Figures at placement use ideal clocks and wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Commit 1fba576 in a fresh clone, one ``make signoff`` (release 1.2 rebuilt; every database equal to the release build's)
     - routed and ECO (sign-off, slow, typical and fast corners)
     - +7.5
     - 0
     - 1.8
     - 0
     - 0
     - 9,508 (140 of taps beside)
     - ``rebuild_1_2.rst``
   * - RTL of a308095, scripts of 9f82c5c, ECO of a369516 (release 1.2, commit 1fba576)
     - routed and ECO (sign-off, slow, typical and fast corners)
     - +7.5
     - 0
     - 1.8
     - 0
     - 0
     - 9,508 (140 of taps beside)
     - ``release_1_2.rst``
   * - RTL of a308095, scripts of 9f82c5c, ECO of 14643fc (not signed off: setup -2.2 ps at SS on input paths, shift-mode hold -16.1 ps at TT)
     - routed and ECO (sign-off, slow, typical and fast corners)
     - -2.2
     - -3.5
     - -16.1
     - 0
     - 0
     - 9,508 (140 of taps beside)
     - ``release_1_2.rst``
   * - RTL of a308095, scripts of 9f82c5c, ECO of c319534 (not closed: the clock ECO step stopped on four leaves over 60 ps at the slow corner)
     - routed and ECO up to its clock step (the flow's own timing, slow and fast corners)
     - +4.05
     - 0
     - 1.95
     - 0
     - 0
     - 9,507 (140 of taps beside)
     - ``release_1_2.rst``
   * - RTL of dafc9b4, scripts of 08679f9, ECO of 6ca2321 (release 1.1, commit 2daaf5e)
     - routed and ECO (sign-off, slow, typical and fast corners)
     - 0 (a borrowing lockup latch); +9.0 at an SRAM pin and +16.7 at a register in the flow's own timing
     - 0
     - 1.4
     - 0
     - 0
     - 9,553 (140 of taps beside)
     - ``release_1_1.rst``
   * - RTL of dafc9b4, scripts of 08679f9, ECO of 0058ac4 (release 1.1 candidate, not signed off: clock slew 61.9 ps at TT)
     - routed and ECO (sign-off, slow, typical and fast corners)
     - 0 (a borrowing lockup latch); +9.0 at an SRAM pin and +16.7 at a register in the flow's own timing
     - 0
     - 1.4
     - 0
     - 0
     - 9,553 (140 of taps beside)
     - ``release_1_1.rst``
   * - RTL of dafc9b4, scripts of b300041, ECO of dc1011f (release 1.0)
     - routed and ECO (sign-off, slow, typical and fast corners)
     - 0 (a borrowing lockup latch); +10.8 at the worst register or gate in the flow's own timing
     - 0
     - 4.3
     - 0
     - 0
     - 9,523 (142 of taps beside)
     - ``release.rst``
   * - RTL of dafc9b4, scripts of 69b85ec
     - routed (sign-off, slow and fast corners)
     - -3.9
     - -3.9
     - 4.4
     - 0
     - 0
     - 9,512 (142 of taps beside)
     - ``closure.rst``
   * - RTL of dafc9b4, scripts of d7ce110
     - routed (sign-off, slow and fast corners)
     - -24.4
     - -650
     - -12.9
     - 0
     - 0
     - 10,267 (141 of taps beside)
     - ``first_pass.rst``
   * - RTL of abd6275, tree scripts of the commit that adds ``cts_balance.rst``
     - clock tree
     - -122.4
     - -2,537
     - -329.4
     - not routed
     - not routed
     - 10,250 (with taps)
     - ``cts_balance.rst``
   * - abd6275
     - clock tree (trial)
     - -82
     - -2,000
     - -386
     - not routed
     - not routed
     - not read
     - ``cts_trial.rst``
   * - abd6275
     - global placement
     - -1.6
     - -3.1
     - -11.2
     - not routed
     - not routed
     - 8,884 (with taps)
     - ``placement.rst``
   * - abd6275
     - synthesis
     -
     -
     -
     -
     -
     - 7,782
     - ``first_synthesis.rst``
   * - 098ac5f
     - global placement
     - -69.3
     - -1,132
     - -10.4
     - not routed
     - not routed
     - not read
     - ``first_synthesis.rst``
   * - 098ac5f
     - synthesis
     -
     -
     -
     -
     -
     - 8,980
     - ``first_synthesis.rst``
