``eco_b`` as a metal-only revision
==================================

``eco_b`` was made again on the routed slice with spares (run ``spares-1``) from spare and tie cells alone. Its sign-off configuration holds it to the base with ``base_layers`` among the ``[frozen]`` keeps, which compares every cell, fillers included, with the base's. The runs below are sign-off runs of ``gsoa_slice_eco_b`` in a checkout of their own, each with the slice's base of ``spares-1``. Setup is at SS, hold at the worst corner.

.. list-table:: Attempts
   :header-rows: 1
   :widths: 10 50 14 12 14

   * - Run
     - Form of the patch
     - Setup
     - Hold
     - Endpoints missed
   * - ``metal-a1``
     - release 1.0's patch, synthesized onto the spare kinds (24 cells); its output takes over the loads of the ring-room register's output
     - -29.1 ps
     - +8.3 ps
     - 9
   * - ``metal-a2``
     - a true-polarity output takes the loads of the ring-room register's inverter, so that stage drops out; 18 spare buffers take the other loads of the compare's registers; the patch constraint tells synthesis that the declared maximum arrives late (-22.1 ps with another arrival)
     - -30.1 ps
     - +8.3 ps
     - 8
   * - ``metal-a3``
     - as ``metal-a2``, and the patch also stands in for the base's OA211 behind that inverter, where the ring room meets the start's other terms, taking that gate's other pins as inputs (30 cells)
     - +18.4 ps
     - +8.3 ps
     - 0

The first two attempts failed on the same paths: the compare's registers (``ring_free`` and ``buffer_head[175:166]``) through the patch into the table's entry count, for example ``u_intake.buffer_head[171]`` to ``u_table.entries[5]`` at -29.1 ps. The spares are x1 LVT simple gates, the 7-bit compare takes five or six of them in series, and the ``buffer_head`` registers stand 15 to 20 um from the nearest group, so their outputs drive long wires. Buffering the registers' other loads and dropping the inverter stage bought only a few ps. The third form takes two of the base's gates out of the path (the inverter and the OA211 where the start is formed), which is where the time was. Its sign-off run ``metal-a3`` gave SIGNOFF PASS, with the frozen check reporting no cell added, removed, resized or moved and 84 nets rerouted, and passing equivalence with the revision's RTL, routing, LVS, DRC and IR drop.

.. list-table:: The change
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Content
   * - Spares bound to the patch
     - 30: 12 INV, 5 OAI21, 3 AO22, 3 NOR2, 2 NAND2, 2 OAI22, 2 AOI21, 1 NAND3, in groups ``intake1``, ``intake2`` and ``converter0``
   * - Spare buffers
     - 18 ``BUFx2``, one for each of ``ring_free[7:0]`` and ``buffer_head[175:166]``, which take that register's loads other than the patch and its scan successor
   * - Loads taken over
     - 4: the base's gate behind the inverter (two loads), the inverter's other load, and the register output's load outside its own hold logic and the scan chain
   * - Nets rerouted
     - 84, the tie nets of the bound spares among them; one held net (``_03157_``) gave way to clear a line-end rule at a spare's pin
   * - Layers changed
     - M2 to M6 and V1 to V5 (nets changed: M2 84, M3 83, M4 61, M5 27, M6 7). M1, the cell layers and the supply wiring are the base's.

Noted and left: the base's inverter and OA211 that the patch stands in for stay in place with their outputs unloaded, as a metal-only change must leave them, and the structure check passed with them. The layout script's own timer reads the patch's paths about 24 ps slower than sign-off (-5.5 ps against +18.4 ps), so the script stops only on a hold miss and leaves setup to sign-off. The patch constraint (the declared maximum arriving 60 ps into a 100 ps budget) was picked from a few values on this base, and the sign-off figure moved by about 10 ps between them. The third form depends on the base having that OA211 behind the inverter; the script stops if it does not, and the equivalence proof would catch a wrong function.

On the base of release 1.2
--------------------------

The base of release 1.2 was synthesized again with the register files' clock gates, and its intake no longer has the inverter and the OA211 gate behind the ring room register that the third form stood in for. The connection file now hands the patch's inverted, qualified ring room every load of the register's inverted output but its own hold logic and the scan chain, and the patch logic gives only that output. This first form on the new base bound 26 patch cells to spares and 18 spare buffers, drew 76 nets again, and passed sign-off at the slice and the top. The script now times the patch on sign-off's extraction, and the gap that remains between its timer and sign-off's is given in the record of release 1.2 (section The metal-only script against sign-off's timer).

