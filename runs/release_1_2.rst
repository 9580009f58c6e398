Release 1.2
===========

Release 1.2 is not yet cut. Its candidate brings the block's workload power at TT from 164.2 mW to 76.5 mW at the same function, clock, outline, pins and macro places, against the goal of at most 147.5 mW. The candidate commit ``53f056d`` was built and judged by the run ``release-1.2-rc3``: ``make signoff`` on a clean clone of that commit beside the locked limits, started with an empty HOME and only PATH, FLOW_HOME and PDK_ROOT set, from 21:32 to 22:53 UTC on 2026-12-22, with ``SIGNOFF_FLAGS=--record``. ``make release`` then ran the sign-off command with ``--release`` on each of the five configurations that had passed, in the same checkout, with ``SIGNOFF_JOBS=4`` (``gsoa_eco_b`` with 8), from 21:41 to 23:04 UTC; each gave SIGNOFF PASS.

The base and ``eco_b`` passed at every level, but ``eco_a``'s merge failed its equivalence, gate-level simulation and RTL checks: on the frozen outline the layout's repair had left the stream-out load condition beside an inverted copy of it, and the all-layer script took the copy. Commit ``5d6b038`` makes the script take only a condition that passes the readies while high, judged from the Liberty function of each gate where the condition meets them. In a checkout of that commit, on a copy of the candidate run's base layouts and sign-off runs, ``eco_a`` was made again and its sign-off runs passed (run ``eco-6``, section Verdicts). A whole ``make signoff`` of one commit with the fix has not run, so release 1.1 stays the signed-off release, and ``runs/signoff.csv`` keeps release 1.1's figures.

Power before and after
----------------------

The figures are the sign-off command's workload power at TT in mode ``func`` over the whole 7,904 ns workload run, with 2 mW added for each macro, as in release 1.1. Before is run ``power-1.1`` (the layouts of release 1.1, broken down in Power of release 1.1), after is run ``release-1.2-rc3`` (broken down in Power of release 1.2), and ``eco_a``'s top run ``eco-6``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release 1.1 (mW)
     - Release 1.2 (mW)
     - Change
   * - ``gsoa_slice``
     - 36.64
     - 16.23
     - -55.7%
   * - ``gsoa_merge``
     - 15.67
     - 9.71
     - -38.0%
   * - ``gsoa`` (the goal: at most 147.5 mW)
     - 164.20
     - 76.49
     - -53.4%
   * - ``gsoa_eco_a``
     - 164.22
     - 76.49 (``eco-6``)
     -
   * - ``gsoa_eco_b``
     - 164.20
     - 76.45
     -

By group and unit, the saving is all in the register files' clock pins. The other groups moved by about 0.1 mW or less in each level. The top's hold delay cells fell from 1,618 to 538 (0.10 to 0.03 mW), as the top's layout was rebuilt on the partitions' new views; that was not a change made for power, and its cause was not traced.

.. list-table::
   :header-rows: 1

   * - Level
     - Group or unit
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - slice
     - macros, Liberty internal power (4 macros)
     - 24.18
     - 3.77
   * - slice
     - macros with the added 2 mW each
     - 32.74
     - 12.34
   * - slice
     - unit: ring interface (three banks and their gates)
     - 18.57
     - 4.21
   * - slice
     - unit: table
     - 6.27
     - 0.25
   * - slice
     - clock tree buffers
     - 1.35
     - 1.24
   * - slice
     - clock gates (145 before, 153 after)
     - 0.31
     - 0.34
   * - merge
     - macros, Liberty internal power (1 macro)
     - 6.05
     - 0.10
   * - merge
     - unit: token FIFO
     - 6.30
     - 0.36
   * - top
     - the partitions' power (four slices and the merge)
     - 162.21
     - 74.63
   * - top
     - the top's own cells
     - 1.99
     - 1.85

The 34 mW that the configuration adds for the 17 macros is now 44% of the block's power. The remaining logic draws about 25 mW, as before.

What changed since release 1.1
------------------------------

#. **Register file clock gates** (``9b69225``, ``db74298``). Every register file wrapper clocks ``wclk`` and ``rclk`` through a clock gate enabled by the port's own write or read enable, with ``scan_en`` as its test enable. The breakdown of release 1.1 had found the clock pins of the 17 macros running every cycle, at about 3.0 mW a pin, although the ring banks read and write in about 21% of the workload's cycles and the tables and the token FIFO in about 2%. This change alone took the top from 164.2 to 76.6 mW (run ``gates-1``). Its review round is in the design review (section Review of the register files' clock gates, P1 to P4).
#. **Clock taps refuse an inverted net** (``94d1c34``). The query that hangs each gate on the net above a register's leaf now follows that net back to the clock port through buffers and an even number of inverters only, which closes review item P1. The tree is built from buffers, so the layouts did not change: the three final DEFs equal those of ``gates-1`` byte for byte.
#. **eco_a on the new base** (``a0609da``). The layout's repair had copied the stream-out load condition into three gates of one function (a NOR, and an OR behind an inverter twice), and the all-layer script found no single condition. The connection search now compares the Liberty functions of such copies over the nets that their cones share, and takes one of them when they agree; a gate of family OA211 behind ``so_ready`` gets the OA221 form. The ``[frozen]`` except list was written anew from the layout log (in run ``eco-6``: 5 replaced, 6 moved).
#. **eco_b on the new base** (``5330775``). Synthesis of the new base feeds the ring room register's inverted output straight into the start and append gates, with no inverter and no OA211 gate behind it, so the connection file of release 1.1 found nothing to stand in for. The patch now gives only the inverted, qualified ring room, which takes over every load of the register's output but its own hold logic and the scan chain. It is still metal-only: 26 patch cells and 18 spare buffers on spares, no cell added, removed, resized or moved. This was the first form tried on the new base.
#. **The metal-only script's timer** (``75985ad``), the first finding of the reading of release 1.1 (section below).
#. **Hand-off constraints for each corner** (``7ac7557``, ``65ad63a``), the second finding (section below).
#. **Outline frozen** (``b45eb2e``). The floorplan scripts derived each partition's outline from its current netlist's cell area at 46%, so the register files' clock gates (and the cells that synthesis arranged around them) had grown the slice from 4,742.6 to 4,755.9 um2, the merge from 5,865.4 to 5,948.2 um2 and the top from 319.68 x 159.84 to 320.76 x 160.38 um, with pins and macros moved accordingly, in run ``gates-1`` and in the candidate run ``release-1.2-rc2``. Every check had passed, since the goals bound the die area from above only. The slice and merge floorplans now take the cell areas that the netlists had at RTL freeze (1,539.4 and 2,404.5 um2) as settings, and the floorplans of all three levels equal those of release 1.1 in die area, pins and macro places (compared line by line with the floorplans that commit ``cdbbde6`` builds). The slice and the merge now start at 46.1%.
#. **The top's spare flops on ``clk`` only** (``136df49``). On the frozen outline one spare flop of the top's port group took the nearest register leaf, which belonged to ``hclk``, and its scan chain then crossed from ``clk`` to ``hclk``: the layout's own report read that path 352 ps short. The query now takes only leaves that reach the ``clk`` port. In every earlier layout the spare flops had happened to take leaves of ``clk``.

Candidates that the breakdown ruled out, with their figures from ``power-1.1``: the intake's skid buffer (384 flops without a gate) draws 0.59 mW a slice; the top's 1,618 hold delay cells 0.10 mW and its clock tree 0.51 mW; the merge's output registers, held by multiplexers because their enables come from the readies, 1.79 mW. With the goal met by a margin of 71 mW, none of these was changed, because each would move timing-critical logic (the intake's ready, the top's balancing, the merge's ready path) for well under 1% of the block's power. Leakage is 0.5 mW a slice and almost all of it is the macros', so no threshold voltage was changed.

Candidate runs
--------------

Two candidate runs on clean checkouts went before the run that cut the release. ``release-1.2-rc1`` on ``667cef7`` was stopped after ten minutes, when the project's checkout found 6 of the 42 hand-off readbacks easier than sign-off (fixed in ``65ad63a``). ``release-1.2-rc2`` on ``65ad63a`` gave SIGNOFF PASS on ``gsoa_slice``, ``gsoa_merge`` (both also with ``--release``) and ``gsoa``, and on ``gsoa_slice_eco_b`` and ``gsoa_merge_eco_a``, with the top at 76.62 mW; it was stopped when the figures that it recorded showed the grown outline (fixed in ``b45eb2e`` and ``136df49``).

Revisions on the new base
-------------------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Change on the new base
     - Cells
     - Sign-off (setup at SS, hold)
   * - ``eco_a``
     - all-layer script, except list written anew
     - 27 added, 5 replaced, 487 resized, 6 moved of 16,106 (0.04%), in run ``eco-6``
     - merge +12.3 ps, +5.5 ps; top +19.0 ps, +8.9 ps, 76.49 mW
   * - ``eco_b``
     - metal-only, connection file rewritten for the new gates
     - 26 spares and 18 spare buffers wired in, 76 nets drawn again, no cell added, removed, resized or moved
     - slice +22.1 ps, +10.6 ps; top +22.8 ps, +8.9 ps

Both are proved equivalent to their changed RTL in their sign-off runs and by ``make equivalence-eco-*``, and each revision's own testbench case is a run of its own. Both tops meet the power goal, so their rows left the pending list, which is now empty.

The metal-only script against sign-off's timer
----------------------------------------------

In release 1.1 the metal-only script read the paths through ``eco_b``'s patch at -5.5 ps where sign-off read +18.4 ps. The script then extracted the routed database with the router's own extraction, which gives about 15% more capacitance a net than the extraction that sign-off runs on the routed DEF. It now uses sign-off's extraction for the base and for the change (``signoff_extraction`` in ``flow/common/procs.tcl``).

On ``eco_b``'s layout of run ``eco-5`` (the base with the register files' gates, before its outline was frozen), a probe of the 50 worst paths through the 26 patch cells (``flow/common/patch_timing.tcl`` in the layout tool, and ``scripts/patch_path_sta.tcl`` in OpenSTA alone for one path) gave the following, in mode ``func`` at SS:

.. list-table::
   :header-rows: 1

   * - Timer and parasitics
     - Worst setup slack through the patch
   * - layout tool, router's extraction (the script of release 1.1)
     - +6.35 ps
   * - layout tool, sign-off's extraction (the script now), SS and FF loaded, or SS alone, or the sign-off run's own SPEF
     - +14.39 ps
   * - OpenSTA alone, the sign-off run's SPEF, the same path
     - +27.02 ps
   * - sign-off, the same endpoint (``u_table.fetch_pointer[2]``)
     - +27.02 ps

The extraction accounted for 8.0 ps, and is gone: with the sign-off run's SPEF the layout tool reads exactly what it reads with the script's own. The corners loaded and the mode changed nothing. The remaining 12.6 ps on this path lie in the layout tool's delays of the base's multi-input AND-OR cells on the same Liberty, netlist and SPEF: OA332x1 reads 6.2 ps slower, AO32x1 5.2 ps, AO332x1 0.5 ps, while the spare cells of the patch agree with OpenSTA within 0.05 ps. Over the 50 worst endpoints through the patch, the layout tool reads 0.4 to 14.5 ps (median 10.1 ps) less slack than sign-off's endpoint slack, and never more. The script therefore stays pessimistic by at most about 15 ps on these paths; it still judges only hold and leaves setup to sign-off, and says why.

Hand-off constraints for each corner
------------------------------------

In release 1.1 one constraint file served each revision, level and mode at every corner, with reference pins chosen with three corners loaded, and the slice's file read a port path 2.65 ps easier than sign-off at SS. Each hand-off folder now holds a file for each mode and corner (42 files), each written in a session with that corner alone. A first form let the layout tool choose the pins with one corner loaded: it read sign-off's figures in the slice, but 6 of the 42 readbacks of the merge were easier than sign-off by 0.07 to 0.54 ps, because the registers nearest the mean lie a fraction of a picosecond from it on either side and the layout tool's arrivals differ from sign-off's by about as much. Each file now names the pin that the sign-off run took at that mode and corner, read from the constraints that the run wrote out.

Every readback is now held to the sign-off run of its configuration at the same mode and corner (``scripts/handoff_against_signoff.py``, seen failing on ``tests/cases/handoff_against_signoff_bad``): a file that reads setup or hold better than sign-off by more than 0.05 ps fails. In run ``release-1.2-rc3`` all 42 files were written and read back, each without a warning and without an unconstrained endpoint, and all 42 read sign-off's figures within the rounding; ``eco_a``'s files there come from its failed layout. The comparison table is written to ``against_signoff.txt`` beside the readback figures.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 20 16 26 20 18

   * - Configuration
     - Run
     - ``make signoff`` (``--record``)
     - ``--release``
     - Setup (SS), hold (FF), power
   * - ``gsoa_slice``
     - ``release-1.2-rc3``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - +22.1 ps, +10.6 ps, 16.23 mW
   * - ``gsoa_merge``
     - ``release-1.2-rc3``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - +17.0 ps, +5.5 ps, 9.71 mW
   * - ``gsoa``
     - ``release-1.2-rc3``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - +22.8 ps, +8.9 ps, 76.49 mW
   * - ``gsoa_merge_eco_a``
     - ``release-1.2-rc3``
     - FAIL: gatesim, equiv, rtl (1,063 of 5,119 registers' next states differ)
     - not run
     - +12.6 ps, +5.5 ps, 9.71 mW
   * - ``gsoa_eco_a``
     - ``release-1.2-rc3``
     - FAIL: levels (the merge's verdict), 29 passed
     - not run
     - +18.8 ps, +8.9 ps, 76.49 mW
   * - ``gsoa_slice_eco_b``
     - ``release-1.2-rc3``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - +22.1 ps, +10.6 ps, 16.22 mW
   * - ``gsoa_eco_b``
     - ``release-1.2-rc3``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - +22.8 ps, +8.9 ps, 76.45 mW
   * - ``gsoa_merge_eco_a``
     - ``eco-6``
     - every check passes but ``record`` (run without ``--record``, against release 1.1's figures), 29 passed
     - not run
     - +12.3 ps, +5.5 ps, 9.71 mW
   * - ``gsoa_eco_a``
     - ``eco-6``
     - every check passes but ``record`` (against release 1.1's figures) and ``levels``, which reads the merge's verdict; 29 passed
     - not run
     - +19.0 ps, +8.9 ps, 76.49 mW

In ``release-1.2-rc3`` every own script passed on the base (floorplan, feed points, scan through all 34 chains, unknowns after reset, flat timing with func setup +17.7 ps and hold +18.5 ps at SS and +5.5 ps at FF, SLVT shares, spare cells) and on ``eco_b`` (flat timing func setup +18.1 ps at SS), and ``make equivalence-eco-eco_b`` proved ``eco_b``. On ``eco_a`` the own scripts passed too, but on the layout that failed equivalence, and ``make equivalence-eco-eco_a`` ended without a proof. In ``eco-6`` (a checkout of ``5d6b038`` on a copy of the candidate run's base, 22:27 to 22:55 UTC) ``make equivalence-eco-eco_a`` and the sign-off command's equivalence check both proved the merge. Its sign-off runs passed every check but ``record``, which compares with release 1.1's figures because the run was made without ``--record``, and, at the top, ``levels``, which reads the merge's verdict. Every own script then passed on ``eco_a`` (flat timing func setup +14.0 ps at SS, hold +5.5 ps at FF), and ``eco_a``'s except list, written from ``5d6b038``'s layout log, is current.

Excerpts of the sign-off reports
--------------------------------

From ``report.json`` of each sign-off run of ``release-1.2-rc3`` (check, item, text):

.. code-block:: text

   gsoa        goals  power_mw           76.486 (at most 147.5)
   gsoa        goals  die_area_um2       51098 (at most 54000)
   gsoa        goals  bench_latency_cycles  6 (at most 10)
   gsoa        power  total              76.49 mW on the run test=workload, mode func, corner TT
   gsoa        ir     drop/VDD           0.784 % (at most 2), 5.49 mV at u_slice3 (280.845, 51.6)
   gsoa        ir     drop/VSS           0.81471 % (at most 2), 5.7 mV at u_slice1 (146.061, 51.216)
   gsoa        slack  setup/func/SS      0.022826 ns (at least 0), setup_ready to u_merge/setup_ready
   gsoa_slice  power  total              16.23 mW on the run test=workload, mode func, corner TT
   gsoa_slice  slack  setup/func/SS      0.022083 ns (at least 0), tri_ready to u_queue.valid[0]$_DFF_P_/D
   gsoa_slice  ir     drop/VSS           0.21114 % (at most 1), 1.48 mV at clkbuf_leaf_22_clk (19.71, 16.2)
   gsoa_merge  power  total              9.712 mW on the run test=workload, mode func, corner TT
   gsoa_merge  slack  setup/func/SS      0.017036 ns (at least 0), scan_in[0] to g_input[0].u_input.g_entry[1].entry[12]$_DFF_P_/SI
   gsoa_merge  ir     drop/VDD           0.391 % (at most 1), 2.74 mV at output3781 (96.282, 45.63)
   gsoa_eco_b  goals  power_mw           76.445 (at most 147.5)
   gsoa_merge_eco_a  equiv  registers    1063 of 5119 registers' next states differ from the synthesised netlist

Layout pictures
---------------

``make runs-pictures`` drew these from the layouts in the project's checkout, whose final DEFs equal those of ``release-1.2-rc3`` byte for byte (and ``eco_a``'s those of ``eco-6``). The outline, pins and macro places are release 1.1's.

.. image:: gsoa_final.png
   :alt: The top after routing, with the slices along the south edge and the merge over slices 2 and 3

.. image:: gsoa_slice_final.png
   :alt: The slice after routing

.. image:: gsoa_merge_final.png
   :alt: The merge after routing

Not checked
-----------

- DRC is sampled by the sign-off command (the top: 103 of 512 windows, the slice 36 of 54, the merge 36 of 65), and no other draw ran on the layouts of release 1.2.
- The SRAM macros have only a typical view, so every figure on a path through a macro, the power and the IR drop are estimates. The saving rests on that view's energy per clock edge.
- The activity comes from a run without cell delays, so glitch power is left out, as in release 1.1.
- The gates close only as the testbench's workload drives the enables. The testbench checks the ports alone, so a gate left open would pass every run but the power figure (test plan, section Weaknesses).
- Release 1.2 itself: ``make signoff`` of one commit that holds ``5d6b038`` has not run on a clean checkout, and ``make release`` has not run on ``eco_a``'s two configurations.
- ``runs/signoff.csv`` keeps release 1.1's figures; the ``--record`` run of the candidate wrote its own, which were not committed because the run failed at ``eco_a``.
- ``eco-6`` ran in a checkout of ``5d6b038`` on copies of the candidate run's base layouts and sign-off runs, and without ``--record``.
- The hand-off files were read back by OpenSTA alone.
- The layout tool's slower delays of multi-input AND-OR cells were measured on ``eco_b``'s patch paths only.
