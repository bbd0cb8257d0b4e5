First synthesis and the queue depth
===================================

Run: ``make synth`` at commit 098ac5f (``FTQ_DEPTH`` 16), Yosys through the flow's
hierarchical synthesis at the slow corner, 8 threads.

The first synthesis gave 68,755 cells and 14,331 flops, against the planned 50,000
placed cells. Global placement of the same netlist placed 65,918 cells (taps and macros
aside). The two queues were the cause: each had about 20,000 cells against the 11,000
planned, because every entry keeps a 128-bit history checkpoint and the prediction
data for the update, and each queue has three read ports.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at depth 16
     - Cells at depth 12
   * - ``u_ftq0`` + ``u_ftq1``
     - about 39,900
     - 31,256
   * - rest of the block
     - about 28,900
     - 29,601
   * - total
     - 68,755
     - 60,857

The accepted depths are 12 to 24, and the depth that comes nearest 50,000 placed cells
is the smallest, so ``FTQ_DEPTH`` was set to 12 (commit 2dc3f0e). No logic was added or
removed for size. The design is still about 20% over the planned figure, so the plan's
size is corrected to about 60,000 cells in the specification. At depth 16 global
placement also showed a setup miss of -69 ps on the L1 handoff loop (BTB read, read
crossbar, tag compare, history and the other stream's request rows, 17 levels). With
the RTL of commit abd6275, which changed the lookup and history units, and depth 12,
that path is no longer the worst (see ``placement.rst``).
