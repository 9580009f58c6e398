Release 1.1 candidate run
=========================

The run ``release-1.1-rc1`` was meant to cut release 1.1 from commit ``4ae21c1``, which adds spare cells to every level, makes ``eco_b`` a metal-only revision built from them, redoes ``eco_a`` on the new base, and hands over constraint files that stand alone. It ran ``make signoff`` on a clean clone of that commit beside the locked limits, started with an empty HOME and only PATH, FLOW_HOME and PDK_ROOT set, on 2026-12-21 from 20:03 to 22:51 UTC on 15 cores, with ``SIGNOFF_FLAGS=--record``. Every level, both revisions, all seven sign-off runs and every own script passed, but the last step, ``make handoff``, failed: the Makefile set the hand-off folder after the make file that writes the constraint files was read, so that file's rules named an empty folder and make found no rule for any constraint file ("No rule to make target"). The release bars (``--release``) ran on each configuration in the same checkout, each started once ``make signoff`` had given it SIGNOFF PASS, with ``SIGNOFF_JOBS=4``.

Commit ``3d600a9`` sets the folder where the rules are read and changes nothing else. ``make handoff`` then ran again in the same checkout at that commit and wrote and read back every constraint file (section Hand-off constraints below). Because the whole of ``make signoff`` did not pass on one commit, release 1.1 is not cut by this run. It was cut afterwards by the run ``release-1.1`` on commit ``cdbbde6`` (the record of release 1.1), whose figures and GDS equal this run's. Its layouts are those that the next whole run will rebuild, since ``3d600a9`` touches no input of a layout or a sign-off run. ``runs/signoff.csv`` is the record that this run wrote.

What the run did
----------------

#. Every level of the base from synthesis to GDS, with the spare groups placed after global placement, and its views, one corner a session.
#. The feed-point check, then the sign-off command on ``gsoa_slice`` and ``gsoa_merge`` side by side and on ``gsoa``.
#. The project's own checks on the base, the spare check among them.
#. Both revisions: the testbench on each revision's RTL, ``eco_a`` by its all-layer script and ``eco_b`` by the metal-only script on the base's routed databases, the views, and the equivalence of each changed partition's final netlist with its revision's RTL (both EQUIVALENT).
#. The sign-off command on ``gsoa_merge_eco_a`` and ``gsoa_slice_eco_b`` side by side, then on ``gsoa_eco_a`` and ``gsoa_eco_b``.
#. The own checks on each revision, the check that ``eco_a``'s except list is current among them, and flat timing on each revision.
#. The hand-off views of every revision and level, with a constraint file for each mode written from the final database and read back by a fresh timer: failed at ``4ae21c1``, run again at ``3d600a9``.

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

The release run of ``gsoa_eco_b`` started last, at 22:44, and ended at 23:33. The lock check passed in every run, because the clone stood beside the locked limits. The record check counts as not applicable in a ``--record`` run, which writes the figures, and passes in the ``--release`` runs, which compare them with the file just written.

Figures
-------

.. list-table:: Sign-off figures (setup at SS, hold at the worst corner, in ps; IR drop in %; power at TT in mW)
   :header-rows: 1
   :widths: 24 12 12 20 12 20

   * - Configuration
     - Setup
     - Hold
     - IR VDD / VSS
     - Power
     - Placed cells
   * - ``gsoa_slice``
     - +21.3
     - +8.3
     - 0.74 / 0.77
     - 36.6
     - 11911
   * - ``gsoa_merge``
     - +5.0
     - +5.4
     - 0.63 / 0.48
     - 15.7
     - 15152
   * - ``gsoa``
     - +17.4
     - +9.5
     - 1.76 / 1.84
     - 164.2
     - 8808
   * - ``gsoa_merge_eco_a``
     - +5.4
     - +5.4
     - 0.63 / 0.48
     - 15.7
     - 15158
   * - ``gsoa_slice_eco_b``
     - +18.4
     - +8.3
     - 0.74 / 0.77
     - 36.6
     - 11911
   * - ``gsoa_eco_a``
     - +9.1
     - +9.5
     - 1.76 / 1.84
     - 164.2
     - 8808
   * - ``gsoa_eco_b``
     - +17.4
     - +9.5
     - 1.76 / 1.84
     - 164.2
     - 8808

The project's own checks
------------------------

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
   * - Scan shift through every chain
     - 34 chains, 17,350 flops, longest 640
     - as the base
     - as the base
   * - Unknowns after reset (netlists)
     - none from clk cycle 8
     - none
     - none
   * - SLVT share (all levels)
     - 5.7% of 71,604 cells
     - pass
     - pass
   * - Spare cells (pools near each change, ties, loads)
     - pass at every level
     - not run on the revision
     - not run on the revision
   * - Floorplan targets, feed points
     - pass
     - pass (merge against its final placement)
     - pass (slice against its final placement)
   * - eco_a except list current
     -
     - pass
     -

Hand-off constraints
--------------------

All 14 constraint files were written from the final databases at commit ``3d600a9`` and read back by OpenSTA with the hand-off netlist, SPEF and Liberty alone, at SS and FF: 28 readbacks, each without a warning and without an unconstrained endpoint. Their figures, against the sign-off runs', are in the integration notes (section Hand-off constraints). They agree within 2.67 ps; the largest differences come from the reference pin, which the sign-off command's helper chose with all three corners loaded when the files were written and one corner at a time in sign-off.

GDS
---

The GDS of every level and revision, by SHA-256. The base's three equal those of the run ``spares-1`` in the project's checkout byte for byte.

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

Not checked
-----------

- DRC is sampled by the sign-off command (the top: 103 of 512 windows). No second sample was drawn in this release.
- The SRAM macros have only a typical view, so every figure on a path through a macro, the power and the IR drop are estimates.
- The hand-off constraint files were read back by OpenSTA alone, at SS and FF; no other timer read them, and TT was not read back.
- The spare pool was sized on the changes of release 1.0; the pool left after the metal-only ``eco_b`` was not measured against a further change.
