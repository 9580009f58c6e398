Specification
=============

The geometry shader output assembler (``gsoa``) sits in one geometry engine of the GPU and collects the vertices that four shader clusters emit for geometry shader invocations. It splits every invocation's vertices into strips at cut markers, converts each strip into a triangle list that keeps the strip's winding, and delivers the triangles to setup and to stream-out in primitive order, each tagged with its stream ID. The block is built in ASAP7 for a core clock of 1.125 GHz as a top level with five hardened partitions: four instances of the ring slice ``gsoa_slice``, one for each cluster, and one merge ``gsoa_merge``.

Ports, records, registers, handshake rules and reset behaviour are given in the interface specification and are not repeated here.

Data flow
---------

Each cluster sends the records of an invocation back to back on its own emit port and its invocations in primitive order. The slice of that cluster writes every accepted record into its ring of 128 entries and keeps the invocation's ring base, count, declared maximum and order tag. Once the invocation closes, these move from flops into the invocation table. The strip converter reads the ring in order, one record per cycle, and keeps the last two vertices of the current strip in a window. From the third vertex of a strip on, every record read completes one triangle, which is written into the triangle queue. Vertices 0 and 1 are swapped in every odd triangle of a strip.

A slice never sees the global order. It converts its own invocations as far as its queue allows and offers the queue head to the merge.

The merge reads order tokens, which name the cluster of each invocation in primitive order. It takes entries from the slice that the oldest token names until that invocation's last entry, and in the next cycle takes them from the slice that the following token names. The output stage binds every triangle to setup, to stream-out, to both or to neither, as the interface specification states.

Partition bus
-------------

Each slice drives one bus to the merge. An entry carries a triangle without its cluster, which the merge adds from the bus it arrived on, and three fields for ordering.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Signal
     - Bits
     - Content
   * - ``tri_vertices``
     - 480
     - Vertices 0, 1 and 2, each bits 159:0 of its emit record
   * - ``tri_stream``
     - 2
     - Stream ID
   * - ``tri_first_invocation``
     - 1
     - First triangle of the invocation
   * - ``tri_first_strip``
     - 1
     - First triangle of its strip
   * - ``tri_odd``
     - 1
     - Odd triangle of its strip
   * - ``tri_tag``
     - 14
     - Full order tag of the invocation
   * - ``tri_last``
     - 1
     - Last entry of the invocation
   * - ``tri_marker``
     - 1
     - The entry carries no triangle
   * - ``tri_trailing``
     - 1
     - The triangle also carries the marker of the invocation that follows it
   * - ``tri_trailing_tag``
     - 14
     - Full order tag of that invocation
   * - ``tri_valid``, ``tri_ready``
     - 2
     - Handshake

A bus therefore has 518 wires. A marker closes an invocation after its last triangle, or one that formed no triangle at all (an empty invocation, a strip shorter than three vertices, or vertices that were all dropped). The merge consumes a marker without output.

A marker costs a cycle of the bus, so the triangle queue folds it into the triangle queued before it where it can. When a marker is written and the newest entry that stays in the queue is a triangle with its last bit clear, the marker closes that triangle's invocation, and the triangle takes the last bit instead. When that triangle has its last bit set and carries no trailing marker yet, the marker is that of an invocation with no triangle, and the triangle takes it as its trailing marker with its tag. In every other case (an empty queue, a newest entry that is a marker or already carries one, or a triangle that leaves in the same cycle) the marker is queued. The head's last and trailing bits can therefore rise while the merge holds it off, and the merge reads them only in the cycle in which it takes the entry.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Unit
     - Level
     - Contents
   * - Emit intake
     - slice
     - Two-entry skid buffer behind a registered ``emit_ready``, the open invocation's base, count, declared maximum and tag in flops, drop past the declared maximum, admission rule, ring write
   * - Ring
     - slice
     - 128 records of 192 bits in three 128x64 macros (bits 63:0, 127:64 and 191:128)
   * - Invocation table
     - slice
     - 32 closed invocations of 46 bits in one 32x46 macro
   * - Strip converter
     - slice
     - Read pointer, held read, window of two vertices, triangle assembly and flags, marker generation
   * - Triangle queue
     - slice
     - ``TRI_QUEUE_DEPTH`` entries in flops, whose head drives the partition bus
   * - Token FIFO
     - merge
     - An arrival register at the port, 128 tokens in one 128x64 macro (one token per row) and the next two tokens in flops
   * - Input buffers
     - merge
     - One two-entry buffer for each slice, with a registered ready, which keeps a marker with the triangle before it
   * - Ordered selector
     - merge
     - Current slice register, four-way select, switch rule, marker look-through, tag check
   * - Output stage
     - merge
     - Setup and stream-out registers, each with its own valid and load enable, binding
   * - AHB-Lite slave and bridge
     - top
     - Fabric-domain slave, four-phase request and acknowledge to the core-domain register file
   * - Registers and counters
     - top
     - Configuration, status, errors and statistics counters, in the core domain
   * - Token intake
     - top
     - Two-entry buffer at the west edge
   * - Reset and test control
     - top
     - Reset synchronizers, reset status stretch, scan control

``TRI_QUEUE_DEPTH`` may be 2, 3 or 4 and is set after the first synthesis (see Sizes). Throughput must be the same at every value.

Pipeline and latency
--------------------

The count below is for a triangle whose invocation's token is already waiting, with empty queues and both readies high.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - The last vertex is accepted at the emit port
   * - 1
     - Record in the intake register, ring write and count update
   * - 2
     - The converter sees the new count and issues the ring read
   * - 3
     - Read data passes the window mux into the triangle queue
   * - 4
     - Queue head on the partition bus, written into the merge input buffer
   * - 5
     - Selector and output stage load
   * - 6
     - Triangle valid at setup

A triangle reaches setup 6 cycles after its last vertex enters, against the limit of 10 cycles. The four spare cycles are kept for timing. A stage added to meet timing spends one of them, and this table is then updated so that the count stays exact.

Flow control
------------

Registered readies
~~~~~~~~~~~~~~~~~~

Every port of a partition is driven by a register or ends in one, with one exception. ``setup_ready`` and ``so_ready`` reach the load enables of the merge output stage in the cycle in which they arrive. No valid depends on a ready in the same cycle.

A ready that is a flop output reaches the sender one cycle after the state that it reflects. The receiver must then still take the item that was sent while the ready was high, so each receiving buffer has two entries. One entry holds the item waiting for its consumer, and the other takes the item already in flight. At full rate the buffer holds one entry and the ready stays high. This covers the round trip between partitions, because both directions of the partition bus run register to register within one cycle. The same argument applies to the emit intake and to the top's token intake.

A slice's queue pops on ``tri_valid`` and ``tri_ready``, where ``tri_ready`` is the merge input buffer's registered ready. It is high while the buffer will have a free slot, while a marker waits at the slice's head that can join the last triangle in the buffer, and while the buffer's head will be a marker that the current token pops (see Output stage).

Ring read
~~~~~~~~~

The ring read is the longest loop in the slice, because the read is issued one cycle and its data reaches the queue the next. A credit count that includes the read in flight would stall a queue of two entries every third cycle. The converter therefore holds a read at the macro output, with its address held and its entry not yet freed, until the queue takes the data. It issues the next read only then. The take depends only on registered state (the queue's occupancy and its pop), and the held data waits at the macro output as a third place beside the two queue entries. A read is therefore issued in every cycle in which a triangle leaves, and the slice keeps one triangle per cycle at a depth of 2.

Output stage
~~~~~~~~~~~~

The setup and stream-out registers have separate load enables. In the base revision both equal the advance of the candidate, which needs ``setup_ready`` and ``so_ready`` both high. At the load each port's valid is set if the triangle is bound for it, and a port's valid clears when that port accepts. A triangle bound for neither port is dropped at the load.

When the loaded entry is its invocation's last, the current slice register takes the next token's cluster, so the next candidate comes from that slice's input buffer. A marker never takes a load slot. When the selected buffer's head is a marker, it is popped and the candidate of the same cycle comes from the slice that the following token names. This is why two tokens are kept in flops. One marker is looked through per cycle. A second marker at the same switch (an invocation that ends in a strip too short for a triangle, followed by an empty one) costs one idle cycle at setup, which meets the specification's rule that the merge switches to the next invocation's slice in the cycle after the last triangle, and keeps the selector a single look-ahead deep.

A marker that arrives behind a triangle in a slice's input buffer takes no slot of its own. It is kept with that triangle's slot, and when the triangle loads, the slot turns into the marker instead of being freed. The other slot is then free for the entry that follows the marker, so the first marker at a switch costs no cycle also when the next invocation is on the same slice, whose first triangle must otherwise wait for the slot that the marker holds. A full buffer raises its ready for a marker that waits at the slice's head and can join the last triangle in the buffer, because the slice holds its head until it is taken and that triangle stays in the buffer while the buffer stays full. A marker behind a marker, or behind a triangle that already keeps one, takes a slot. A triangle that arrives with a trailing marker takes its slot as one that already keeps that marker, with the marker's tag from ``tri_trailing_tag``. A full buffer is also ready when its head will be a marker and the current token will name its slice, because that marker is popped in the next cycle whatever the readies do, and the entry taken goes into its slot. This ready leaves out the tag check to keep its timing. When the marker's tag differs from the token's, the merge stops instead and the entry taken overwrites a slot, which does no harm, since no buffer is read again before a core reset.

When the current slice's buffer was full as the slice's turn came, its registered ready was low in the first cycle of the turn, since it could not know that its head would load, so that cycle of the bus is lost. A marker sent on its own in that turn would then cost the cycle in which the next invocation's first triangle should have entered. The folds in the triangle queue keep the first marker after a triangle off the bus. A marker is sent on its own only when the triangle ahead of it had already left the slice as the marker was formed. The next invocation's first triangle then comes at least three cycles after the marker, because it needs three vertices read, so the marker reaches the buffer and joins that triangle before the first triangle needs the bus, or the switch is one that the latency rule lets cost cycles (interface specification, section Latency and throughput).

Every merge input ends in a register. The free slot of each input buffer takes the partition bus in every cycle and the bus valid only marks it occupied, and a token waits one cycle in an arrival register before it is written into the macro or the token flops. Setup's ready arrives 578 ps into the 889 ps cycle. The candidate, the next two tokens and the switch decision are therefore all in registers before it arrives, and the ready only gates the enables. The registers that these enables load use a hold mux instead of a clock gate, because a gate's enable is checked a tree depth earlier than a flop's data input.

When a token's tag differs from the full tag of the selected slice's head entry, the merge sets a sticky error and stops with both output valids low until a core reset.

Admission
~~~~~~~~~

A ring entry is freed when the converter has read it into the window. The admission rules of the base revision and of ``eco_b`` are stated in the interface specification.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 10 20

   * - Instance
     - Macro
     - Size (um)
     - Count
     - Clocks
   * - ``u_slice*`` ring banks 0 to 2
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 12
     - ``wclk`` and ``rclk`` on ``clk``, each through a clock gate
   * - ``u_slice*`` invocation table
     - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - 4
     - ``wclk`` and ``rclk`` on ``clk``, each through a clock gate
   * - ``u_merge`` token FIFO
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1
     - ``wclk`` and ``rclk`` on ``clk``, each through a clock gate

Every macro sits behind a wrapper (``gsoa_ram_128x64``, ``gsoa_ram_32x46``) with its write mask tied high. The wrapper clocks ``wclk`` through a clock gate enabled by the write enable and ``rclk`` through one enabled by the read enable, with ``scan_en`` as their test enable. The macros' Liberty charges a full cycle's energy on every clock edge, about 3 mW a pin at 1.125 GHz, whether the port is enabled or not, and the ring banks are read and written in about a fifth of the cycles, the tables and the token FIFO in about one in fifty. The gates took the block's workload power from 164.2 to 76.6 mW (release 1.2). The macro's own enables stay connected, so a gate that is left open changes only the power. The simulation models of the macros are the project's own. The macros' signal pins lie on M4 along one long side, which is the west side in the unflipped orientation, and their obstructions cover M1 to M4.

The macros have only a typical Liberty view. It gives read data 218 ps after ``rclk`` and a setup and hold time of 50 ps on every input. Sign-off derates instances with only a typical view by 10%, which makes the read about 240 ps. Every figure on a path through a macro is an estimate for this reason.

No read relies on a write to the same row in the same cycle, since the macro then returns unknown data. A ring entry is read at least one cycle after its write, and the open invocation's table entry stays in flops until the invocation closes.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.889 ns (1.125 GHz)
     - Core: slices, merge, token intake, registers, counters, core half of the bridge
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - Fabric: AHB-Lite slave and the fabric half of the bridge

The two clocks are asynchronous. The only crossings are the bridge's request and acknowledge, its data (held stable while the request is up), the core reset status read by the fabric domain, and ``hresetn``, which the core half of the bridge reads through a reset synchronizer of its own. Request, acknowledge and status cross through synchronizers.

Resets
~~~~~~

``rst_n`` and ``hresetn`` are active low. Each is asserted asynchronously and released through a two-flop synchronizer in its own domain. Two plain registers without an asynchronous clear follow each synchronizer (``reset_stage``, then ``core_reset`` or ``fabric_reset``). The first is the only register that samples the synchronizer's output, and the second drives the synchronous resets. The core's handshake gating registers take the first as well as the second, so that they assert at the same edge as the second rather than one edge later. This keeps an asynchronous edge off every path that a neighbour samples. Both core registers are in the top, and each partition registers its ``rst`` port once more before the reset fans out. Every other flop resets synchronously or has no reset (datapath), except the AHB-Lite slave's two response registers (``ahb_hreadyout`` and ``ahb_hresp``) and the core half's acknowledge (below). ``hresetn`` forces the two response registers directly, because AHB-Lite wants a slave in reset to answer OKAY with ``ahb_hreadyout`` high. Inside the block they feed only the next state of ``ahb_hreadyout``, and the slave ignores ``ahb_hready`` while its own data phase is open, so their change as ``hresetn`` falls reaches no register through the bus either. The fabric half's data phase state, request and held bus are therefore loaded from ``hclk`` registers alone, and a fall of ``hresetn`` at any time launches a whole access to the core or none. A request raised at the first edge of a data phase cannot know of a fall in that cycle, after which the master's write data is no longer valid. The core half therefore has its own synchronizer on ``hresetn``, followed by two plain ``clk`` registers (``fabric_stage``, ``fabric_reset``), and starts a request only once ``fabric_reset`` has been low for seven cycles. Until then it neither starts nor disarms a request, because with ``clk`` stopped its view goes stale, and a request raised after the release may first be seen with ``fabric_reset`` still high. A fall before the request rose reaches ``fabric_reset`` by the second ``clk`` edge after the rise, before the third, at which an access starts. The core half's synchronizer output also sets the core half's acknowledge asynchronously, so the acknowledge rises as ``hresetn`` falls even while ``clk`` is stopped, and it stays high until ``fabric_reset`` has fallen and the request has been seen low. The fabric half raises no request while it sees the acknowledge, so an access started before the fall, which completes whenever ``clk`` runs, cannot answer a request raised after the release, and the core half sees every such request rise. A request that it sees before the seven cycles have passed stays armed and starts when they have. The set puts an asynchronous edge on the acknowledge, which only the fabric half's acknowledge synchronizer samples, as it samples every change of the acknowledge. The fabric half sees a fall by the third ``hclk`` edge after it, so ``hresetn`` must stay low across three edges for the slave to leave every open data phase and take the first address phase after the release.

The handshake outputs are gated off from the cycle in which the reset takes effect inside the block until the cycle after every register behind them has left reset. No port therefore accepts a transfer while the logic behind it is in reset.

The core holds a reset status, stretched in the core domain, which crosses to the fabric domain through a synchronizer. While the fabric half sees it, the bridge answers with ERROR and withdraws a pending request, and the core half acts only on a request edge that it sees after leaving reset. An access reported as failed is therefore never executed. The windows of both resets, in cycles, are stated in the interface specification.

Clock gating
~~~~~~~~~~~~

Clock gates are ``ICGx*_ASAP7_75t_*`` cells behind the wrapper ``gsoa_clock_gate``. They serve the triangle queue, the window, the merge input buffers, the counters, the configuration registers and the register files' clock pins. A gate that covers flops with a reset value has the partition's reset in its enable, so that the synchronous reset reaches those flops. Registers enabled from ``setup_ready`` or ``so_ready`` are not gated (see Output stage).

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``clk`` 0.889 ns, ``hclk`` 2.5 ns
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` timed as an input
     - ``clk`` and ``hclk`` 10 ns (100 MHz)

In ``test_mode`` the reset synchronizers are bypassed by their ports and ``scan_en`` opens every clock gate.

Scan
~~~~

Scan is full. Every flop except the first stage of each synchronizer is on a chain. A chain holds flops of one clock domain only and at most 800 of them. ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are declared in the RTL at every level, and every partition's chains run straight to the top's scan pins.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Level
     - Chains
     - Clock domains
   * - ``gsoa_slice``
     - 6
     - ``clk``
   * - ``gsoa_merge``
     - 8
     - ``clk``
   * - ``gsoa`` (top logic)
     - 2
     - one for ``clk``, one for ``hclk``

The block has 34 chains in all. Their assignment to the scan pins is in the interface specification.

Timing budgets
--------------

Setup is checked at SS, 0.63 V, 100 C and hold at SS and at FF (0.77 V, 0 C), with 5% on-chip variation on cells and nets, early and late. Clock uncertainty is 27 ps for setup and 8 ps for hold. Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 20 28 10 17 25

   * - Ports
     - Interface
     - Clock
     - External delay
     - Left inside the block
   * - ``emit0_`` to ``emit3_``
     - emit, valid/ready, 192 bits
     - ``clk``
     - 400 ps
     - 462 ps
   * - ``token_``
     - order tokens, valid/ready, 16 bits
     - ``clk``
     - 356 ps
     - 506 ps
   * - ``setup_``
     - setup, valid/ready, 496 bits
     - ``clk``
     - 578 ps
     - 284 ps
   * - ``so_``
     - stream-out, valid/ready, 496 bits
     - ``clk``
     - 444 ps
     - 418 ps
   * - ``ahb_``
     - AHB-Lite slave, 32 bits
     - ``hclk``
     - 1.25 ns
     - 1.223 ns
   * - all ports, mode ``shift``
     - 
     - both
     - 3 ns
     - 6.973 ns

The last column is the period less the external delay and the setup uncertainty, before the flop's setup time, the clock-to-output delay and the derate. Input and output delays apply alike to both directions of an interface.

Port budgets count from the mean clock arrival at the registers. An insertion delay common to all registers costs nothing, but the skew of a port register against the mean does. The top's clock tree balances the partitions' insertion delays so that every port register lies within sign-off's port skew limit of the mean.

Setup ready
~~~~~~~~~~~

``setup_ready`` leaves 889 - 578 = 311 ps of the cycle. Less 27 ps of uncertainty, the flop's setup time and the derate, about 250 ps remain from the pin to the enables of about 1,030 flops, most of them the two 496-bit output registers. The output stage is therefore placed at the die's east edge within 30 um of the setup pins. ``so_ready`` reaches the same enables with 418 ps, which pays for its longer route from the north edge.

Setup outputs
~~~~~~~~~~~~~

The setup outputs must leave the pin within 889 - 578 - 27 = 284 ps of the mean clock arrival. The output stage's clock skew against the mean, its clock-to-output delay and its path to the pin must fit in that sum together.

Partition buses
~~~~~~~~~~~~~~~

A partition bus runs register to register across the top, over up to about 300 um. Each slice spends at most a quarter of the period (222 ps) between its register and its pin, and the merge 242 ps on the buses into it (see below). The top keeps 889 - 222 - 242 - 27 = 398 ps for the buffered route to the merge, and 889 - 169 - 289 - 27 = 404 ps for the ready back.

For hold, the merge takes its slice bus and token inputs at least 25 ps after the mean clock arrival, since they come from the slices' queue-head registers and the top's token intake registers through their clock-to-output delay and buffers. The top's own hold repair covers the rest of each bus.

On the layouts of commit ``797ecbd`` the corridor took up to 215 ps from slice 0 to the merge and 153 ps back for its ready (``make compare-views``). With a 10% margin that left about 180 ps of the top's 418 ps unused, so the buses keep the quarter-period budgets, with two exceptions. The merge's bus inputs reach its input buffers' next state through several gates, and the readies' registers there stand on early leaves, so the merge takes 20 ps of the top's unused time for them (input delay 647 ps). The triangle ready also leaves a register at the merge's pin, and in the slice it enables the queue's clock gates, whose clock pins stand about a gate's delay ahead of the mean arrival. The merge therefore keeps 169 ps of it (output delay 720 ps) and the slice 289 ps (input delay 600 ps), which leaves the top 889 - 169 - 289 - 27 = 404 ps for the ready's route. On the wider slices of release 1.4 (run ``release-1.4-rc2``) the corridor takes up to 236.8 ps from slice 0 to the merge and 157.8 ps back, which leaves about 137 ps of the top's 398 ps unused after a 10% margin.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

A partition port that faces a port of the top is budgeted with the external delay at the top's pin, the top's share of the path between the two pins, and a margin of 10% of that share but at least 10 ps. The share is that of the worst setup path through the group of pins at SS, timed at the top with the partitions' views on the layouts of commit ``797ecbd`` (``make compare-views``). It includes the top's port buffers, its gates on the valids and the hold buffers that its hold repair placed.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Partition pins
     - At the top's pin
     - Top's share
     - Partition budget
   * - merge ``setup_ready``, ``so_ready``
     - 578 ps
     - 23 ps
     - 611 ps
   * - merge ``setup_valid``
     - 578 ps
     - 66 ps
     - 654 ps
   * - merge ``setup_data``
     - 578 ps
     - 50 ps
     - 638 ps
   * - merge ``so_valid``
     - 444 ps
     - 93 ps
     - 548 ps
   * - merge ``so_data``
     - 444 ps
     - 48 ps
     - 502 ps
   * - slice ``emit_valid``, ``emit_data``
     - 400 ps
     - 111 ps
     - 522 ps
   * - slice ``emit_ready``
     - 400 ps
     - 81 ps
     - 491 ps

``so_ready`` reaches the same load enables as ``setup_ready`` in the cycle it arrives, so it takes setup's budget rather than its own 444 + 36 + 10 = 490 ps. The partitions' outputs keep the 5 fF load of a chip pin, although the top's buffers load them with at most 2.1 fF, which leaves some pessimism in the partitions' own timing.

Clock trees
~~~~~~~~~~~

Each partition builds its own tree. Each register file's two clock gates are hung on the net above the leaf of the nearest register whose clock is neither gated nor inverted, in the place of the clock buffer that each macro would otherwise get, because its clock pins take 25 fF each, and clock gates are split so that none drives more than 16 registers. At the top, one buffer at the ``clk`` port drives the top's tree and a buffer of its own beside each partition's clock pin. The top's registers and each partition's registers (the pin's arrival and the insertion delay that the partition's view states) are brought to one mean arrival by delay cells and by the sizes of the buffers that drive each side, first at the clock tree stage and again on the routed database with the parasitics as sign-off extracts them, because the top's tree comes out about 30 ps faster after routing than its estimate and the partitions' feeds 5 to 15 ps faster. Port budgets count from the mean arrival of the registers that a timing run sees, so with one common mean the top's run with the partitions' views and flat timing count them from the same time, and every port register of every level lies within the port skew limit of that mean.

Partitions and floorplan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Level
     - Instances
     - Outline
   * - ``gsoa_slice``
     - ``u_slice0`` to ``u_slice3``
     - Half the merge's width less a channel, and the height that its counted cell area at 46% then needs
   * - ``gsoa_merge``
     - ``u_merge``
     - Two slices and a channel wide, and the height that its counted cell area at 46% then needs, which the buses on its west edge set
   * - ``gsoa``
     - top
     - The smallest 2:1 rectangle (width twice the height) that holds the slice row under the merge, with 10 um channels and edge clearance

::

                      clk          controls, stream-out, token
     +-------------------------------------------------------------+
     | token intake,                  +-------------------------+  |
     | bridge,                        | merge                   |  | setup
     | registers,                     | slices 0, 1 enter west  |  | (east)
     | counters,                      | slices 2, 3 enter south |  |
     | corridor                       +-------------------------+  |
     |      +----------+ +----------+ +----------+ +----------+    |
     |      | slice 0  | | slice 1  | | slice 2  | | slice 3  |    |
     |      +----------+ +----------+ +----------+ +----------+    |
     +-------------------------------------------------------------+
                emit0        emit1        emit2        emit3   (south edge)
     tokens, AHB-Lite, hclk, resets and scan on the west edge

Outline
~~~~~~~

The outline is derived from the merge's west edge. That edge carries the buses of slices 0 and 1, 1,036 pins, and nothing else. At the densities that the side layers allow (11.5 pins per um on M4 and 10.5 on M6, see Pins) they need 47.1 um, so the merge's core is at least 47.52 um tall, a whole number of row pairs. The merge's counted cell area at 46%, with the token macro and its halo (12.7 x 35.8 um), then gives its width. A slice is half that width less the 10 um channel, and its own counted area at 46%, with its two macro stacks and their halos, gives its height. The die is the smallest 2:1 rectangle that holds the slice row, the merge over slices 2 and 3, the channel between them and 10 um of clearance on every side. Its height is set by the slice, the merge and three 10 um gaps, and the row of four slices is shorter than twice that height, so the corridor west of the slices holds the top's own logic. The floorplan scripts take the counted cell areas as settings, so that a later netlist keeps the outline, pins and macro places and starts at the utilization that its own area gives in them. The merge's input buffers grew by about 125 um2 after RTL freeze, in the repairs of the marker handling, so the merge's outline is sized from the area that the netlist of release 1.3 counts (2,530.9 um2), and the slices, whose width follows it, are reshaped with it. The slice's outline is sized from the area that its netlist of release 1.4 counts (1,585.9 um2), after its triangle queue began to fold markers.

A wider merge does not work. At 135 um its core would be about 42 um tall, too short for the 1,036 pins of its west edge. With the control pins also on the west edge, the merge has to be taller still, so the slices and the die grow past their goals. The control pins therefore stand on the merge's north edge, west of the stream-out pins.

The outlines that the floorplan scripts derive in run ``release-1.4`` are these.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Die (um)
     - Area (um2)
     - Goal (um2)
   * - ``gsoa_slice``
     - 58.212 x 83.700
     - 4,872.3
     - at most 5,000
   * - ``gsoa_merge``
     - 126.468 x 48.600
     - 6,146.3
     - at most 6,200
   * - ``gsoa``
     - 325.080 x 162.540
     - 52,838
     - at most 54,000

Placement
~~~~~~~~~

The slices stand in cluster order along the south edge, each under its own emit pins. The merge spans slices 2 and 3, with its east edge about 10 um from the die's. Slices 2 and 3 enter the merge straight up through its south edge. Slices 0 and 1 reach its west edge through the corridor above them, which also holds the token intake, the bridge, the registers and the counters. The channels between partitions are 10 um wide and never wider than 12 um.

No bus runs along a channel. A 12 um channel holds 250 horizontal tracks on M4 (48 nm pitch) and 187 on M6 (64 nm pitch), 437 in all, which is fewer than the 518 wires of one bus.

In a slice the intake sits at the south edge under the emit pins, the converter in the middle, and the queue along the north edge under the bus pins. The triangle ready and valid stand in the middle of the north edge, because the ready enables the queue's clock gates along its whole length in the cycle it arrives. In the merge the input buffers lie along the south and west edges next to their slices, and the output stage lies west of the token macro, under the stream-out pins and near the east edge (setup).

The token macro takes 35.8 of the merge's 47.5 um of core height, so every wire that crosses its column passes over the macro on M6, the only horizontal layer that the macro leaves free, or through the 11 um of rows below it. The column holds about 1,100 horizontal tracks. The merge selects the four slices' data in one level of gates, which the placer puts next to the input buffers in the west half, so a macro west of the output stage is crossed both by the selected triangle and by slice 3's bus, about 1,070 nets. The macro therefore stands 5 um from the east edge, east of the output stage and of the stream-out pins, where only the setup outputs and the east end of slice 3's bus cross it, 577 nets. The rows below it carry a soft placement blockage, so that they stay free for the crossing wires. ``setup_ready`` and ``setup_valid`` stand at the south end of the east edge, below the macro, so that the ready reaches the output stage's enables without crossing over it. The run record of the outline gives the global routes of both positions.

Pins
~~~~

No partition edge carries more than about 12 pins per um on one layer. Each edge takes its pins on two layers, M3 and M5 on the north and south edges and M4 and M6 on the east and west edges. The bounds below follow from that density and do not depend on synthesis.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Edge
     - Pins
     - Shortest edge at 12 pins per um on each of two layers
   * - Slice north (partition bus, controls and scan)
     - 538
     - 23 um
   * - Slice south (emit port)
     - 194
     - 8 um
   * - Merge west (buses of slices 0 and 1)
     - 1,036
     - 44 um, and 47.1 um at the 11.5 and 10.5 pins per um that M4 and M6 take between the straps
   * - Merge south (buses of slices 2 and 3)
     - 1,036
     - 44 um, which the span over two slices exceeds
   * - Merge east (setup)
     - 498
     - 21 um
   * - Merge north (controls, then stream-out, west of the token macro)
     - 50 and 498
     - 2 um and 21 um

``clk`` enters on the north edge near the middle of the die, so the trunk to the five partitions and the top's registers is short and even.

Macros
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Macro
     - Place
     - Pins face
   * - Slice ring banks 0 and 1
     - Stacked on the slice's west edge, flush with the core edge
     - East (mirrored)
   * - Slice ring bank 2 and invocation table
     - Stacked on the slice's east edge, flush with the core edge
     - West
   * - Merge token FIFO
     - Upright against the merge's north edge, 5 um from its east edge, east of the stream-out pins and clear of every bus edge
     - West

The west stack of a slice is 2 x 33.6 = 67.2 um tall and the east stack 33.6 + 16.8 = 50.4 um, so a slice is at least 72 um tall with the macro halos.

Routing and power
~~~~~~~~~~~~~~~~~

Partitions route signals on M1 to M6. The top routes on M1 to M7 and uses only M7 over the partitions.

A partition's grid has M1 and M2 rails, M5 and M6 straps, and a grid over each macro that connects to the macro's M4 power pins. Its power pins are on M6. The top adds rails and M5 and M6 straps in its own rows and a mesh on M7, M8 and M9. Its M7 straps (0.544 um) stand at the partitions' M6 pitch of 5.4 um and drop onto their M6 pins. M8 and M9 carry no signals and take straps of 1.7 um at the same pitch, the widest that M8's width limit allows with the 1 um spacing of wide metal, because the slices draw about 7.6 W/mm2. Feed points on M9 stand for the chip grid's bumps, 43.2 um apart for each rail, the other rail's bumps between them.

The static IR drop limit of 3% on each rail is shared between the levels, since their drops add. Each partition may drop 1% and the top 2%. Every SRAM macro is taken to draw 2 mW in this analysis.

Threshold voltage
~~~~~~~~~~~~~~~~~

Cells are LVT or RVT by default. SLVT is used only where slack needs it, and never for more than 32% of the cells of a level.

Sizes
-----

The planned sizes are about 20,000 cells for each slice, 21,000 for the merge and 12,000 for the top, about 113,000 placed cells in all, and all of them are estimates. An estimate built up from the slice's units gives about 4,500 cells at a queue depth of 2 and about 6,500 at 4, so the first synthesis decides the sizes. No logic is added to reach a size. The queue depth is set to the accepted value that brings the slice nearest its estimate, and the sizes below replace the estimates from then on.

Each partition's outline is derived from its synthesized cell area, taken as 46% of the area outside the macros and their halos, with every flop counted as the scan flop that replaces it. A scan flop takes about 0.36 um2 and a gate 0.06 to 0.13 um2. The shapes then follow from the merge's west edge, as the section Outline derives. Top-level area beyond the partitions holds the registers, counters, corridor buffers and the top's share of the grid.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 40

   * - Level
     - Cells
     - Area with macros (um2)
     - Outline (um)
   * - ``gsoa_slice`` (each)
     - 8,872
     - 2,235.0
     - core 56.322 x 81.54, die 57.402 x 82.62
   * - ``gsoa_merge``
     - 10,148
     - 2,307.3
     - core 123.768 x 45.90, die 124.848 x 46.98
   * - ``gsoa`` (top logic)
     - 2,303
     - 320.9
     - 
   * - Die
     - 
     - 
     - 319.68 x 159.84

The cell counts and areas are those of synthesis at the slow corner, before scan flops, clock trees and repair, at a triangle queue depth of 4 (the first synthesis run record gives depth 2 as well). Without the macros and with scan flops in place of flops, the slice's cells take 1,539.4 um2 and the merge's 2,404.5 um2 at RTL freeze. The outlines are derived from these counts, the merge's from its count in release 1.3 (2,530.9 um2). Placement, the clock trees and repair bring the slice to about 11,400 cells and the merge to about 15,300, so the whole block holds about 69,500 placed cells against the estimate of about 113,000.

The chosen ``TRI_QUEUE_DEPTH`` is also given in the first synthesis run record.

Spare cells
-----------

Every level carries spare cells, so that a change after the base's masks are made can be built in metal and via layers alone. They stand in small groups among the logic that late changes touch, and each group holds the cells from which such changes are made. A spare's inputs are tied through the group's own tie cells and its output drives nothing. An inverting gate (inverter, NAND, NOR, AOI, OAI) has its inputs on the group's high tie and any other cell on its low tie, so that every spare output rests low and both ties have loads. A metal-only change cuts a spare's inputs from the tie net and wires them, and its output, into the logic. A gate that needs fewer inputs than a spare has keeps the others on the tie that leaves its function intact.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell (LVT)
     - In a group
     - Use
   * - ``INVx1``
     - 4
     - inversion, and the select of a 2:1 mux
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - two-input logic
   * - ``NAND3x1``, ``NOR3x1``
     - 1 each
     - three-input logic
   * - ``AOI21x1``, ``OAI21x1``, ``OAI22x1``
     - 2 each
     - and-or and or-and terms
   * - ``AOI22x1``
     - 1
     - and-or terms
   * - ``AO22x1``
     - 1
     - a 2:1 mux with one of the inverters on its select, because the kit has no mux cell
   * - ``BUFx2``
     - 3
     - repeaters and load isolation
   * - ``HB2xp67``
     - 2
     - delay for hold, which a metal-only change cannot add otherwise
   * - ``SDFHx1``
     - 1
     - a new register
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the group's ties

A group therefore holds 24 spare cells and two ties. The spare flop is a scan flop. Its clock pin is on the level's clock root when the tree is built, so it hangs on a leaf of the ungated tree, and the chain stitching puts it on a scan chain like every other flop. Its data input is on the low tie and its output drives only the next scan input. A metal-only change that needs a register rewires only its data input and output. Gates and ties are marked dont_touch, so that no repair resizes, moves or removes them. The flop is not, because the tree builder does not take a dont_touch sink.

The groups are placed by the placement stage after global placement. For each unit below, its control registers are found by name, their places are split into the unit's number of groups (k-means), and each group stands on the register nearest its centre among those that lie clear of every macro and partition (3 um in a partition, 12 um at the top), so that it lies among that unit's logic and never in a channel, a macro halo or the bus corridor. The legalizer then puts the group's cells into the free sites around that point.

.. list-table::
   :header-rows: 1
   :widths: 15 25 45 15

   * - Level
     - Unit
     - Registers that place it
     - Groups
   * - ``gsoa_slice``
     - intake and admission
     - ``u_intake`` ring free count, ring room, open invocation, write pointer, skid buffer valids
     - 5
   * - ``gsoa_slice``
     - strip converter
     - ``u_converter`` read pointer, issued counts, held address, slot tag
     - 2
   * - ``gsoa_slice``
     - queue control
     - ``u_queue`` valids
     - 2
   * - ``gsoa_merge``
     - output stage
     - ``u_output`` valids and events
     - 5
   * - ``gsoa_merge``
     - ordered selector
     - ``u_selector`` and the current and next tokens
     - 2
   * - ``gsoa_merge``
     - input buffers
     - occupancy, read pointer and ready of slices 0 and 1 (west), and of slices 2 and 3 (south)
     - 1 each
   * - ``gsoa``
     - register block
     - ``u_registers``
     - 3
   * - ``gsoa``
     - port gating
     - ``u_core_reset``: the reset synchronizer, the status stretch and the port block, whose own registers stand at the ports in the edge strips and channels, so that the group stands at the core reset logic in the west
     - 1

The pool is sized so that each late change of release 1.0 could have been built twice over from the spares of its partition within 30 um of its logic. ``eco_b`` synthesized onto the spare cells alone takes 24 cells. ``eco_a``'s logic takes 20 (its six patch cells, and each replaced gate as a spare gate of the same function, an OA21 as an OAI21 and an inverter, an OR2 as a NOR2 and an inverter), and its repair added nine buffers, counted as spare buffers and delay cells. Twice those counts give the pool that must stand within 30 um of the registers and ports that each change connects to.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Change
     - Spare cells needed (twice the change)
     - Groups that this sets near the change
   * - ``eco_b``
     - 18 INV, 6 AOI21, 4 AOI22, 2 NAND2, 4 NAND3, 2 NOR2, 6 OAI21, 6 OAI22
     - 5 (the inverters, four to a group), so the intake has five
   * - ``eco_a``
     - 16 INV, 4 NAND2, 10 NOR2, 10 OAI21, 18 BUF, 4 HB
     - 6 (the buffers, three to a group); the output stage has five, and the selector's and input buffers' groups stand within 30 um as well

The top has no change of its own in release 1.0. It gets groups at its register block and port gating in the same mix. ``scripts/check_spares.py`` holds each routed level to these rules and counts, and gives the spare share of each level's cells.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Level
     - Groups
     - Spare cells
     - Placed cells
     - Spare share
   * - ``gsoa_slice`` (each)
     - 9
     - 234
     - 11,911
     - 1.96%
   * - ``gsoa_merge``
     - 9
     - 234
     - 15,152
     - 1.54%
   * - ``gsoa`` (top rows)
     - 4
     - 104
     - 8,808
     - 1.18%
   * - Whole block
     - 49
     - 1,274
     - 71,604
     - 1.78%

The counts are those of the release 1.1 layouts (the spare cells include their ties).

Late changes
------------

Two functional changes are made after netlist freeze. Each is applied on its own to the frozen routed database of the base revision, so three revisions are delivered: ``base``, ``eco_a`` and ``eco_b``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Revision
     - Level
     - Change
   * - ``eco_a``
     - ``gsoa_merge``
     - The candidate advances when every port that it is bound for can take it (that port's valid is clear or its ready is high), and only the bound ports' registers load. A port keeps its own pending triangle, so stream-out can run behind setup. Only the roots of the two load enables change.
   * - ``eco_b``
     - ``gsoa_slice``
     - A first record that is not empty is admitted only when the ring's free entries number at least its declared maximum, capped at 128. An empty record is admitted as in the base, and the table rule of the base is kept.

``eco_a`` is held until the owners of stream-out approve that stream-out may run behind setup. ``eco_b`` is intended for the next stepping.

Each change must stay under 150 gates. The SRAMs, the pins and the clock tree stay as they are, and at most 1% of a partition's cells may move. Cells may be added or resized, except in ``eco_b``, which is built from the spare cells alone. New flops join existing clock leaves and scan chains. Each revision is signed off at its own level and at the top, and its netlist is proved equivalent to its changed RTL.

Each revision's RTL is the base's with a patch (``eco/<revision>/rtl.patch``), and its testbench the base's with a patch that adds the revision's own case. That case is a run of its own, and the base's registers test then follows the fabric reset test in one run, so that the testbench keeps twelve runs. The layout change is a script on the base's routed database. ``eco_a`` changes every layer. Its script adds the cells of a small patch netlist, hands the loads that the change takes over to the patch's outputs, places only the new cells, routes the nets whose pins changed, and repairs once where a path comes within the level's setup margin, but never below the base's own worst slack. The repair makes no cell smaller and resizes no flop. Every other cell stays where it is.

``eco_b`` is a metal-only change, as the next stepping allows. Its patch is synthesized onto the kinds of spare cell that the slice carries, and its script binds each patch cell to a free spare of the same kind near the logic, first by wire length and then by estimated timing. It rewires only pins: a bound spare's inputs leave its tie net for the patch's nets, the loads that the change takes over move to the patch's outputs, and the patch's input registers hand their other loads to spare buffers, so that the compare sees lightly loaded outputs. Only the wires of the touched nets are drawn again, with every other net held, and the script stops if any cell, filler or supply wire differs from the base. No cell is added, removed, resized or moved, so the change touches the metal and via layers alone.

The top of a revision is the base's top, with the changed partition's GDS and views in place of the base's.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Revision
     - Patch netlist
     - What it takes over
   * - ``eco_a``
     - Written as cells (6): for each port an early term (a NAND of its valid, through an inverter, and the candidate loadable for it) and a buffer that keeps the port's own ready. Each gate that a ready's input buffer drives is replaced in place by a gate of the same function that takes the early term as well: an AND2 by an OA21, an AND3 by an OA211, a NAND2 by an OAI21, a buffer by an OR2, and an inverter by a NOR2 for each of its loads. A gate that takes both readies takes both early terms, an AND2 as an OA22 and an AND3 as an OA221
     - The gates that the readies' input buffers drive; the gates behind them that reach only the port's own valid and event registers get the port's ready again from the buffer
   * - ``eco_b``
     - Synthesized from ``eco/eco_b/patch.sv`` onto the spare kinds (30 cells, bound to spares of groups ``intake1``, ``intake2`` and ``converter0``), with 18 spare buffers: the ring's room as the admission reads it, cleared for a non-empty first record whose declared maximum does not fit, and the base's gate where that room meets the start's other terms
     - The loads of the ring-room register's inverter and of that gate, and every other load of the register's output except its own hold logic and the scan chain

The readies arrive 578 ps into the cycle. The early term enters the gates that the input buffers drive, so the readies pass as many gates as in the base, however the layout's repair built the logic behind them, and the term, formed from registers, settles before the ready arrives. The input buffers stay, because every port must meet a buffer first. The new gates drive less than the inverters and AND gates that they replace, so the repair after the change resizes gates on the readies' paths. Every use of ``ports_ready`` in the merge is qualified by a loadable candidate, so ``eco_a`` takes the load condition of each port (``setup_loadable`` and ``so_loadable``) in place of its binding. The free count of the ring never exceeds 128, so ``eco_b`` compares its low 7 bits with the declared maximum field, where the RTL adds one to the field and compares 8 bits. The equivalence proof of each partition's final netlist against its revision's RTL covers both forms.
