First placement of every level
==============================

The first placement of all three levels ran on the netlists of the first synthesis (commit ``5a21a6a``), with scan flops swapped in, the clock gates of the RTL, 5% derates and the specified uncertainty, at SS with placement parasitics. The slice met the stage's bound of -44 ps, and the merge and the top did not.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Worst endpoint
   * - ``gsoa_slice``
     - -9.6
     - -9.6
     - 10,193
     - ``u_queue.valid[2]`` from ``tri_ready``
   * - ``gsoa_merge``
     - -44.6
     - -1,007.5
     - 14,501
     - ``g_input[0].u_input.count[1]`` from ``slice0_valid``
   * - ``gsoa``
     - -129.8
     - -339.5
     - 7,155
     - ``u_core_reset.port_block[5]`` from ``u_core_reset.reset_stage``

In the merge, each slice bus's valid reached the input buffer's count, ready and read pointer through about five levels of logic, although the port leaves only a quarter of the period inside the partition. The order token's valid reached the token store through six. ``setup_ready`` reached the token FIFO's address. The merge RTL was changed so that every input ends in a register: the free slot of an input buffer takes the bus in every cycle with an enable from registered state, and the valid only marks it occupied; tokens wait one cycle in an arrival register; tag compares run straight from the slot flops; one net, the product of the two readies, roots every load enable, pop and retire (commit ``06bd953``). Placed again with the flow of that time, the merge went from -4.9 ps to +20.7 ps with no failing endpoint, and from 10,642 to 10,165 synthesized cells::

   u_tokens.current_token[8]/D           838.84  818.14  20.70 (MET)
   u_output.so_data[488]/D               820.11  796.94  23.18 (MET)

At the top, the setup port's gating register sits at the east edge beside the setup pins, and its reset register at the west edge beside ``rst_n``, so the path crossed the 390 um die through fourteen buffers::

   u_core_reset.port_block[5]$_SDFF_PP1_/D (SDFHx4_ASAP7_75t_L)  824.13  953.90 -129.77 (VIOLATED)

The same run also missed at the merge's ``setup_ready`` pin (-47.3 ps), because the merge's placement view still carried the old internal path from that pin, and at a scan output (-40.9 ps). With the changed merge and the flow of the full pass, the top placed at +23.4 ps (see the first full pass), and the gating register's path met without an RTL change.

Not checked in this run: hold, routing and the partitions' final views.
