Top power grid
==============

The first full pass left the top's static IR drop over its share of 2% on both rails (VDD 2.25% under the merge, VSS 2.43% over slice 2). This run rebuilt the top with a denser mesh on M7 to M9 and brought both rails under the limit. The layouts are those of commit ``797ecbd``, and ``make signoff`` on a clean checkout of ``6f189d9`` gave the same DEF and GDS byte for byte.

Cause
-----

The sign-off command's IR check writes the current of every grid segment (``ir/VDD.current.csv``). Read around slice 0 and the merge, it showed two causes.

* The slices draw about 36 mW each on 44.5 x 106.9 um, about 7.6 W/mm2, and their current spread to the feed points 43.2 um apart through M8 and M9 straps of 1.6 um at a 10.8 um pitch. That is a sheet resistance of about 2.7 ohm a square for each rail and direction, and most of the drop at the slices lay there.
* The check draws a partition's current from each of its M6 supply pins at the partition's centre line. Over the merge the nearest VDD M7 straps stood about 5 um to either side of that line, so each pin carried about 1 mA along 5 um of 0.288 um M6 (about 6 mV).

Fix
---

M8 and M9 carry no signals at the top, so they now take straps of 1.7 um at a 5.4 um pitch for each rail, the widest that M8's width limit of 2 um allows with the 1 um spacing of wide metal. M7 takes the partitions' M6 pitch of 5.4 um, which puts a strap of each rail within 2.7 um of every point of a partition's pins. The VDD feed points moved 0.5 um onto the centre lines of the new straps. M7 stays at about 1% of its tracks used by signals.

.. list-table:: Top before and after (sign-off runs)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First full pass (``0e9b73d``)
     - Denser grid (``797ecbd``)
   * - Static IR drop, VDD
     - 2.25% (15.8 mV, under the merge)
     - 1.20% (8.4 mV, under slice 0)
   * - Static IR drop, VSS
     - 2.43% (17.0 mV, over slice 2)
     - 1.46% (10.2 mV)
   * - Setup slack, func, SS
     - +23.1 ps
     - +18.4 ps
   * - Hold slack, FF
     - +7.7 ps
     - +8.1 ps
   * - DRC
     - clean
     - clean
   * - Power
     - 162.8 mW
     - 162.8 mW

From the sign-off log of the run on ``797ecbd``::

   PASS  drc          3 of 3 items passed, 2576 s
   FAIL  ir           2 of 4 items passed, 2249 s
           fail pending/drop/VDD: nothing fails under the pending row gsoa:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row gsoa:ir:drop/VSS: remove the row

The two failures only said that the pending rows were no longer needed. They were removed, and the run of ``make signoff`` on a clean checkout then gave ``PASS ir 2 of 2 items passed``.

Whole run from a clean checkout
-------------------------------

``make signoff`` then ran whole on a clean checkout of ``6f189d9`` in about 85 minutes: synthesis, the layout of every level to GDS (byte for byte the layouts above), the sign-off command on each level and the project's own checks. All three levels gave SIGNOFF PASS::

   SIGNOFF PASS gsoa_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS gsoa_merge: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS gsoa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in a checkout that stands outside the project's workspace, and the record check is not applicable in a run that writes the record. The runs in the project's own checkout pass the lock check.

The project's own checks all passed but one. Flat timing across the hierarchy missed setup in ``func`` at SS by 0.24 ps, where the first full pass had left +1.1 ps::

   Startpoint: setup_ready (input port clocked by clk)
   Endpoint: u_merge/u_output.so_valid$_DFFE_PP_
    356.2  356.2   clock network delay (propagated)
    578.0  934.2 v input external delay
     22.1  957.7 v input4287/Y (BUFx3_ASAP7_75t_SL)
     19.9  977.6 v u_merge/input1037/Y (BUFx12f_ASAP7_75t_SL)
   ...
    305.9 1194.9   clock network delay (propagated)
           -0.2   slack (VIOLATED)

The sign-off command times the same path through the merge's Liberty view with about 18 ps to spare, because flat timing applies the 5% variation to the merge's own clock tree as well, on both the launch reference and the capture. The top's new clock tree moved the merge's capture a little earlier. The miss stands in ``signoff/pending`` under ``flat_timing``, and the next step is a top flow that times its ports into the partitions against the flat figures.

Not checked: the drop that the chip grid adds before the feed points, which the integration notes leave to the chip.
