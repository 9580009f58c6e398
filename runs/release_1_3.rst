Release 1.3
===========

Release 1.3 mends two faults of the port behaviour that release 1.2 left or caused, sizes the merge's outline from its current cell area, and makes both revisions again on the new base. It is commit ``4d7c460``, built and judged by the run ``release-1.3``: ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout beside the locked limits, with an empty HOME (2026-12-23 13:15 to 14:25 UTC on 15 cores), then ``make release`` on each configuration.

In that run the base (slice, merge, top) and ``eco_b`` (slice, top) gave SIGNOFF PASS with ``--record`` and with ``--release``, and every own script passed but one: ``eco_a``'s ``[frozen]`` check and its own check of the except list failed, because that list, which ``scripts/frozen_except.py`` writes from the revision's layout log, was still release 1.2's. The list was written again (``0fd9373``, a change of the sign-off configuration alone), and the two ``eco_a`` configurations and their own scripts were run again in the same checkout, advanced to that commit, on the same layouts (section Verdicts).

What changed since release 1.2
------------------------------

#. **The core half drops a request raised after a fabric reset fell** (``8e663bc``, ``d91035b``). A word access raises its request at the first ``hclk`` edge of its data phase, or later when it waits for the previous acknowledge to fall, and the fabric half learns of a fall of ``hresetn`` only two or three edges late through its synchronizer and two plain registers. A request could therefore still rise after the fall, with write data that the master no longer drove: a back-to-back write of ``CONTROL`` (0x21) launched at the second edge after the fall took 0x19F from the bus and the core wrote 0x97. The request must stay at the first edge of the data phase, because the wait-state counts of the interface specification (and of the locked testbench) do not change, and it stays loaded from ``hclk`` registers alone, so the fall cannot be known there in time. The core half now has its own reset synchronizer on ``hresetn`` and two plain ``clk`` registers behind it, and starts a request only once they have shown ``hresetn`` high for seven cycles: a fall before the request rose reaches them by the second ``clk`` edge after the rise, before the third, at which an access starts. The seven cycles came from review finding N2, in which a stopped ``clk`` left the core half's view stale and lost the first access after the release.
#. **The shortest fabric reset** (``8e663bc``). The first access after a pulse that held one ``hclk`` edge or none was lost, because the fabric half saw no reset before the bus left it. AHB-Lite leaves the shortest reset to each component, and the interface specification and the integration notes now ask that ``hresetn`` stay low across at least three rising edges of ``hclk``.
#. **The head-pop ready of the merge's input buffer** (``5ab5b61``). With a marker at the head of a full buffer, the registered ready stayed low for the cycle in which the marker was popped, so on one slice B (one triangle), C (empty) and D gave setup an idle cycle after D's first triangle. The ready now also rises when the next cycle's head will be a marker and the next current token will name the slice, formed for the cycle without a load and with one, and the slice's entry of that cycle is written into the marker's slot as it pops. The interface specification drops its two exceptions. The merge pipeline model follows the new buffer (``241ae41``).
#. **The merge's outline from its own cell area** (``43f924b``, ``4cfa606``). The merge had kept the outline of its RTL-freeze netlist (2,404.5 um2) and started at 48.3%. The setting now holds this netlist's count (2,530.9 um2), the slices take the new width (59.3 um of core, 77.8 um tall), rounded up to the site grid so that the merge keeps the 45.9 um core height of its bus edge, and the die shrinks from 319.7 x 159.8 to 312.1 x 156.1 um. The feed points were written anew (24 VDD and 21 VSS bumps).
#. **Constraints of the new crossing** (``ec220ab``, ``7b8abe1``, ``4d7c460``). ``hresetn``'s paths into the core half's synchronizer are bounded to one ``clk`` period after the port's input delay, in each mode.
#. **eco_a on the new merge** (``4c4cc9a``), section below.
#. **Tests.** The fabric reset testbench at the AHB-Lite port (``tests/ahb_reset_tb.sv``, ``make check-ahb-reset``, with a bad copy of the core half that ignores ``hresetn``), 48 new cases of the merge's directed testbench with a third bad copy of the input buffer, and the locked testbench's third same-slice ending.
#. **Documents.** The interface specification states the core reset window that an access held after a fabric release meets, the window of either outcome at the core half, and the open limit N1. The integration notes add that before ``clk`` has first run after power-up a word access may also be answered with ERROR at once.

Runs before the release run
---------------------------

The layouts were first made in the project's checkout, where the merge's floorplan check read a die of 6,215 um2 against the goal of 6,200: the slice's width, rounded down to the site grid, left the merge's core 0.05% short of the 45.9 um height of its bus edge, and it grew a row pair (fixed in ``4cfa606``). The top's first layout read -1.1 ns of recovery at the core half's new synchronizer, from the hclk input delay of ``hresetn`` into ``clk``, and its repair, stuck on those paths, left the counters at -290 ps. Making the paths false (``ec220ab``) gave +16.9 ps, but the candidate run ``release-1.3-rc1`` on a clean checkout of ``699b4ca`` failed the top's ``constrained`` check, which wants a bound on every crossing path (fixed in ``7b8abe1``), and stopped ``eco_a`` on a gate that took ``so_ready`` inverted. The candidate run ``release-1.3-rc2`` on ``4c4cc9a`` then passed the slice and the merge and failed the top's shift-mode recovery against the functional bound (-1.04 ns at SS), and was stopped (fixed in ``4d7c460``).

eco_a on the new merge
----------------------

The repaired merge's base reads +3.7 ps at the layout flow's report where release 1.2's read +13, because its worst paths now run from the slice bus pins into the buffers' readies. Three forms of the revision were made on it in the project's checkout, judged by the revision's own timing after its repair:

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Start after the patch
     - After the repair
     - Gates (added and replaced)
     - Cells moved
   * - ``eco-8``
     - the merge's flow as in release 1.2
     - -19.9 ps, 836 endpoints
     - -4.0 ps
     - 170 + 10, over the limit of 150
     - 138 of 17,562
   * - ``eco-9``
     - the readies 15 ps later in the merge's flow
     - -13.1 ps, 662 endpoints
     - -0.00 ps
     - 57 + 8
     - 69 of 17,501
   * - ``eco-10``
     - as ``eco-9``, repair margin 1 ps
     - -13.1 ps
     - -1.6 ps
     - 71 + 8
     - 91 of 17,501

The form of ``eco-9`` is kept (``4c4cc9a``): the merge's flow times the readies 15 ps later than sign-off, because ``eco_a`` puts a gate that also takes the port's early term in place of every gate behind them; on that base the repair had turned the enable cones into their inverted sense, so the script takes a condition that passes the readies while low and inverts it with one added cell; and a miss that the repair leaves is printed and the revision still written, so that sign-off judges it on its extracted layout.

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
     - +26.6 ps
     - +10.2 ps
     - 16.22
   * - ``gsoa_merge``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +2.0 ps
     - +4.0 ps
     - 10.39
   * - ``gsoa``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +28.5 ps
     - +12.3 ps
     - 77.15
   * - ``gsoa_slice_eco_b``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +26.6 ps
     - +10.2 ps
     - 16.21
   * - ``gsoa_eco_b``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +28.5 ps
     - +12.3 ps
     - 77.11
   * - ``gsoa_merge_eco_a``
     - SIGNOFF PASS (second pass)
     - SIGNOFF PASS
     - +1.2 ps
     - +3.5 ps
     - 10.41
   * - ``gsoa_eco_a``
     - SIGNOFF PASS (second pass)
     - SIGNOFF PASS
     - +11.2 ps
     - +12.3 ps
     - 77.18

Own scripts of the run: floorplan checks (slice 45.8%, merge 46.0% at the floorplan, merge die 6,149.5 um2, top 312.1 x 156.1 um), feed points, scan (longest chain 656 flops), four-state reset on the RTL and the netlists, flat timing (func setup +23.65 ps and hold +20.39 ps at SS, hold +5.58 ps at FF; shift met), levels (SLVT 2.0%, 26.4%, 5.1%, 7.9% of all cells), spares, the merge's directed testbench and the fabric reset testbench passed. ``eco_b``'s own scripts passed, its flat timing too. ``eco_a``'s flat timing passed at +6.64 ps setup (SS) and +5.56 ps hold (FF), its size 65 gates (57 added, 8 replaced) and 69 of 16,529 cells moved (0.42%). The 42 hand-off readbacks passed. IR drop: slice 0.26%, merge 0.47%, top 0.88%.

Mutants: slice 28 of 30 and 19 of 20, merge 27 of 30 and 19 of 20, top 29 of 30 and 18 of 20. The merge's survivors 0, 30 and 99 are those that its directed testbench catches (test plan, Mutants). Survivor 14 is new: ``popping_hold`` stuck at 0 where a marker joins the tail, in slice 0. The directed testbench passes that mutant too (run in the project's checkout), because no case pops a head marker without a load in the cycle in which a marker joins the tail. It is listed in the test plan.

Excerpts of the sign-off reports
--------------------------------

::

    SIGNOFF PASS gsoa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsoa_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsoa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS gsoa_slice_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsoa_eco_b: 30 passed; not applicable: antenna, rebuilt, faults, record
    FAIL  frozen       5 of 7 items passed, 82 s                         (gsoa_merge_eco_a, first pass)
            fail listed: 36 frozen.except names that match no change: _11637_, _11714_, ...
    PASS eco_size/gates: 65 gates (57 added, 8 replaced), limit under 150
    PASS eco_size/moved: 69 of 16529 placed cells moved (0.42%), limit 1% (165 cells)
    PASS utilization: 46.0% at the floorplan (2530.9 um2 of cells in 5504.8 um2), target 46% +-1

Not checked
-----------

The fabric reset testbench and the four-state reset check's torn-access case run on the RTL alone. No testbench stops a clock, so review finding N2 rests on the review's own case. Review finding N3 rests on gate delays and was not simulated. Review finding N1 (idle cycles after three or more single-triangle invocations with markers in a row on one slice) is open. Sign-off's DRC samples windows of each die. The macros have a typical view only, so every figure through them is an estimate.
