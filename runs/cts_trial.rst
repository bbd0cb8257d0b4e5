Clock tree trial
================

Run: ORFS ``cts`` with ``flow/cts_setup.tcl`` and ``flow/cts_repair.tcl`` on the placed
database of the RTL of commit abd6275 (``FTQ_DEPTH`` 12), 8 threads, about 6 minutes.
This stage is not part of ``make place`` yet.

The tree builder made 28 clock nets. Twenty-four of them are the queue-entry clock
gates, each with about 311 sinks and an average sink wire of 150 to 170 um. Hold repair
then inserted 10,122 hold buffers and still stopped short::

    [INFO RSZ-0046] Found 12168 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 10122 hold buffers.

With propagated clocks and wires estimated from placement:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func
     - -82 ps
     - -2.0 ns
     - -386 ps
     - -249 ns
   * - shift
     - met
     -
     - -320 ps
     -

The worst hold misses are at scan inputs of queue-entry flops, with a required time
about 1.6 ns after time zero. This was first read as gated branches arriving late. The
next run (``cts_balance.rst``) showed that the 1.6 ns is the ``cfg_clk`` falling edge at
1,066.7 ps plus about 440 ps of ``clk`` latency: the misses are scan hops from lockup
latches of other trees, and direct ``QN`` to ``SI`` hops, whose hold check stays active
with ``scan_en`` low. The gated registers arrived at 290 to 520 ps and the free ones
mostly at 350 to 450 ps.

The fixes that followed are in ``cts_balance.rst``.
