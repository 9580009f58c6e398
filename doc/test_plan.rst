Test plan
=========

The assembler is verified at its ports by one self-checking testbench (``gsoa_tb``), written from the interface specification. It drives the four emit ports, the token port, the setup and stream-out sinks and the AHB-Lite slave, and holds every output to a reference model in its own package. The model takes the records and tokens that the ports accepted and gives the triangles in primitive order, their binding, the counters and the error bits. One further run replays vectors made by the Python reference model.

The sign-off command builds the testbench in Verilator and runs it once for each entry of the run list in a level's design description, with the core clock at 0.889 ns and ``hclk`` at 2.5 ns. The command allows twelve runs, and all twelve are used. Every level runs the same testbench on the whole block, and the mutants of a partition are drawn from its own RTL. The twelve runs take 2.5 s of simulation together at the top (``rtl_simulation_s`` of the sign-off run under Mutants), against the 40 s that the design description allows them. The full sign-off command repeats the runs on the synthesized and final netlists, but the figures in this document come from the RTL alone.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule held in every cycle of every run
   * - Order and content
     - A triangle offered at setup or stream-out is the next one in primitive order that is bound for that port, with the vertices, flags, cluster and tag that the model formed. Nothing is left undelivered when the block drains.
   * - Binding
     - Each triangle's ports follow one ``CONTROL`` value that was in force when it was loaded, in the order of the writes (Interface specification, Binding and output rule).
   * - Handshakes
     - Valid and data hold until the transfer. A handshake output changes only at a rising edge of ``clk``. A triangle is loaded only after a cycle in which both readies were high. The testbench's own sinks never hold ready low for more than 8 idle cycles.
   * - Core reset windows
     - No transfer completes from edge 3 after ``rst_n`` falls to edge 5 after it rises, and every port with an item waiting takes it by edge 8.
   * - AHB-Lite responses
     - ERROR lasts exactly two cycles, the slave answers OKAY with ``ahb_hreadyout`` high whenever no data phase is open and while ``hresetn`` is low, and its outputs change only at ``hclk`` edges or as ``hresetn`` falls.
   * - Wait states
     - Every access takes the count that the Interface specification, AHB-Lite slave, gives for it (see Wait states below).
   * - Registers
     - A read returns the model's value. A counter read in traffic may fall anywhere in the span of its access.
   * - Watchdog
     - Every run ends within 300,000 core cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Stimulus
     - Checks of its own
   * - ``workload``
     - 150 single strips of 40 to 72 vertices, never twice in a row on one cluster, with both readies held high
     - Setup takes a triangle in every cycle from its first to its last (``FIGURE setup_triangles_per_cycle``)
   * - ``latency``
     - 24 strips of 3 to 6 vertices without contention, each token waiting before its records
     - Largest count from the last vertex's transfer to acceptance at setup lies from 1 to 10 (``FIGURE latency_cycles``)
   * - ``strips``
     - 120 random invocations with cuts, stream changes and short strips, then switches across markers, two tokens retiring in one cycle, and strips that wait while another cluster holds the merge
     - Idle cycles at setup at every switch equal the count that the specification gives, and a waiting strip reaches setup one triangle a cycle
   * - ``empty_drops``
     - Empty invocations alone and between others, vertices past the declared maximum, a ring filled while the merge waits, declared maxima of 1 and 1024, and on every cluster 6 to 9 empty invocations that leave the table one a cycle while one more closes in each of the first 8 cycles of the drain
     - ``DROPPED``, at least 128 records taken while the merge waits, order of the drained invocations
   * - ``errors``
     - Lost last records, stray records, a full table with an invocation left open, and tag mismatches on every slice, in both slots of its input buffer, directly and behind markers, each followed by a core reset
     - ``ERROR`` bits and their clearing, ``STATUS.stopped``, the stop of the merge, ``INVOCATIONS``
   * - ``stalls`` (seeds 1 and 2)
     - 150 tokens ahead of their invocations, then 8 phases of random traffic with random idle sources and random ready duty
     - At least 130 tokens taken ahead of their records, counters read in traffic
   * - ``binding``
     - 18 ``CONTROL`` writes in mid-traffic, 6 of them random values
     - Binding of every triangle
   * - ``core_reset``
     - Core resets alone in mid-traffic at many offsets from the ``clk`` edges, long, short and under one ``hclk`` period, with accesses inside the ERROR window and in the first ``hclk`` cycle after it
     - Every register at its reset value after the reset, the ERROR window, and no access answered ERROR is executed
   * - ``fabric_reset``
     - Fabric resets while an access waits for the core, with ``hresetn`` near the ``hclk`` edges, and an access in the first ``hclk`` cycle after each
     - The access in flight is abandoned, no access is lost or executed twice, and setup keeps its pace
   * - ``registers``
     - Every register, unmapped addresses, sizes other than a word, each counter's clear, clears that meet events, ``test_mode`` with ``scan_en`` low, reads right behind writes, and word reads back to back and one idle cycle apart
     - Read after write, every class of the wait-state table, both columns of its first two rows
   * - ``cases``
     - Records and tokens made by the Python reference model
     - Setup and stream-out streams, counters, ``ERROR`` and ``STATUS``, each exactly as the vectors give them

Wait states
-----------

The testbench counts the wait states of every access and holds each to the Interface specification, AHB-Lite slave. For a word access it finds the ``hclk`` edge at which the request can be raised: the first edge of the data phase, no earlier than the third or fourth edge after the previous word access ended (by the time from that edge to the next ``clk`` edge, against the 0.722 ns threshold), and no earlier than the seventh edge at which ``hresetn`` is high. The count must then be 4 plus the edges from the address phase to the request. Where the time lies within 25 ps of 0, 0.722 or 0.889 ns, or ``hresetn`` rose within 25 ps before an ``hclk`` edge, either of the two counts passes. A non-word access must take exactly 1.

In the sign-off run of ``gsoa`` below, the twelve runs checked 1,963 word accesses after two or more idle cycles, 112 after fewer and 70 other accesses. The run ``registers`` held 31 and 5 word accesses back to back to the exact counts 6 and 7, and 32 and 6 accesses after one idle cycle to the exact counts 5 and 6, with the ``clk`` edge before and after the threshold.

Mutants
-------

The sign-off command draws 30 mutants over all modules of a level and 20 more in its control logic, and a mutant is caught when a run fails or hangs. The figures below come from the sign-off runs of the three levels in the run ``release-1.6`` (``make signoff`` on a clean checkout of ``7ffab8e``). The draw depends on the RTL. The triangle queue and the merge's input buffer of release 1.4 changed it at every level, and release 1.5's change of the queue changed the slice's draw again. Release 1.6 changed only the top's bridge, and the top's counts and survivors stayed as they were. The survivors at every level are those of release 1.4. Every level also reached 100% of its lines and branches.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Caught of all (at least 85%)
     - Caught in control logic (at least 70%)
     - Replaced as proved equivalent
   * - ``gsoa_slice``
     - 27 of 30
     - 19 of 20
     - 1
   * - ``gsoa_merge``
     - 27 of 30
     - 18 of 20
     - 1
   * - ``gsoa``
     - 28 of 30
     - 18 of 20
     - 1

Mutant 21 of the slice (the table's head taken as valid whenever the table has entries) is caught by the drain of empty invocations in the run ``empty_drops``. When the table pops its head in three cycles in a row and one invocation closes in the second of them, its head is empty for one cycle while an entry waits in its memory. The mutant then sends a marker from the empty head, with a tag that belongs to no invocation, and pops the table, so the merge stops on a tag mismatch and the strip behind the drained invocations is never delivered.

The mutants that no run catches are the following. A mutant is called equivalent where no input sequence lets it change an output of the block in simulation, as read from the RTL, and not reachable where an output would change only after more cycles than any run can spend.

.. list-table::
   :header-rows: 1
   :widths: 10 6 30 12 42

   * - Level
     - No.
     - Change
     - Verdict
     - Reason
   * - ``gsoa_slice``
     - 2
     - Enable of ring bank 2's read clock gate stuck at 1
     - Equivalent
     - The bank's read clock then runs every cycle, but the macro reads only while its own read enable, which the mutant leaves alone, is high, and keeps its output otherwise. Only the power changes.
   * - ``gsoa_slice``
     - 7
     - Write enable of the invocation table's macro stuck at 1 behind its write clock gate
     - Equivalent
     - The gate still passes the write clock only when a write is enabled, so no row is written that the design does not write. The one other effect of the pin is in the model's read port, which returns unknown data when a read meets the row at the write address. The read address is the table's read pointer and the write address its write pointer, and a read never addresses the row at the write pointer: the slice admits at most 32 closed invocations, and whenever entries wait in the macro at least one more is in the head registers or being read into them, so at most 31 wait, from the read pointer up to the row before the write pointer.
   * - ``gsoa_slice``
     - 4
     - In the triangle queue, the marker bit of the entry that stays in the top place stuck at 1 (``marker_kept`` of place 3)
     - Equivalent
     - The top place is the newest entry that stays only when the queue is full and nothing leaves, and the converter writes nothing into a full queue, so no fold is decided on it.
   * - ``gsoa_slice``
     - 99
     - ``start`` stuck at 1 as the load condition of the open invocation's ring base
     - Equivalent
     - The base is written into the invocation table and nothing reads it back. The strip converter reads the ring in order from its own pointer and takes only the count and the tag from the table.
   * - ``gsoa_merge``
     - 4
     - The slice that the next current token names after a retire, as the head-pop ready of slice 1 reads it, never slice 1 (``current_cluster_load[1]`` stuck at 1)
     - Reachable
     - Slice 1's full buffer is then not ready while its head marker pops after a retire, which costs a cycle and loses nothing. Cases ``marker_switch`` of the merge's directed testbench (``make check-merge-input``) build it on every slice and catch the mutant.
   * - ``gsoa_merge``
     - 7
     - Slice 3's ready formed as high whenever its bus is idle (``~&hold_none`` stuck at 1)
     - Reachable
     - A transfer that follows would meet a full buffer, but no run leaves slice 3's buffer full of triangles whose token has not come while its bus is idle for a cycle. Case ``idle_full`` of the merge's directed testbench builds that state on every slice and catches the mutant.
   * - ``gsoa_merge``
     - 15
     - Slice 0's head-pop term stuck at 0 where a marker joins the tail (``popping_hold``)
     - Reachable
     - The buffer is then not ready in the cycle after a join while its head marker pops without a load, which costs a cycle. It needs the readies low in the cycle of the join, which no run of the testbench gives at that point. Case ``join_at_switch`` of the merge's directed testbench builds it on every slice and catches the mutant.
   * - ``gsoa_merge``
     - 99
     - Slice 1's ready formed as high after a marker joins (``~&hold_joined`` stuck at 1)
     - Reachable
     - A full buffer that takes a waiting marker stays full, so the triangle after it would be lost. Case ``join_full`` of the merge's directed testbench builds this state on every slice and catches the mutant.
   * - ``gsoa_merge``
     - 107
     - Slice 2's read pointer after a load, as the head-pop ready reads it, stuck at 0 (``read_pointer_load``)
     - Reachable
     - The ready then looks for the head marker in the wrong slot after a load, which costs a cycle at a switch. Cases ``marker_switch`` of the merge's directed testbench catch the mutant on slice 2.
   * - ``gsoa``
     - 17
     - Enable of the clock gate of counter 7 (``DROPPED``) stuck at 1
     - Equivalent
     - With the gate always open the counter's registers load their own value plus a step of 0, so only the power changes.
   * - ``gsoa``
     - 26
     - The merge's grant of a full buffer to a waiting marker never given in slice 0 (``~in_ready`` stuck at 0)
     - Reachable
     - A marker that waits at the slice's head while slice 0's buffer is full then waits until a slot frees, which costs a cycle. Case ``join_full`` of the merge's directed testbench catches the mutant.
   * - ``gsoa``
     - 96
     - Bit 30 of ``SETUP_TRIANGLES`` stuck at 0 at its adder input
     - Not reachable
     - The mutant changes the count only once bit 30 is set, after 2\ :sup:`30` triangles. The counter is read-only and can only be cleared, so no test can preload it, and it counts at most one triangle a cycle: 2\ :sup:`30` core cycles are about 0.95 s of the block's time, against 300,000 cycles for the longest run.
   * - ``gsoa``
     - 101
     - Ring read enable (the enable of bank 0's read clock gate) inverted as the load condition of the converter's held address in slice 0
     - Equivalent
     - The held address reaches the ring's read address only in cycles in which no read is issued. The macro does not read while its read enable is low, and its read clock is then gated as well, so the wrong address is never read.

Weaknesses
----------

The following cases pass the testbench although a stricter reading of the specification, or a different design, would tell them apart.

* Synchronizer windows. Near the phases where a synchronizer can take either value, both wait-state counts of a row pass, so a fault in the release of the handshake that shows only within 25 ps of those phases goes unseen. The windows cover 100 ps of the 889 ps ``clk`` period.
* The core edge at which an access executes. A core half that starts the access one core cycle later still raises its acknowledge before the second ``hclk`` edge after the request, so every wait-state count stays the same. The specification leaves the core cycle of a read free within the access and says only that a write takes effect before its data phase ends, so nothing at the ports tells such a bridge apart, and the testbench passes it. A copy of the RTL whose core half registers its start once more passed the runs ``registers``, ``fabric_reset``, ``core_reset`` and ``binding`` (``make bench`` with ``RTL_FILES`` naming the copy, 2026-12-21).
* Accesses without an exact count. The first access after ``hresetn`` rises, a word access behind a request that a fabric reset cut off before the next word access completes, and the accesses in or near the ERROR window of a core reset take counts that the testbench does not check.
* Clock gates left open. A gate whose enable is stuck high changes only the power, and the testbench checks the ports alone, so mutants 2 of the slice and 17 of the top pass. The workload power that each sign-off run reports is the only check that the register files' gates close.
* Markers on one slice. The testbench's run ``strips`` builds five same-slice endings (an empty invocation between, a one-vertex tail, both, three triangles and a one-vertex tail, four triangles and a two-vertex tail), and the merge's directed testbench (``make check-merge-input``, cases ``marker_switch``, ``trailing_switch``, ``trailing_elsewhere`` and ``join_at_switch``) builds switches on every slice and head slot, with and without trailing markers. The whole block's testbench does not tell a slice without the trailing fold from the design, because none of its cases puts an empty invocation behind three waiting triangles on one slice (design review P5). The slice queue testbench (``make check-slice-queue``) and the merge's directed testbench cover the folds, each at its own unit. Both readies of the merge's directed testbench move together and it uses stream 0 alone. A buffer that takes an entry on a predicted pop that a tag mismatch stops overwrites its head marker, which is allowed, because nothing is delivered after the stop.
* Folds in a full triangle queue. The queue's ``space`` is low while it is full, even in a cycle in which its head leaves, so no marker is written into a full queue and a fold while the head leaves is reached only when the queue has room. At depth 2 the slice queue testbench therefore never sees that fold, and at depth 4 it sees it only below four entries.
* The fabric reset's edge. The four-state reset check drives unknown every register that samples the fall of ``hresetn`` at an ``hclk`` edge at which an access launches, and fails on a torn access. A register that samples only a reset synchronizer's output (the register behind the fabric half's synchronizer, and the fabric half's acknowledge synchronizer, which the core half's synchronizer sets) settles to its old or its new value instead, and the case runs once with each. It runs on the RTL alone, because the top's netlist is flat, and the testbench's zero-delay runs cannot show the fault. The slave's refusal of ``ahb_hready`` while its own data phase is open is seen by that case alone. The fabric reset testbench at the port (``make check-ahb-reset``) sweeps the fall of ``hresetn`` over the data phase and the clock phase, and holds that no request that found ``hresetn`` low at its first ``clk`` edge executes. Its cases ``stopped_clock_in_access``, ``stopped_clock_write_read`` and ``stopped_clock_read`` stop ``clk`` low at each edge from two before a request until after its acknowledge has fallen, pulse ``hresetn`` while ``clk`` is stopped, and run ``clk`` again while ``hresetn`` is low or up to 50 ``hclk`` periods after the release. A write of ``CONTROL`` with a read behind it, or a read alone, made after the release must end OKAY, be executed once, not end before ``clk`` runs, and return the value that the core's executions left, whether or not the access cut off by the reset was executed. These cases fail on the core half of release 1.5. The bench runs at the specified clocks only. It reads ``request`` and the core half's access bus inside the design, so it runs on the RTL alone, and its zero-delay simulation accepts either outcome within 30 ps of a ``clk`` edge. A slave that ignores its own ``holding`` flag passes it, because any request that such a slave raises from a bus sampled after the fall comes after the fall and is dropped by the core half.
* High counter bits. The largest count in any run is that of ``SETUP_TRIANGLES`` in the run ``workload`` (8,084 in the sign-off runs under Mutants), so a fault in the upper bits of a counter, such as mutant 96 above, passes.

Checks seen to fail
-------------------

Each check below was run once against a copy of the RTL with the fault it is meant to find, with ``make bench`` and ``RTL_FILES`` naming the copy, on 2026-12-21. The RTL itself is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Fault in the copy
     - Run
     - Outcome
   * - Mutant 21 of the slice, in every slice
     - ``empty_drops``
     - Fails: the strip behind the drained invocations of cluster 0 is never delivered. The testbench without the drain passes this copy in all twelve runs.
   * - The core half sees the request one core cycle late (a third register behind its synchronizer)
     - ``registers``, ``fabric_reset``
     - Both fail: a word access back to back with the ``clk`` edge 645 ps after E takes 7 wait states where 6 are due, and one after an idle cycle with the edge 75 ps after E takes 6 where 5 are due. A testbench that allows 5 to 7 wait states after fewer than two idle cycles passes the same copy in these runs and in ``core_reset`` and ``binding``.
   * - The core half starts the access one core cycle late (a register between its start and the access)
     - ``registers``, ``fabric_reset``, ``core_reset``, ``binding``
     - All pass, as listed under Weaknesses.
