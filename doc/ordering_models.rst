Ordering models
===============

The order in which triangles leave the assembler rests on a small protocol between the clusters, the slices, the token FIFO and the merge. Two Murphi models check it at the smallest sizes at which requests collide. The message model follows records, table entries, queue entries and tokens as messages between independent units. The merge pipeline model follows the merge cycle by cycle, with its token registers, input buffers and output registers. Both check order, loss, duplication and deadlock. Both are in ``formal/`` and are run by ``make model``, outside CI.

Running the models
------------------

``make model`` generates a checker for every configuration with Rumur (the Debian package ``rumur``), compiles it with ``cc -O2 -mcx16``, and runs it with 4 threads, a memory bound and a time-out of five minutes. A configuration passes only when the checker ends with no error and reports its state count. An error trace, a deadlock, a time-out, a failed build and an output that cannot be read are failures. Every configuration is run, and the target fails if any of them failed. The outputs are written under ``build/model/`` (``MODEL_DIR``), one folder for each configuration, with the checker's full log and a one-line verdict.

``make model-bad`` runs each model once with a seeded fault and passes only when the checker fails with the failure that the fault must cause.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Configuration
     - Model
     - Setting
   * - ``messages-base``
     - Message model
     - Base admission
   * - ``messages-eco_b``
     - Message model
     - ``eco_b`` admission
   * - ``pipeline-base``
     - Merge pipeline model
     - Base load rule, switch, output and latency rules of the interface specification
   * - ``pipeline-eco_a``
     - Merge pipeline model
     - ``eco_a`` load rule, switch, output and latency rules of the interface specification
   * - ``messages-table-one-free`` (seeded fault)
     - Message model
     - A first record that meets an open invocation is admitted with one free table entry
   * - ``pipeline-marker-load-slot`` (seeded fault)
     - Merge pipeline model
     - A marker at the head takes a load slot instead of being looked through
   * - ``pipeline-marker-own-slot`` (seeded fault)
     - Merge pipeline model
     - Every marker takes a slot of the input buffer, as before trailing markers
   * - ``pipeline-no-head-pop-ready`` (seeded fault)
     - Merge pipeline model
     - A full input buffer is not ready for the pop of its head marker, as before that repair
   * - ``pipeline-head-pop-any-token`` (seeded fault)
     - Merge pipeline model
     - A full input buffer is ready for its head marker whichever token the next cycle holds
   * - ``pipeline-queue-no-fold`` (seeded fault)
     - Merge pipeline model
     - The triangle queue folds no marker, and every marker is queued
   * - ``pipeline-queue-no-close-fold`` (seeded fault)
     - Merge pipeline model
     - The triangle queue folds no closing marker into the triangle ahead of it
   * - ``pipeline-queue-no-trailing-fold`` (seeded fault)
     - Merge pipeline model
     - The triangle queue does not let a triangle with its last bit carry a trailing marker
   * - ``pipeline-unspaced-first-triangle`` (faster slice)
     - Merge pipeline model
     - A slice forms a first triangle in the cycle after the entry that closed the invocation before it
   * - ``pipeline-first-switch-rule`` (first wording)
     - Merge pipeline model
     - Base load rule, switch rule that also owes a load to a token still in the FIFO

The switch rules are explained under the merge pipeline model.

Message model
-------------

The model (``formal/gsoa_messages.m``) contains a token source, two clusters with their slices, and the merge. The primitive order of the invocations and the cluster of each are chosen first, and every later step is one message between two units.

* A cluster sends the records of its invocations in order. A first record is chosen with its empty bit, declared maximum, cut and last bits, and is held on the port until the slice admits it. Vertex records follow, and any vertex may carry a cut. The last record may be lost where the same cluster sends a later invocation, and one stray record may arrive at a slice with no invocation open.
* The slice admits records by the base or the ``eco_b`` rule into its ring, keeps the open invocation apart, and moves it into the table when it closes. A first record that meets an open invocation closes it and sets the unclosed error bit. A vertex past the declared maximum is dropped and still closes the invocation if its last bit is set.
* The converter reads one ring entry at a time from the oldest invocation, counting strips, and pushes a triangle, or a marker with the last bit, into the triangle queue. A read needs a free queue entry, as the held read of the specification does.
* Tokens enter the token FIFO in primitive order. The merge takes the oldest token and then takes entries from that cluster's queue until the invocation's last entry.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Size
     - Model
     - Design
   * - Clusters
     - 2
     - 4
   * - Invocations in a run
     - 3
     - unbounded
   * - Records of one invocation
     - 1 to 3
     - 1 to 1,024 and more
   * - Declared maximum
     - 1 to 4
     - 1 to 1,024
   * - Ring entries
     - 3
     - 128
   * - Table entries (closed invocations)
     - 2
     - 32
   * - Triangle queue entries
     - 2
     - 2 to 4
   * - Token FIFO entries
     - 2
     - 128 and two in flops

The admission rules are those of the interface specification (section Flow control and admission). In the base, a record is admitted while the ring has a free entry. A first or empty record also needs one free table entry, or two while an invocation is open, because it closes that invocation as well. Under ``eco_b`` a first record that is not empty also needs as many free ring entries as its declared maximum, capped at the ring size. The model admits a first record that meets an open invocation in one step with two free table entries, where the design closes the open invocation in one cycle and admits the record in the next with one free entry. The outcome is the same, because only that close writes the table between the two cycles.

Checks
~~~~~~

Every message that its receiver does not expect stops the check: a ring entry or a queue entry of another invocation, a marker without the last bit, and a write into a full ring, table or queue. The merge checks that each entry belongs to the oldest token, that the triangles of an invocation arrive numbered from 0 without a gap or a repeat, and that tokens retire in primitive order. At the last entry of an invocation, the count of its triangles must equal the count that the cluster's own records give by the strip rule (a strip of k admitted vertices gives k - 2 triangles). When every token has retired, every ring, table and queue must be empty, and each slice's unclosed bit must be set exactly where its cluster lost a last record.

Every rule but the final idle one consumes a record, a token or an entry, so the model's state graph has no cycle. A state other than the end in which no rule is enabled is therefore the only form that a deadlock can take, and the checker reports it as such.

Left out
~~~~~~~~

* Stream IDs, the first and odd flags, and vertex data. A change of stream ends a strip in the same way as a cut, so the model has cuts only.
* Cycle timing, the emit skid buffer, the held read and the token registers. Any unit may wait for any number of steps.
* Invocations of more than three records, so an invocation forms at most one triangle here. The order of triangles within an invocation is checked in the merge pipeline model.
* The tag check and the merge's stop, since the token source never sends a wrong tag.
* A last record lost on a cluster's final invocation (see Findings).
* Reset, the counters, and every error bit other than unclosed and stray.

Results
~~~~~~~

Figures from ``make model`` and ``make model-bad``, run on the model files of the commit that added this table, with Rumur 2025.02.02 and GCC 12.4, 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 35 20 15 30

   * - Configuration
     - States
     - Time (s)
     - Result
   * - ``messages-base``
     - 9,360,040
     - 87
     - pass
   * - ``messages-eco_b``
     - 8,704,798
     - 81
     - pass
   * - ``messages-table-one-free`` (must fail)
     - 282,078
     - 1
     - fails as expected: invocation table overflow

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

The cluster holds its first record on the port until the slice admits it, as the emit handshake requires. A cluster that could pick another record whenever one is refused would hide every admission stall. With the record held, a probe of ``eco_b`` without the cap at the ring size deadlocks at once, because a first record that declares 4 vertices never finds 4 free entries in a ring of 3. The cap is therefore needed, and a testbench case of ``eco_b`` with a declared maximum above 128 covers it in the design.

The seeded fault ``messages-table-one-free`` gives the shortest overflow of the table. One cluster sends three invocations. The first closes and stays in the table because its vertex has not been read, the second opens and loses its last record, and the third's first record is admitted with one free table entry. Closing the second invocation fills the table, and closing the third overflows it.

A last record lost on the final invocation of a cluster leaves that invocation open. Its token then waits at the merge, and every later token waits with it, until that cluster sends another first record. The interface specification now states this outcome. The model lets a last record be lost only where the same cluster sends a later invocation.

Merge pipeline model
--------------------

The model (``formal/gsoa_merge_pipeline.m``) contains the triangle queues of two slices and the merge, cycle by cycle, as the specification describes them (sections Partition bus, Registered readies and Output stage). The primitive order and the cluster of each invocation are chosen first. Every cycle then draws, independently, ``setup_ready``, ``so_ready``, the binding of the candidate triangle, an entry formed by each slice and a token offered to the FIFO.

* Each slice forms the entries of its invocations in order: triangles numbered from 0, the last of them with the last bit, or a marker with the last bit after zero to three triangles. An entry can be formed in any cycle that starts with a free entry in the triangle queue, with one exception. The first triangle of an invocation is formed no earlier than the third cycle after the cycle in which the slice formed the entry that closed the invocation before it on that slice, whether that entry was a triangle or a marker and whether the queue folded it or not. The strip converter reads at most one record a cycle and forms a triangle only from the third vertex of a strip, and the closing entry takes the cycle of the last vertex's read, or a cycle of its own for a marker with no vertex left to read (specification, section Output stage). A marker of the next invocation can follow in the next cycle.
* The triangle queue folds a marker into its newest entry when that entry stays in the queue in the same cycle. If the entry is a triangle with its last bit clear, the marker closes that triangle's invocation and the triangle takes the last bit. If the triangle has its last bit set and carries no trailing marker yet, it takes the marker as its trailing marker, with the marker's tag. Otherwise the marker is queued. The queue's head is offered to the merge and held until the input buffer takes it, and its last and trailing bits can rise while it is held.
* The input buffer of each slice has two slots and a registered ready. A triangle that arrives with a trailing marker takes a slot that already keeps that marker. A marker that arrives behind a triangle that keeps no marker yet joins that triangle's slot as its trailing marker. A slot with a trailing marker turns into the marker when its triangle loads. A full buffer is ready for a marker at its slice's head that can join in this way (the grant).
* The ready of the next cycle is formed as the RTL forms it, from two next states of the buffer and of the token registers: one without the candidate's load and one with it. The register takes the first case's ready, or the second's when the load rule allows the load. In each case the buffer is ready when it will have a free slot, when the grant applies, or when its head will be a marker and the current token of that case names its slice, because such a marker is popped in the next cycle whatever the readies do. An entry that a full buffer takes is written into the slot of that marker as it pops.
* Tokens wait in a FIFO of two, and one token a cycle moves into the two token registers (current and next).
* A triangle at the head of the current slice's buffer is the candidate. A marker at that head is popped in the same cycle without a load slot, and the candidate is then the entry behind it: the head of the next token's slice, or the second slot of the same buffer when both tokens name one slice. One marker is looked through per cycle.
* Under the base rule the candidate loads when ``setup_ready`` and ``so_ready`` are both high, and each port's valid is then set if the triangle is bound for it. Under ``eco_a`` it loads when every port it is bound for has its valid low or its ready high, and only those ports load. A triangle bound for neither port loads and is dropped. A port's valid clears when that port takes its triangle.
* A load of a last entry, and a popped marker, each retire one token, so a cycle can retire two.

The readies never wait for valid. The binding is drawn again in every cycle, which also covers a ``CONTROL`` write in mid-traffic.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Size
     - Model
     - Design
   * - Slices
     - 2
     - 4
   * - Invocations in a run
     - 3
     - unbounded
   * - Triangles of one invocation
     - 0 to 3
     - unbounded
   * - Triangle queue entries for each slice
     - 4
     - 4
   * - Cycles from a closing entry to the next first triangle on a slice
     - 3 or more
     - 3 or more
   * - Input buffer slots for each slice
     - 2
     - 2
   * - Token registers
     - 2
     - 2
   * - Token FIFO entries
     - 2
     - 128

The configuration ``pipeline-first-switch-rule`` runs four invocations of at most two triangles with queues of two entries, because it needs a fourth token.

Checks
~~~~~~

The head of the current slice and the entry behind a marker must belong to the invocations that the two tokens name. At every load the candidate must be the next triangle of the current invocation, a popped marker must follow all of its invocation's triangles, and tokens must retire in primitive order. A closing marker may be folded only into a triangle of its own invocation. A port register must never be loaded while it holds a triangle that its port has not taken. Each port register therefore passes the triangles bound for its port once each and in load order, which is primitive order. An entry that the buffer takes while full must go into the slot of a head marker that pops in the same cycle, since the RTL would otherwise drop the entry or overwrite the marker (input buffer overflow). Under ``eco_a``, a triangle bound only for setup must load whenever setup can take it, whatever ``so_ready`` and ``so_valid`` are. This keeps setup running with ``so_ready`` held low. When every token has retired, the FIFO, the token registers, the buffers and the triangle queues must be empty.

The switch, output and latency rules of the interface specification (sections Order tokens and primitive order, Binding and output rule, and Latency and throughput) are checked as cycles that are owed a load. If the load rule allows the owed triangle, it must load in that cycle (cycle lost at the output). A cycle owes a load in these cases:

* The head of the current slice's buffer is a triangle.
* The current slice's buffer is empty and the head of its triangle queue is an owed triangle.
* The head is a marker, the token that follows it is in the next register, and the entry behind the marker is a triangle, either in the buffer or an owed triangle at the head of its slice's triangle queue. The first marker at a switch therefore costs no cycle, and each further marker exactly one, whichever slices the invocations are on.

A triangle at the head of a slice's triangle queue is owed when it has spent a whole cycle there, because the buffer could have taken it in that cycle. A first triangle is also owed when it was in its slice's queue at the start of a cycle in which the last triangle of an earlier invocation loaded. That is the interface's rule that a switch costs no cycle when the next invocation's first triangle was formed before the cycle in which the current invocation's last triangle is loaded. A loaded triangle counts as the last of its invocation when it has its last bit, or when its slice has formed the marker that closes the invocation and no triangle of it is left behind. A triangle that the slice forms later is not owed.

A cycle that changes the state moves an entry, a token or a triangle forward, so the only cycles in the state graph return a state to itself. A state whose every cycle returns it to itself is reported as a deadlock. The end of the stream toggles a flag, which keeps it apart from that case.

Left out
~~~~~~~~

* The slices' ring and converter, which are reduced to entries formed in any cycle that starts with room in the triangle queue, apart from the spacing of a first triangle. The other cycles in which the converter forms nothing are left out, so the model's slices can be faster than the design, never slower. Among them are the first two vertices of a strip after a cut inside an invocation, and the reads of a one- or two-vertex invocation before its marker.
* Vertex data and stream IDs, of which only the binding is kept.
* The tag check and the stop, since the entries always carry the right tag.
* The read latency of the token macro, beyond one token a cycle into the registers. The model takes the oldest token in the FIFO as the token that the registers' next state can take in.
* The event counters, including the second retire pulse of a cycle that retires two tokens.
* Reset.
* Invocations of four triangles or more. Three triangles fill the input buffer and one queue entry ahead of a closing marker, which is the shortest case that the folds must cover (see Findings). Four triangles were not run.
* Orders of four invocations or more, such as an empty invocation between two others on one slice behind an invocation on the other. Readies held low let three invocations on one slice wait in the same way. No run of ``pipeline-base`` or ``pipeline-eco_a`` with four invocations was made with this form of the model.

Decisions
~~~~~~~~~

The buffer is kept as an ordered list, not as two slots with a read pointer. A write into the slot of a popping marker is therefore a pop followed by an append, and the overflow check holds the write to what the RTL's slot capture allows. For the ready, the RTL reads the marker bit of the slot that will be the head, whether or not that slot will be occupied. The model reads it only from an occupied slot, which makes no difference, because a buffer with a free slot is ready anyway.

The ready is modelled in the RTL's form, the first case's ready or the load rule and the second case's ready, rather than from the next state that the cycle took. One run of ``pipeline-base`` on the model before the folds, with a select between the two cases in place of that form, outside ``make model``, gave the same 90,493 states and no error. The two forms agree because a head marker that the first case's current token pops leaves no candidate that can load.

Under the seeded fault ``pipeline-marker-load-slot`` the ready for a head marker's pop is off, because a selector without look-through pops a marker only at a load.

The spacing of a first triangle was taken from the strip converter's RTL. Each read is held at the ring output until the queue takes it, the next read is issued at the earliest in the cycle in which the held one is taken, and a triangle or marker is written into the queue only as a held read is taken. The entry that closes an invocation and the next invocation's first three vertices are therefore taken in four different cycles, one after the other, and the first triangle is written with the third vertex. The bound of three cycles is reached when the queue has room. A short simulation of the converter alone, outside the testbench, with closed invocations of 2, 3, 0 and 3 vertices in its table and a queue that always had room, wrote the first invocation's closing marker in cycle 4, the next invocation's first triangle in cycle 7, the empty invocation's marker in cycle 8 and the last invocation's first triangle in cycle 11. The model does not make the spacing stricter than this.

The interface makes a switch free when the next invocation's first triangle, and every marker between the two, were formed before the cycle in which the current invocation's last triangle is loaded. The model counts a loaded triangle as the last of its invocation only when the entry that closes the invocation has already been formed. It does not follow when the marker of an empty invocation between the two was formed. Such a marker delays the owed load only through the marker cases above, which is stricter than the interface.

The earlier check owed a load only at a triangle in the buffer, or behind a marker when the cycle before had loaded a triangle, and on a single slice it owed none after a triangle loaded behind a looked-through marker. It owed no load while the current slice's buffer was empty, and so did not see the cycle lost after the first triangle in the case below. The check above drops the exception and both conditions.

Results
~~~~~~~

Figures from ``make model`` and ``make model-bad``, run on the model files of the commit that added this table, with Rumur 2025.02.02 and GCC 12.4, 4 threads. A failing run stops at its first error, so its state count is the part explored until then, and it changes from run to run with the order in which the threads meet states.

.. list-table::
   :header-rows: 1
   :widths: 40 18 12 30

   * - Configuration
     - States
     - Time (s)
     - Result
   * - ``pipeline-base``
     - 455,477
     - 124
     - pass
   * - ``pipeline-eco_a``
     - 395,305
     - 116
     - pass
   * - ``pipeline-marker-load-slot`` (must fail)
     - 28,174
     - 0
     - fails as expected: cycle lost at the output
   * - ``pipeline-marker-own-slot`` (must fail)
     - 207,762
     - 33
     - fails as expected: cycle lost at the output
   * - ``pipeline-no-head-pop-ready`` (must fail)
     - 224,993
     - 37
     - fails as expected: cycle lost at the output
   * - ``pipeline-head-pop-any-token`` (must fail)
     - 53,581
     - 2
     - fails as expected: input buffer overflow
   * - ``pipeline-queue-no-fold`` (must fail)
     - 401,606
     - 92
     - fails as expected: cycle lost at the output
   * - ``pipeline-queue-no-close-fold`` (must fail)
     - 180,759
     - 25
     - fails as expected: cycle lost at the output
   * - ``pipeline-queue-no-trailing-fold`` (must fail)
     - 429,865
     - 110
     - fails as expected: cycle lost at the output
   * - ``pipeline-unspaced-first-triangle`` (must fail)
     - 277,111
     - 44
     - fails as expected: cycle lost at the output
   * - ``pipeline-first-switch-rule`` (must fail)
     - 392,602
     - 48
     - fails as expected: cycle lost at the output

Both revisions pass with the full switch, output and latency rules. The two targets ran side by side, each with 4 threads, on a machine that was also running other jobs, so the times are only a guide.

Findings
~~~~~~~~

Before the spacing of a first triangle was added, both revisions failed the switch rule with a marker formed after the triangle before it had left the slice. The configuration ``pipeline-unspaced-first-triangle`` keeps that form of the slices. Its shortest sequence, from a single-thread run outside ``make model`` (353,180 states in 256 s), has its invocations on slice 0. Invocation 0 has two triangles and a closing marker, and the first triangle of invocation 1 is formed in cycle 3. The state is given at the start of each cycle, and both readies are high from cycle 3 on. An earlier run of the same form under ``eco_a`` (311,502 states in 230 s) found the same sequence with the readies low and every triangle bound for neither port.

.. list-table::
   :header-rows: 1
   :widths: 8 14 20 18 40

   * - Cycle
     - Current, next token
     - Slice 0 buffer
     - Slice 0 queue
     - Event
   * - 2
     - none
     - triangle 0.0
     - triangle 0.1
     - Triangle 0.1 leaves the slice and fills the buffer, so its ready falls. The closing marker of invocation 0 is formed in the same cycle and is queued, because its triangle leaves.
   * - 3
     - 0, none
     - triangles 0.0, 0.1
     - marker 0
     - Triangle 0.0 loads. The marker waits, because the ready is low, and the grant raises the ready for cycle 4. Triangle 1.0 is formed.
   * - 4
     - 0, none
     - triangle 0.1
     - marker 0, triangle 1.0
     - Triangle 0.1, the last of invocation 0, loads. The marker arrives, joins it and takes its slot.
   * - 5
     - 0, 1
     - marker 0
     - triangle 1.0
     - The marker is looked through, but triangle 1.0 is still in the slice. Nothing loads.

The strip converter cannot form triangle 1.0 in cycle 3. After the read that closes invocation 0 in cycle 2 it needs the reads of three vertices, so triangle 1.0 is formed in cycle 5 at the earliest. That is after the cycle in which triangle 0.1 loads, and the interface lets such a switch cost a cycle (sections Order tokens and primitive order, and Latency and throughput). The failure therefore came from slices faster than the design. With the spacing, ``pipeline-base`` and ``pipeline-eco_a`` pass at this size, so no sequence that the design can produce and that breaks the interface's rule was found. An earlier run outside ``make model``, with a queue of three, failed with the marker formed one cycle after its triangle had left. It was not repeated with the spacing.

The seeded faults of the triangle queue fail on the case that the folds were made for. Without the fold of a closing marker (``pipeline-queue-no-close-fold``), the shortest sequence from a single-thread run outside ``make model`` (519,111 states in 527 s) has three invocations on slice 0: invocation 0 with two triangles, invocation 1 with one triangle and a closing marker, and invocation 2. The readies are low and no token is in the registers until cycle 7, so the buffer fills with invocation 0 and the rest waits in the slice. Triangle 1.0 is formed in cycle 4, three cycles after triangle 0.1, and triangle 2.0 in cycle 8, three cycles after marker 1.

.. list-table::
   :header-rows: 1
   :widths: 8 14 20 18 40

   * - Cycle
     - Current, next token
     - Slice 0 buffer
     - Slice 0 queue
     - Event
   * - 5
     - none
     - triangles 0.0, 0.1
     - triangle 1.0
     - The closing marker of invocation 1 is formed and queued behind triangle 1.0, which keeps its last bit clear.
   * - 7
     - 0, none
     - triangles 0.0, 0.1
     - triangle 1.0, marker 1
     - Triangle 0.0 loads. Triangle 1.0 waits, because the buffer was full as the turn came.
   * - 8
     - 0, none
     - triangle 0.1
     - triangle 1.0, marker 1
     - Triangle 0.1 loads and token 0 retires. Triangle 1.0 arrives. Triangle 2.0 is formed.
   * - 9
     - 1, none
     - triangle 1.0
     - marker 1, triangle 2.0
     - Triangle 1.0 loads. The marker arrives, joins it and takes its slot.
   * - 10
     - 1, 2
     - marker 1
     - triangle 2.0
     - The marker is looked through, but triangle 2.0 is still in the slice. Nothing loads.

With the fold, triangle 1.0 takes the last bit in cycle 5 and leaves in cycle 8, and triangle 2.0 arrives in cycle 9 and loads in cycle 10. Without any fold (``pipeline-queue-no-fold``, 487,021 states in 437 s), and without the trailing fold alone (``pipeline-queue-no-trailing-fold``, 431,179 states in 413 s), single-thread runs outside ``make model`` give one shortest sequence. It has invocation 0 with three triangles, an empty invocation 1 and invocation 2, all on slice 0. The empty invocation's marker is formed in cycle 3 while triangle 0.2 is still queued, takes the bus cycle after it, and triangle 2.0, formed in cycle 6, loads one cycle late in the same way. With the trailing fold, the marker travels with triangle 0.2 and is looked through in the cycle after it loads.

The findings that follow were made with the model before the folds, with invocations of at most two triangles and triangle queues of two entries, and their figures are from those runs.

Before the repair, a full input buffer was not ready while its head marker popped, and the merge lost a cycle after the first triangle of an invocation that followed a marker on its own slice. This is the configuration ``pipeline-no-head-pop-ready``. The shortest sequence that the checker found has invocation 0 (one triangle) on slice 0, and invocations 1 (empty) and 2 (two triangles) on slice 1, with all tokens in the block and both readies high. The state is given at the start of each cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 14 22 16 40

   * - Cycle
     - Current, next token
     - Slice 1 buffer
     - Slice 1 queue head
     - Event
   * - 4
     - 0, 1
     - marker 1
     - triangle 2.0
     - Triangle 0.0 loads and token 0 retires. Triangle 2.0 is written, the buffer is full and its ready falls.
   * - 5
     - 1, 2
     - marker 1, triangle 2.0
     - triangle 2.1
     - Marker 1 is looked through and triangle 2.0 loads. Triangle 2.1 waits, because the ready is low.
   * - 6
     - 2, none
     - empty
     - triangle 2.1
     - Nothing loads, although triangle 2.1 has waited a whole cycle.

With the repair, the ready for cycle 5 is high, because the buffer's head will be marker 1 and the current token will name slice 1. Triangle 2.1 is then written into the marker's slot as it pops, and it loads in cycle 6.

Runs of the model restricted to one order each, outside ``make model``, show that the failing orders fit the model's size. The records wait while the readies are held low, in place of an invocation on another slice. All three orders are on one slice, and each fails without the repair and passes with it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Invocations in order
     - Without the repair
     - With the repair
   * - B (one triangle), C (empty), D (two triangles)
     - Cycle lost after D's first triangle (297 states)
     - No error (283 states)
   * - B (one triangle and a one-vertex strip), C (empty), D (two triangles)
     - A second idle cycle before D's first triangle, where one is allowed (482 states)
     - No error (446 states)
   * - B (one triangle and a one-vertex strip), D (two triangles)
     - Cycle lost after D's first triangle (224 states)
     - No error (208 states)

The same-slice cases of the testbench's ``strips`` run hold orders of this kind behind an invocation on another cluster (B with one triangle, or with two and a one-vertex strip, and D with six), and check that D's triangles reach setup one a cycle. The shortest sequence above, in which the empty invocation directly follows an invocation on another slice, is not a case of that run.

The seeded fault ``pipeline-head-pop-any-token`` raises the ready of a full buffer for its head marker whichever token the next cycle holds. The checker writes an entry into that marker's slot while no token names the slice, and the overflow check stops it.

The first wording of the interface's switch rule, in which the first marker at a switch never cost a cycle, failed in both revisions when two tokens retire in one cycle. The sequence is the shortest that the checker found.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Token
     - Cluster
     - Records
   * - 0
     - A
     - One empty record
   * - 1
     - B
     - Three vertices of one strip, giving one triangle
   * - 2
     - A
     - One empty record
   * - 3
     - B
     - Three or more vertices of one strip

All four tokens are in the block before the records arrive, and both readies are high. In the cycle in which the merge looks through the marker of invocation 0, it loads the only triangle of invocation 1, so tokens 0 and 1 retire together. The token registers take one token a cycle, so in the next cycle only token 2 is in them. The marker of invocation 2 is popped alone, and the first triangle of invocation 3 loads one cycle later. Setup therefore sees one idle cycle between the triangles of invocations 1 and 3, although the marker of invocation 2 is the first marker at that switch. The same happens whichever clusters send invocations 2 and 3, and under ``eco_a`` also with setup's ready low when invocation 1's triangle is bound for neither port. An invocation 1 with two triangles retires its token a cycle after token 0, and no cycle is lost. The interface specification was then settled on the design's behaviour, which meets the requirement that the merge switch to the next invocation's slice in the cycle after the last triangle: a marker is looked through in the same cycle only when the token that follows it is already in the registers, and the extra cycle after a double retire is stated there. ``pipeline-base`` and ``pipeline-eco_a`` check that rule. The first wording is kept as the configuration ``pipeline-first-switch-rule``, which ``make model-bad`` expects to fail with a cycle lost at the output. The sequence above is a case of the testbench's ``strips`` run.

The first wording had to be read with a token that has just arrived in mind. Such a token cannot be in the token registers by the next cycle, so that configuration counts a token in the FIFO only from its second cycle there on. It needs four invocations, because a token waits a cycle in the FIFO behind an empty next register only when two tokens retire together with two more queued.

The binding is drawn in every cycle, not once for each triangle, so a triangle that waits may change its binding. This covers a ``CONTROL`` write while a triangle waits.
