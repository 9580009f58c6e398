Partition views against flat timing
===================================

The top is laid out and signed off with each partition's Liberty view, while the flat timing check reads every level's netlist and parasitics. On the layouts of commit ``797ecbd`` flat timing missed setup by 0.24 ps in ``func`` at SS, from ``setup_ready`` through the top's port buffer into the merge's ``so_valid`` register, and sign-off at the top read +18.4 ps on the same path through the merge's view.

``make compare-views`` times the top twice at SS and FF, once with the views and once flat, and lists the worst setup and hold path through each group of every partition's pins (for example ``u_merge/setup_data``). The flat side reads the constraints as the view side resolved them, so that both count the top's port budgets from the same register. Every figure below comes from that target on copies of the layouts of commit ``797ecbd`` and of their sign-off runs, with ``VIEWS_DIR`` set to the views written then (before) or to views written by the changed view script from the same routed databases (after). On the layouts of the ``eco_a`` revision the same target gives at most 6.8 ps optimistic before and 1.4 ps after.

.. list-table:: Most optimistic and most pessimistic difference, view slack less flat slack, over all pin groups
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Partition, check
     - Corner
     - Optimistic, before
     - Optimistic, after
     - Pessimistic, before
     - Pessimistic, after
   * - merge, setup
     - SS
     - 2.32 ps
     - 1.22 ps
     - -9.45 ps
     - -2.04 ps
   * - merge, hold
     - SS
     - 6.48 ps
     - 1.36 ps
     - -4.92 ps
     - -1.54 ps
   * - merge, setup
     - FF
     - 1.20 ps
     - 0.81 ps
     - -4.87 ps
     - -1.14 ps
   * - merge, hold
     - FF
     - 4.14 ps
     - 0.86 ps
     - -1.49 ps
     - -0.91 ps
   * - slice, setup
     - SS
     - 0.52 ps
     - 0.80 ps
     - -9.45 ps
     - -1.64 ps
   * - slice, hold
     - SS
     - 6.48 ps
     - 1.20 ps
     - -0.96 ps
     - -1.03 ps
   * - slice, setup
     - FF
     - 0.42 ps
     - 0.69 ps
     - -4.87 ps
     - -1.06 ps
   * - slice, hold
     - FF
     - 4.14 ps
     - 0.82 ps
     - -0.88 ps
     - -0.84 ps

Some rows of the table that the target writes, before and after (slack in ps, view, flat and their difference)::

   before  u_merge   setup_ready  input  SS  |    18.38    16.16   2.21 |    31.72    34.51  -2.78
   before  u_merge   setup_valid  output SS  |    10.12    17.45  -7.32 |   141.14   134.91   6.24
   before  u_merge   slice1_odd   input  SS  |   540.82   550.27  -9.45 |   126.11   119.63   6.48
   after   u_merge   setup_ready  input  SS  |    17.29    16.16   1.13 |    33.02    34.51  -1.48
   after   u_merge   setup_valid  output SS  |    15.80    17.45  -1.65 |   135.89   134.91   0.98
   after   u_merge   slice1_odd   input  SS  |   550.16   550.27  -0.11 |   119.02   119.63  -0.61

Budget reference
----------------

Of the 18.6 ps between sign-off's +18.4 ps and flat timing's -0.24 ps on the ``setup_ready`` path, 16.4 ps are not in the view. The top's port budgets count from the register nearest the mean clock arrival. With views that mean covers only the top's own 468 registers, and flat it covers all 17,228. The partitions' registers lie 16 to 20 ps after the top's own at SS (flat: the top's registers at 316.3 ps on average, the merge's at 332.2 ps, the slices' at 332.3 to 336.0 ps), so flat timing launches ``setup_ready`` 16.4 ps later and captures the merge's outputs 16.8 ps later. Timed against the same register, the path has +16.16 ps flat against +18.38 ps through the view.

The top's clock tree is meant to put its own registers at the partitions' mean. Its balancing adds delay cells in steps of 20 ps and takes a partition's mean as the late arrival at its clock pin plus the view's insertion delay. On this layout it stopped with the partitions 11 to 22 ps after the top's own registers, by its own estimate at placement::

   clock: u_merge registers at 359.4 ps
   clock: u_slice0 registers at 358.0 ps
   clock: u_slice3 registers at 369.0 ps
   clock: the top's registers at 347.2 ps, 12 delay cells

This belongs to the top's clock tree and was left as it is here. Until it is closed, a path from a top port into a partition has about 16 ps less in flat timing than at sign-off, and the ``setup_ready`` path misses flat timing whenever the merge keeps less than that.

Views
-----

The views were written from the router's own extraction, which gives each net about 15% more capacitance than the OpenROAD extraction that sign-off and the flat check use (median ratio 1.152 over the merge's 17,233 nets, 41.6 pF against 38.7 pF in all). The merge's clock-to-output arcs were therefore about 5 ps slow at both ends. From its clock pin to ``setup_valid``, at a 16 ps clock slew and the top's 0.9 fF, the view gives 274.1 ps early and 296.0 ps late, and the merge timed alone with sign-off's parasitics gives 270.3 ps and 291.4 ps. At the top that made the merge's outputs up to 7 ps pessimistic for setup and up to 6 ps optimistic for hold, and a slice-to-merge path, with a view at each end, up to 9.5 ps pessimistic and 6.5 ps optimistic.

On-chip variation was suspected and is not missing. The view writer leaves ``set_timing_derate`` out of its delay arcs (the merge's clock-to-output tables came out the same with derates of 5%, none and 10%) and keeps it in its setup and hold arcs. The top's own derate then scales the delay arcs, which is exact, because every delay inside the partition takes the same 5% (the merge alone, clock pin to ``setup_valid``: 261.7 and 311.2 ps with derates, 275.5 and 296.4 ps without). Clock uncertainty is not in the setup arcs (``setup_ready``: 70.0 ps in the view, 69.8 ps flat), and no driving cell is set on the clock. Slews and loads at the pins are the tables' indices, so they cost nothing either.

The view script now has OpenROAD extract the routed DEF with the database's cut resistances, as sign-off does, and writes the view from that. Its parasitics equal sign-off's for the slice, the merge and the top, line for line but the date. What remains is 1.0 to 1.4 ps, optimistic for setup into a partition and for hold out of it, because a view loads the top's clock buffer with its pin capacitance lumped (8.8 fF at the merge) and its clock pin switches about 1 ps later than the distributed net does flat.

The insertion delay that each view states for the top's clock balancing was taken from an ideal clock and came out 4 to 5 ps short (merge 150.6 ps against 155.6 ps flat at SS, slice 117.4 ps against 121.8 ps). It is now taken at the slew of the top's buffer at the pin and reads 154.2 and 121.3 ps.

Port budgets
------------

The partitions' port budgets now count the top's share of each path between a top port and a partition pin, measured by the same target, and a margin of 10% of that share but at least 10 ps. The specification lists them in its section Timing budgets. The largest changes are the merge's ``setup_ready`` and ``so_ready`` (600 to 611 ps), its stream-out valid (466 to 548 ps) and the slices' emit inputs (422 to 522 ps). The slice-to-merge buses keep their quarter-period budgets, which the corridor's 215 ps fits with room to spare.

Read by OpenROAD on the merge's layout of commit ``797ecbd`` with sign-off's parasitics, the merge's own constraints give a worst setup slack in ``func`` at SS of +14.5 ps before, as its sign-off run did, and +3.5 ps after, on the same path into its ``so_valid`` register. The slice's stays at +5.4 ps, on a path inside it. No partition has been laid out with the new budgets yet.

Not checked
-----------

- The new views and budgets have not been through a layout, the top's flow or a sign-off run. The views were written by the view script with the make rule's settings on copies of the routed databases, not by ``make views-slice`` and ``views-merge``.
- The comparison covers ``func`` only, at SS and FF, and the top's own views are not compared.
- ``make compare-views`` writes a table and passes no verdict, so it has no failing case.
- The flat check still misses on these layouts, because of the budget reference above.
- The partitions' outputs keep the 5 fF load of a chip pin, although the top's buffers load them with at most 2.1 fF.

On the outline at RTL freeze
----------------------------

The same target on the layouts of ``make signoff-base`` at ``aa99681`` (views written by the changed script, the sign-off runs' netlists and parasitics) gives, over all 280 pin groups at SS and FF, setup differences from -1.96 ps (``u_merge/so_data`` at SS) to +1.14 ps and hold differences from -1.43 ps to +1.59 ps (``u_slice3/tri_last`` at FF). The top's registers and the partitions' now meet within 3.1 ps in flat timing at SS (top 276.8 ps, merge 276.5 ps, slices 277.9 to 279.6 ps), so both sides count the port budgets from nearly the same time. ``setup_ready`` into the merge reads +22.4 ps through the view and +21.3 ps flat.
