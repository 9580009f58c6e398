Release 1.5
===========

Release 1.5 gives the slice's trailing tag registers a defined value after reset, so that the project's own equivalence run of the routed slice decides, and makes the slice, the top and both revisions again. It is commit ``a9b6933``, built and judged by the run ``release-1.5``: ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout beside the locked limits, with an empty HOME, from 2026-12-24 00:19 to 01:44 UTC on 15 cores, then ``make release`` on each configuration (01:45 to 02:39 UTC). Every configuration gave SIGNOFF PASS in both, and every own script passed.

Cause
-----

In release 1.4 the project's own equivalence run of ``eco_b`` (the routed, metal-only slice against the revision's RTL) ended INCONCLUSIVE after 1,900 s, with no relation found between the registers. The trials below, outside the project's build, located it in the base and not in the change:

.. list-table::
   :header-rows: 1

   * - Trial
     - Netlist against RTL
     - Job
     - Result
   * - eq-1
     - ``eco_b``'s routed slice of ``release-1.4``
     - the project's job, with copies of a clock gate allowed to pair with it
     - INCONCLUSIVE after 1,884 s, as without
   * - eq-2
     - the base's routed slice of ``release-1.4``
     - the project's job
     - INCONCLUSIVE after 1,036 s
   * - eq-3
     - the base's routed slice of ``release-1.4``
     - registers paired one to one from the first cycle
     - no answer: the 136 copies of the queue's entry clock gates have no partner, and the only points reported as different were the ``tri_trailing_tag`` outputs and the trailing tag registers' inputs
   * - eq-4
     - the base's routed slice of a trial layout with the change below
     - the project's job
     - EQUIVALENT in 23 s

The trailing tag registers have no reset and loaded only on a fold or a pop, so after a reset they kept their power-up values, which the slice's ``tri_trailing_tag`` port shows. Every other register without a reset either loads in the cycles after a reset or sits behind the queue's own clock gates, whose copies the layout adds. With those values carried past the reset, the run could not relate the routed slice's registers to the RTL's. The release 1.3 slice had no such register and its run decided.

Fix
---

A free place of the triangle queue now takes the push's tag as its trailing tag in every cycle, as it already took the push's last bit (``a9b6933``). The trailing tag is read only with the trailing bit, which a free place clears, so no output changes while a triangle is valid. The two faulty copies of the queue that ``make check-bad-slice-queue`` uses take the same change. The slice queue testbench passes, and both faulty copies still fail it.

The slice's netlist grew by 35 cells (9,224 at synthesis) and its floorplan check reads 45.9% (1,591.9 um2 of cells), inside the outline of release 1.4, which is kept. The merge did not change, and ``eco_a``'s layout of the merge equals release 1.4's. ``eco_b`` was made again by the metal-only script on the new slice, with the same 44 gates.

Verdicts
--------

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
     - +30.6 ps
     - +9.2 ps
     - 16.20
   * - ``gsoa_merge``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +9.4 ps
     - +3.7 ps
     - 10.67
   * - ``gsoa``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +37.2 ps
     - +8.5 ps
     - 77.43
   * - ``gsoa_merge_eco_a``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +1.9 ps
     - +3.7 ps
     - 10.68
   * - ``gsoa_slice_eco_b``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +30.6 ps
     - +9.2 ps
     - 16.19
   * - ``gsoa_eco_a``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +10.3 ps
     - +8.5 ps
     - 77.43
   * - ``gsoa_eco_b``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +37.2 ps
     - +8.5 ps
     - 77.39

Own scripts of the run on the base: floorplan checks (slice 45.9%, merge 46.1% at the floorplan, top 325.08 x 162.54 um), feed points, scan (17,722 flops on 34 chains, longest 656), four-state reset on the RTL and the netlists, flat timing (func setup +21.76 ps and hold +13.96 ps at SS, hold +3.74 ps at FF, farthest port register 17.8 ps from the mean; shift setup +644.5 ps), levels (SLVT 8.3%, 26.8%, 0.4% and 12.1% of 76,779 cells), spares, the merge's directed testbench, the slice queue testbench and the fabric reset testbench passed. Both revisions' own scripts passed: the equivalence runs (``eco_a`` EQUIVALENT in 6 s, ``eco_b`` in 32 s), scan, four-state reset on the netlists, flat timing (``eco_a`` +8.32 ps setup at SS and +3.73 ps hold at FF, ``eco_b`` +33.68 ps and +3.74 ps), size (``eco_a`` 63 gates and 24 of 19,164 cells moved, ``eco_b`` 44 gates and none moved) and ``eco_a``'s except list. ``make handoff`` read back 42 of 42 views against the sign-off runs. IR drop: slice 0.24%, merge 0.40%, top 0.83%.

The slice's SLVT share rose from 1.5% to 8.3%: the layout's repair swapped more cells on the queue's paths from ``tri_ready``, which now also reach the trailing tag's load condition on free places. Its setup slack rose from +22.1 ps to +30.6 ps.

Mutants: slice 27 of 30 and 19 of 20, merge 27 of 30 and 18 of 20, top 28 of 30 and 18 of 20, with the same survivors as in release 1.4 (test plan, Mutants). The change of the queue changed the slice's draw: release 1.4's mutant 23 of the slice, in the trailing tag's load condition, was proved equivalent and replaced, and release 1.5 draws no mutant there. Coverage 100% of lines and branches at every level.

Excerpts of the reports
-----------------------

::

    SIGNOFF PASS gsoa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsoa_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsoa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS gsoa_merge_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsoa_slice_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsoa_eco_a: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS gsoa_eco_b: 30 passed; not applicable: antenna, rebuilt, faults, record
    (make release)
    SIGNOFF PASS gsoa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gsoa_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gsoa: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS gsoa_merge_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gsoa_slice_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gsoa_eco_a: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS gsoa_eco_b: 31 passed; not applicable: antenna, rebuilt, faults
    PASS utilization: 45.9% at the floorplan (1591.9 um2 of cells in 3471.2 um2), target 46% +-1
    PASS eco_size/gates: 44 gates (26 patch cells on spares, 18 spare buffers), limit under 150
    PASS eco_size/moved: 0 of 12458 placed cells moved (0.00%), limit 1% (124 cells)
    PASSED: 42 readbacks against sign-off, 0 failures
    (release-1.4, eco_b's own equivalence run)
        Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Not checked
-----------

The trials eq-1 to eq-4 ran outside the project's build on copies of its inputs. The fabric reset testbench and the four-state reset check's torn-access case run on the RTL alone. No testbench stops a clock. Sign-off's DRC samples windows of each die. The macros have a typical view only, so every figure through them is an estimate. Review finding B1 (the flow's hold minimum on the merge's bus inputs) is open, and so is P1 (the double retire's longer effect), which the interface specification states.
