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

The worst hold misses are the scan inputs of queue-entry flops, whose clock arrives
about 1.6 ns after the edge behind their gates: the gated branches were not balanced
against the free ones. The scan input's hold check of ``SDFHx1`` stays active with
``scan_en`` low, so every such flop needs a hold buffer on its scan input as well.

Next: balance the gated branches against the free ones (or give each gate its own
trunk), hang the macro clock pins on the register tree, free the hold delay cells,
order the chains by leaf clock net where it costs no hop length, and add a hold pass
with the shift constraints.
