Interface specification
=======================

The geometry shader output assembler (``gsoa``) takes the vertex records that four shader clusters emit, splits each invocation's vertices into strips, turns every strip into a list of triangles with the strip's winding, and delivers the triangles to setup and to stream-out in primitive order. This document states what is seen at the ports and registers of the top level. It is written so that a testbench can check the block from it alone.

All ports are synchronous to ``clk`` except the AHB-Lite slave, which is synchronous to ``hclk``, and the two resets. The two clocks are asynchronous to each other.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     - Fabric clock for the AHB-Lite slave, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - Fabric reset, active low, asserted asynchronously
   * - ``emitN_valid`` (N = 0 to 3)
     - in
     - 1
     - Cluster N offers a record
   * - ``emitN_ready``
     - out
     - 1
     - The slice of cluster N takes the record
   * - ``emitN_data``
     - in
     - 192
     - Emit record (see Emit record)
   * - ``token_valid``
     - in
     - 1
     - An order token is offered
   * - ``token_ready``
     - out
     - 1
     - The token is taken
   * - ``token_data``
     - in
     - 16
     - Order token: cluster in bits 1:0, order tag in bits 15:2
   * - ``setup_valid``
     - out
     - 1
     - A triangle is offered to setup
   * - ``setup_ready``
     - in
     - 1
     - Setup takes the triangle
   * - ``setup_data``
     - out
     - 496
     - Triangle (see Triangle)
   * - ``so_valid``
     - out
     - 1
     - A triangle is offered to stream-out
   * - ``so_ready``
     - in
     - 1
     - Stream-out takes the triangle
   * - ``so_data``
     - out
     - 496
     - Triangle
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - 
     - 
     - AHB-Lite slave: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready`` in; ``hrdata[31:0]``, ``hreadyout``, ``hresp`` out
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Test mode: bypasses the reset synchronizers and lets ``scan_en`` open the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 34
     - Scan chains (see Test)

Handshakes
----------

Every ``valid``/``ready`` pair transfers one item on a rising edge of ``clk`` at which both are high. The rules below hold on every such port, in both directions.

* A sender that raises ``valid`` keeps it high, with the data unchanged, until the transfer.
* The block never lets a ``valid`` output depend on a ``ready`` input in the same cycle.
* ``emitN_ready`` and ``token_ready`` never depend on ``emitN_valid`` or ``token_valid`` in the same cycle.
* ``setup_ready`` and ``so_ready`` must not wait for ``setup_valid`` or ``so_valid``. A stream-out unit that is idle or disabled holds ``so_ready`` high. The block's forward progress depends on this rule in the base revision, in which a triangle loads only when both readies are high.

Emit record
-----------

A cluster sends the records of one invocation back to back, and its invocations in primitive order. Records of two invocations never interleave on one port.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 127:0
     - Position, four fp32 values, carried and not interpreted
   * - 159:128
     - Attribute handle, carried and not interpreted
   * - 161:160
     - Stream ID
   * - 162
     - Cut: the strip ends after this vertex
   * - 163
     - First record of the invocation
   * - 164
     - Last record of the invocation
   * - 165
     - Empty: the invocation emitted no vertex, and this record only opens and closes it
   * - 175:166
     - Declared maximum vertex count minus one (read on the first record)
   * - 189:176
     - Order tag (read on the first record)
   * - 191:190
     - Reserved, ignored

Invocations and strips
----------------------

A record with the first bit set opens an invocation, takes its declared maximum and order tag, and is its first vertex. A record with the empty bit set carries no vertex, and is taken as both the first and the last record of an invocation with no vertex, whatever its first and last bits say. Every other record is the next vertex of the open invocation. A record with the last bit set closes the invocation after its vertex is taken.

A strip ends after a vertex with the cut bit set, and at the end of the invocation. A vertex whose stream ID differs from that of the previous vertex of its invocation ends the strip before it and starts a new one. A strip of k vertices (v0 to vk-1) gives k - 2 triangles. Triangle i of the strip (counting from 0) has the vertices (vi, vi+1, vi+2) when i is even, and (vi+1, vi, vi+2) when i is odd, so that every triangle keeps the winding of the strip. A strip of one or two vertices gives no triangle.

The vertices past the declared maximum count of an invocation are dropped and counted in ``DROPPED``. A dropped record whose last bit is set still closes the invocation.

Protocol errors are handled as follows, so that every invocation ends exactly once:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Outcome
   * - A first (or empty) record arrives while an invocation is open
     - The open invocation is closed as it stands, ``ERROR.unclosed[N]`` is set, and the record opens the next invocation
   * - A record arrives that is neither first nor empty while no invocation is open
     - The record is dropped, counted in ``STRAY`` and flags ``ERROR.stray[N]``
   * - A vertex arrives past the declared maximum
     - The vertex is dropped and counted in ``DROPPED``; its last bit is still honoured

Order tokens and primitive order
--------------------------------

An order token names the cluster (bits 1:0) and the full 14-bit order tag (bits 15:2) of one invocation. Tokens arrive in primitive order. The block delivers every triangle of the invocation that the oldest token names, in the order in which its slice formed them, before any triangle of the next token's invocation. The token for an invocation may arrive before or after its records. The block holds up to 128 tokens beyond the two that it is working on. An invocation with no triangle (an empty invocation, one whose strips are all shorter than three vertices, or one whose vertices were all dropped) still consumes its token.

An invocation whose last record is lost stays open in its slice until the cluster sends its next first or empty record, which closes it. Until then the token of that invocation, and every later token, waits at the merge. A cluster that loses the last record of the final invocation it sends therefore holds the merge until it sends another invocation or the core is reset.

When the invocation that a token names is reached, its order tag is compared with the tag of that invocation in the slice. If the two differ, ``ERROR.tag`` and ``STATUS.stopped`` are set, and no further triangle is delivered until a core reset. The token whose tag differs is not retired and is not counted in ``INVOCATIONS``. Triangles that were already offered at that time are still delivered. Continuing would deliver every later invocation of that cluster one token out of order.

The switch from one invocation to the next costs no cycle: the first triangle of the next token's invocation can be offered in the cycle after the last triangle of the current one is loaded into the output stage. Between those two triangles the merge may meet markers: one that closes the current invocation after its last triangle (when its last strip is shorter than three vertices), and one for each invocation with no triangle. The merge holds the current token and the next one in registers, and takes at most one new token into them per cycle. A marker at the head of the current slice's buffer is looked through in the same cycle when the token that follows it is already in the registers. Otherwise the switch waits one cycle for that token. So the first marker at a switch costs no cycle, and each further marker at the same switch costs one cycle, whether the next invocation is on the marker's slice or on another. A slice folds a marker into the triangle ahead of it while that triangle is still in the slice. A closing marker then becomes that triangle's last bit and is not met at all, and the marker of an invocation with no triangle travels with the last triangle of the invocation before it and is met as the first marker at the switch. For example, an invocation that ends in a one-vertex strip, followed by one empty invocation, puts one idle cycle at setup before the next invocation's first triangle when its last triangle left the slice before the closing marker was formed, and none when the slice folded the closing marker. The same holds when a marker is looked through and the entry behind it is the last of its invocation, so that two tokens retire in one cycle. The registers then hold one token fewer until a cycle in which no token retires, because they take in one token a cycle, and each marker met before that cycle costs one cycle.

Triangle
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 159:0
     - Vertex 0: bits 159:0 of its emit record (position and attribute handle)
   * - 319:160
     - Vertex 1
   * - 479:320
     - Vertex 2
   * - 481:480
     - Stream ID
   * - 482
     - First triangle of the invocation
   * - 483
     - First triangle of its strip
   * - 484
     - Odd triangle of its strip (vertices 0 and 1 swapped)
   * - 486:485
     - Cluster
   * - 495:487
     - Order tag, low 9 bits

Binding and output rule
-----------------------

A triangle is bound for setup when ``CONTROL.raster_enable`` is set and its stream ID equals ``CONTROL.raster_stream``. It is bound for stream-out when bit ``stream ID`` of ``CONTROL.so_enable`` is set. It can be bound for both, one or neither. A triangle bound for neither port is dropped at its load, which takes a cycle like any other, and is counted in ``UNBOUND``. The binding is decided with the ``CONTROL`` value in force in the cycle in which the triangle is loaded into the output stage. A ``CONTROL`` write therefore applies to every triangle loaded after it takes effect in the core, and never to a triangle already offered. Which triangles of a running stream fall before and after the change is free, because the write crosses from the fabric clock.

The output stage holds one triangle for setup and one for stream-out, each with its own ``valid``. In the base revision the next triangle is loaded only in a cycle in which both ``setup_ready`` and ``so_ready`` are high. At that load, each port's ``valid`` is set if the triangle is bound for it and cleared otherwise. A port's ``valid`` also clears when that port takes its triangle. With both readies held high, setup receives one triangle per core cycle on long strips. This includes a strip whose records have all waited in the block while the merge served another cluster: from the first cycle in which the merge takes that invocation, its triangles reach setup one a cycle.

Revision ``eco_a`` changes only this rule: the next triangle is loaded when every port that it is bound for can take it (its ``valid`` is low or its ``ready`` is high), and only the ports that it is bound for load. A port that the triangle is not bound for keeps its own pending triangle. Stream-out can therefore fall behind setup, and triangles still reach each port in primitive order.

Flow control and admission
--------------------------

Each slice holds 128 vertex records in its ring and 32 closed invocations in its table, beside the open one. A record taken at the port first enters a two-entry buffer, and ``emitN_ready`` falls while that buffer is full. The rules below admit the record at the head of that buffer into the ring, so the port can take up to two records beyond them, which then wait. In the base revision a record is admitted while the ring has a free entry and, for a first or empty record, the table has room: one free entry, or two while an invocation is open, because that record closes the open invocation too. A ring entry is freed when the strip converter has read its vertex. A table entry is freed when the converter issues the read of its invocation's last vertex. An invocation with no vertex left to read when it closes has its entry freed when the converter issues the marker that closes it. A first or empty record that meets an open invocation closes it in one cycle and is admitted in the next.

Revision ``eco_b`` adds one rule for the next stepping: a first record that is not empty is admitted only when the ring's free entries number at least its declared maximum count, capped at 128. An empty record is admitted as in the base revision.

Latency and throughput
----------------------

Without contention (the invocation's token already waiting, queues empty, both readies high), a triangle is offered at setup 6 cycles after the transfer of its last vertex at the emit port, and at most 10. With long strips on all four clusters and both readies high, setup receives one triangle in every core cycle.

A slice reads at most one record a cycle and forms a triangle from the third vertex of each strip on. The first two vertices of a strip, a strip shorter than three vertices, and a marker that closes an invocation with no vertex left to read therefore take cycles in which it forms none. Apart from the markers counted under Order tokens and primitive order, a switch to the next invocation costs no cycle when that invocation's first triangle, and every marker between the two, were formed before the cycle in which the current invocation's last triangle is loaded, and at least one cycle otherwise.

Registers
---------

The registers are 32 bits wide and word aligned. Only word accesses (``hsize`` = 2) are supported. An access of another size, or to an address not listed, is answered OKAY, reads 0 and changes nothing, except in the ERROR window of a core reset (section Resets). No register has a side effect on read. Reserved bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x47534F41
     - Block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000001
     - bit 0 ``raster_enable``; bits 2:1 ``raster_stream``; bits 7:4 ``so_enable[3:0]``
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000000
     - bit 0 ``stopped`` (tag mismatch, cleared only by a core reset)
   * - 0x00C
     - ``ERROR``
     - RW1C
     - 0x00000000
     - bits 3:0 ``unclosed[3:0]``; bits 7:4 ``stray[3:0]``; bit 8 ``tag`` (set once, when the merge stops)
   * - 0x010
     - ``COUNT_CLEAR``
     - WO
     - 
     - bit k clears counter k (the counter at 0x020 + 4k); reads 0
   * - 0x020 + 4N
     - ``RECORDS[N]`` (N = 0 to 3)
     - RO
     - 0
     - Records taken at emit port N
   * - 0x030
     - ``SETUP_TRIANGLES``
     - RO
     - 0
     - Triangles taken by setup
   * - 0x034
     - ``SO_TRIANGLES``
     - RO
     - 0
     - Triangles taken by stream-out
   * - 0x038
     - ``INVOCATIONS``
     - RO
     - 0
     - Tokens retired by the merge, one per invocation
   * - 0x03C
     - ``DROPPED``
     - RO
     - 0
     - Vertices dropped past the declared maximum, all clusters
   * - 0x040
     - ``STRAY``
     - RO
     - 0
     - Records dropped with no invocation open, all clusters
   * - 0x044
     - ``UNBOUND``
     - RO
     - 0
     - Triangles bound for neither port

The counters are 32 bits and wrap. Where requests meet on one register, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A counter is read while it counts
     - The read returns the value of one core cycle during the access, and whether events of that cycle are included is free. A counter includes an event from the second ``clk`` edge after the edge of the event, which is the transfer at the port for ``RECORDS``, ``SETUP_TRIANGLES`` and ``SO_TRIANGLES``, the record's removal from the port's two-entry buffer for ``DROPPED`` and ``STRAY``, the load in the merge for ``UNBOUND``, and the load or marker pop that retires the token for ``INVOCATIONS``. Of two tokens retired in one cycle, the second is counted as an event of the next cycle in which no load retires a token.
   * - A ``COUNT_CLEAR`` write meets an event of the same counter in the same core cycle
     - The clear wins: the counter reads 0 afterwards, and that event is not counted
   * - A write of 1 to an ``ERROR`` bit meets a new error of that bit in the same core cycle
     - The new error wins: the bit stays set
   * - A ``CONTROL`` write in mid-traffic
     - See Binding and output rule

A write takes effect in the core before its AHB data phase ends, so a read that follows it returns the new value.

AHB-Lite slave
--------------

The slave takes an access when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high, and inserts wait states (``ahb_hreadyout`` low) in the data phase while the access crosses to the core clock and back. An access that is not a word access (``hsize`` other than 2, or an address that is not word aligned) is answered OKAY after exactly 1 wait state without reaching the core, or with ERROR while the fabric half sees the core's reset status. If its address phase is at one of the first three ``hclk`` edges at which ``hresetn`` is high, its data phase ends at the sixth such edge, or at the seventh with ERROR. Responses are OKAY (``ahb_hresp`` low) or a two-cycle ERROR (``ahb_hresp`` high with ``ahb_hreadyout`` low, then with ``ahb_hreadyout`` high). ``ahb_hresp`` is low and ``ahb_hreadyout`` high whenever the slave has no access in its data phase.

A word access raises a request to the core at the first ``hclk`` edge of its data phase at which the fabric half has seen the acknowledge of the previous word access fall, and not before the seventh ``hclk`` edge at which ``hresetn`` is high. The core half takes the request through a two-register synchronizer and executes the access at the fourth rising ``clk`` edge after the ``hclk`` edge that raised the request, where it also raises its acknowledge. At the specified clocks that ``clk`` edge lies at least 0.167 ns after the first ``hclk`` edge that follows the request and at least 1.444 ns before the second. The fabric half therefore takes the acknowledge into its own two-register synchronizer at the second, and ``ahb_hreadyout`` rises at the fourth ``hclk`` edge after the request at every phase of the clocks. A word access whose request is raised at the first edge of its data phase takes exactly 5 wait states.

Let E be the ``hclk`` edge at which ``ahb_hreadyout`` rose at the end of the previous word access, and φ the time from E to the next rising edge of ``clk``. The request falls at E, and the core half drops its acknowledge at the third rising ``clk`` edge after E. That edge comes before the first ``hclk`` edge after E when φ is less than one ``hclk`` period less two ``clk`` periods (0.722 ns). The fabric half takes the fall at the first ``hclk`` edge after it, passes it through its second register at the next, and can raise the next request one edge later. That is the third ``hclk`` edge after E when φ < 0.722 ns, and the fourth otherwise. A word access then takes the following wait states, by the edge of its address phase. Accesses that are not word accesses do not move E.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Address phase of the word access
     - φ < 0.722 ns
     - φ ≥ 0.722 ns
   * - First ``hclk`` edge after E (back to back)
     - 6
     - 7
   * - Second ``hclk`` edge after E (one idle cycle)
     - 5
     - 6
   * - Third ``hclk`` edge after E or later
     - 5
     - 5

Each count is exact except where a synchronizer register samples its input as it changes. A ``clk`` edge that meets E within a register's setup and hold window (φ near 0 or near 0.889 ns) can take the fall of the request at that edge or one later, and φ near 0.722 ns puts the fall of the acknowledge at the first ``hclk`` edge after E. In both cases either count of the row can occur. The first access after ``hresetn`` rises, and the accesses around a core reset, are described under Resets.

Resets
------

``rst_n`` resets the core: the slices, the merge, the token intake, the registers and the counters. ``hresetn`` resets the AHB-Lite slave and the fabric half of the register bridge. Each reset may be asserted alone, at any time, while the other domain runs. A core reset may be of any length. A fabric reset must hold ``hresetn`` low across at least three rising edges of ``hclk``.

Core reset (``rst_n``). The reset is asserted at once through a synchronizer, released through its two stages, and then passes two further registers without an asynchronous clear. The handshake gating asserts with the last of these, and releases one cycle after it. Counting rising edges of ``clk`` after ``rst_n`` falls, and after it rises (edge 1 is the first in each case), the windows are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Window
     - Behaviour
   * - Edges 1 and 2 after ``rst_n`` falls
     - Transfers may still complete on every port. Their items are lost in the reset.
   * - From edge 3 after ``rst_n`` falls to edge 5 after ``rst_n`` rises
     - ``emitN_ready``, ``token_ready``, ``setup_valid`` and ``so_valid`` are low, and the block ignores ``emitN_valid``, ``token_valid``, ``setup_ready`` and ``so_ready``. No transfer completes.
   * - From edge 6 after ``rst_n`` rises
     - The gating has ended. Each port takes its first transfer as soon as its logic is ready, at edge 8 at the latest.

A core reset loses every item held in the block, clears every register and counter to its reset value, and clears ``STATUS.stopped``. It also makes AHB accesses fail, as follows. The core holds a reset status while its reset is asserted and for 16 ``clk`` cycles after the release, so that the status lasts more than 5 ``hclk`` periods at every fabric clock that the integration notes allow, and the fabric half sees it through a two-register synchronizer. While the fabric half sees the status, every access is answered with ERROR, and an access that was waiting for the core is withdrawn and answered with ERROR. The core half ignores requests while its status is set, and after that acts only on a request that it has seen low first. An access answered with ERROR is therefore never executed once the reset has ended. An access that the core executed at one of the first two ``clk`` edges after ``rst_n`` falls can still be answered with ERROR, but its effect is cleared by the reset. The windows, for an access by its address phase, are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Address phase
     - Outcome
   * - Completed OKAY before ``rst_n`` falls
     - Executed. A write is then cleared by the reset.
   * - From 4 ``hclk`` edges after the third ``clk`` edge after ``rst_n`` falls, to 20 ``clk`` cycles after ``rst_n`` rises
     - ERROR, not executed
   * - From 20 ``clk`` cycles plus 4 ``hclk`` edges after ``rst_n`` rises
     - OKAY, executed normally
   * - Otherwise (around either end of the window)
     - OKAY and executed, or ERROR and not executed; which is free

A core reset pulse of any length, however short, is seen by both halves, since the synchronizer is cleared asynchronously and the status is stretched.

Fabric reset (``hresetn``). The slave returns to idle. ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY from the moment ``hresetn`` falls until it rises, as the AHB-Lite protocol asks of a slave in reset. The fabric half sees the fall through its synchronizer and two registers, at the second ``hclk`` edge after it or at the third when the fall meets the first edge's setup window, which is why ``hresetn`` must stay low across three edges. Until then it may still raise the request of an access whose data phase was open, always whole. The core half reads ``hresetn`` through a synchronizer of its own and executes a request only if ``hresetn`` was still high at the first rising ``clk`` edge after the request rose. Otherwise it leaves the request, which the fabric half then withdraws, and never acknowledges it. Either can happen when the fall comes less than about 0.15 ns before that edge, the synchronizer's clear-to-output delay and setup time. After a fabric reset the core half starts no request until it has seen ``hresetn`` high for seven ``clk`` cycles, so an access made after the release while ``clk`` was stopped completes once ``clk`` runs. A request raised more than about 0.15 ns after ``hresetn`` falls is therefore never executed, so the core writes no data that the master drove after that. An access that the core half has started completes in the core, and its answer is discarded. The core half raises its acknowledge as ``hresetn`` falls, also while ``clk`` is stopped, and keeps it high until its synchronizer has released the reset and it has seen the request low, so that no answer of an access started before the fall can be taken for a later one. With no request high it drops the acknowledge at the fifth rising ``clk`` edge after ``hresetn`` rises (the sixth when the rise meets a ``clk`` edge's setup window). After the release, the slave takes an address phase from the first ``hclk`` edge at which ``hresetn`` is high, holds ``ahb_hreadyout`` low in that access's data phase until its own logic has left reset and it has seen that acknowledge fall, and then executes it. The request rises as for any word access (section AHB-Lite slave), with this acknowledge in place of the previous access's, and the core half executes it at the fourth rising ``clk`` edge after the ``hclk`` edge that raised it, but not before the thirteenth after ``hresetn`` rises (the fourteenth, as above). At the specified clocks the acknowledge falls at most 6.6 ns after the ``hclk`` edge before the release, and the thirteenth ``clk`` edge lies at most 13.7 ns after it, both counting the later edge, so the first word access after a release raises its request at the seventh edge at which ``hresetn`` is high and takes the wait states that the section AHB-Lite slave gives from there, at every phase of the clocks. With ``clk`` slower, the request can wait for the fall of the acknowledge and the execution for the thirteenth edge, and with ``clk`` stopped, both wait until ``clk`` runs. No access is lost and none is executed twice. The core keeps running through a fabric reset, and the ports other than the AHB-Lite slave are not affected.

``hresetn`` may fall at any time, but it must rise as AHB-Lite releases HRESETn: after a rising edge of ``hclk`` and at most 1.25 ns after it, the AHB-Lite input delay. The bus response registers (``ahb_hreadyout`` and ``ahb_hresp``) are cleared by ``hresetn`` itself rather than through the synchronizer, so that they leave reset at the next rising edge and hold the data phase of an address phase taken there. Every other register of the slave leaves reset through the synchronizer and two plain registers, and the flag of an open data phase takes an address phase at every edge at which ``ahb_hready`` is high while the slave is in reset. Their recovery and removal are timed against ``hclk`` with that input delay. A later release may keep them in reset for one more edge, and an address phase at that edge is then lost. The fabric half reads the core reset status only once its own logic has left reset, so an access whose address phase is at one of the first four ``hclk`` edges at which ``hresetn`` is high meets the windows of a core reset as if its address phase were at the fourth such edge, or the fifth after a later release.

Test
----

In ``test_mode`` the reset synchronizers pass ``rst_n`` and ``hresetn`` straight through, and ``scan_en`` opens every clock gate. Scan is full: every register except the first stage of each synchronizer is on a chain. A chain holds registers of one clock only and at most 800 of them. The chains are assigned to ``scan_in`` and ``scan_out`` as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Chains
   * - 5:0, 11:6, 17:12, 23:18
     - Slices 0, 1, 2 and 3, six chains each
   * - 31:24
     - Merge, eight chains
   * - 32
     - Top, ``clk`` registers
   * - 33
     - Top, ``hclk`` registers

Shift runs at 100 MHz on both clocks with ``test_mode`` and ``scan_en`` high. A chain's length and order are given by the layout's scan report.
