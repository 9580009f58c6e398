Register file clock gates
=========================

The power breakdown of release 1.1 (Power of release 1.1) found 139.3 of the block's 164.2 mW in the 17 register files, spent on the edges of their ``wclk`` and ``rclk``, which ran every cycle although the ring banks read and write in about 21% of the workload's cycles, the tables and the token FIFO in about 2%. Each wrapper now clocks its macro through two clock gates, one enabled by the write enable and one by the read enable, with ``scan_en`` as their test enable. In the layout, the macros' clock pins were already taken off the clock net while the tree was built and then hung on a buffer beside the leaf of the nearest register. Each gate's clock pin now takes that buffer's place, fed from the same net.

Run ``gates-1`` is ``make signoff-base`` of this change in its own checkout. Every level passed every check of the sign-off command except ``record`` (runs/signoff.csv is still release 1.1's), and every own script passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at TT, release 1.1 (mW)
     - Power at TT, gates-1 (mW)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - gsoa_slice
     - 36.64
     - 16.26
     - +21.3 to +5.3
     - +8.3 to +10.2
   * - gsoa_merge
     - 15.67
     - 9.64
     - +5.0 to +9.7
     - +5.4 to +7.0
   * - gsoa
     - 164.20
     - 76.62
     - +17.4 to +18.3
     - +9.5 to +8.9

The slice's setup margin fell by 16 ps. Its worst path, read later in the sign-off report of the same commit rebuilt in the project's checkout (with figures equal to those of ``gates-1``), is the scan input ``scan_in[3]`` into the first flop of a chain in the triangle queue, in mode ``func`` at SS: the input's budget of three quarters of the period counts from the reference register, whose clock arrives 23 ps after the capturing flop's (both behind clock gates of the queue), and the path carries two hold buffers (113 ps) that hold repair put on the port. The revisions have not been rebuilt on this base, and no whole ``make signoff`` of this commit has run, so the change is not yet released. The macros' power rests on their typical-only view and is an estimate.

The outlines of this run were later found grown by the gates' cells and were frozen again at release 1.1's (Release 1.2, section What changed since release 1.1). On that outline the slice's setup margin is +22.1 ps (run ``release-1.2-rc3``).
