Outline at RTL freeze
=====================

The first full pass placed its partitions in a die more than twice their size. Each slice was shaped to the narrowest width that its bus pins allow, so the slice row fixed the die's height, the 2:1 rule doubled it into width, and the partitions filled 32% of the die. The outline is now derived from the merge's west edge (specification, section Outline): the slice's floorplan script reads the merge's synthesized netlist, counts its cells as the scan flops that replace its flops, and takes half the merge's width less the channel. Every level was rebuilt from floorplan to GDS and judged by the whole sign-off command. The figures after come from ``make signoff-base`` on a clean checkout of commit ``aa99681`` (sign-off runs recorded in ``runs/signoff.csv``); the figures before from the layouts of commit ``797ecbd`` (run ``pass-2``).

.. list-table:: Before and after, at the slow corner for setup and the fast one for hold
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Level
     - Before (``797ecbd``)
     - After (``aa99681``)
   * - Die
     - ``gsoa_slice``
     - 44.496 x 106.92 um, 4,758 um2
     - 57.402 x 82.62 um, 4,743 um2
   * - Die
     - ``gsoa_merge``
     - 99.036 x 59.40 um, 5,883 um2
     - 124.848 x 46.98 um, 5,865 um2
   * - Die
     - ``gsoa``
     - 393.12 x 196.56 um, 77,272 um2
     - 319.68 x 159.84 um, 51,098 um2
   * - Wire length
     - slice, merge, top
     - 74,485; 208,153; 176,463 um
     - 69,337; 220,092; 174,160 um
   * - Setup slack (WNS), TNS
     - slice, merge, top
     - +5.4, +14.5, +18.4 ps; TNS 0
     - +26.3, +12.1, +22.4 ps; TNS 0
   * - Hold slack
     - slice, merge, top
     - +8.6, +5.6, +8.1 ps
     - +8.9, +7.0, +11.3 ps
   * - Flat timing across the hierarchy
     - func, SS and FF
     - setup -0.24 ps (missed), hold +6.0 ps
     - setup +20.2 ps, hold +7.0 ps (met)
   * - Global-route overflow, DRC
     - every level
     - 0, 0
     - 0, 0
   * - Static IR drop
     - slice, merge, top
     - 0.77%, 0.46%, 1.46% (VSS)
     - 0.77%, 0.61%, 1.84% (VSS; VDD 1.76%)
   * - Power (TT)
     - slice, merge, top
     - 36.4, 15.3, 162.8 mW
     - 36.6, 15.6, 164.0 mW

Merge: the token macro's column
-------------------------------

At 46.4 um of core height the upright token macro (35.8 um with its halo) leaves 11 um of rows below it, and it blocks M1 to M4 over its column, so wires cross the column over the macro on M6 or through those rows, about 1,100 horizontal tracks in all. With the macro between the control pins and the stream-out pins (x = 74 um) the first global route left 27 gcell edges short of tracks, all in the rows below the macro. A soft placement blockage under the macro cleared the overflow, but the route was still 133% to 138% full over the macro, and detailed routing did not converge: after 20 minutes it swung between 85 and 135 violations, 54 of them M6 spacing, all between x = 60 and 80 um. The merge selects the four slices' data in one level of gates (an OA332 takes entries of slices 2 and 3 together), which the placer puts beside the input buffers west of the macro, so the selected triangle crossed the column eastward and slice 3's bus westward: 1,033 nets. With the macro over the channel between slices 2 and 3 (x = 59 um) the global route overflowed on 2,350 gcell edges.

The macro now stands 5 um from the merge's east edge, east of the output stage and of the stream-out pins, with ``setup_ready`` and ``setup_valid`` at the south end of the east edge below it. Only the setup outputs and the east end of slice 3's bus cross its column: 577 nets. The global route has no overflow (tightest area 119%), and detailed routing ends with no violation after 7 iterations. The maps below are from ``make congestion-map-merge``: each gcell's wires in the route guides over its free tracks, horizontal layers above and vertical below, the macro in white.

.. image:: merge_congestion_a.png
   :alt: macro at x = 73.7 um: the horizontal layers over and under the macro are full

.. image:: merge_congestion_b.png
   :alt: macro 5 um from the east edge: the column holds at most 89% of its tracks

Map A was rebuilt for this record in a copy of the flow with the macro at x = 73.7 um on the final outline, where it overflowed on 30 gcell edges (140%); the first arrangement's own database was overwritten. Both maps count route-guide wires and leave pin access out, so their percentages differ from the router's own figures quoted above.

Slice: the triangle ready into the queue's clock gates
------------------------------------------------------

The 57.4 um slice spreads its queue along a wider north edge than before, and ``tri_ready`` enables the queue's clock gates in the cycle it arrives. With the pin at the west end of the edge the first layout missed setup by 2.7 ps after routing on those enables (``u_queue.g_entry[2].u_gate.u_icg_split27/ENA``), where the gates' clock pins stand about 60 ps ahead of the mean arrival from which the port budget counts. Three changes followed.

* ``tri_ready`` and ``tri_valid`` stand in the middle of the north edge.
* Each copy of a queue gate takes one more clock buffer, which moves the gate and its registers toward the mean arrival (4 ps at global route).
* The ready's budget is split by its structure: it leaves a register at the merge's pin, so the merge keeps 169 ps of it and the slice 289 ps (input delay 600 ps in the slice, output delay 720 ps in the merge). An output delay of 750 ps first left the merge 7.2 ps short on ``slice0_ready``, whose register is clocked 30 ps after the mean.

The slice then closed at +19.2 ps in the flow's own report and +26.3 ps at sign-off, the merge at +12.1 ps.

Top: one mean for every register
--------------------------------

Port budgets count from the mean clock arrival of the registers that a timing run sees: the top's 468 registers at sign-off, with the partitions as views, and all 17,228 registers in flat timing. The top's tree brings each side (its own registers, and each partition's pin arrival plus the insertion delay that the partition's view states) to one mean. In the first layout of this outline flat timing found the top's registers at 252.8 ps and the partitions' at 286.3 to 300.0 ps, and one port register 45.2 ps from the mean against the 44.5 ps limit. Two causes were found.

* With two corners loaded, a pin's arrival properties gave the slow corner's latest arrival and the fast corner's earliest, whose midpoint lies 30 ps early. The balance now reads each corner's own arrival.
* The top's tree came out about 30 ps faster after routing than its estimate at the clock tree stage, and the partitions' feeds 5 to 15 ps faster. The ECO step on the routed database now brings the sides together again by the sizes of the buffers that drive them, timed on OpenROAD's extraction of the routed DEF, as sign-off extracts it.

In the run of ``aa99681`` the sides met within 1 ps on that extraction before the ECO's repair and routing (top 276.8 ps, partitions 276.7 to 277.6 ps), and flat timing of the final layouts found them within 3.1 ps (top 276.8 ps, merge 276.5 ps, slices 277.9 to 279.6 ps), the farthest port register 22.7 ps from the mean.

Power grid
----------

The feed points are generated from the new floorplan's M9 straps (32 VDD and 21 VSS bumps at the same 43.2 um pitch, against 36 of each on the old die). Each slice has 15 M6 supply pins per rail instead of 20. The top's static drop rose from 1.20% (VDD) and 1.46% (VSS) to 1.76% and 1.84%, under slices 3 and 1, against its 2% share; the slices stayed at 0.77% and the merge rose from 0.46% to 0.61%, against 1%. No change to the grid was needed.

What was not checked
--------------------

The congestion maps leave pin access out. The merge's second arrangement (macro over the channel) was judged at global route only.
