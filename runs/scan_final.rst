Scan chains of the routed database
==================================

Release 1.2
-----------

The chains of the release 1.2 database (``release_1_2.rst``; the ECO variant's
``6_final.odb`` and ``6_final.v``, md5 ``bbea559b723d4fce968c20bd505551a0``, from the
layout run of a308095's RTL with the ECO of a369516), by ``make own-checks`` from
commit 31f395c. ``make scan-chains-final`` traced 12 chains of 985 to 987 flops with 31
lockup latches, the longest hop 27.0 um (chain 8), in 4 s. Chains 0, 2, 3 and 4 carry
the ECO's delay cell before their first flop's SI, counted with the hop buffers:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Hop buffers
     - Longest hop (um)
   * - 0
     - 986
     - 5
     - 235
     - 26.8
   * - 1
     - 987
     - 2
     - 179
     - 24.6
   * - 2
     - 986
     - 2
     - 118
     - 26.9
   * - 3
     - 987
     - 2
     - 229
     - 27.0
   * - 4
     - 987
     - 3
     - 190
     - 26.9
   * - 5
     - 986
     - 3
     - 173
     - 26.9
   * - 6
     - 985
     - 4
     - 139
     - 26.9
   * - 7
     - 987
     - 2
     - 144
     - 26.7
   * - 8
     - 987
     - 2
     - 156
     - 27.0
   * - 9
     - 985
     - 2
     - 151
     - 26.9
   * - 10
     - 987
     - 2
     - 129
     - 26.9
   * - 11
     - 987
     - 2
     - 126
     - 26.6

The scan shift simulation (``make scan-sim``, Verilator) passed all 12 chains, 24,272
bits, in 74 s, and four-state in Icarus (`make scan-sim-icarus`) in 864 s. `make scan-sim-cases` failed on
an SI taken from another chain and on two swapped flops, and stopped as unable to run on an unparsed order file and
on a missing netlist, as it should.

Release 1.1
-----------

The chains of the release 1.1 database (``release_1_1.rst``; the ECO variant,
``build/flow/results/asap7/bpu/eco/6_final.odb``, built by ``make signoff`` from the RTL
of dafc9b4, the flow scripts of commit 08679f9 and the ECO of commit 6ca2321) were
traced from the database and shifted through in simulation, as part of that build's
views and own checks. Its netlist is the one of the earlier ECO of 0058ac4 (same md5);
the checks were run on both, with the same results but for the run times given below. These were the chain results of release 1.1's hand-off. Release 1.0's
chains (scripts of b300041, ``release.rst``) are given after them.

Chain order
-----------

``make scan-chains-final`` (``scripts/scan_chains_final.py``) follows each chain from
``scan_in[k]`` through port buffers, hold cells and lockup latches, SI pin by SI pin, to
``scan_out[k]``, and writes one line per element: chain, position, instance, cell, clock
tree, place from the final database, unit, clock leaf, active edge and whether it is a
lockup latch. It fails where a chain does not reach its own ``scan_out``, an element sits
on two chains or a scan flop on none (``scan-chains-final-cases``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Hop buffers
     - Longest hop (um)
   * - 0
     - 984
     - 14
     - 256
     - 26.8
   * - 1
     - 985
     - 6
     - 213
     - 26.9
   * - 2
     - 985
     - 2
     - 117
     - 26.9
   * - 3
     - 986
     - 2
     - 174
     - 26.5
   * - 4
     - 986
     - 4
     - 183
     - 26.8
   * - 5
     - 986
     - 2
     - 246
     - 26.9
   * - 6
     - 985
     - 2
     - 177
     - 27.0
   * - 7
     - 984
     - 2
     - 149
     - 26.8
   * - 8
     - 984
     - 2
     - 148
     - 26.9
   * - 9
     - 986
     - 2
     - 152
     - 26.8
   * - 10
     - 985
     - 2
     - 133
     - 27.0
   * - 11
     - 985
     - 2
     - 119
     - 26.8

The 11,821 scan flops (11,789 of the logic and the 32 spare flops) sit on 12 chains of
984 to 986, with 42 lockup latches where a chain passes between the ``clk``,
``cfg_clk`` and ``tck`` trees and a longest hop of 27.0 um. By tree, 11,694 elements
are on ``clk``, 80 on ``cfg_clk`` and 89 on ``tck``; the spare flops of the TAP and the
CSR block are among those of their own trees. The one falling-edge flop, ``u_tap/tdo``,
heads chain 4. Each lockup latch is clocked from the leaf of the flop before it.
The hop buffers are hold cells and repair buffers on the QN-to-SI hops.

Release 1.0's chains had 982 to 983 flops, 34 lockup latches and a longest hop of
27.0 um. The 8 more lockup latches of release 1.1 are the restitch's, after the tree,
where chains of the new placement cross between trees more often (chain 0 alone has
14); that was not traced further.

Shift simulation
----------------

``make scan-sim`` (``scripts/scan_shift.py``) shifts the patterns 0011 and a
pseudo-random one through every chain of the routed netlist, for the longest chain's
delay plus a margin (1,002 cycles each on release 1.1's netlist, 999 on release 1.0's)
and then as many cycles of flush, with the traced order as
``--order``, and checks every bit at ``scan_out``. On the release 1.1 netlist, in the
clean build's own checks, all 12 chains pass in Verilator (24,252 bits checked, 77 s;
68 s on the earlier ECO's database) and four-state in Icarus with the kit's own flop
models (``make scan-sim-icarus``, 815 s against a time-out of 3,600 s; 861 s on the
earlier ECO's database). Release 1.0's netlist passed the same way
(24,176 bits, 44 s and 664 s). The chains of odd length end inverted, since ``SDFHx1``
has only an inverted output, and the simulation expects that. Its bad cases
(``scan-sim-cases``: an SI taken from another chain, two swapped flops, an unparsed
order file, a missing netlist) were run on the release 1.1 netlist in the same own checks
and fail as they should (the two bad orders), or stop as unable to run (the unparsed
order and the missing netlist). The own checks ended ``own-checks: all passed``.

What was not run
----------------

No ATPG or fault grading was run.
