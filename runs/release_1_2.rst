Release 1.2
===========

Release 1.2 mends two faults of release 1.1 at clock and reset boundaries and lays the
block out again from synthesis. Its RTL is that of commit a308095, its constraints and
scripts those of commit 9f82c5c. Every figure below names the run that gave it.

AXI reset one edge late
-----------------------

The AMBA AXI and ACE Protocol Specification (A3.1.2, Reset) asks a slave to drive
RVALID and BVALID low during reset, and protocol checkers expect both low at the first
ACLK edge after ARESETn rises. ``rtl/bpu_clock_reset.sv`` registered ``axi_aresetn`` once
and took the slave's reset from that copy alone, so ``rtl/bpu_csr.sv`` cleared at the
second ``cfg_clk`` edge that sampled the port low. With a read response held
(``axi_rready`` low), a one-cycle low pulse on ``axi_aresetn`` and ``axi_rready`` high
after it, ``axi_rvalid`` was still high at the edge that sampled the port high again,
and the response from before the reset was transferred to a master that had been reset.

The slave's reset is now high while the port is low as well as in the cycle after, so
every valid and ready is low from the cycle that follows the first edge that samples
``axi_aresetn`` low. The port now feeds logic ahead of a flop, and the documents list it
with the other such inputs. Its 960 ps input budget is unchanged.

The ``resets`` run of the testbench gained six cases: a held read response, a held write
response and both together, each over a one-cycle or a four-cycle reset, and an idle
slave with a one-cycle pulse in either phase of its alternating readies and a three-cycle
reset. In each, every valid and ready must be low from the cycle after the first low
sample through the cycle after the first high one, and no transfer may happen.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=resets``
   * - eb608f2 (release 1.1)
     - fails, 16 errors: ``awready wready rvalid high in cycle 1 after axi_aresetn was
       first sampled low``, one read and one write transferred after the reset
   * - a308095
     - passes, 1,963 checks (1,863 before the new cases)

A copy of the RTL with the slave's reset taken from the port alone (no registered copy)
failed all six cases in the cycle after the first high sample, so the check of that
cycle can fail too.

MBIST status crossing
---------------------

``rtl/bpu_tap.sv`` synchronized ``mbist_busy`` and ``mbist_done`` to ``tck`` as two
independent bits. Both change in one ``clk`` cycle at the end and at the start of a run,
so a ``tck`` edge between their arrivals, or a first stage that resolves either way, held
the pair at 00 or 11 for one ``tck`` cycle, and a Capture-DR of MBIST_STATUS then loaded
0x0000 (which the TAP document calls a refused request) or 0x0003. The fail flags had a
fault of the same kind: Capture-DR read them raw whenever the synchronized done was high.
A new run clears them on ``clk`` two cycles after done falls there, while the TAP's
synchronized done stays high for up to two more ``tck`` cycles. A read in that window
showed done with no flag set, a pass, after a run that had failed.

``rtl/bpu_mbist.sv`` now registers a status code (idle 00, busy 10, done 11), in which the
start and the end of a run each change one bit, and a core reset steps done to idle
through 01, which also reads as done. The TAP synchronizes the code with the same two
flops and holds the fail flags in ``fail_hold`` while it sees done. The clk to tck paths
are bounded by one ``clk`` period, which keeps the two code bits' skew below the
one-cycle distance between the steps of a core reset. The crossing entries in
``signoff/bpu.toml`` give these reasons. The other crossings carry a start toggle with
its mask, which is loaded only behind the synchronized toggle, and the Test-Logic-Reset
level, which is read alone.

``tests/tap/status_crossing_tb.sv`` drives one ``bpu_mbist`` into 20 ``bpu_tap`` copies
with the code bits 100 ps apart, in either order, and reads MBIST_STATUS through the TAP
pins with the synchronizer's sampling edge set 50 ps apart over a whole ``tck`` period
around each of five changes: a start from idle, the end of a failing run, a start after
it, the end of a second failing run and a core reset. Every read must be the old status
or the new one. The patches in ``tests/cases/status`` bring back each old scheme on a copy
of the RTL, and ``make status-crossing-cases`` (in ``make ci``) expects each to fail.

.. list-table::
   :header-rows: 1

   * - RTL
     - Reads that were neither the old nor the new status, of 4,000
   * - eb608f2, the bench adapted to its ports
     - 818: 4 at the end of a run (0x0003 with flags, or 0x0000), 406 at a start after
       a failing run (done with no flag from 10 ns before the change), 404 through a
       core reset after a failing run, none at a start from idle
   * - a308095
     - 0
   * - a308095 with ``tests/cases/status/two_bit_status.patch``
     - 12, at the end of a run and at a start after a failing run, at sampling edges
       50 and 100 ps after the change
   * - a308095 with ``tests/cases/status/raw_fail_flags.patch``
     - 850

With the two bits 1.2 ns apart, more than one ``clk`` period, the same bench read 0x0002
three times at a core reset after a failing run, so the bound on the clk to tck paths is
needed. The first status read after a request now comes 2,571 ``clk`` cycles after it, one
cycle later than before, which ``doc/tap.rst`` gives. ``make tap-sequence`` passes on the
TAP listing with the new RTL.

The bench (``signoff run --only lock,design,bench,coverage,mutants`` of ``make ci``) passed
on a308095's RTL with the new tests: 17 of 17 bench items, coverage, and mutants 93.3% of
all and 80.0% of control mutants, as in release 1.1.

Constraints for the new scan hop
--------------------------------

The first layout run of this RTL (commit a308095's scripts, stopped at the global route)
read -317 ps of setup on ``scan_lockup_6_5`` (on ``cfg_clk``) to
``u_tap/dr_shift[22]/SI`` and -116 ps of hold on ``scan_lockup_5_986`` (on ``tck``) to
``u_csr/awaddr_q[10]/SI`` on the tree database. The 14 ``fail_hold`` flops moved the scan
order so that two chains now step between the ``cfg_clk`` and ``tck`` trees, and the
constraints related those clocks in no way, so OpenSTA timed the hop at no common period.
Commit 9f82c5c gives the two clocks the bound and the missing hold check that ``clk`` and
``tck`` have (``flow/sdc/clocks.sdc``). No logic passes between them. On the same
database with the new constraints, the worst setup read -3.0 ps (``u_update`` to
``u_ftq1``, ahead of the global route's repair), and no path between ``cfg_clk`` and
``tck`` was among the worst of any group.
