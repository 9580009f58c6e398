Integration notes
=================

The assembler is delivered as one hard block, ``gsoa``, for each geometry engine of the chip. Its outline is a rectangle of 325.08 x 162.54 um, twice as wide as it is tall, with the emit ports along the south edge and the clock entering from the north. Inside it are four ring slices and the merge as hardened partitions, and 17 SRAM macros. The ports, registers and reset behaviour are specified in the interface specification, and the timing budgets at the pins in the specification (section Timing budgets).

Hand-off views
--------------

The views are built for each revision by ``make handoff``, which writes them under ``build/handoff/<revision>/<level>/``, with ``base``, ``eco_a`` and ``eco_b`` as revisions. The top is delivered for every revision, and each partition for the revisions that change it. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - The routed top with the partitions and SRAM macros merged in
   * - LEF abstract
     - Outline, pins and obstructions of the top
   * - Liberty timing model
     - One model for each corner, SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), each written in a session with only its own corner loaded and without a driving cell on the clock, so that each carries its own corner's delays (the merge's clock to ``setup_valid`` at the smallest load: 237 ps at SS, 175 ps at TT, 140 ps at FF, in the views of release 1.0)
   * - Netlist
     - Gate-level Verilog of the top with its partitions
   * - SPEF
     - Parasitics extracted from the routed top
   * - SDC
     - One file for each mode, ``func`` and ``shift``, and each corner, SS, TT and FF, written from the final database so that it stands alone (section Hand-off constraints)

The SRAM macros have only a typical timing view, which sign-off derates by 10%. Timing on paths through a macro is therefore an estimate in every view. By design, no port path passes through a macro.

Hand-off constraints
--------------------

Each hand-off folder holds one constraint file for each mode and corner, ``<level>_<mode>_<corner>.sdc`` (for example ``gsoa_slice_func_ss.sdc``), which a timer reads alone with the folder's netlist, SPEF and Liberty views of that corner. The file contains only SDC commands and object queries: units (ps and fF), the clocks with their uncertainty, propagated clocks, case analysis, drivers and loads, the derates, the port delays and the exceptions. Above each exception stands the reason that the block's own constraints give for it. No environment variable, helper or Tcl variable is needed, and none is read.

``make handoff`` writes each file in a layout session of its own on the level's final database, with the sign-off run's parasitics and the Liberty of that one corner loaded, as sign-off loads them, and with the sign-off run's constraints of that mode and corner beside it (``flow/common/standalone_sdc.tcl``). The session sources the block's constraints for the mode and records every constraint that they set, with the objects named by the constraints' own patterns where these have no options, and by full name otherwise. Port delays are written once for each port and side, with the value that the last command left, so the file sets the constraints that sign-off reads in that mode. The writer stops when an exception has no reason above it or when the constraints use a command that it does not write. The tops of ``eco_a`` and ``eco_b`` are written from their copies of the base top, with the revision's partition views.

The port budgets count from the mean clock arrival at the registers. The block's constraints find the register clock pin nearest that mean on the routed database and pass it to the port delays as ``-reference_pin``. The hand-off file names that pin, so that the timer takes the routed arrival at it, as sign-off does, and a comment above the port delays gives its arrival and the mean. A delay with the arrival added as a number would not follow the netlist if a reader re-extracts it. The file names the pin that sign-off took at that mode and corner, which the writer reads from the constraints that the sign-off run wrote out, so the pin may differ from corner to corner. The nearest registers lie within a fraction of a picosecond of the mean on either side, and a timer whose arrivals differ from sign-off's by about as much picks another pin: the layout tool's own choice made the merge's files read up to 0.54 ps easier than sign-off. In release 1.1 one file served every corner, and its pin, chosen with all three corners loaded, made the slice's file read a port path 2.65 ps easier than sign-off at SS.

Each file is then read back by OpenSTA in a fresh session that has only the kit's cell Liberty and the register files' Liberty at the corner, for the top the hand-off Liberty of the same revision's partitions, and the hand-off netlist and SPEF (``scripts/readback_sdc.tcl``, each file at its own corner). The readback fails when a file is missing, when a statement or query of the constraint file is not an SDC command or holds a variable, when reading the file gives any warning or error (an object that the netlist lacks among them), and when ``check_setup`` finds an unconstrained endpoint or an unclocked register. ``make check-bad-handoff-sdc`` shows these failures on the small case in ``tests/cases/handoff_sdc_bad``. Other findings of ``check_setup`` are only noted. At the top, every file is noted for ``rst_n``, which has no input delay because the reset's maximum delay alone bounds it.

The readback's worst setup and hold slack of each file are then held to the sign-off run of the same configuration at the same mode and corner, the worst of its register and output items (``scripts/handoff_against_signoff.py``). A file that reads either figure better than sign-off by more than the rounding of the figures (0.05 ps) fails, as does a readback without a sign-off figure beside it. ``make check-bad-handoff-against-signoff`` shows both failures on the small case in ``tests/cases/handoff_against_signoff_bad``. ``make handoff`` writes the comparison to ``against_signoff.txt`` beside the readback figures, and the record of release 1.2 gives its figures.

The readback runs OpenSTA only, and the files were not read by any other timer. Names are written in braces as OpenSTA's own constraint writer gives them, with the brackets of bus bits and flattened register names (``g_entry[2]``) taken literally. Another timer may need these escaped.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Serves
   * - ``clk``
     - 1.125 GHz (0.889 ns)
     - 100 MHz
     - Core, every port except the AHB-Lite slave
   * - ``hclk``
     - 400 MHz (2.5 ns)
     - 100 MHz
     - AHB-Lite slave

The two clocks are asynchronous, with no phase relation. The period of ``hclk`` must be at most 16/5 of the period of ``clk`` (``hclk`` at least 352 MHz with ``clk`` at 1.125 GHz), because the core's reset status must last more than five ``hclk`` periods (interface specification, section Resets). The port budgets count from the mean clock arrival at the block's port registers. The block's insertion delay is carried in its timing model, and the chip's tree must balance ``clk`` at the block's pin against the clock of the neighbours that drive and receive its ports.

Resets
------

``rst_n`` resets the core and ``hresetn`` the AHB-Lite slave. Both are active low and may be asserted asynchronously, alone or together, at any time. ``rst_n`` may be asserted for any length, and ``hresetn`` must stay low across at least three rising edges of ``hclk``, so that the slave sees every fabric reset before the bus leaves it. No order between them is needed at power-up or later. Both edges of ``rst_n`` act through ``clk`` registers, so ``clk`` must run for a core reset to take effect. The status that refuses AHB-Lite accesses is set at the third ``clk`` edge after ``rst_n`` falls, and a word access made while ``clk`` is stopped stays in its data phase until ``clk`` runs. Before ``clk`` has first run after power-up, such an access may also be answered with ERROR at once. ``hresetn`` must rise as AHB-Lite releases HRESETn, after a rising edge of ``hclk`` and at most 1.25 ns after it, because it clears the bus response registers directly and is timed against ``hclk`` there. The windows in which transfers and AHB accesses still complete or are refused around each reset are given in cycles in the interface specification.

Handshakes
----------

``setup_ready`` and ``so_ready`` must never wait for ``setup_valid`` or ``so_valid``. A stream-out unit that is idle or disabled must hold ``so_ready`` high. In the base revision a triangle loads only when both readies are high, so a ready that waits for valid stops the block for good. The clusters and the token source must hold ``valid`` and the data until the transfer.

Pins
----

Pins stand on M3 and M5 on the north and south edges and on M4 and M6 on the east and west edges, and their centres lie in the spans below (from the final layout of release 1.0, commit ``8667144``; x from the west edge, y from the south edge, in um).

.. list-table::
   :header-rows: 1
   :widths: 12 38 25 25

   * - Edge
     - Pins
     - Span (um)
     - Count
   * - South
     - ``emit0_`` to ``emit3_`` in cluster order, each over its own slice
     - x 61.2 to 95.8, 128.8 to 163.4, 196.0 to 230.8, 263.6 to 298.1
     - 194 each
   * - East
     - ``setup_``, with ``setup_ready`` and ``setup_valid`` at the south end
     - y 103.6 to 149.2
     - 498
   * - North
     - ``so_`` over the merge's stream-out pins
     - x 251.5 to 291.2
     - 498
   * - North
     - ``clk``
     - x 159.9
     - 1
   * - West
     - ``rst_n``, ``hresetn``, ``hclk``, ``ahb_``
     - y 10.8 to 79.9
     - 89
   * - West
     - ``token_``
     - y 80.7 to 94.0
     - 18
   * - West
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - y 94.8 to 149.1
     - 70

The block routes signals on M1 to M7 and carries its power mesh on M7 to M9. Routing over the block is limited to what the LEF abstract leaves open.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its mesh on M7, M8 and M9 has feed points on M9, which stand for the chip grid in the block's own analysis. The chip grid must connect to them. They are the bumps of a grid with 43.2 um between bumps of one rail in both directions: VDD bumps on every eighth VDD strap from the one at x = 7.24 um, at y = 21.6 um and every 43.2 um above, and VSS bumps between them, on the VSS strap nearest x = 28.84 um and every 43.2 um to the east, at y = 43.2 um and every 43.2 um above. Each bump lands on its strap's centre line over 12 um. This outline holds 32 VDD and 21 VSS bumps. ``scripts/feed_points.py`` derives them from the floorplan's straps and writes them into the sign-off configurations.

The static IR drop limit of 3% on each rail is spent inside the block, 2% in the top's grid and 1% in each partition's. The block's analysis takes the M9 feed points as ideal sources, so any drop in the chip grid before them is outside this budget. Every SRAM macro is taken to draw 2 mW, so the drop is an estimate. In the base (sign-off runs of the candidate run for release 1.1, ``release-1.1-rc1``, commit ``4ae21c1``) the top's grid drops 1.76% on VDD and 1.84% on VSS, each slice 0.77% and the merge 0.63%, and the block draws 164 mW at TT.

Scan
----

The block has full scan in 34 chains on ``scan_in[33:0]`` and ``scan_out[33:0]``, shifted at 100 MHz on ``clk`` and ``hclk`` with ``test_mode`` and ``scan_en`` high. ``test_mode`` bypasses the reset synchronizers and lets ``scan_en`` open the clock gates. ``rst_n`` and ``hresetn`` must be held high while shifting, because the synchronizers' second stages are on the chains and are cleared asynchronously. In functional operation ``test_mode`` and ``scan_en`` must be held low. The assignment of chains to pins is in the interface specification, and the length and order of each chain in the layout's scan report.

Spare cells
-----------

Every level carries groups of spare cells for changes in metal and via layers alone. Each group holds four ``INVx1``, two each of ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``OAI22x1`` and ``HB2xp67``, one each of ``NAND3x1``, ``NOR3x1``, ``AOI22x1`` and ``AO22x1``, three ``BUFx2`` and one ``SDFHx1`` scan flop, all LVT, with a ``TIEHIx1`` and a ``TIELOx1`` that tie their inputs. Every spare output rests low and drives nothing but, for the flop, the next scan input. The specification (section Spare cells) derives the mix and the count. The groups stand at the places below, given as the register that each group is placed on, in um from the level's lower left corner. The slice's groups stand at the same places in each of the four slices.

.. list-table::
   :header-rows: 1
   :widths: 22 24 34 20

   * - Level
     - Group
     - Unit
     - Place (x, y)
   * - ``gsoa_slice`` (each slice)
     - ``spare_intake0``
     - intake and admission
     - 32.7, 28.0
   * - ``gsoa_slice`` (each slice)
     - ``spare_intake1``
     - intake and admission
     - 35.4, 25.1
   * - ``gsoa_slice`` (each slice)
     - ``spare_intake2``
     - intake and admission
     - 43.4, 26.8
   * - ``gsoa_slice`` (each slice)
     - ``spare_intake3``
     - intake and admission
     - 44.6, 31.5
   * - ``gsoa_slice`` (each slice)
     - ``spare_intake4``
     - intake and admission
     - 45.0, 38.5
   * - ``gsoa_slice`` (each slice)
     - ``spare_converter0``
     - strip converter
     - 38.0, 27.8
   * - ``gsoa_slice`` (each slice)
     - ``spare_converter1``
     - strip converter
     - 43.3, 45.0
   * - ``gsoa_slice`` (each slice)
     - ``spare_queue0``
     - queue control
     - 27.4, 81.3
   * - ``gsoa_slice`` (each slice)
     - ``spare_queue1``
     - queue control
     - 28.8, 80.0
   * - ``gsoa_merge``
     - ``spare_output0``
     - output stage
     - 74.0, 38.0
   * - ``gsoa_merge``
     - ``spare_output1``
     - output stage
     - 75.4, 36.9
   * - ``gsoa_merge``
     - ``spare_output2``
     - output stage
     - 81.1, 38.5
   * - ``gsoa_merge``
     - ``spare_output3``
     - output stage
     - 89.1, 26.1
   * - ``gsoa_merge``
     - ``spare_output4``
     - output stage
     - 92.2, 19.9
   * - ``gsoa_merge``
     - ``spare_selector0``
     - ordered selector
     - 87.5, 14.6
   * - ``gsoa_merge``
     - ``spare_selector1``
     - ordered selector
     - 57.9, 39.7
   * - ``gsoa_merge``
     - ``spare_input_west0``
     - input buffers of slices 0 and 1
     - 81.4, 24.5
   * - ``gsoa_merge``
     - ``spare_input_south0``
     - input buffers of slices 2 and 3
     - 85.2, 19.4
   * - ``gsoa``
     - ``spare_registers0``
     - register block
     - 10.0, 67.9
   * - ``gsoa``
     - ``spare_registers1``
     - register block
     - 20.9, 71.2
   * - ``gsoa``
     - ``spare_registers2``
     - register block
     - 14.8, 79.9
   * - ``gsoa``
     - ``spare_ports0``
     - port gating (core reset logic)
     - 6.4, 61.8

A metal-only change takes the spares of the group nearest its logic. For each gate that it needs, it cuts the spare's inputs from the tie net and wires them and the output into the logic; an input that the function does not use goes to the tie that keeps the function, the high tie for an input of an AND term and the low tie for an input of an OR term. A buffer or delay cell of the group repairs a slow or fast path that the change creates, because a metal-only change cannot resize a cell or add one. A new register takes the group's flop. Its clock and scan connections stay as they are, and only its data input and output are rewired, so the clock tree and the scan chains keep their order. Every cell, filler included, stays where it is, so the base's cell layers are reused.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Revision
     - Difference at the ports
   * - ``base``
     - As the interface specification states for the base revision
   * - ``eco_a``
     - A triangle waits only for the ports that it is bound for, so stream-out can fall behind setup. This revision is held until the owners of stream-out approve that behaviour.
   * - ``eco_b``
     - A slice admits a non-empty invocation's first vertex only when its ring can hold the declared maximum. ``emitN_ready`` can therefore stay low longer than in the base. This revision is for the next stepping.

Both changes are applied to the routed base with its SRAMs, pins and clock tree unchanged. The pins, the outline and the timing budgets are the same in every revision, so a revision can replace another without change to the chip's floorplan or constraints. The behaviour that differs is stated in the interface specification (sections Binding and output rule, and Flow control and admission). Each revision has its own timing model, because each change alters logic and wires. ``eco_b`` is made in metal and via layers alone, from the slice's spare cells, so its cell layers are the base's.

Figures of each revision
------------------------

The figures below come from the sign-off and own-check runs of release 1.1 (run ``release-1.1``, ``make signoff`` on a clean checkout of commit ``cdbbde6``). Setup is at SS and hold at the worst corner, in both cases with the partitions' timing views at the top; flat timing reads every level's netlist and parasitics together. The pin map, the port budgets, the clocks and resets, the feed points and the IR-drop shares above hold for every revision unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``base``
     - ``eco_a``
     - ``eco_b``
   * - Changed partition
     - none
     - ``gsoa_merge``: 13 cells added, 7 replaced, 121 resized, 4 moved
     - ``gsoa_slice``: no cell changed; 30 spares and 18 spare buffers wired in, 84 nets rerouted
   * - Changed partition, setup and hold
     -
     - +5.4 ps, +5.4 ps
     - +18.4 ps, +8.3 ps
   * - Top, setup and hold
     - +17.4 ps, +9.5 ps
     - +9.1 ps, +9.5 ps
     - +17.4 ps, +9.5 ps
   * - Flat timing, func: setup at SS, hold at FF
     - +12.4 ps, +5.4 ps
     - +3.9 ps, +5.4 ps
     - +6.7 ps, +5.4 ps
   * - Farthest port register from the mean clock arrival (flat, SS)
     - 18.2 ps
     - 18.2 ps
     - 18.2 ps
   * - Clock latency at the top (sign-off figure, SS)
     - 310.9 ps
     - 310.9 ps
     - 310.9 ps
   * - Static IR drop, top (VDD, VSS)
     - 1.76%, 1.84%
     - 1.76%, 1.84%
     - 1.76%, 1.84%
   * - Static IR drop, changed partition (VDD, VSS)
     -
     - 0.63%, 0.48%
     - 0.74%, 0.77%
   * - Power at TT (estimate: SRAMs at their Liberty figure)
     - 164.2 mW
     - 164.2 mW
     - 164.2 mW
   * - Views under ``build/handoff/``
     - ``base/gsoa``, ``base/gsoa_slice``, ``base/gsoa_merge``
     - ``eco_a/gsoa``, ``eco_a/gsoa_merge``
     - ``eco_b/gsoa``, ``eco_b/gsoa_slice``

Every figure on a path through an SRAM macro, the power and the IR drop rest on the macros' typical-only views and are estimates.

