Release 1.4
===========

Release 1.4 mends the idle cycle that a marker still cost on its own slice, states the fabric reset's window once, sizes the outlines for the wider partition bus, and makes both revisions again on the new base. It is commit ``6aad1e2``, built and judged by the run ``release-1.4``: ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout beside the locked limits, with an empty HOME, from 2026-12-23 20:46 UTC on 15 cores. Every configuration gave SIGNOFF PASS; the revisions' runs were started by hand once their layouts were made (section Verdicts), and `make release` followed on each configuration.

What changed since release 1.3
------------------------------

#. **Markers folded in the slice** (``6ceb802``, ``d258240``, ``2a2171f``). When the merge's two-entry buffer for a slice was full as that slice's turn came, its registered ready lost the turn's first bus cycle, because it could not know a cycle earlier that its head would load. A marker on the bus then took the cycle in which the next invocation's first triangle should have entered, so with three or four triangles ahead of the marker on one slice setup saw an idle cycle (the locked testbench's new strips cases, and with an empty invocation behind three triangles as well). The merge alone cannot make up the cycle: five entries must pass in the turn's first three bus cycles and the buffer holds two, so it would need a third triangle slot in every buffer, about 2,000 flops, against a die goal that leaves the merge 50 um2. The slice's triangle queue therefore folds a marker into the newest triangle that it still holds. A closing marker becomes that triangle's last bit, and the marker of an invocation with no triangle travels with the triangle as a trailing marker on two new bus fields (``tri_trailing``, ``tri_trailing_tag``, 15 wires a slice), which the merge's buffer keeps with the triangle's slot as it already kept a marker that joined it. The merge's readies are unchanged. The trailing bit of the slot that takes the bus is taken without the bus valid, which kept the valid's net, the start of the merge's tightest paths, as loaded as before.
#. **Outlines** (``f9e754f``, ``6aad1e2``). The 1,036 pins of the merge's west edge need 47.1 um, so the merge is 126.5 x 48.6 um at the same area, the slices 58.2 um wide, and the slices' outline is sized from this netlist (1,585.9 um2, 45.7% at the floorplan), 83.7 um tall. The die is 325.08 x 162.54 um. The feed points were written again (``a66ee40``), and kept their number on the final die.
#. **Merge timing** (``7866c2a``, ``f7ce065``, ``02fec2e``, ``881fc68``). Section below.
#. **Tests.** ``tests/slice_queue_tb.sv`` (``make check-slice-queue``, with two faulty queues), 88 cases more in the merge's directed testbench, and the merge pipeline model with the folds (``ee4922f``).
#. **Documents.** The interface specification drops the open limit N1, states the double retire's longer effect and asks that the markers of a free switch were formed in time too; the fabric reset's window is stated once (issue of the documents, ``21b2756``). Two review rounds are in the design review.

Runs before the release run
---------------------------

``release-1.4-rc1`` (clean checkout of ``d1760db``, from 17:01 UTC, stopped once its revisions' partition runs had reported) passed every item of the slice, the merge and the top but the pending rows, which it showed could go, and failed ``eco_a`` at -1.67 ps of setup, on the path from ``slice0_valid`` to slice 0's ``in_ready``, which the base had passed at +0.24 ps. ``release-1.4-rc2`` (clean checkout of ``ee4922f``, from 19:25 UTC) passed the slice and the top's timing and failed the merge's ``sdc`` check (the sign-off configuration still held the old budgets, ``f7ce065``), the slice's floorplan check (47.4% at the floorplan, ``6aad1e2``) and ``eco_a``'s configuration, whose except list held a backslash that TOML does not take (``cb29794``). It was stopped at 20:44, before the revisions' sign-off runs. Commits ``f7ce065``, ``cb29794`` and ``6aad1e2`` call that run ``release-1.4``.

Merge timing
------------

Between the two candidate runs the merge's layout and ``eco_a`` were made again in the project's checkout, each judged by sign-off's ``slack`` check alone. The layout moved by several ps from one change to the next on the slice bus inputs, so each step below answers the path that the step before it left worst.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Merge setup
     - ``eco_a`` setup
     - ``eco_a`` gates, moved
   * - rc1
     - (the candidate run)
     - +0.24 ps
     - -1.67 ps (``slice0_valid``)
     - 94, 31
   * - 1
     - trailing bit without the bus valid
     - +6.35 ps
     - not judged
     - 176, 173 (over 150)
   * - 2
     - as 1, ``eco_a``'s repair margin 5 ps
     - +6.35 ps
     - not judged
     - 187, 101 (over 150)
   * - 3
     - readies 30 ps later in the flow
     - -0.44 ps (a token bit behind a hold cell)
     - -0.45 ps
     - 83, 49
   * - 4
     - tokens 25 ps after the mean arrival for hold
     - -8.44 ps (a trailing tag bit)
     - -3.18 ps
     - 136, 109
   * - 5
     - bus inputs at 647 ps
     - -5.83 ps (``slice3_valid``, RVT gates left)
     - -11.0 ps
     - 52, 22
   * - 6
     - the repair trades more area for slack
     - -0.07 ps (``slice2_valid``)
     - +0.85 ps
     - 41, 64
   * - 7
     - the flow takes the bus valids 10 ps later
     - no layout: the router left one short
     - 
     - 
   * - 8
     - the flow takes every bus input 10 ps later
     - +9.44 ps
     - -1.98 ps (``setup_ready``, an OA211x2 of 50 ps)
     - 61, 26
   * - 9
     - readies 40 ps later in the flow
     - -1.44 ps
     - -5.03 ps
     - 47, 0
   * - 10
     - as 8, ``eco_a``'s repair margin back to the level's own (8 ps)
     - +9.44 ps
     - +1.86 ps
     - 63, 24

Trial 10 is the release's form. These trials came close to a sweep: each change has the reason that its commit gives, but the layouts varied by several ps between neighbours, and no change was judged on more than one layout. The review of the budgets left one finding open (B1): in the flow's mode the port budget call sets the bus inputs' hold minimum back to 0, so the merge carries about 1,200 delay cells that sign-off does not need.

Verdicts
--------

``make signoff`` built every level of the base and both revisions' layouts and ran the base's sign-off runs and own scripts. It was stopped at 21:53, 30 minutes into the project's own equivalence run of ``eco_b``, whose process was left to finish on its own, and the rest of its steps were run by hand in the same checkout with the same commands: the revisions' size checks, the sign-off runs of ``gsoa_merge_eco_a`` and ``gsoa_slice_eco_b`` side by side and then of both revisions' tops (all with ``--record``), the revisions' own scripts and flat timing, and ``make handoff``. ``make release`` ran on each configuration as its run finished. The machine carried up to 20 jobs on 15 cores in that time, so the times in the logs are long.

Setup at SS and hold at FF in mode ``func``, power at TT over the workload run (2 mW added for each macro).

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - ``--release``
     - Setup
     - Hold
     - Power (mW)
   * - ``gsoa_slice``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +22.1 ps
     - +9.7 ps
     - 16.21
   * - ``gsoa_merge``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +9.4 ps
     - +3.7 ps
     - 10.71
   * - ``gsoa``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +34.6 ps
     - +9.5 ps
     - 77.46
   * - ``gsoa_merge_eco_a``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +1.9 ps
     - +3.7 ps
     - 10.7 mW
   * - ``gsoa_slice_eco_b``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +22.1 ps
     - +9.7 ps
     - 16.2 mW
   * - ``gsoa_eco_a``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +6.2 ps
     - +9.5 ps
     - 77.5 mW
   * - ``gsoa_eco_b``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +34.6 ps
     - +9.5 ps
     - 77.4 mW

Own scripts of the run on the base: floorplan checks (slice 45.7%, merge 46.1% at the floorplan, top 325.08 x 162.54 um, channels 10.04 to 10.19 um), feed points, scan (17,722 flops, longest chain 656), four-state reset on the RTL and the netlists, flat timing (func setup +31.16 ps and hold +13.97 ps at SS, hold +3.74 ps at FF; shift +645 ps), levels (SLVT 1.5%, 26.8%, 2.3%, 7.9% of 77,099 cells), spares, the merge's directed testbench, the slice queue testbench and the fabric reset testbench passed. Both revisions' own scripts passed (scan, four-state reset on the netlists, flat timing, size, except list) but the project's own equivalence run of ``eco_b``, which ended INCONCLUSIVE after 1,900 s: it found no relation between the registers, and says that the reset leaves registers unset (the triangle queue's last, trailing and trailing tag registers have no reset). The sign-off command's equivalence check of ``eco_b`` passed, as did ``eco_a``'s own run (EQUIVALENT). ``eco_a``'s flat timing passed at +2.55 ps setup (SS) and +3.73 ps hold (FF); its size is 63 gates (50 added, 13 replaced) and 24 of 19,164 cells moved. ``eco_b`` is 44 gates on spares with no cell moved. IR drop: slice 0.21%, merge 0.40%, top 0.83%.

Mutants: slice 27 of 30 and 19 of 20, merge 27 of 30 and 18 of 20, top 28 of 30 and 18 of 20. Every survivor that can change an output (merge 4, 7, 15, 99, 107 and top 26) fails the merge's directed testbench, each tried with a faulty copy in the project's checkout; the others are equivalent or out of reach (test plan, Mutants). Coverage 100% of lines and branches at every level.

Excerpts of the sign-off reports
--------------------------------

::

    SIGNOFF PASS gsoa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsoa_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsoa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS gsoa_merge_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsoa_slice_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsoa_eco_a: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS gsoa_eco_b: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS utilization: 45.7% at the floorplan (1585.9 um2 of cells in 3471.2 um2), target 46% +-1
    PASS utilization: 46.1% at the floorplan (2539.1 um2 of cells in 5504.8 um2), target 46% +-1
    PASS pin_density/west/M4: 542 pins, at most 11.5 per um over 10 um, limit 12
    PASS eco_size/gates: 63 gates (50 added, 13 replaced), limit under 150
    PASS eco_size/moved: 24 of 19164 placed cells moved (0.13%), limit 1% (191 cells)
    PASS eco_size/gates: 44 gates (26 patch cells on spares, 18 spare buffers), limit under 150
    (release-1.4-rc1, gsoa_merge_eco_a)
            fail setup/func/SS: -0.001672 ns (at least 0), slice0_valid to g_input[0].u_input.in_ready$_DFF_P_/D
    (release-1.4-rc2, gsoa_merge)
            fail input_delay/func: slice0_first_invocation, slice0_first_strip, slice0_last and 2065 more:
                 [0.025, 0.647] ns against the mean clock arrival at SS (min at most 0.025, max at least 0.667)

Not checked
-----------

The project's own equivalence run of ``eco_b`` ended INCONCLUSIVE, which counts as failed. A trial of the same job with the registers that the reset leaves unset chosen freely after it, outside the project, ended INCONCLUSIVE as well, its search budget used up at 2,699 s. The fabric reset testbench and the four-state reset check's torn-access case run on the RTL alone. No testbench stops a clock. Sign-off's DRC samples windows of each die. The macros have a typical view only, so every figure through them is an estimate. Review finding B1 (the flow's hold minimum on the merge's bus inputs) is open, and so is P1 (the double retire's longer effect), which the interface specification states.
