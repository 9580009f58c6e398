Release 1.6
===========

Release 1.6 mends the register bridge's answer after a fabric reset while ``clk`` is stopped, and makes the top and both revisions' tops again. It is commit ``7ffab8e``, built and judged by the run ``release-1.6``: ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout beside the locked limits, with an empty HOME, from 2026-12-25 22:11 to 23:29 UTC on 15 cores, then ``make release`` on each configuration (23:31 UTC to 00:12 UTC on 2026-12-26). Every configuration gave SIGNOFF PASS in both, and every own script passed.

Cause
-----

With ``clk`` stopped in the cycle between the core half's start of a word access and its acknowledge, a fabric reset and a word access made after the release ended with that access answered OKAY and never executed. The fabric half withdrew the request at its reset and, once its reset registers and its settling count had run out, saw the acknowledge low and raised the new access's request while ``clk`` was still stopped. When ``clk`` ran again, the access started before the fall executed at the first edge and raised the acknowledge, which the fabric half took as the new access's answer, with the old access's read data. The core half never saw the new request rise, because the request had been high at its synchronizer without a break, so its ``armed`` flag stayed low. A write was lost, and a read returned another register's value.

No count of ``hclk`` edges in the fabric half can cover a stopped ``clk``. The stopped-clock cases added to the fabric reset testbench (``38e24e3``) show the fault on the core half of release 1.5: 273 errors in 1,188 points, for example::

    ERROR stopped_clock_in_access point 6987 at 850762.5000 ns: the CONTROL write after the release is answered OKAY and executed 0 times
    ERROR stopped_clock_in_access point 6987 at 850762.5000 ns: the CONTROL read behind the write returns 00000083, not 000000c3
    CASE stopped_clock_in_access: FAIL, 246 errors (360 points, cut access executed 360, not executed 0, ended before the fall 0, longest data phase 11 edges after clk runs)
    CASE stopped_clock_write_read: FAIL, 18 errors (414 points, cut access executed 175, not executed 70, ended before the fall 169, longest data phase 11 edges after clk runs)
    CASE stopped_clock_read: FAIL, 9 errors (414 points, cut access executed 175, not executed 70, ended before the fall 169, longest data phase 11 edges after clk runs)

The fault also occurs when ``clk`` stops one or two edges before the start, since the core half then starts the access from a request that it saw before the stop.

Fix
---

The core half's acknowledge is set asynchronously by the core half's own synchronizer on ``hresetn``, so it rises as ``hresetn`` falls, also while ``clk`` is stopped, and is held until ``fabric_reset`` has fallen and the request has been seen low (``4fa4ba7``). The fabric half raises no request while it sees the acknowledge, so an access started before the fall completes in the core when ``clk`` runs and its answer is dropped before the first request after the release rises. A request that the core half sees before its seven settling cycles waits armed for them. With no request high, the acknowledge falls at the fifth ``clk`` edge after ``hresetn`` rises, so at the specified clocks the first request after a release still rises at the seventh ``hclk`` edge at which ``hresetn`` is high, and no wait-state count changes.

A first version held the acknowledge until the seven settling cycles had passed. The review of the change (design review A1) showed that its fall then came up to 11.8 ns after the ``hclk`` edge before the release, and that the 0.889 ns that the constraints allow on its path moved the first request to the eighth edge at 7 of 200 clock phases. The version released ends the hold seven cycles earlier and kept every phase at the seventh edge with both paths at their bound. The first version was laid out once in the project's checkout (``top-1`` below) and not released.

Three checks follow the change. The constraints bound ``hresetn``'s path to the acknowledge's set as they bound the other ends of the core half's synchronizer. The crossing check lists the set under a scheme of its own, with its reason, because the reset scheme wants an asynchronously set register to feed one register of its own clock. The four-state check's torn access case holds both synchronizers' outputs in its reference copy, since the fabric half's acknowledge synchronizer now samples the fall of ``hresetn`` through the core half's synchronizer, and lets it settle to either value. The faulty core half without the veto takes the same change, and the fabric reset testbench still fails on it.

The slices, the merge and both revisions' partitions are unchanged: their final DEFs equal, byte for byte, those of a rebuild of release 1.5's RTL (``f00c302``) in another checkout. The top was synthesized and laid out again, and both revisions' tops are copies of it. The top's netlist has 2,249 cells at synthesis (2,257 before). Its last repair after routing found 18 endpoints below the flow's hold margin, the worst an emit input of slice 2 at +3.7 ps, and added 662 hold buffers to lift them to +8.4 ps, where release 1.5's added 117, so the top has 8,353 placed cells against 7,783 and 844.5 um2 of cells against 809.4. Sign-off's hold at FF is +9.0 ps, and the top draws 77.47 mW against 77.43 mW.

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
     - +33.8 ps
     - +9.0 ps
     - 77.47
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
     - +5.5 ps
     - +9.0 ps
     - 77.48
   * - ``gsoa_eco_b``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +33.8 ps
     - +9.0 ps
     - 77.43

Before and after at the top, release 1.5 against release 1.6:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - First word access after a release with ``clk`` stopped in an access (fabric reset testbench)
     - answered OKAY, not executed (273 errors in 1,188 points)
     - executed once, OKAY (0 errors)
   * - ``gsoa`` setup at SS, hold at FF
     - +37.2 ps, +8.5 ps
     - +33.8 ps, +9.0 ps
   * - ``gsoa_eco_a`` setup at SS
     - +10.3 ps
     - +5.5 ps
   * - Flat timing, func setup at SS: base, ``eco_a``, ``eco_b``
     - +21.76 ps, +8.32 ps, +33.68 ps
     - +30.42 ps, +2.01 ps, +31.13 ps
   * - Top cells (SLVT share)
     - 7,783 (0.4%)
     - 8,353 (0.9%)
   * - Top power at TT
     - 77.43 mW
     - 77.47 mW

Own scripts of the run on the base: floorplan checks (slice 45.9%, merge 46.1% at the floorplan, top 325.08 x 162.54 um), feed points, scan (17,722 flops on 34 chains, longest 656), four-state reset on the RTL and the netlists, flat timing (func setup +30.42 ps and hold +13.97 ps at SS, hold +3.74 ps at FF, farthest port register 16.8 ps from the mean; shift setup +671.40 ps), levels (SLVT 8.3%, 26.8%, 0.9% and 12.1% of 77,349 cells), spares, the merge's directed testbench, the slice queue testbench and the fabric reset testbench with its stopped-clock cases passed. Both revisions' own scripts passed: the equivalence runs (``eco_a`` EQUIVALENT in 5 s, ``eco_b`` in 22 s), scan, four-state reset on the netlists, flat timing (``eco_a`` +2.01 ps setup at SS and +3.73 ps hold at FF, ``eco_b`` +31.13 ps and +3.74 ps), size (``eco_a`` 63 gates and 24 of 19,164 cells moved, ``eco_b`` 44 gates and none moved) and ``eco_a``'s except list. ``make handoff`` read back 42 of 42 views against the sign-off runs. IR drop: slice 0.24%, merge 0.40%, top 0.83%.

``eco_a``'s margins at the top fell with the new top: +5.5 ps at sign-off, on ``setup_ready`` from the top's pin to the merge's, and +2.01 ps in the flat timing across the hierarchy, whose worst path was not read.

Mutants: slice 27 of 30 and 19 of 20, merge 27 of 30 and 18 of 20, top 28 of 30 and 18 of 20, with the survivors of release 1.5 (test plan, Mutants). The top's draw holds mutants in both halves of the bridge, each caught by the locked testbench's run ``fabric_reset`` or ``registers``. Coverage 100% of lines and branches at every level.

Two runs in the project's checkout came before the release. ``top-1`` laid out the top with the first version of the change and ran its sign-off, which failed the crossing check (besides the checks that read the partitions' runs)::

    FAIL  crossings    11 of 12 items passed, 124 s
        fail reset/rst_n: hresetn to u_bridge_core.acknowledge: stage 1 of 2 (u_bridge_core.acknowledge) must feed one flip-flop of its own clock and nothing else, and feeds u_ahb_slave.u_acknowledge_sync.capture, u_bridge_core.acknowledge

The reset scheme takes every register that the synchronizer's asynchronous output reaches as the first stage of a chain. The set is meant to reach the other domain, through its acknowledge synchronizer, so the configurations list it under the scheme ``other`` with the reason, as they list the AHB-Lite response registers that ``hresetn`` clears. ``top-2`` laid out the released version and passed every check but those that read the partitions' runs and the record of release 1.5's figures.

Excerpts of the reports
-----------------------

::

    SIGNOFF PASS gsoa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsoa_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsoa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS gsoa_slice_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gsoa_merge_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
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
    PASS  crossings    13 of 13 items passed
        note: listed with a reason, and not verified: other/rst_n, other/hresetn, other/hresetn#2
    CASE stopped_clock_in_access: pass (360 points, cut access executed 360, not executed 0, ended before the fall 0, longest data phase 11 edges after clk runs)
    CASE stopped_clock_write_read: pass (414 points, cut access executed 191, not executed 54, ended before the fall 169, longest data phase 11 edges after clk runs)
    CASE stopped_clock_read: pass (414 points, cut access executed 191, not executed 54, ended before the fall 169, longest data phase 11 edges after clk runs)
    AHB RESET PASS
    [INFO RSZ-0046] Found 18 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 662 hold buffers.
    PASS slvt/gsoa: 0.9% of 8353 cells are SLVT, limit 32%
    PASS setup: worst slack 2.01 ps, total 0.00 ps   (eco_a, flat, func, SS)
    PASSED: 42 readbacks against sign-off, 0 failures

Not checked
-----------

The fabric reset testbench and the four-state reset check's torn-access case run on the RTL alone, and every testbench runs at the specified clocks only. The bridge at other clocks that the integration notes allow and with delays on its crossings was simulated only by the design review's own cases (findings A1 and A2), and metastable sampling, test mode and scan with the new set were worked through by reading. Sign-off's DRC samples windows of each die. The macros have a typical view only, so every figure through them is an estimate. Review finding B1 (the flow's hold minimum on the merge's bus inputs) is open, and so is P1 (the double retire's longer effect), which the interface specification states. Why 18 endpoints of the new top came out of routing below the flow's hold margin was not looked into further.
