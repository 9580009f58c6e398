ECO revisions
=============

Both functional changes were made after netlist freeze as scripts on the frozen routed databases of the base (the layouts of commit ``797ecbd``): ``eco_a`` on the merge and ``eco_b`` on the slice. Each revision's RTL and testbench are the base's with the patches in ``eco/<revision>/``, and the top of each revision is the base's top with the changed partition's GDS and views. The figures below come from the sign-off runs recorded in ``runs/signoff.csv``.

.. list-table:: Changed partitions (sign-off runs; SS for setup, worst corner for hold)
   :header-rows: 1
   :widths: 30 17 18 17 18

   * - Figure
     - ``gsoa_merge``
     - ``gsoa_merge_eco_a``
     - ``gsoa_slice``
     - ``gsoa_slice_eco_b``
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack, func
     - +14.5 ps
     - +5.7 ps
     - +5.4 ps
     - +5.0 ps
   * - Hold slack
     - +5.6 ps
     - +5.0 ps
     - +8.6 ps
     - +8.6 ps
   * - Cells added, removed, resized, moved
     -
     - 15, 6, 29, 5
     -
     - 20, 0, 0, 0
   * - Nets routed again
     -
     - 119
     -
     - 43
   * - Static IR drop
     - 0.46%
     - 0.46%
     - 0.77%
     - 0.77%
   * - Power
     - 15.3 mW
     - 15.3 mW
     - 36.4 mW
     - 36.4 mW
   * - Mutants caught (all, control)
     - 100%, 100%
     - 100%, 100%
     - 93.3%, 95%
     - 93.3%, 95%

The cells moved are 5 of 16,132 in the merge (resized by the repair and legalized by less than a cell width), against the specification's 1%. No flop was added, and the SRAMs, the pins and the clock tree are unchanged, which the sign-off command's ``frozen`` check confirms against the base's DEF. Each changed partition's final netlist, with its chains stitched, was proved equivalent to its revision's RTL (``make equivalence-eco-eco_a`` and ``-eco_b``: ``Verdict: EQUIVALENT``), and the sign-off command's ``equiv`` and ``rtl`` checks pass on both.

eco_b
-----

The patch takes the place of the ring-room register's output wherever the admission reads it: a non-empty first record also needs the ring to hold its declared maximum, capped at 128. The testbench's new case ``admission`` failed on the first RTL patch::

   %Error: ... emit0 took 138 records with the merge held (A of 9 vertices, 127 entries free, B declaring 128), the admission rules give 11

A first record declaring 128 and one declaring 129 need the same 128 free entries, but the patch admitted the first and held the second. The declared maximum field holds the count less one, as the interface specification states, and the patch had compared the field itself. The RTL patch now adds one to the field, and the case passes.

The first layout of the corrected patch, an 8-bit compare after the adder, missed setup by 47.6 ps on the admission path. The free count never exceeds 128, so the patch now takes its top bit alone as a full ring and compares its low 7 bits with the field: 20 cells, no repair needed, and the patch's paths have 80 ps to spare. The slice's worst setup slack went from +5.4 to +5.0 ps on a path that the change does not touch.

eco_a
-----

The change widens each ready into an OR with an early term formed from registers: the port's valid is clear, or the candidate is not loadable for that port. The readies arrive 578 ps into the cycle, and the base's paths from them had about 10 ps to spare. Four layouts were tried.

.. list-table::
   :header-rows: 1
   :widths: 48 26 26

   * - Form of the patch
     - Setup, flow, after repair
     - Outcome
   * - An OR3 after each port buffer, in front of the ready's buffer tree
     - -44.4 ps, then -17.6 ps
     - dropped
   * - An OR2x6 straight from each port pin
     - +5.7 ps
     - failed sign-off's ``electrical`` check: ``port_buffers: 2 ports meet logic with no buffer or pad between: setup_ready, so_ready``
   * - An OR2x6 after each port buffer
     - -0.2 ps, with 57 cells changed
     - dropped
   * - The six first gates behind the port buffers replaced in place by gates that take the early term too
     - +4.9 ps
     - partition signed off at +7.0 ps; the top missed hold (below), and the final form with delay cells signed off at +5.7 ps

The replaced gates are the buffer and inverter at the head of each ready's tree and the AND gates that combine both readies for the input buffers, the token retire and the stream-out load. Gates behind them that reach only a port's own valid and event registers get that port's ready again. The six removed cells are listed under ``except`` of the revision's ``[frozen]`` table with that reason.

The top of that layout missed hold at the merge's ready pin::

   fail hold/func/FF: -0.00593 ns (at least 0), setup_ready to u_merge/setup_ready; 1 of 3935 endpoints miss, by 0.00593 ns in all

The gates that keep the port's own ready had taken it straight from the port buffer, or through one inverter, where the base had one or two buffers in front of them, so the shortest path from the pin into the merge lost about 30 ps. Each copy of a ready now passes a delay cell (``HB1xp67``) in place of the buffer that it lost: 15 cells added, 6 replaced, 29 resized and 5 moved.

Equivalence
-----------

With the job that CI uses for the placed slice, the proof of a final netlist was left undecided, the base's own final slice netlist included::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, which may be rst=1

The job for a partition now names its reset, held for two clock ticks, and the base's final slice netlist and both revisions' partitions are proved in one to two minutes each.

Tops
----

The top of each revision is the base's top layout, with the changed partition's GDS merged in and its timing views in place of the base's. The frozen check will not take a byte copy of the final layout as its own start, so each top is held to the base's netlist (ports, netlist and clock tree). The first whole run of ``gsoa_eco_b`` passed every check but that one, and the run after the change gave::

   SIGNOFF PASS gsoa_eco_b: 30 passed; not applicable: antenna, rebuilt, faults, record

The top of ``eco_a``, after the delay cells above, gave setup +9.2 ps and hold +8.1 ps::

   SIGNOFF PASS gsoa_eco_a: 30 passed; not applicable: antenna, rebuilt, faults, record

Flat timing across the hierarchy, on the revisions' own sign-off runs (``make eco-flat-timing-eco_a`` and ``-eco_b``), misses setup in ``func`` at SS in both, as it does in the base:

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Revision
     - Worst setup, flat
     - Path
   * - base
     - -0.24 ps
     - ``setup_ready`` through the top's port buffer into the merge's ``so_valid``
   * - ``eco_b``
     - -1.15 ps
     - the same path; the merge is the base's
   * - ``eco_a``
     - -9.33 ps (total -173.5 ps)
     - ``setup_ready`` through the patch's OA221 retire gate (54 ps, where the AND3 that it replaced took 33 ps) into the merge's token registers

The merge's Liberty view, by which the sign-off command and the top's flow time these paths, reads them 12 to 18 ps better than flat timing, which applies the 5% variation to the merge's own clock tree as well. Hold and the shift mode pass flat in both revisions. The misses stand in ``signoff/pending``. A faster form of the retire gate in ``eco_a`` (the OA22 that the input buffers take, shared, then an AND2 into the token logic) has not been tried.

Not run on the revisions: the scan shift, reset and floorplan checks (no flop is added, and no chain, port or outline changes), and ``make signoff`` whole from a clean checkout with the revisions in it.


On the outline at RTL freeze
----------------------------

The base was laid out again on its new outline (record of the outline at RTL freeze), and both revisions were made again by the same scripts on its routed databases (commit ``9f666c2``). The sections above describe the first layouts.

The first form of ``eco_a`` named its gates, and the queries that replaced the names (commit ``ab61f87``) still found ``setup_loadable`` and ``so_loadable`` on the new merge, but the rest did not fit: the flow's repair had built the ready logic differently, with one inverter behind ``setup_ready``, seven gates behind ``so_ready`` and the retire condition folded into next-state gates (AO21, AO32, OA331) of the token and input-buffer registers, so there was no single enable net per register group to drive. The patch now adds the early term to every gate that a ready's input buffer drives, by a table of gate families (an inverter by a NOR2 for each load, a buffer by an OR2, an AND2 by an OA21, a NAND2 by an OAI21, an AND3 by an OA211, an OR2 or a NOR2 by its three-input form), and stops on a family that the table lacks. The readies pass as many gates as in the base. Two other forms were tried and dropped: an OR in place of each input buffer passed the flow at +7.8 ps but left the ports without a buffer, which the sign-off command's ``electrical`` check refuses, and an OR after the buffer was about 20 ps slower and ended at -5.6 to -9.7 ps after repair. ``eco_b`` needed one change: on the new slice an inverter drives the ring-room register's D pin, which the script had taken for the register's own hold logic, so a gate counts as hold logic only when it reaches no other register.

.. list-table:: The revisions on the new outline (``make eco`` and ``make eco-checks-*`` at commit ``c7f2fb1``, sign-off runs recorded in ``runs/signoff.csv``)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``eco_b`` (slice)
     - ``eco_a`` (merge)
   * - Cells added, replaced, resized, moved
     - 20, 0, 5, 0 of 12,362
     - 25, 8, 104, 4 of 15,913
   * - Flow's own report after the change, setup and hold
     - +19.2 and +10.7 ps (base +19.2 and +10.7)
     - +5.9 and +7.6 ps (base +10.8 and +7.6)
   * - Equivalence of the final netlist with the revision's RTL
     - EQUIVALENT
     - EQUIVALENT
   * - Testbench on the revision's RTL
     - 12 runs pass, ``admission`` alone; 1.0000 triangle a cycle
     - 12 runs pass, ``so_behind`` alone; 1.0000 triangle a cycle
   * - The revision's own case on the base's RTL
     - ``admission`` fails (emit0 took 138 records with the merge held, the admission rules give 11)
     - ``so_behind`` fails (a triangle reached stream-out at edge 818, expected before edge 812 while its ready was low)
   * - Sign-off, changed partition
     - SIGNOFF PASS; setup +26.3 ps, hold +8.8 ps
     - SIGNOFF PASS; setup +11.9 ps, hold +7.0 ps
   * - Sign-off, top
     - SIGNOFF PASS; setup +22.4 ps, hold +11.3 ps, IR 1.84%
     - SIGNOFF PASS; setup +16.3 ps, hold +11.3 ps, IR 1.84%
   * - Flat timing, func at SS (``make eco-flat-timing-*``)
     - setup +19.7 ps, hold +19.7 ps (FF: +7.0 ps)
     - setup +14.2 ps, hold +19.6 ps (FF: +7.0 ps)
   * - Own checks (``make eco-checks-*``): scan shift, unknowns after reset, threshold shares, floorplan of the changed partition
     - pass
     - pass

The worst path of ``eco_a`` in the merge's flow report runs from ``setup_ready`` through its input buffer and the NOR2 that replaced ``rebuffer883`` into ``u_tokens.current_token[5]``, with 5.9 ps. Sign-off reads the merge at +11.9 ps and flat timing the whole revision at +14.2 ps. The sign-off runs of the revisions were made in the project's checkout on the base layouts of ``make signoff-base`` at ``aa99681``, which they equal byte for byte; ``make signoff`` with the revisions has not run whole on a clean checkout on this outline.

