First synthesis and the triangle queue depth
============================================

Synthesis of every level at the slow corner, with the clock at 889 ps, from commit ``5a21a6a``. The slice was synthesized at triangle queue depths 2 and 4 (``make queue-depth-2``, ``make queue-depth-4``), and the workload and latency runs of the testbench were repeated at each depth on a copy of the slice RTL with the parameter changed.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - ``setup_triangles_per_cycle``
     - ``latency_cycles``
   * - ``gsoa_slice``, depth 2
     - 5,847
     - 1,909
     - 1,779.2
     - 1.0000
     - 6
   * - ``gsoa_slice``, depth 4
     - 8,879
     - 2,913
     - 2,235.4
     - 1.0000
     - 6
   * - ``gsoa_merge``
     - 10,642
     - 5,095
     - 2,347.8
     - 
     - 
   * - ``gsoa`` (own logic, partitions as black boxes)
     - 2,303
     - 546
     - 320.9
     - 
     - 

The synthesis log line behind each count reads, for the slice at depth 4::

   Note: [FLOW-040] 8879 cells, 2913 of them registers, area 2235.4; the clock of 889 ps is met with 4 ps to spare, by an estimate of the layout

Neither depth brings the slice near the specification's estimate of 20,000 cells. Depth 4, the largest that the specification accepts, is the nearest, so ``TRI_QUEUE_DEPTH`` is set to 4. The throughput at setup and the latency are the same at both depths, because the strip converter holds its ring read at the macro output until the queue takes it, so one triangle leaves every cycle with only registered state in the loop.

The counted sizes replace the estimates in the floorplan. With scan flops, the ports' buffers and the repair of placement, the slice places at about 10,200 cells and the merge at about 14,500. The whole block therefore holds about 60,000 placed cells against the specification's estimate of about 113,000. No logic was added to reach a size. The outlines are derived from the counted areas at 46% utilization in the specification's floorplan section.

Not checked in this run: timing after placement, which the placement records give, and the depth-2 slice's layout, which was not built.
