Release 1.2
===========

Release 1.2 brings the block's workload power at TT from 164.2 mW to 77.1 mW at the same function, clock, outline, pins and macro places, against the goal of at most 147.5 mW, and mends two faults of the port behaviour that were found after its candidate run. It is commit ``c5da5b8``, built and judged by the run ``release-1.2``: ``make signoff`` on a clean clone of that commit beside the locked limits, started with an empty HOME and only PATH, FLOW_HOME and PDK_ROOT set, from 06:08 to 07:35 UTC on 2026-12-23, with ``SIGNOFF_FLAGS=--record``. ``make release`` then ran the sign-off command with ``--release`` on each configuration in the same checkout, with ``SIGNOFF_JOBS=4``, as soon as its ``make signoff`` run had passed.

All seven configurations gave SIGNOFF PASS in both. Every own script passed but two, which stand on the pending list, so the block is not signed off in full: the merge's floorplan check reads 48.3% at the floorplan against the starting utilization of 46% +-1, because the input buffer's repair added about 115 um2 of cells after the outline was frozen at RTL freeze, and the outline was kept; and ``eco_a``'s flat timing across the hierarchy misses setup by 2.61 ps at SS (section Repairs after the candidate). ``runs/signoff.csv`` holds this run's figures.

Power before and after
----------------------

The figures are the sign-off command's workload power at TT in mode ``func`` over the whole 7,904 ns workload run, with 2 mW added for each macro, as in release 1.1. Before is run ``power-1.1`` (the layouts of release 1.1, broken down in Power of release 1.1), after is run ``release-1.2``. The breakdown by group and unit below and in Power of release 1.2 comes from the candidate run ``release-1.2-rc3``, before the repairs, which added 0.52 mW at the merge (the input buffer's trailing markers) and 0.66 mW to the whole block.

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
     - 10.23
     - -34.7%
   * - ``gsoa`` (the goal: at most 147.5 mW)
     - 164.20
     - 77.15
     - -53.0%
   * - ``gsoa_eco_a``
     - 164.22
     - 77.17
     -
   * - ``gsoa_eco_b``
     - 164.20
     - 77.11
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
#. **A fabric reset launches a whole access or none** (``90c3c11``, ``f457ff3``), section Repairs after the candidate.
#. **Trailing markers in the merge's input buffer** (``8e84c64``, ``f8f229a``), section Repairs after the candidate, with one round of the design review (section Review of the merge input buffer) and the merge pipeline model of the new buffer.
#. **eco_a on the new merge** (``a91f855``) and **a fast port buffer in the merge** (``2fed94b``).
#. **ECO size limits checked** (``3fff22a``), and a directed testbench of the merge's input buffer for three mutants that the locked testbench leaves alive (``b43de40``, ``397774c``).

Candidates that the breakdown ruled out, with their figures from ``power-1.1``: the intake's skid buffer (384 flops without a gate) draws 0.59 mW a slice; the top's 1,618 hold delay cells 0.10 mW and its clock tree 0.51 mW; the merge's output registers, held by multiplexers because their enables come from the readies, 1.79 mW. With the goal met by a margin of 71 mW, none of these was changed, because each would move timing-critical logic (the intake's ready, the top's balancing, the merge's ready path) for well under 1% of the block's power. Leakage is 0.5 mW a slice and almost all of it is the macros', so no threshold voltage was changed.

Candidate runs
--------------

Three candidate runs on clean checkouts went before the run ``release-1.2``. ``release-1.2-rc1`` on ``667cef7`` was stopped after ten minutes, when the project's checkout found 6 of the 42 hand-off readbacks easier than sign-off (fixed in ``65ad63a``). ``release-1.2-rc2`` on ``65ad63a`` gave SIGNOFF PASS on ``gsoa_slice``, ``gsoa_merge`` (both also with ``--release``) and ``gsoa``, and on ``gsoa_slice_eco_b`` and ``gsoa_merge_eco_a``, with the top at 76.62 mW; it was stopped when the figures that it recorded showed the grown outline (fixed in ``b45eb2e`` and ``136df49``). ``release-1.2-rc3`` on ``53f056d`` passed the base and ``eco_b`` at every level with ``--record`` and ``--release``, at 76.49 mW, and failed ``eco_a``'s merge on equivalence (1,063 of 5,119 registers), because the all-layer script had taken an inverted copy of the stream-out load condition; ``5d6b038`` fixed the script, and run ``eco-6`` showed the fix on a copy of that run's base (merge +12.3 ps, top +19.0 ps).

Repairs after the candidate
---------------------------

Three faults were mended after the candidate run, and the top and the merge were laid out again with both revisions on the new base.

A fall of ``hresetn`` next to an ``hclk`` edge could launch a torn bridge access. The AHB-Lite slave's data phase flag was cleared by ``hresetn`` itself, so ``launch`` could fall inside the setup window of the request and the held bus, which have no reset, and the core could execute an access mixed from two (for example a ``CONTROL`` write with an address bit of the previous write and the data of the next read). No zero-delay simulation shows this, so the four-state reset check gained a case in which ``hresetn`` falls in the time step of an ``hclk`` edge at which ``launch`` is high and every bit that samples the fall is driven unknown. On the old slave it fails:

.. code-block:: text

   RESET X EDGE: u_ahb_slave.bus_address sampled hresetn's fall: 0000000001 with the fall, 0000001000 without it, now 000000x00x
   RESET X EDGE: u_ahb_slave.bus_write sampled hresetn's fall: 1 with the fall, 0 without it, now x
   ERROR: tests/reset_x_tb.sv:236: the request to the core is x at clk cycle 329

The flag is now a plain ``hclk`` register. Only ``ahb_hreadyout`` and ``ahb_hresp`` keep the direct clear, they feed nothing but the next state of ``ahb_hreadyout``, and the slave ignores ``ahb_hready`` while its own data phase is open, because the bus returns it from ``ahb_hreadyout``. The fabric side has its second plain register after the synchronizer, and the ``hresetn`` crossing entry of every configuration names the two response registers alone. The case passes in all four placements (read launched at the edge or behind the write, the register behind the synchronizer settling to its old or its new value), and check-bad-reset-x-torn runs it on the old slave.

In one slice the first marker at a switch cost a cycle: the entry behind a marker had to be in the input buffer's second slot, which the previous invocation's last triangle held, and the buffer's registered ready let the slice refill it only after the pop. The locked testbench's ``strips`` run holds this case. A marker that arrives behind a triangle now rides in that triangle's slot, and the slot turns into the marker when the triangle loads (design review, section Review of the merge input buffer). The first form formed the join from the slice bus's valid and marker bit in six to seven gates, and missed the pin budget in the layout tool's timing after routing. Every next state is now formed for each value of the bus valid and marker bit and of the readies, with the readies alone in the last gate, because ``eco_a`` adds a gate to their paths:

.. list-table::
   :header-rows: 1

   * - Trial layout of the merge (project checkout)
     - Setup at SS after routing
     - ``eco_a`` after routing
     - Worst path
   * - join formed from the bus in six gates
     - -19.7 ps
     - not made
     - ``slice0_marker`` to the buffer's fields
   * - join from registers, the bus selecting last
     - +6.1 ps
     - -10.6 ps
     - ``setup_ready`` to the read pointer, under ``eco_a``
   * - the readies alone in the last gate
     - +14.6 ps
     - +1.6 ps
     - ``so_ready`` to ``in_ready``, under ``eco_a``

A port that the last repair leaves without its buffer gets a new one after every repair, and in one trial the BUFx4 LVT cell that the merge then used cost a slice valid 37.5 ps (-27.6 ps at the input buffer's ready); the merge now takes a BUFx6f SLVT cell there. On the new merge ``eco_a``'s all-layer script met gates that it did not know behind the readies: a load condition that the repair had split into a part and the whole, a delay cell and an AO21 behind a ready's input buffer, and a pin that keeps setup's ready inverted. It now handles each (commit message of ``a91f855``).

The requirements' size limits of an ECO had no check that fails: the layout steps printed the figures, and sign-off's ``frozen`` check has no limit. ``scripts/eco_size.py`` now fails a revision at 150 gates added and replaced (for ``eco_b``, spares and spare buffers wired in) or at more than 1% of its partition's placed cells moved, runs in each revision's checks, and is seen to fail on ``tests/cases/checks_bad``.

``eco_a`` closes in sign-off at each level (+2.5 ps at the merge, +1.8 ps at the top), but the flat timing across the hierarchy reads -2.61 ps at SS (total -25.87 ps) from ``setup_ready`` through the patch's OA22 to ``u_merge/u_output.so_data[222]``, whose clock arrives 54 ps before the top's mean, where the merge's own run allows for 31 ps:

.. code-block:: text

   578.0  907.5 v input external delay
    18.9  929.0 v input4348/Y (BUFx6f_ASAP7_75t_SL)
    19.9  948.9 v u_merge/input1320/Y (BUFx12f_ASAP7_75t_SL)
    58.9 1007.7 v u_merge/eco_a__11821_/Y (OA22x2_ASAP7_75t_SL)
    38.3 1046.0 v u_merge/_14920_/Y (AND2x6_ASAP7_75t_SL)
    30.0 1076.1 ^ u_merge/rebuffer1303/Y (INVx6_ASAP7_75t_SL)
    32.2 1108.3 ^ u_merge/_15153_/Y (AO32x1_ASAP7_75t_SL)
          -2.6   slack (VIOLATED)

The change replaces each gate behind the readies' input buffers by one of the same function that also takes the early term, so the readies pass as many gates as in the base, but slower ones: the OA22x2 that stands for an AND2x4 drives its 6.4 fF in 58.9 ps. Two further forms were tried in the project's checkout on the same base. Splitting each AND that takes both readies into the NAND's OAI22 and a strong inverter left -1.7 ps after the layout step's repair, on another pair gate (an OA221 for an AND3). Letting that repair trade more area for slack (``set_opt_config -area_per_period 20``) left +3.0 ps on the layout tool's timing, against +1.6 ps, and in the trial ``eco-7`` (the project's checkout on the same base, sign-off of the merge and the top and the flat check) +3.6 ps at the merge, +4.9 ps at the top and +0.54 ps flat at SS, at 84 cells added and 11 replaced (95 gates) and 26 cells moved (0.16%). That form is committed in ``c49d72d``, after the release commit; no whole ``make signoff`` has run on it, so the release's miss stays on the pending list until one does. The split form is not kept.

The merge's floorplan now holds 2,524.9 um2 of cells in the 5,227.2 um2 of its core outside the macro and its halo, 48.3% against the 46% at which its outline was sized at RTL freeze (2,404.5 um2). The outline was kept, so that the die, pins and macro places stay release 1.1's: the slice's width follows the merge's area, so a new merge outline would move every partition and pin of the block. The merge routes at +13.0 ps with 56.4% of its rows used, and the miss stands on the pending list.

Revisions on the new base
-------------------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Change on the new base
     - Cells
     - Sign-off (setup at SS, hold)
   * - ``eco_a``
     - all-layer script, which knows the new gates behind the readies; except list written anew
     - 69 added, 11 replaced, 361 resized, 7 moved of 16,296 (0.04%)
     - merge +2.5 ps, +3.2 ps; top +1.8 ps, +8.5 ps, 77.17 mW
   * - ``eco_b``
     - metal-only, connection file rewritten for the new gates
     - 26 spares and 18 spare buffers wired in, 76 nets drawn again, no cell added, removed, resized or moved
     - slice +22.1 ps, +10.6 ps; top +18.6 ps, +8.5 ps, 77.11 mW

Both are proved equivalent to their changed RTL in their sign-off runs and by ``make equivalence-eco-*``, and each revision's own testbench case is a run of its own. Both tops meet the power goal. The figures are those of run ``release-1.2``.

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
     - ``release-1.2``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - +22.1 ps, +10.6 ps, 16.23 mW
   * - ``gsoa_merge``
     - ``release-1.2``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - +13.0 ps, +3.0 ps, 10.23 mW
   * - ``gsoa``
     - ``release-1.2``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - +18.6 ps, +8.5 ps, 77.15 mW
   * - ``gsoa_merge_eco_a``
     - ``release-1.2``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - +2.5 ps, +3.2 ps, 10.26 mW
   * - ``gsoa_eco_a``
     - ``release-1.2``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - +1.8 ps, +8.5 ps, 77.17 mW
   * - ``gsoa_slice_eco_b``
     - ``release-1.2``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - +22.1 ps, +10.6 ps, 16.22 mW
   * - ``gsoa_eco_b``
     - ``release-1.2``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - +18.6 ps, +8.5 ps, 77.11 mW

In ``release-1.2`` every own script passed on the base but the merge's floorplan check: floorplans of the slice (46.1%) and the top, feed points, scan through all 34 chains (17,472 flops, longest 655), unknowns after reset with the torn-access case, flat timing with func setup +17.8 ps and hold +17.6 ps at SS and +5.5 ps at FF (port registers at most 24.2 ps from the mean), SLVT shares (6.1% of all cells), spare cells, and the ECO size check of both revisions (``eco_a`` 80 gates and 7 moved cells, ``eco_b`` 44 gates). On ``eco_b`` every own script passed (flat func setup +14.4 ps at SS). On ``eco_a`` every own script passed but the floorplan check of its merge (48.3%, as the base) and flat timing (func setup -2.61 ps at SS, hold +17.5 ps, +5.5 ps at FF). ``make equivalence-eco-eco_a`` and ``-eco_b`` proved both revisions, and all 42 hand-off readbacks passed against the sign-off runs.

In the candidate run ``release-1.2-rc3`` (``53f056d``) the base and ``eco_b`` had passed and ``eco_a``'s merge had failed equivalence on 1,063 registers, fixed in ``5d6b038`` and shown in run ``eco-6``. Its figures are in the runs table.

Excerpts of the sign-off reports
--------------------------------

From ``report.json`` of each sign-off run of ``release-1.2`` (check, item, text):

.. code-block:: text

   gsoa        goals  power_mw           77.15 (at most 147.5)
   gsoa        goals  die_area_um2       51098 (at most 54000)
   gsoa        goals  bench_latency_cycles 6 (at most 10)
   gsoa        ir     drop/VDD           0.78457 % (at most 2), 5.49 mV at u_slice3 (280.845, 51.6)
   gsoa        ir     drop/VSS           0.815 % (at most 2), 5.71 mV at u_slice1 (146.061, 51.216)
   gsoa        slack  setup/func/SS      0.018565 ns (at least 0), setup_ready to u_merge/setup_ready
   gsoa_slice  slack  setup/func/SS      0.022083 ns (at least 0), tri_ready to u_queue.valid[0]$_DFF_P_/D
   gsoa_slice  ir     drop/VSS           0.21114 % (at most 1), 1.48 mV at clkbuf_leaf_22_clk (19.71, 16.2)
   gsoa_merge  slack  setup/func/SS      0.013043 ns (at least 0), slice0_marker to g_input[0].u_input.occupied[1]$_DFF_P_/D
   gsoa_merge  ir     drop/VDD           0.46557 % (at most 1), 3.26 mV at output4166 (96.66, 46.17)
   gsoa_merge_eco_a slack  setup/func/SS      0.002482 ns (at least 0), setup_ready to u_output.so_data[222]$_DFFE_PP_/D
   gsoa_merge_eco_a equiv  registers          5238 of 5238 registers' next states proved equal to the synthesised netlist
   gsoa_eco_a  slack  setup/func/SS      0.00175 ns (at least 0), setup_ready to u_merge/setup_ready
   gsoa_eco_b  goals  power_mw           77.109 (at most 147.5)
   gsoa_merge  mutants all                93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent); 

Layout pictures
---------------

``make runs-pictures`` drew these in the checkout of run ``release-1.2``, from its layouts. The outline, pins and macro places are release 1.1's.

.. image:: gsoa_final.png
   :alt: The top after routing, with the slices along the south edge and the merge over slices 2 and 3

.. image:: gsoa_slice_final.png
   :alt: The slice after routing

.. image:: gsoa_merge_final.png
   :alt: The merge after routing

Not checked
-----------

- The merge's starting utilization (48.3% against 46% +-1) and ``eco_a``'s flat timing (-2.61 ps at SS) are misses of the project's own checks, on the pending list.
- DRC is sampled by the sign-off command (the top: 103 of 512 windows, the slice 36 of 54, the merge 36 of 65), and no other draw ran on the layouts of release 1.2.
- The SRAM macros have only a typical view, so every figure on a path through a macro, the power and the IR drop are estimates. The saving rests on that view's energy per clock edge.
- The activity comes from a run without cell delays, so glitch power is left out, as in release 1.1.
- The gates close only as the testbench's workload drives the enables. The testbench checks the ports alone, so a gate left open would pass every run but the power figure (test plan, section Weaknesses).
- The torn-access case of the four-state reset check runs on the RTL alone, and the two cases in which the first marker at a switch on one slice still costs a cycle are checked by the merge pipeline model alone.
- The hand-off files were read back by OpenSTA alone.
- The layout tool's slower delays of multi-input AND-OR cells were measured on ``eco_b``'s patch paths only.
