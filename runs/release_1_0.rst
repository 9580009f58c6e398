Release 1.0
===========

Release 1.0 is commit ``8667144``. It was built and judged by one run, ``release-1.0``: ``make signoff`` on a clean clone of that commit, started with an empty HOME and only PATH, FLOW_HOME and PDK_ROOT set, on 2026-12-21 from 11:04 to 13:48 UTC (2 h 44 min on 15 cores, of which the release runs below shared the last 1 h 56 min), with ``SIGNOFF_FLAGS=--record``. ``make release`` then ran the sign-off command with ``--release`` on every configuration in the same checkout, each with ``SIGNOFF_JOBS=4`` and two or three at a time, each configuration started once ``make signoff`` had given it SIGNOFF PASS (the base partitions from 11:52, the last top from 13:46). ``runs/signoff.csv`` is the record that the run wrote; every figure that it wrote equals the committed file's, which came from the runs ``outline-4`` and ``eco-2``, so the file is unchanged.

What the run did
----------------

#. Every level of the base from synthesis to GDS (slice, merge, then the top), and its views, one corner a session.
#. The feed-point check, then the sign-off command on ``gsoa_slice`` and ``gsoa_merge`` side by side and on ``gsoa``.
#. The project's own checks on the base: floorplan targets of every level, feed points, scan shift through every chain of every level, unknowns after reset on the RTL and the netlists, flat timing across the hierarchy at SS and FF in both modes, and the threshold shares.
#. Both revisions: the testbench on each revision's RTL (its own case a run of its own), the ECO scripts on the base's routed databases, the views, and the equivalence of each changed partition's final netlist with its revision's RTL.
#. The sign-off command on ``gsoa_merge_eco_a`` and ``gsoa_slice_eco_b`` side by side, then on ``gsoa_eco_a`` and ``gsoa_eco_b``.
#. The own checks on each revision (``make eco-checks-eco_a``, ``-eco_b``: the changed partition's floorplan against its final placement, scan shift, unknowns after reset on the netlists, threshold shares) and flat timing on each revision.
#. The hand-off views of every revision and level (``make handoff``).

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 22 24 24 30

   * - Configuration
     - ``make signoff`` (``--record``)
     - ``make release`` (``--release``)
     - Not applicable, with the sign-off command's reason
   * - ``gsoa_slice``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
     - lock (no locked copy beside a clean clone), frozen (the base freezes nothing), antenna (the kit has no antenna rules), rebuilt (no committed view), levels (no macro is a hardened block without a netlist), faults (none listed)
   * - ``gsoa_merge``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
     - as ``gsoa_slice``
   * - ``gsoa``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - as ``gsoa_slice``, but levels is judged (it passes)
   * - ``gsoa_merge_eco_a``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - lock, antenna, rebuilt, levels, faults
   * - ``gsoa_slice_eco_b``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - lock, antenna, rebuilt, levels, faults
   * - ``gsoa_eco_a``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - lock, antenna, rebuilt, faults
   * - ``gsoa_eco_b``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - lock, antenna, rebuilt, faults

The record check counts as not applicable in a ``--record`` run, which writes the figures, and passes in the ``--release`` runs, which compare them with the file just written.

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
     - +20.22 ps, +7.01 ps
     - +14.17 ps, +7.01 ps
     - +19.74 ps, +7.01 ps
   * - Flat timing, shift: setup at SS, hold at FF
     - +618.94 ps, +7.01 ps
     - +618.94 ps, +7.01 ps
     - +618.94 ps, +7.01 ps
   * - Farthest port register from the mean (func, SS; limit 44.5 ps)
     - 22.7 ps
     - 22.8 ps
     - 22.8 ps
   * - Scan shift through every chain (simulation of the netlists)
     - 34 chains, 17,301 flops, longest 639
     - the same chains, merge netlist of ``eco_a``
     - the same chains, slice netlist of ``eco_b``
   * - Unknowns after reset (RTL and netlists)
     - none from clk cycle 8 to 282
     - none (netlists)
     - none (netlists)
   * - SLVT share (limit 32%)
     - 5.6% of 68,896 cells
     - 5.7% of 68,913 cells
     - 5.6% of 68,976 cells
   * - Floorplan targets
     - every level
     - merge against its final placement
     - slice against its final placement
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

The hand-off views of every revision and level were written under ``build/handoff/`` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF, SDC). The GDS of each, by SHA-256:

.. code-block:: text

   382a06bb5af5eb311c94cfbb1169b740d2116a7082f1c7ba65b513d2b75f29cf  base/gsoa/final.gds
   2ceb1b69ae43796794e498d2143ab252e173181c8fef16f4259ab85b8355fdd1  base/gsoa_merge/final.gds
   731c530edb954fb0f71dbc5e5de466b59974c91e4d6e3126a49dbfbd4897939c  base/gsoa_slice/final.gds
   f63cb4210c11f514493d50f6a1d1efa809db3206d65a08ef7094ac80608cd042  eco_a/gsoa/final.gds
   b0f8edf52eb659d2780bf5c6e9b1b8441da9942ad1308a5efa8930bf89cbb74d  eco_a/gsoa_merge/final.gds
   a395e4158ea182a022d5973f7fe64fb4dfb81d6a6dfd095c3c5e29216304d6d5  eco_b/gsoa/final.gds
   85f7ddee745aa62f4634fab6c5ffe370d18f27779483ab352c7fb3e36c869909  eco_b/gsoa_slice/final.gds

The layouts repeat: ``make final-slice final-merge final-top eco-views-eco_a eco-views-eco_b`` in a second checkout of the same commit, with an empty build folder, wrote all seven GDS equal to these byte for byte (16 minutes, 2026-12-21).

Excerpts of the sign-off reports
--------------------------------

The worst setup path at SS in mode ``func`` and the worst hold path, the IR drop of each rail, the ``frozen`` items of the revisions, the goals and the verdict line, as each report of the ``make signoff`` run gives them (from ``report.json`` and the run's log):

``gsoa_slice``::

   slack  setup/func/SS  0.026298 ns (at least 0), scan_in[4] to u_queue.g_entry[0].stored[333]$_DFF_P_/SI
   slack  hold/func/FF  0.008935 ns (at least 0), emit_data[0] to u_intake.buffer_tail[0]$_DFFE_PP_/D
   ir     drop/VDD  0.74 % (at most 1), 5.18 mV at u_table.u_table.u_macro (53.797, 42.72)
   ir     drop/VSS  0.77057 % (at most 1), 5.39 mV at u_table.u_table.u_macro (53.797, 41.952)
   goals  die_area_um2  4742.6 (at most 5000)
   SIGNOFF PASS gsoa_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``gsoa_merge``::

   slack  setup/func/SS  0.012107 ns (at least 0), scan_in[4] to g_input[1].u_input.g_entry[0].entry[30]$_DFF_P_/SI
   slack  hold/func/FF  0.007009 ns (at least 0), u_output.setup_data[324]$_DFFE_PP_/QN to u_output.setup_data[434]$_DFFE_PP_/SI
   ir     drop/VDD  0.60557 % (at most 1), 4.24 mV at clkbuf_macro_u_tokens_u_ram_u_macro (105.948, 44.55)
   ir     drop/VSS  0.53457 % (at most 1), 3.74 mV at clkbuf_macro_u_tokens_u_ram_u_macro (105.948, 44.28)
   goals  die_area_um2  5865.4 (at most 6200)
   SIGNOFF PASS gsoa_merge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``gsoa``::

   slack  setup/func/SS  0.02242 ns (at least 0), setup_ready to u_merge/setup_ready
   slack  hold/func/FF  0.011327 ns (at least 0), ahb_hwdata[1] to u_ahb_slave.bus_data[1]$_DFFE_PP_/D
   ir     drop/VDD  1.7629 % (at most 2), 12.3 mV at u_slice3 (280.845, 51.6)
   ir     drop/VSS  1.836 % (at most 2), 12.9 mV at u_slice1 (146.061, 51.216)
   goals  bench_setup_triangles_per_cycle  1 (at least 1)
   goals  bench_latency_cycles  6 (at most 10)
   goals  die_area_um2  51098 (at most 54000)
   SIGNOFF PASS gsoa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``gsoa_merge_eco_a``::

   slack  setup/func/SS  0.011898 ns (at least 0), scan_in[4] to g_input[1].u_input.g_entry[0].entry[30]$_DFF_P_/SI
   slack  hold/func/FF  0.007006 ns (at least 0), u_output.setup_data[310]$_DFFE_PP_/QN to u_output.setup_data[346]$_DFFE_PP_/SI
   ir     drop/VDD  0.606 % (at most 1), 4.24 mV at clkbuf_macro_u_tokens_u_ram_u_macro (105.948, 44.55)
   ir     drop/VSS  0.53471 % (at most 1), 3.74 mV at clkbuf_macro_u_tokens_u_ram_u_macro (105.948, 44.28)
   frozen ports  0 changes
   frozen clock_tree  0 changes
   frozen placement  0 changes
   goals  die_area_um2  5865.4 (at most 6200)
   SIGNOFF PASS gsoa_merge_eco_a: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``gsoa_slice_eco_b``::

   slack  setup/func/SS  0.026296 ns (at least 0), scan_in[4] to u_queue.g_entry[0].stored[333]$_DFF_P_/SI
   slack  hold/func/FF  0.008825 ns (at least 0), emit_data[0] to u_intake.buffer_tail[0]$_DFFE_PP_/D
   ir     drop/VDD  0.74 % (at most 1), 5.18 mV at u_table.u_table.u_macro (53.797, 42.72)
   ir     drop/VSS  0.77057 % (at most 1), 5.39 mV at u_table.u_table.u_macro (53.797, 41.952)
   frozen ports  0 changes
   frozen clock_tree  0 changes
   frozen placement  0 changes
   goals  die_area_um2  4742.6 (at most 5000)
   SIGNOFF PASS gsoa_slice_eco_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``gsoa_eco_a``::

   slack  setup/func/SS  0.016319 ns (at least 0), setup_ready to u_merge/setup_ready
   slack  hold/func/FF  0.011327 ns (at least 0), ahb_hwdata[1] to u_ahb_slave.bus_data[1]$_DFFE_PP_/D
   ir     drop/VDD  1.7629 % (at most 2), 12.3 mV at u_slice3 (280.845, 51.6)
   ir     drop/VSS  1.836 % (at most 2), 12.9 mV at u_slice1 (146.061, 51.216)
   frozen ports  0 changes
   frozen netlist  0 changes
   frozen clock_tree  0 changes
   goals  bench_setup_triangles_per_cycle  1 (at least 1)
   goals  bench_latency_cycles  6 (at most 10)
   goals  die_area_um2  51098 (at most 54000)
   SIGNOFF PASS gsoa_eco_a: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``gsoa_eco_b``::

   slack  setup/func/SS  0.02242 ns (at least 0), setup_ready to u_merge/setup_ready
   slack  hold/func/FF  0.011327 ns (at least 0), ahb_hwdata[1] to u_ahb_slave.bus_data[1]$_DFFE_PP_/D
   ir     drop/VDD  1.7627 % (at most 2), 12.3 mV at u_slice3 (280.845, 51.6)
   ir     drop/VSS  1.8359 % (at most 2), 12.9 mV at u_slice1 (146.061, 51.216)
   frozen ports  0 changes
   frozen netlist  0 changes
   frozen clock_tree  0 changes
   goals  bench_setup_triangles_per_cycle  1 (at least 1)
   goals  bench_latency_cycles  6 (at most 10)
   goals  die_area_um2  51098 (at most 54000)
   SIGNOFF PASS gsoa_eco_b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record


Not checked by this release
---------------------------

* The DRC deck of the sign-off command runs on a sample of each die's windows (the top: 103 of 512; the slice 36 of 54; the merge 36 of 65). A second sample, ``signoff run ... --only drc --seed 2`` in the same checkout, passed on ``gsoa`` (34 min), ``gsoa_slice``, ``gsoa_merge`` and ``gsoa_merge_eco_a`` (22 to 25 min each); it was not drawn on ``gsoa_slice_eco_b`` or the revisions' tops. By the sizes of the window files, the second sample repeats about 41 of the top's 103 windows and 29 of the slice's 36, so the two together still leave most of the top's windows unrun.
* ASAP7 has no LVS deck: LVS traced the GDS's metal and vias to the cells' pins and extracted no device; at the top the partitions are traced to their pins, not inside.
* The lock check could not compare in the clean clone; ``signoff lock`` in the project's checkout passed (3 of 3 locked files equal).
* The SRAM macros' timing, power and IR figures rest on their typical-only views and on 2 mW each, and are estimates.
