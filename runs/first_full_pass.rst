First full pass to GDS and sign-off
===================================

Every level was taken from its placed database through clock tree synthesis, global and detailed routing, an ECO repair stage on the routed database, GDS and its views, and then through the whole sign-off command in both modes at every corner. The layouts are those of commit ``0e9b73d``, and the sign-off runs recorded in ``runs/signoff.csv`` were made on them.

.. image:: gsoa_final.png
   :width: 800

.. list-table:: Final figures by level (SS for setup, FF for hold, from the sign-off runs)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``gsoa_slice``
     - ``gsoa_merge``
     - ``gsoa``
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - FAIL on ``ir`` alone
   * - Setup slack, func, SS
     - +5.4 ps
     - +14.5 ps
     - +23.1 ps
   * - Hold slack, worst corner
     - +8.6 ps (FF)
     - +5.6 ps (SS)
     - +7.7 ps (FF)
   * - Setup slack, shift, SS
     - +6.31 ns
     - +6.30 ns
     - +0.57 ns
   * - Clock latency, skew
     - 136 ps, 11.0 ps
     - 175 ps, 11.5 ps
     - 308 ps, 9.7 ps
   * - Port skew from the mean
     - 6.6 ps
     - 6.7 ps
     - 7.2 ps
   * - Static IR drop, worst rail
     - 0.77% (limit 1%)
     - 0.46% (limit 1%)
     - 2.43% (limit 2%)
   * - Power with the workload's activity
     - 36.4 mW
     - 15.3 mW
     - 162.8 mW
   * - Placed cells
     - 11,448
     - 15,172
     - 8,545
   * - Router and DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Die (um)
     - 44.50 x 106.92
     - 99.04 x 59.40
     - 393.12 x 196.56

Failures met on the way, by class
---------------------------------

Routing. The slice's first detailed route left 1,032 markers at the register files' pins. A pin lies 24 nm from the end of a supply bar on M4 and under the macro's M3 obstruction, so the only clean way in is a via to M5 just beyond the pin's end. Each macro is now moved by less than an M5 pitch until an M5 track lies 9 nm beyond its pins, and the slice routes with no marker. In the merge the token macro stood on its side, and the router found no access to its pins (``DRT-0073``). It now stands upright against the north edge with its pins facing west. At the top, 14 markers at the merge's east M6 pins went away once a halo kept the top's straps off the partition edges.

Clock tree. On the slice, the register files' clock pins (25 fF each) hung on leaf nets and broke the clock slew limit at the typical corner on 58 pins, and one port register sat 45.2 ps from the mean against a limit of 44.45 ps. Each register file now gets its own clock buffer. The queue's clock gates drove all 501 flops of an entry, and the enable check at the gates missed by 49 ps from ``tri_ready``. The gates are split into copies of at most 16 registers, and the check passes with 5.4 ps at sign-off. The top's own registers are delayed to the partitions' mean register arrival (347 ps against 355 to 369 ps), and the top's clock and port skew checks pass.

Timing. The top's first placement missed by 129.8 ps on the setup port's gating register (see the first placement record). Setup repair at placement brought it to +23.4 ps. In the merge, hold repair at the slice bus inputs added about 2,500 cells and still left -832 ps of TNS. The slice buses come from the slices' queue-head registers, so the merge now takes them at least 25 ps after the mean clock arrival, which the specification's budget section states. Merge TNS then went to 0.

Extraction. Handing the extraction straight to the timer failed with ``RCX-0577`` and, where it ran, gave about 40 ps less clock latency than the same parasitics read from SPEF. Routed parasitics now go through SPEF for every corner.

Power. The slice dropped 1.06% against its share of 1%. Straps over the register files at 1.08 um pitch brought it to 0.77%. The top dropped 2.91% on VDD and 2.11% on VSS against 2%, worst under the merge, with feed points that stand for bumps 43.2 um apart on each rail. M8 and M9 straps at 10.8 um pitch brought VDD to 2.13% and VSS under 2% in an IR-only run. The nearest VDD feed points lie about 20 um from the merge's centre, against 5 um for VSS. The drop is still over the limit and is listed as pending.

Structure and crossings. The top's AHB inputs ``ahb_htrans[0]`` and ``ahb_hwdata[31:10]`` are read by nothing, which the configuration now lists with its reason. The AHB response registers are cleared by ``hresetn`` itself, which the crossing check took for a broken synchronizer. That clear is listed as a crossing of its own, taken on its reason and not verified by the check. A name clash between the scan mux's select net and an instance left three top nets without parasitics. The scan mux now gets names of its own.

Results
-------

The slice and the merge pass every check of the sign-off command (``SIGNOFF PASS gsoa_slice: 27 passed``, ``SIGNOFF PASS gsoa_merge: 27 passed``). The top passes 28 checks and fails one::

   FAIL  ir           0 of 2 items passed, 2116 s
           fail drop/VDD: 2.254 % (at most 2), 15.8 mV at u_merge (333.486, 157.92)
           fail drop/VSS: 2.4336 % (at most 2), 17 mV at u_slice2 (306.216, 64.716)
   SIGNOFF FAIL gsoa (not signed off): 28 passed; failed: ir

Both rows stand in ``signoff/pending``. The drop is worst where the merge and slice 2 draw most current and the feed points lie farthest: the feed points stand for bumps 43.2 um apart on each rail, and the top's M7 over the partitions is the next place to widen the grid.

The project's own checks pass on these layouts: a shift through every chain of every level (34 chains at the top, longest 639 flops), no unknown control output after reset on the RTL and the final netlists, flat timing across the hierarchy (func at SS: setup +1.1 ps, hold +24.6 ps; func at FF: hold +6.0 ps; shift met), SLVT at 9.8% of all 69,509 cells, and the floorplan targets of every level.

After these runs, every level was rebuilt from its floorplan stage with the flow at the same thread count (8). The final DEF and GDS of all three levels came out byte for byte equal to those that the sign-off runs judged, so the flow repeats exactly at a fixed thread count. A rebuild at another thread count gives another layout.

Not checked: antennas (the kit has no antenna rules, so nothing was repaired), and the hand-off views of the top, which ``make handoff`` builds and no sign-off check reads.
