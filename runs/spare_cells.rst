Spare cells in the base
=======================

The base of release 1.0 carried no spare cells, so a change after its masks needed every mask again. The placement stage now adds groups of spare cells after global placement (specification, section Spare cells): nine groups in each slice, nine in the merge and four in the top's own rows, 1,274 spare cells in all. Every level was then built again from its synthesized netlist, which did not change, and judged by the sign-off command in the project's checkout (runs ``spares-1``, commit ``eecfa4b``: ``signoff run`` on each level with its own output folder). The figures before are those of release 1.0 (run ``release-1.0``, commit ``8667144``).

Before the whole run, the logic checks (``--only logic``: equivalence with synthesis and with the RTL, structure, crossings) ran on the slice's placed netlist with the spares and its chains stitched, and passed. The spares needed no entry in the configurations: the structure check took the tied inputs and the free outputs without a note, equivalence compared in functional mode and left the spare flops, whose data input is tied low, out of every cone, and crossings found no new crossing. The scan check and the check of the spares (``make check-spares``) passed on every routed level.

.. list-table:: Sign-off figures before and after (setup at SS, hold at the worst corner, power at TT)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - slice, 1.0
     - slice, spares
     - merge, 1.0
     - merge, spares
     - top, 1.0
     - top, spares
   * - Verdict
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - see below
   * - Placed cells
     - 11,577
     - 11,911
     - 14,960
     - 15,152
     - 7,628
     - 8,808
   * - of which spares
     - 0
     - 234 (1.96%)
     - 0
     - 234 (1.54%)
     - 0
     - 104 (1.18%)
   * - Cell area (um2)
     - 1,773.0
     - 1,803.3
     - 2,786.5
     - 2,808.2
     - 785.2
     - 854.7
   * - Utilization (%)
     - 59.7
     - 60.3
     - 54.5
     - 54.9
     - 51.0
     - 51.1
   * - WNS (ps)
     - +26.3
     - +21.3
     - +12.1
     - +5.0
     - +22.4
     - +17.4
   * - TNS (ps)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Hold (ps)
     - +8.9
     - +8.3
     - +7.0
     - +5.4
     - +11.3
     - +9.5
   * - IR drop VDD / VSS (%)
     - 0.74 / 0.77
     - 0.74 / 0.77
     - 0.61 / 0.53
     - 0.63 / 0.48
     - 1.76 / 1.84
     - 1.75 / 1.84
   * - Power (mW)
     - 36.6
     - 36.6
     - 15.6
     - 15.7
     - 164.0
     - 148.5

The top's run passed every check of the design and failed two that compare it with earlier runs: ``record`` (cell area and power differ from the release 1.0 figures in ``runs/signoff.csv``, as a changed design must) and ``levels`` (the merge's GDS was written again by a rebuild while the top's run read it, so no run of its own had judged that file). Both are settled by the release run, which records the figures and judges every level in order.

The merge lost 7 ps of setup. Its worst path is now a slice bus input (``slice0_vertices[337]`` into its input buffer), which the port budget times from the register nearest the merge's mean clock arrival; that register lies 30 ps later than the input buffer's own, so the path carries the skew of the merge's tree, which moved when the spares took their sites. The slice's worst path is a queue output as before.

The top grew by 1,180 cells, nearly all of them hold delay cells on the emit inputs in the south strip (1,779 against 308). The spares do not cause this directly: the top's clock balancing, which pads each side to the latest and repeats, started from slices 0 and 1 arriving 25 ps later and the top's own tree 25 ps earlier than in release 1.0, padded the top's tree at the port, which loaded the port net and moved every side again, and settled after three passes at 315 ps of insertion against 280 ps. Every emit input then needs about 4 ps more hold margin against the slices' registers, which the repair buys with delay cells. Keeping the spare flops off the tree while it is built (they are hung on the nearest leaf afterwards) changed nothing. The top still meets every target, and its IR drop did not move. The top's power figure read 15.5 mW lower in this run, all of it in the partitions' share: the partitions' runs stood in folders of their own, which the top's configuration does not read, so it took the partitions' power from their timing views' tables. The release 1.1 run, which keeps every run in its place, reads 164.2 mW (release 1.0: 164.0 mW).

.. list-table:: Spare groups and where they stand
   :header-rows: 1
   :widths: 30 70

   * - Picture
     - Content
   * - ``runs/gsoa_slice_spares.png``
     - a slice: five groups at the intake's admission registers, two at the converter's, two at the queue's valids
   * - ``runs/gsoa_merge_spares.png``
     - the merge: five at the output stage's valids and events, two at the selector and tokens, one at each side's input buffer control
   * - ``runs/gsoa_spares.png``
     - the top: three at the register block and one at the core reset logic, all in the west strip

.. image:: gsoa_slice_spares.png
.. image:: gsoa_merge_spares.png
.. image:: gsoa_spares.png

The project's own scripts then ran on these layouts with the sign-off runs' parasitics (``make checks``) and passed: scan shift through all 34 chains (the spare flops shift with the rest), no control output unknown after reset in the netlists, SLVT shares (5.7% of 71,604 cells), floorplan targets, feed points, and flat timing across the hierarchy, which reads func setup at SS +12.4 ps (release 1.0: +20.2 ps) and hold at FF +5.4 ps (+7.0 ps).
