Design review
=============

The architecture was reviewed before design work from the requirements and the architecture alone, by working concrete cases through it. A second review of the same material added cases S1 to S4, and a review of the outline at RTL freeze added cases O1 to O4. Every finding below was fixed in the architecture or in the interface specification. The last column names the test or run that covers the finding, and says where that test has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the merge over slice 3 only, slice 2's bus of about 500 wires has to run east along a 10 um channel, which holds fewer tracks than the bus has wires.
     - high
     - The merge spans slices 2 and 3, which enter its south edge; slices 0 and 1 enter its west edge from a corridor. No bus runs along a channel, and no edge carries more than about 12 pins per um.
     - Floorplan check of every level (pins per um, densest 9.6 on the merge's west edge; channels of 9.9 to 10.2 um; macro positions) and the top's global route, which ends without overflow
   * - R2
     - Raster stream 0 with stream-out enabled for stream 1 only: once a stream 1 triangle waits at stream-out, setup triangles also wait for ``so_ready`` under the first form of ``eco_a``.
     - high
     - The setup and stream-out registers have separate load enables from the start. Under ``eco_a`` a triangle loads when every port it is bound for can take it, and a port keeps its own pending triangle.
     - Merge pipeline model under both load rules (passes: ``pipeline-base``, ``pipeline-eco_a``); the ``eco_a`` revision's testbench case ``so_behind`` (stream-out held low for long stretches while setup takes a long strip one triangle a cycle), a run of its own, passes on the ``eco_a`` RTL and fails on the base
   * - R3
     - A lost last record merges two invocations, a token then meets the wrong tag, and every later invocation of that cluster goes out one token early.
     - high
     - A first record while an invocation is open closes it with an error bit; a stray record is dropped and counted; a tag mismatch sets a sticky error and stops the merge until a core reset.
     - Testbench run ``errors`` (lost last record, stray record, tag mismatch on every slice and buffer slot, with the stop); message model with a lost last record
   * - R4
     - Configuration and counter flops behind clock gates whose enables are idle during reset never see a clock edge, so they keep unknown or old values after reset.
     - high
     - Every clock gate that covers flops with a reset value has the reset in its enable.
     - Four-state reset check on the RTL and the final netlists; testbench run ``core_reset`` sets every counter and error bit and reads them back as 0 after a core reset
   * - R5
     - The partition's registered reset lags the synchronizer by a cycle, so ports accept two transfers into logic that is entering reset.
     - medium
     - The handshakes are gated from the cycle the core reset is asserted inside the block until the cycle after every register behind them has left reset. The windows are stated in cycles.
     - Testbench assertions on every port in every run that no handshake completes inside the stated window; run ``core_reset`` resets alone in mid-traffic
   * - R6
     - An invocation that ends in a one-vertex strip ends with a marker; if the marker takes a load slot, the next invocation's first triangle reaches setup a cycle late.
     - medium
     - A marker never takes a load slot. It is popped and the candidate of the same cycle comes from the slice that the next token names.
     - Testbench run ``strips`` (idle cycles at each switch held to the interface's count); merge pipeline model, whose seeded fault ``pipeline-marker-load-slot`` is caught
   * - R7
     - An empty invocation that declares 128 vertices waits under ``eco_b`` until the ring is empty, although it writes no vertex.
     - medium
     - The ``eco_b`` rule applies only to a first record whose empty bit is clear.
     - Message model under ``eco_b`` (passes); the ``eco_b`` revision's testbench case ``admission`` (an empty invocation declaring 128 admitted into a nearly full ring, declared maxima at and above the cap, and first records on either side of the free count), a run of its own, passes on the ``eco_b`` RTL and fails on the base
   * - R8
     - With a queue of two and a credit count that includes the read in flight, the converter issues two reads in three cycles.
     - medium
     - The converter holds a read at the macro output until the queue takes it and only then issues the next read.
     - Testbench run ``workload`` at queue depths 2 and 4, both 1.0 triangle a cycle (first synthesis run record)
   * - R9
     - After reset both valids are low; a stream-out unit whose ready waits for valid keeps ``so_ready`` low, and under the base rule nothing ever loads.
     - medium
     - The interface requires that the setup and stream-out readies never wait for valid, and that an idle or disabled stream-out holds its ready high.
     - Testbench sinks assert the rule in every run
   * - R10
     - The core reset status reaches the fabric 5 to 7.5 ns late, so an access in that gap gets ERROR and still executes after the reset, and a short reset pulse is missed.
     - medium
     - The status is stretched in the core to 16 clock cycles, the fabric answers ERROR and withdraws a pending request while it sees the status, and the core acts only on a request seen low first. The windows are stated in cycles.
     - Testbench runs ``core_reset`` (resets during accesses, a pulse shorter than one ``hclk`` period, the ERROR window) and ``registers``
   * - R11
     - The setup outputs have 889 - 578 - 27 = 284 ps, and the clock arrival at the output stage was unbudgeted.
     - medium
     - The budget counts from the mean clock arrival, the top's tree balances the partitions' insertion delays, and the clock enters on the north edge near the middle.
     - Port budgets and port skew in the top's sign-off; flat timing across the hierarchy
   * - R12
     - Counting the slice gives far fewer cells than 20,000 at every accepted queue depth, so outlines sized on the estimate start far below 46%.
     - medium
     - The depth is set nearest the estimate, the planned size is corrected from the counted figures, and outlines come from the counted areas.
     - First synthesis run record
   * - S1
     - ``rst_n`` falls just before a clock edge. The synchronizer is cleared asynchronously, so a valid or ready gated by its output can change at any point of the cycle and be sampled half way by the neighbours.
     - high
     - Two plain registers without an asynchronous clear follow each synchronizer. Only the first samples the synchronizer. The second drives the synchronous resets, and the handshake gating registers take both, so that they assert with the second.
     - Testbench run ``core_reset``: every change of a handshake output must fall on a ``clk`` edge, through resets that fall 10 ps before and after an edge and a pulse that spans no edge
   * - S2
     - A core reset shorter than one ``hclk`` period: the bridge raises a request before it sees the status, the core leaves reset and sees the request rise, the write executes, and the master then gets ERROR.
     - high
     - The core ignores requests while its stretched status is set and afterwards acts only on a request that it has seen low first. The status lasts 16 core cycles, more than 5 ``hclk`` periods.
     - Testbench run ``core_reset``: ``rst_n`` low from 0.1 to 1.0 ns after a write's address phase, at seven phases of ``clk``; ERROR must leave the register at its reset value
   * - S3
     - The first AHB write after ``hresetn`` rises falls in the cycles in which the slave is still held by its release synchronizer; the master sees it complete and the slave never captures it.
     - medium
     - The address phase is captured by registers without reset, and ``ahb_hreadyout`` is held low in the data phase until the slave has left reset and executes the access.
     - Testbench run ``fabric_reset``: a write and a read as the first access in the first ``hclk`` cycle after ``hresetn`` rises are executed
   * - S4
     - A slice's table holds 31 closed invocations and A is open; A's last record is lost and B's first record is admitted with one free entry; B's arrival closes A into the last entry, and B's close then overwrites an unconverted invocation.
     - medium
     - While an invocation is open, a first or empty record is admitted only when the table has two free entries. The rule is kept in ``eco_b``.
     - Testbench run ``errors``: 31 closed invocations and one open, its last record lost, the next first record waits; message model, whose seeded fault ``messages-table-one-free`` overflows the table
   * - O1
     - At 46% the merge's core is about 134 x 42.7 um. Its west edge would carry the 1,006 bus pins of slices 0 and 1 and the 50 control pins, which need about 49 um at 11.5 pins per um on M4 and 10.5 on M6.
     - high
     - The control pins stand on the merge's north edge, west of the stream-out pins, so the west edge carries only the buses, which need 45.7 um. The slice's width is derived from that edge, which makes the merge's core 45.9 um tall.
     - Floorplan check of the merge (pins per um on each edge and layer, densest 11.5 on the west edge's M4; pin sides), and the merge's floorplan script, which stops when the west edge is shorter than its pins need
   * - O2
     - A merge 135 um wide cannot hold its west edge at 46%, and with its controls on the west edge the die grows past its area goal.
     - high
     - The outline is derived from the merge's west edge: slices 57.402 x 82.62 um, merge 124.848 x 46.98 um, die 319.68 x 159.84 um (51,098 um2).
     - The die area goal of every level's sign-off (``die_area_um2``), and the floorplan check of every level (die area against the goal, the top's 2:1 aspect, channels and clearances of 10 um)
   * - O3
     - The upright token macro takes 35.8 of the merge's 45.9 um of core height, and up to about 1,480 bus wires may have to cross its column.
     - medium
     - The merge selects the four slices' data in one level of gates next to the input buffers, so west of the output stage about 1,070 nets crossed the column (the selected triangle and slice 3's bus) and detailed routing did not converge. The macro stands 5 um from the east edge, east of the output stage and the stream-out pins, where 577 nets cross it, and the rows below it carry a soft placement blockage.
     - The merge's global route and congestion map at first placement for both macro positions (run record of the outline), and its detailed route, which ends with no violation
   * - O4
     - Every slice has fewer M6 power pins per rail, and the top's feed points were written for the old die.
     - low
     - The top's feed points are generated from its floorplan's M9 straps by a script, which the sign-off target checks against the configurations before it runs.
     - The ``ir`` check of every level's sign-off, and the feed point check, which fails on feed points of another grid

Review of the register files' clock gates
-----------------------------------------

Release 1.2 clocks each register file's ``wclk`` and ``rclk`` through a clock gate in its wrapper, enabled by the port's own write or read enable, and hangs each gate's clock pin in the layout where the macro's clock buffer stood. The change was reviewed in one round from the requirements and the changed plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 30

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - A gate hung on the net above the leaf of a register that is itself behind a clock gate, or on an inverted net, loses a ring write in a cycle in which that register's gate is closed.
     - high
     - The tap is chosen only among registers whose leaf and the net above it both carry the clock port's clock through buffers and an even number of inverters, so no gated or inverted net is taken (``ungated`` in ``flow/common/procs.tcl``). The tree is built from buffers only, so the query left every layout as it was (the three levels' final DEFs equal those of ``gates-1`` byte for byte).
     - Sign-off's testbench on the final netlist and its equivalence check at the slice and the merge (runs ``gates-1`` and ``release-1.2-rc3``, both passed).
   * - P2
     - The gates are hung on the tree after it is built, so their delay and load are not balanced, and the difference goes into hold at the macro inputs at FF and read-data setup at SS.
     - medium
     - No change: each gate stands where the macro's buffer stood, beside the leaf of the nearest register.
     - Setup and hold at every corner and mode and port skew in sign-off (run ``gates-1``): slice +5.3 / +10.2 ps, merge +9.7 / +7.0 ps, top +18.3 / +8.9 ps. The slice's setup margin fell from +21.3 ps.
   * - P3
     - A gate whose enable is stuck high, or a read or write enable stuck high behind its gate, changes nothing at the ports, so such mutants survive and a gate left open would waste the saving unseen.
     - medium
     - None in the design. The locked testbench checks the ports only, so the workload power of each run is the check that the gates close.
     - The workload power in every sign-off run. The surviving mutants 2 and 7 of the slice are listed in the test plan (section Mutants) as equivalent, with the open gate under its weaknesses.
   * - P4
     - The macros' typical-only view, derated 10%, is optimistic at SS.
     - low
     - No change: every figure through a macro is marked as an estimate.
     - The sign-off notes on typical-only instances

Review of the merge input buffer
--------------------------------

Each slice's two-entry input buffer in the merge keeps a marker that arrives behind a triangle with that triangle's slot, and the slot turns into the marker when the triangle loads, so that the first marker at a switch costs no cycle also when the next invocation is on the same slice. The change was reviewed in one round from the requirements, the plan and the changed unit alone, with a directed testbench of the merge and placement timing of each version, and the merge pipeline model was extended to the new buffer.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 30

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - One slice holds the last triangles of an invocation that ends in a one-vertex strip, the marker of an empty invocation and the next invocation. The second marker takes the slot that the next invocation's first triangle needs, so setup sees two idle cycles where the interface allowed one.
     - medium
     - Fixed by the head-pop ready (section below): the second marker is popped in the cycle in which the first invocation's slot frees, and the entry behind it is written as it pops, so setup sees the one idle cycle that the interface allows.
     - Testbench run ``strips`` (a one-vertex tail and an empty invocation between, 1 idle cycle, 1 allowed) and the merge's directed testbench (cases ``marker_switch`` closed empty)
   * - M2
     - The bus valid and marker bit came from the pins through the join decision to the ready, the occupancy and the fields, six to seven gates, and the placed merge missed setup by 20.8 ps on those paths.
     - medium
     - Every next state of the buffer is formed for each value of the bus valid and marker bit, which select in the last gates, and the turned fields do not depend on them at all: a slot that could have been joined turns at its load whether or not a marker arrived, because without one it is freed.
     - Setup timing of the merge and of ``eco_a`` in sign-off
   * - M3
     - The readies passed two or three gates before the buffer's registers, against the rule that they enter only the last gate.
     - low
     - The readies select last for every register of the buffer.
     - Setup timing of the merge and of ``eco_a`` in sign-off
   * - M4
     - Found by the model: on one slice, three invocations of one triangle each, closed by markers, wait in the block. The second triangle loads behind the first marker and turns its slot into the second marker, so the buffer stays full for a cycle and the next invocation's first triangle, waiting at the slice's head, enters a cycle late.
     - medium
     - Fixed as written by the head-pop ready (section below): the third invocation's triangle now loads without an idle cycle. The same limit returns one invocation later (N1).
     - Merge pipeline model (``pipeline-base``, ``pipeline-eco_a``, three invocations), which catches the buffer before the head-pop ready (``pipeline-no-head-pop-ready``) and the one before trailing markers (``pipeline-marker-own-slot``)

Review of the head-pop ready and the core half's fabric reset
-------------------------------------------------------------

Two later changes were reviewed in one round from the requirements, the plan and the changed units, by reading them and working cases through them cycle by cycle. The first lets a full input buffer of the merge take the next entry when its head will be a marker that the next current token pops. The second gives the core half of the register bridge its own synchronizer on ``hresetn`` and starts no request that it sees after a fall. Cases were run in the simulator at the merge's ports, at the two halves of the bridge, and as one case in the whole block's testbench, all written for this review and not among the testbench's runs. The merge was also synthesized and placed on trial (not signed off). The monotone ready of the buffer held: a cycle in which the head-pop term without a load is set can have no load, and with a load that term is clear, so the hold case never admits an entry that the load case refuses. The same holds under the load rule of ``eco_a``. A head marker that is predicted to pop and does not pop occurs only when the merge stops in that cycle, and the entry written over it is then never delivered. The merge's directed testbench (80 cases) and the testbench run ``strips`` pass. In the trial layout the new terms from the token macro and from the token registers reach the buffers' readies with +175 and +58.9 ps of setup slack at SS, and the merge's worst setup was -5.6 ps against -14.3 ps for the buffer before the change in the same flow, on paths from the slice bus pins. These figures are estimates from placement parasitics and the macro's typical-only view. A sweep of 3,060 falls of ``hresetn`` (every 100 ps from 2.4 ns before to 6 ns after the first edge of a write's data phase, at 18 phases of ``clk``, single and back to back) found no access executed with data driven after the fall, none lost after the release and none executed twice, where the bridge before the change executed such data in 975 of them. That simulation has no gate delays, so it cannot show N3. A fabric reset together with a core reset, test mode and scan were worked through by reading alone.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 30

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - N1
     - On one slice, invocations A, B and C each end one triangle with a one-vertex strip, so each is a triangle and a marker on the bus, and D is a strip of eight vertices. All wait while another cluster's invocation holds the merge. At the switch the buffer holds A's and B's triangles with their markers. A's triangle loads and turns into its marker, B's triangle loads as that marker pops and C's triangle enters its slot, and C's triangle loads as B's marker pops while C's marker joins it. C's marker then pops with nothing behind it, because D's first triangle enters only in that cycle. Setup took A, B and C at edges 874, 875 and 876 and D's first triangle at 878. Every switch has one marker, so the interface specification (section Order tokens and primitive order) allows no idle cycle. With four such invocations there are two, and one more for each further one. The case of M4 itself now passes.
     - medium
     - Fixed by the marker folds (section below): a marker whose triangle is still in the slice's triangle queue travels with that triangle and takes no cycle of the bus.
     - The review of the marker folds ran the case with three and with five such invocations, and setup took every triangle one a cycle. The merge's directed testbench (``trailing_switch``) and the testbench run ``strips`` cover the bus cycle that this needs.
   * - N2
     - ``clk`` stops, ``hresetn`` is held low across three ``hclk`` edges, and a write to ``CONTROL`` has its address phase at the first edge after the release. The fabric half raises the request at the seventh edge at which ``hresetn`` is high. The core half's synchronizer was cleared by the fall and releases only on ``clk`` edges. When ``clk`` runs again, ``fabric_reset`` is high at the second edge, where the request is seen, so the start at the third edge is refused and ``armed`` falls while the request stays high. ``fabric_reset`` falls a cycle later, but the request is never seen low, so the access never starts and is never acknowledged, and ``ahb_hreadyout`` stayed low for 200 ``hclk`` cycles until the run ended. The integration notes say that such an access stays in its data phase until ``clk`` runs, and the interface specification that no access is lost. The bridge before the change executed it when ``clk`` ran. The same happens whenever the request of an access taken after the release is already high when the core half's synchronizer still holds the fall.
     - high
     - Fixed: after a fabric reset the core half starts no request, and disarms none, until ``fabric_reset`` has been low for seven ``clk`` cycles. It also holds its acknowledge from the fall of ``hresetn`` until ``fabric_reset`` has fallen and it has seen the request low, so the fabric half raises the first request after the release only once the core half can see it rise, and an access started before the fall cannot answer it. At the specified clocks no wait-state count changes.
     - The fabric reset testbench (``make check-ahb-reset``), cases ``stopped_clock_in_access``, ``stopped_clock_write_read`` and ``stopped_clock_read``, which stop ``clk`` at every edge of the handshake across the fabric reset.
   * - N3
     - The first ``clk`` edge after the ``hclk`` edge that raises a write's request follows it by 20 ps, and ``hresetn`` falls 50 ps before that ``hclk`` edge. The synchronizer register's reset-to-output delay is 92 to 110 ps at SS in the library, so ``fabric_stage`` still takes the old value at that ``clk`` edge, ``fabric_reset`` stays low at the third edge and the access starts with the write data that the fabric half took 50 ps after the fall. The interface specification (section Resets) says that a request raised after ``hresetn`` falls is never executed. The window is about the synchronizer's delay and setup time wide and opens only at the phases where the ``clk`` edge lies within it after the request's edge.
     - low
     - None in the design: judging ``hresetn`` at a later ``clk`` edge would start every access a cycle later. The interface specification (section Resets) states the window, about 0.15 ns before the first ``clk`` edge after the request rises, in which either outcome can occur.
     - Not covered. The case rests on gate delays and was not simulated.

Review of the marker folds
--------------------------

The triangle queue of each slice now folds a marker into the newest triangle that it holds: a closing marker becomes that triangle's last bit, and the marker of an invocation with no triangle travels with the last triangle of the invocation before it, on two new fields of the partition bus. The merge's input buffer takes such a triangle as one that already keeps a trailing marker. The change was reviewed in one round from the requirements, the plan and the changed units, by reading them and by cases run in the simulator, all written for this review and not among the testbench's runs: random switch sequences over twelve seeds at triangle queue depths 2, 3 and 4 (about 12,000 switches checked against the rule of the interface specification), the directed cases of finding N1 and its variants, short and empty invocations under random readies, 64 core resets in mid-traffic, and wrong tags on trailing markers and on the entries behind them. No triangle or marker was lost, duplicated or reordered, no marker travelled with the wrong triangle or tag, and no tag check was skipped or late. A trial synthesis of the slice (not placed) gave +19.6 ps of setup slack on ``tri_ready``, against +57.8 ps before the change, because the ready now also reaches the trailing tag's registers.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 30

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - Tokens name, in order, a strip of 30 vertices on cluster 0, an empty invocation on cluster 1, a strip of three vertices on cluster 2, a strip of three vertices and an empty invocation on cluster 3, and a strip of eight vertices on cluster 0. Cluster 1's marker is looked through as cluster 2's only triangle loads, so two tokens retire in one cycle. In the next cycle cluster 3's triangle loads and retires one token, and the registers, which take one token a cycle, are still one short. Cluster 3's marker then costs a cycle, and setup sees an idle cycle that the interface specification allowed only for a marker met in the cycle right after the double retire. The same was so before the change.
     - medium
     - The interface specification (section Order tokens and primitive order) now states that after two tokens retire in one cycle, the registers hold one token fewer until a cycle in which no token retires, and each marker met before that cycle costs a cycle. Taking two tokens a cycle into the registers would change the token path from the macro, which the review did not ask for.
     - The testbench run ``strips`` (its double retire cases) checks the cycle right after a double retire. The longer chain has no testbench case.
   * - P2
     - An invocation on cluster 1 ends in a two-vertex strip whose last record arrives late, so its closing marker is formed six cycles after its last triangle loaded, while the next invocation's first triangle on cluster 2 was formed long before. Setup sees seven idle cycles, against a rule in the interface specification that asked only for the next triangle to be formed in time.
     - low
     - The interface specification (section Latency and throughput) now asks that the markers between the two triangles were formed in time as well. No design can deliver a switch before the record that closes an invocation has arrived.
     - The random switch sequences of this review, about 12,000 switches with the corrected rule.
   * - P3
     - The interface specification and finding N1 still described the idle cycles of N1 as an open limit, which the change removes.
     - low
     - Both are corrected.
     - The testbench run ``strips``.
   * - P4
     - The specification's outline and pin figures still counted buses of 503 wires.
     - low
     - They now give the 518-wire buses: 1,036 pins on the merge's west edge, which need 47.1 um, a merge core of 47.52 um height, and the outlines of the run ``release-1.4``.
     - The floorplan check at every level.
   * - P5
     - With the trailing fold removed from the triangle queue, every run of the whole block's testbench still passes, although a strip of five vertices, an empty invocation and a strip of eight vertices on one slice, all waiting, then give an idle cycle at setup.
     - low
     - The whole block's testbench is the specification's own and is not changed here. The slice queue testbench and the merge's directed testbench cover the fold.
     - ``make check-slice-queue`` (faulty copy ``slice_queue_no_trailing``) and the merge's directed testbench (``trailing_switch``).

Review of the merge's port budgets
----------------------------------

The merge's timing budgets were changed for release 1.4: its slice bus inputs take 20 ps of the top's share of each bus (input delay 647 ps), its tokens are taken at least 25 ps after the mean clock arrival for hold, and its layout flow alone takes the bus inputs 10 ps and the readies 30 ps later than sign-off. The change was reviewed in one round by reading and arithmetic, and by timing the merge's netlist of the run ``release-1.4-rc2`` with its constraints. On that run's top-level timing the worst slice-to-merge setup slack is +261.5 ps (``slice0_vertices[24]``), every slice and token input of the merge arrives at least 36.8 ps after the top's mean clock arrival, and the worst top-level hold slack on them is +56.5 ps at FF. No target of the specification changes, and the flow's own budgets are stricter than sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 30

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - In the layout flow's mode, the port budget call that takes the bus inputs 10 ps later also sets their hold minimum back to 0 after the line that sets it to 25 ps, so the flow's hold repair meets a minimum 25 ps lower than sign-off's on every slice bus input. The merge's netlist of ``release-1.4-rc2`` has 1,217 delay cells on those nets and at least +28.7 ps of hold slack on each of them at sign-off, against a flow margin of 2 ps.
     - medium
     - Open. The fix (the minimum set again after the flow's budgets) changes the merge's layout, and with it ``eco_a``, so it waits for the next layout of the merge. The cost is area and power, not timing: the release's merge signs off with positive setup and hold slack.
     - The merge's sign-off, ``slack``, which passes with the extra cells.
   * - B2
     - The specification gave the corridor's 215 ps from slice 0 to the merge, measured on the layouts of commit ``797ecbd``. On the wider slices of ``release-1.4-rc2`` it is 236.8 ps, and 157.8 ps back for the ready, so the top keeps about 137 ps unused after a 10% margin, not 160.
     - low
     - The specification (section Partition buses) gives both figures with their runs.
     - The top's sign-off, ``slack``, and ``make check-flat-timing``.
   * - B3
     - The specification and the merge's sign-off port configuration still stated that every partition spends at most a quarter period and that the top keeps 418 ps.
     - low
     - Both now give the merge's 242 ps on the bus inputs and the top's 398 ps.
     - Reading.
   * - B4
     - The repair's trade of area for slack was set by an option that only the layout tool has, in the flow's scripts.
     - medium
     - The option stands in a hook in the tools folder, which the flow sources where it repairs. The layouts rebuilt with the hook equal those of ``release-1.4-rc2`` byte for byte.
     - The final DEF hashes of the slice, the merge and ``eco_a``'s merge.

Review of the core half's acknowledge after a fabric reset
----------------------------------------------------------

After a fabric reset the core half now raises its acknowledge as ``hresetn`` falls, through an asynchronous set from its own synchronizer, so that it rises also while ``clk`` is stopped, and the fabric half raises no request until that acknowledge falls. Before, an access that the core half had started just before ``clk`` stopped completed when ``clk`` ran again, and its acknowledge answered the first request raised after the release, which was then never executed. The change was reviewed in one round from the requirements, the plan, the interface specification and the changed units, by reading and by cases run in the simulator, all written for this review and not among the project's runs: ``clk`` stopped at every edge of a handshake across a fabric reset, pulses of three to eight ``hclk`` edges, core resets that overlap the fabric reset, power-up with both resets, at ``clk`` periods of 0.781, 0.889, 2.0 and 8.0 ns and ``hclk`` periods of 2.5 and 2.844 ns, and with 0.889 ns added on the acknowledge's path and on ``hresetn``'s path into the core half. No access was lost, executed twice or answered with another access's answer. Test mode, scan, metastable sampling and the new set's timing were worked through by reading alone. The first version of the change held the acknowledge until the core half's seven cycles had passed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 30

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A1
     - ``hresetn`` rises 1.15 ns after an ``hclk`` edge, at the specified clocks. The acknowledge of the first version falls at the twelfth ``clk`` edge after the rise, up to 11.8 ns after that ``hclk`` edge, and the 0.889 ns that the constraints allow on its path to the fabric half's synchronizer bring it past the fifth edge at which ``hresetn`` is high. The first request then rose at the eighth such edge, with 11 wait states for an access at the first edge, in 7 of 200 clock phases, where the interface specification gives the seventh at every phase. The same 0.889 ns on ``hresetn``'s path into the core half gave the same 7 phases.
     - medium
     - Fixed: the acknowledge is held only until ``fabric_reset`` falls and the request has been seen low, at the fifth ``clk`` edge after the rise, and a request seen before the seven cycles have passed waits armed for them. With 0.889 ns on both paths every phase raised the request at the seventh edge with 10 wait states.
     - The fabric reset testbench (``make check-ahb-reset``) checks the count at zero delay in its short-pulse cases. The delayed runs are the review's alone.
   * - A2
     - With ``clk`` at 8 ns and ``hclk`` at 400 MHz, which the integration notes allow, the first request after a release rose at the 17th or 18th edge at which ``hresetn`` is high, and the interface specification gave no rule for clocks other than the specified ones.
     - low
     - The interface specification (section Resets) gives the rule: the acknowledge falls at the fifth ``clk`` edge after the rise, and the first access executes no earlier than the thirteenth.
     - Not covered: the project's testbenches run at the specified clocks only.
   * - A3
     - The tools' notes named four flops with an asynchronous clear at the top, where the top has nine flops with an asynchronous clear or set.
     - low
     - Corrected.
     - Reading.
