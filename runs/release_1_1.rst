Release 1.1
===========

Release 1.1 is commit ``cdbbde6``. It was built and judged by one run, ``release-1.1``: ``make signoff`` on a clean clone of that commit beside the locked limits, started with an empty HOME and only PATH, FLOW_HOME and PDK_ROOT set, from 23:46 UTC on 2026-12-21 to 02:25 UTC on 2026-12-22 (2 h 39 min on 15 cores), with ``SIGNOFF_FLAGS=--record``. ``make release`` then ran the sign-off command with ``--release`` on every configuration in the same checkout, each with ``SIGNOFF_JOBS=4``, each started once ``make signoff`` had given it SIGNOFF PASS, so that they ran beside it (the first at 00:12, the last at 02:18, ending at 02:59). ``runs/signoff.csv`` is the record that this run wrote.

Against release 1.0 (commit ``8667144``), release 1.1 adds spare cells to every level, makes ``eco_b`` a metal-only revision built from them, redoes ``eco_a`` on the new base by its all-layer script, and hands over a constraint file for each revision, level and mode that a timer reads alone. The candidate run ``release-1.1-rc1`` at ``4ae21c1`` passed every step but the last, the hand-off views, whose make rules were empty; ``3d600a9`` fixed that, and the three commits after it change only documents and run records, so no input of a layout, a check or a sign-off run changed since the candidate run. This run rebuilt everything from that source.

What the run did
----------------

#. Every level of the base from synthesis to GDS, with the spare groups placed after global placement, and its views, one corner a session.
#. The feed-point check, then the sign-off command on ``gsoa_slice`` and ``gsoa_merge`` side by side and on ``gsoa``.
#. The project's own checks on the base, the spare check among them.
#. Both revisions: the testbench on each revision's RTL (its own case a run of its own), ``eco_a`` by its all-layer script and ``eco_b`` by the metal-only script on the base's routed databases, the views, and the equivalence of each changed partition's final netlist with its revision's RTL.
#. The sign-off command on ``gsoa_merge_eco_a`` and ``gsoa_slice_eco_b`` side by side, then on ``gsoa_eco_a`` and ``gsoa_eco_b``.
#. The own checks on each revision, the check that ``eco_a``'s except list is current among them, and flat timing on each revision.
#. The hand-off views of every revision and level, with a constraint file for each mode written from the final database and read back by a fresh timer.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 22 24 24 30

   * - Configuration
     - ``make signoff`` (``--record``)
     - ``make release`` (``--release``)
     - Not applicable in the ``--record`` run
   * - ``gsoa_slice``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - frozen, antenna, rebuilt, levels, faults, record
   * - ``gsoa_merge``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - frozen, antenna, rebuilt, levels, faults, record
   * - ``gsoa``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - frozen, antenna, rebuilt, faults, record
   * - ``gsoa_merge_eco_a``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - antenna, rebuilt, levels, faults, record
   * - ``gsoa_slice_eco_b``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - antenna, rebuilt, levels, faults, record
   * - ``gsoa_eco_a``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - antenna, rebuilt, faults, record
   * - ``gsoa_eco_b``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - antenna, rebuilt, faults, record

The lock check passed in every run, because the clone stood beside the locked limits. The record check counts as not applicable in a ``--record`` run, which writes the figures, and passes in the ``--release`` runs, which compare them with the file just written.

Figures
-------

.. list-table:: Sign-off figures (setup at SS, hold at the worst corner, in ps; IR drop in %; power at TT in mW; cell area in um2 without macros and partitions)
   :header-rows: 1
   :widths: 22 10 10 18 10 14 16

   * - Configuration
     - Setup
     - Hold
     - IR VDD / VSS
     - Power
     - Placed cells
     - Cell area
   * - ``gsoa_slice``
     - +21.3
     - +8.3
     - 0.74 / 0.77
     - 36.6
     - 11911
     - 1,803.3
   * - ``gsoa_merge``
     - +5.0
     - +5.4
     - 0.63 / 0.48
     - 15.7
     - 15152
     - 2,808.2
   * - ``gsoa``
     - +17.4
     - +9.5
     - 1.76 / 1.84
     - 164.2
     - 8808
     - 854.7
   * - ``gsoa_merge_eco_a``
     - +5.4
     - +5.4
     - 0.63 / 0.48
     - 15.7
     - 15158
     - 2,809.2
   * - ``gsoa_slice_eco_b``
     - +18.4
     - +8.3
     - 0.74 / 0.77
     - 36.6
     - 11911
     - 1,803.3
   * - ``gsoa_eco_a``
     - +9.1
     - +9.5
     - 1.76 / 1.84
     - 164.2
     - 8808
     - 854.7
   * - ``gsoa_eco_b``
     - +17.4
     - +9.5
     - 1.76 / 1.84
     - 164.2
     - 8808
     - 854.7

Every figure above equals that of the candidate run ``release-1.1-rc1``, and the ``runs/signoff.csv`` that it wrote equals the committed file byte for byte.

The project's own checks
------------------------

Every one passed, on the base and on each revision (the log of ``make signoff``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - ``base``
     - ``eco_a``
     - ``eco_b``
   * - Flat timing, func: setup at SS, hold at FF
     - +12.36 ps, +5.39 ps
     - +3.88 ps, +5.38 ps
     - +6.65 ps, +5.39 ps
   * - Flat timing, shift: setup at SS, hold at FF
     - +624.25 ps, +5.39 ps
     - +624.25 ps, +5.38 ps
     - +624.25 ps, +5.39 ps
   * - Farthest port register from the mean (func, SS; limit 44.5 ps)
     - 18.2 ps
     - 18.2 ps
     - 18.2 ps
   * - Scan shift through every chain (simulation of the netlists)
     - 34 chains, 17,350 flops (spare flops included), longest 640
     - the same chains, merge netlist of ``eco_a``
     - the same chains, slice netlist of ``eco_b``
   * - Unknowns after reset (RTL and netlists)
     - none from clk cycle 8 to 282
     - none (netlists)
     - none (netlists)
   * - SLVT share (limit 32%)
     - 5.7% of 71,604 cells
     - 5.9% of 71,610 cells
     - 5.7% of 71,604 cells (no cell changed)
   * - Spare cells (pools near each change, ties, loads)
     - pass at every level: slice 234 of 11,911 cells (1.96%), merge 234 of 15,152 (1.54%), top 104 of 8,808 (1.18%)
     - not run on the revision
     - not run on the revision
   * - Floorplan targets, feed points
     - every level
     - merge against its final placement
     - slice against its final placement
   * - ``eco_a``'s except list current
     -
     - pass
     -
   * - Equivalence of the changed partition with its revision's RTL
     -
     - EQUIVALENT
     - EQUIVALENT
   * - The revision's own testbench case, a run of its own
     -
     - ``so_behind`` passes
     - ``admission`` passes
   * - Triangles at setup per core cycle (``workload`` on the revision's RTL)
     - 1.0000
     - 1.0000
     - 1.0000

Hand-off constraints
--------------------

All 14 constraint files were written from the final databases and read back by OpenSTA with the hand-off netlist, SPEF and Liberty alone, at SS and FF: 28 readbacks, each without a warning and without an unconstrained endpoint. Their figures equal those of the candidate run, and the 14 files equal the candidate run's byte for byte; the integration notes (section Hand-off constraints) give them against the sign-off runs'. They agree within 2.67 ps. The largest differences come from the reference pin, which the sign-off command's helper chose with all three corners loaded when the files were written and one corner at a time in sign-off; the slice's file reads 2.65 ps better than sign-off in setup at SS.

GDS
---

The GDS of every level and revision, by SHA-256. All seven equal those of the candidate run ``release-1.1-rc1`` byte for byte, and the base's three those of the run ``spares-1`` in the project's checkout.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Revision
     - Level
     - SHA-256 of ``final.gds``
   * - ``base``
     - ``gsoa_slice``
     - ``0235ffa4f34e96d7bb554d96fc37777543f2214cf934acd2b7b8fc50ed39f8ad``
   * - ``base``
     - ``gsoa_merge``
     - ``d69583024461d4afd2e0d547bd8816c9c134c522fd59f023ab95f842ace8c63a``
   * - ``base``
     - ``gsoa``
     - ``4c8eca9d2ded1ac73320be745710ff6afeaa4d73af10e4e665ee281b4350e9eb``
   * - ``eco_a``
     - ``gsoa_merge``
     - ``fef804c87b934bf2fcf9c86a4038c6115c1bb6e4b21fa81b6896b2d3ef2aa78d``
   * - ``eco_a``
     - ``gsoa``
     - ``79106ce27855d783e1963b8f27e77c552c658efd792e65c33d68d79d2fc273a1``
   * - ``eco_b``
     - ``gsoa_slice``
     - ``d82a8ff7e566f02877739af99e8fafe1f3935aea834098078a67de94cbb8d59e``
   * - ``eco_b``
     - ``gsoa``
     - ``8c77c2e4ab556ab72c85dc760221cd9a27d9ee9a7675a9cb6e411fc6093fe83e``

Other draws of the DRC sample
-----------------------------

The sign-off command's DRC runs the deck on a sample of each die's windows. After the release runs, the DRC alone ran again on the GDS of the release checkout with other draws (``signoff run signoff/<configuration>.toml --only drc --seed <n>``, each into a folder of its own; such a run is partial and signs nothing off): two more draws on each level of the base and one on each revision's changed partition. Every draw found no violation. The command does not say which windows a draw takes, so the draws may overlap, and how much of each die they covered together is not known.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 12 20 10

   * - Configuration
     - Draw (``--seed``)
     - Windows
     - Violations
     - Markers of stock rules, not judged
     - Verdict
   * - ``gsoa_slice``
     - the release run
     - 36 of 54
     - 0
     - 15,599
     - pass
   * - ``gsoa_slice``
     - 2
     - 36 of 54
     - 0
     - 15,623
     - pass
   * - ``gsoa_slice``
     - 3
     - 36 of 54
     - 0
     - 15,384
     - pass
   * - ``gsoa_merge``
     - the release run
     - 36 of 65
     - 0
     - 27,330
     - pass
   * - ``gsoa_merge``
     - 2
     - 36 of 65
     - 0
     - 26,255
     - pass
   * - ``gsoa_merge``
     - 3
     - 36 of 65
     - 0
     - 27,223
     - pass
   * - ``gsoa``
     - the release run
     - 103 of 512
     - 0
     - 156,506
     - pass
   * - ``gsoa``
     - 2
     - 103 of 512
     - 0
     - 158,461
     - pass
   * - ``gsoa``
     - 3
     - 103 of 512
     - 0
     - 153,389
     - pass
   * - ``gsoa_merge_eco_a``
     - the release run
     - 36 of 65
     - 0
     - 27,435
     - pass
   * - ``gsoa_merge_eco_a``
     - 2
     - 36 of 65
     - 0
     - 26,356
     - pass
   * - ``gsoa_slice_eco_b``
     - the release run
     - 36 of 54
     - 0
     - 15,623
     - pass
   * - ``gsoa_slice_eco_b``
     - 2
     - 36 of 54
     - 0
     - 15,647
     - pass

Excerpts of the sign-off reports
--------------------------------

The worst setup path at SS in mode ``func`` and the worst hold path, the IR drop of each rail, the ``frozen`` items of the revisions, the goals and the verdict line, as each report of the ``make signoff`` run gives them (from ``report.json`` and the run's log):

``gsoa_slice``::

   slack  setup/func/SS  0.021262 ns (at least 0), tri_ready to u_queue.valid[2]$_DFF_P_/D
   slack  hold/func/FF  0.008343 ns (at least 0), emit_data[0] to u_intake.buffer_tail[0]$_DFFE_PP_/D
   ir     drop/VDD  0.74 % (at most 1), 5.18 mV at u_table.u_table.u_macro (53.797, 42.72)
   ir     drop/VSS  0.77057 % (at most 1), 5.39 mV at u_table.u_table.u_macro (53.797, 41.952)
   goals  die_area_um2  4742.6 (at most 5000)
   SIGNOFF PASS gsoa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``gsoa_merge``::

   slack  setup/func/SS  0.004966 ns (at least 0), slice0_vertices[337] to g_input[0].u_input.g_entry[1].entry[337]$_DFF_P_/D
   slack  hold/func/FF  0.005385 ns (at least 0), u_output.setup_data[342]$_DFFE_PP_/QN to u_output.setup_data[332]$_DFFE_PP_/SI
   ir     drop/VDD  0.63357 % (at most 1), 4.43 mV at clkbuf_macro_u_tokens_u_ram_u_macro (105.948, 45.09)
   ir     drop/VSS  0.48129 % (at most 1), 3.37 mV at clkbuf_macro_u_tokens_u_ram_u_macro (105.948, 44.82)
   goals  die_area_um2  5865.4 (at most 6200)
   SIGNOFF PASS gsoa_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``gsoa``::

   slack  setup/func/SS  0.017361 ns (at least 0), setup_ready to u_merge/setup_ready
   slack  hold/func/FF  0.009496 ns (at least 0), ahb_hwdata[3] to u_ahb_slave.bus_data[3]$_DFFE_PP_/D
   ir     drop/VDD  1.7641 % (at most 2), 12.3 mV at u_slice3 (280.845, 51.6)
   ir     drop/VSS  1.8379 % (at most 2), 12.9 mV at u_slice1 (146.061, 51.216)
   goals  bench_setup_triangles_per_cycle  1 (at least 1)
   goals  bench_latency_cycles  6 (at most 10)
   goals  die_area_um2  51098 (at most 54000)
   SIGNOFF PASS gsoa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``gsoa_merge_eco_a``::

   slack  setup/func/SS  0.005411 ns (at least 0), slice0_vertices[337] to g_input[0].u_input.g_entry[1].entry[337]$_DFF_P_/D
   slack  hold/func/FF  0.005365 ns (at least 0), u_output.setup_data[342]$_DFFE_PP_/QN to u_output.setup_data[332]$_DFFE_PP_/SI
   ir     drop/VDD  0.63414 % (at most 1), 4.44 mV at clkbuf_macro_u_tokens_u_ram_u_macro (105.948, 45.09)
   ir     drop/VSS  0.48157 % (at most 1), 3.37 mV at clkbuf_macro_u_tokens_u_ram_u_macro (105.948, 44.82)
   frozen ports  0 changes
   frozen clock_tree  0 changes
   frozen placement  0 changes
   frozen pins  0 changes
   frozen pin_order  0 changes
   frozen outline  0 changes
   frozen listed  0 frozen.except names that match no change
   goals  die_area_um2  5865.4 (at most 6200)
   SIGNOFF PASS gsoa_merge_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``gsoa_slice_eco_b``::

   slack  setup/func/SS  0.018443 ns (at least 0), u_intake.ring_free[3]$_DFFE_PP_/QN to u_table.entries[4]$_DFFE_PP_/D
   slack  hold/func/FF  0.008344 ns (at least 0), emit_data[0] to u_intake.buffer_tail[0]$_DFFE_PP_/D
   ir     drop/VDD  0.74 % (at most 1), 5.18 mV at u_table.u_table.u_macro (53.797, 42.72)
   ir     drop/VSS  0.77057 % (at most 1), 5.39 mV at u_table.u_table.u_macro (53.797, 41.952)
   frozen ports  0 changes
   frozen clock_tree  0 changes
   frozen placement  0 changes
   frozen base_layers  0 changes
   frozen pins  0 changes
   frozen pin_order  0 changes
   frozen outline  0 changes
   goals  die_area_um2  4742.6 (at most 5000)
   SIGNOFF PASS gsoa_slice_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``gsoa_eco_a``::

   slack  setup/func/SS  0.009132 ns (at least 0), setup_ready to u_merge/setup_ready
   slack  hold/func/FF  0.009496 ns (at least 0), ahb_hwdata[3] to u_ahb_slave.bus_data[3]$_DFFE_PP_/D
   ir     drop/VDD  1.7643 % (at most 2), 12.3 mV at u_slice3 (280.845, 51.6)
   ir     drop/VSS  1.8379 % (at most 2), 12.9 mV at u_slice1 (146.061, 51.216)
   frozen ports  0 changes
   frozen netlist  0 changes
   frozen clock_tree  0 changes
   goals  bench_setup_triangles_per_cycle  1 (at least 1)
   goals  bench_latency_cycles  6 (at most 10)
   goals  die_area_um2  51098 (at most 54000)
   SIGNOFF PASS gsoa_eco_a: 30 passed; not applicable: antenna, rebuilt, faults, record

``gsoa_eco_b``::

   slack  setup/func/SS  0.017361 ns (at least 0), setup_ready to u_merge/setup_ready
   slack  hold/func/FF  0.009496 ns (at least 0), ahb_hwdata[3] to u_ahb_slave.bus_data[3]$_DFFE_PP_/D
   ir     drop/VDD  1.7643 % (at most 2), 12.3 mV at u_slice3 (280.845, 51.6)
   ir     drop/VSS  1.8379 % (at most 2), 12.9 mV at u_slice1 (146.061, 51.216)
   frozen ports  0 changes
   frozen netlist  0 changes
   frozen clock_tree  0 changes
   goals  bench_setup_triangles_per_cycle  1 (at least 1)
   goals  bench_latency_cycles  6 (at most 10)
   goals  die_area_um2  51098 (at most 54000)
   SIGNOFF PASS gsoa_eco_b: 30 passed; not applicable: antenna, rebuilt, faults, record

Not checked
-----------

- DRC is sampled by the sign-off command (the top: 103 of 512 windows a draw, the slice 36 of 54, the merge 36 of 65). Other draws ran after the release (section Other draws of the DRC sample), but the command does not say which windows a draw takes, so the share of each die that the draws covered together is not known, and no draw covers every window.
- The SRAM macros have only a typical view, so every figure on a path through a macro, the power and the IR drop are estimates.
- The hand-off constraint files were read back by OpenSTA alone, at SS and FF; no other timer read them, and TT was not read back.
- The spare check runs on the base only: on a revision, the spares that a change wires in break its tie rule by design, and no form of the check for revisions exists.
- The spare pool was sized on the changes of release 1.0; the pool left after the metal-only ``eco_b`` was not measured against a further change.
