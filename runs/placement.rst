Placement at depth 12
=====================

Run: ``make place timing-modes check-floorplan layout-png`` at commit abd6275
(``FTQ_DEPTH`` 12), 8 threads. Synthesis 3.2 minutes, floorplan 2.0, global placement
7.0 (418 s). Timing is read at the slow corner with ideal clocks and wires estimated
from placement, so it leaves out the clock tree and hold repair.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func
     - -1.6 ps
     - -3.1 ps
     - -11.2 ps
     - -355.9 ps
   * - shift
     - 0.0 ps
     - 0
     - -11.2 ps
     - -355.9 ps
   * - mbist
     - -1.6 ps
     - -3.1 ps
     - -11.2 ps
     - -355.9 ps

The worst setup path runs from a redirect in stream 1 to stream 0's fetch pointer,
because a redirect trims the other queue in the cycle after it is registered::

    Startpoint: u_ftq1/redirect_index[0]$_DFF_P_
    Endpoint: u_ftq0/fetch_ptr[0]$_SDFFE_PP0P_
                                1012.8   data arrival time
                                  -1.6   slack (VIOLATED)

The two queues sit at opposite ends of the north edge, so the path crosses the block.
It is within the 53 ps (5% of the period) allowed at this stage. The hold misses are
all at macro input pins, which need 50 ps of hold in the typical view; they are left to
the hold repair after the clock tree. The mbist mode times the same paths as func,
because the collar select is a register and no port sets the mode apart.

``scripts/check_floorplan.py`` passes all 19 items: core 341.28 um by 85.32 um (4.000:1),
utilization 49.8% (cells and taps 8,884 um2, macros 5,618 um2), the 14 macros fixed,
unrotated or mirrored, flush with the south edge and in order, halos 1.0 um, 389 ports
on their edges, signals on M1 to M7, 12 chains of 982 to 984 flops with 76 lockup
latches and a longest hop of 26.7 um. The placed database holds 62,810 cells, of which
1,732 are taps, with 689 buffers on ``scan_en`` from the stitch step.
``signoff run --early`` on the placed database passes sdc (31 items), constrained (26),
exceptions (3) and the tap rule.
