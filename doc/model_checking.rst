Model checking
==============

Per-address order in the coalescer rests on a few rules. Elements of one
channel stay in arrival order from the input to the slice. A tag has at
most one open line, and lines drain in the order they were taken. A miss
never takes a line that is still valid, and the merge never reads a macro
address at the edge that writes it. A flush completes only on done levels
that belong to it. We check these rules with two Murphi models, run by
rumur. ``model/ssc_messages.m`` holds the messages between the vector
unit, the top, the network, the slices and the L2 banks.
``model/ssc_pipeline.m`` holds one slice cycle by cycle, as the
Specification states it under Slice.

Each model is run at the smallest size at which requests collide, and
again once for each faulty variant that it keeps as a counterexample. A
variant is selected by a boolean constant in the model file, so the same
file shows the rule holding and the fault it prevents. The pipeline model
has one more run that must hold, with ``DRAIN_TIMEOUT`` at 0 as release 1.4
defines it (see Timeout off).

============================ ============ ============== ======== ============================================================
Run                          Constant     States         Time     Result
============================ ============ ============== ======== ============================================================
``messages``                 none         3,476,380      54 s     holds
``messages_release``         BUG_RELEASE  1,850,955      97 s     flush done before every flushed byte reached L2
``pipeline``                 none         13,227,216     146 s    holds
``pipeline_alloc``           BUG_ALLOC    632,536        11 s     line allocated twice while valid
``pipeline_forward``         BUG_FORWARD  498            0 s      mask macro read and written at one address in one edge
``pipeline_timeout_off``     TIMEOUT_OFF  6,633,548      46 s     holds
============================ ============ ============== ======== ============================================================

The runs that hold use four threads, the faulty variants one, so that
the search returns the shortest trace. Times are from one ``make model``
on the shared 15-core machine and move with its load. The pipeline run
peaks at about 1 GB.

Message model
-------------

The model has the vector unit, the top with its two-beat skid, dispatch
and credit counters, one network channel per slice, two slices with their
ingress queues, lines and drain, and one L2 bank per slice. Every step is
one atomic rule, and the rules interleave freely, so the model covers
every relative timing of the agents but says nothing about cycles.

Messages and the states that take them:

- A beat holds one or two lanes. Dispatch launches, in each wave, the
  lowest pending lane of each channel that has credit. A lane waits for a
  second wave when the other lane of its beat has the same channel.
- Each network channel is a FIFO of elements and of the rise and fall of
  ``ctl_flush_req``. An element that reaches a slice whose request is high,
  or whose ingress queue is full, is an error, and so is a rise while high
  or a fall while low.
- The CAM step takes the queue head and merges it into the open line of
  its tag, or into the lowest free line, and returns one credit.
- The drain takes a full open line first, otherwise the oldest open line.
  Aging is left to the checker, so the oldest open line can be taken at
  any moment. This covers every ``DRAIN_TIMEOUT`` and the free-line
  pressure rule.
- A read frees the line and loads its two beats. The bank accepts beat 0
  and then beat 1. A beat out of sequence is an error.
- ``ctl_flush_done`` is a register in each slice, high while its request is
  high and the slice is empty. Its copy at the top follows it as a separate
  step, so the top can see a stale level.
- The top runs idle, draining, waiting, done and releasing, as the
  Specification states it under Dispatch and network. The vector unit's
  side of the handshake is a state machine of its own. A rise of
  ``elem_flush_done`` that it does not wait for is an error, and so is a
  fall while it holds the request for the same flush.

Checks:

- Data. Elements are numbered in arrival order, and a reference image
  keeps the last writer of every byte. At every rise of
  ``elem_flush_done`` and at the end of a run, L2 must equal the reference
  for every byte. The vector unit presents indices in increasing order, so
  the last element in arrival order is also the one with the higher index.
- Order. Every byte that a beat writes at L2 must come from a later element
  than the one already there.
- Flush. At the rise of ``elem_flush_done`` no element may be in the skid,
  the network or a slice, and no line or beat may be held.
- One open line per tag, as an invariant.
- Deadlock. A state from which no rule changes the state is an error.
  Every rule other than the end of a run makes progress on a bounded count
  (elements accepted, messages delivered, lines and beats sent, flush
  phases), so a run that cannot finish ends in such a state.

Size: two channels, two lines a slice, two tags, two words a line, two
bytes a word, a two-beat skid, two ingress entries and two credits a
slice, three elements and two flushes a run. Tags and channels are
symmetric.

Left out: cycle timing, throughput and latency, beats of more than two
lanes, ``elem_last`` and the index and alignment checks, APB, resets, and
the inside of a slice's pipeline, which the pipeline model covers. Byte
enables are byte 0 alone or the whole word, because byte 1 alone is the
same case by symmetry.

Pipeline model
--------------

One rule fires per clock edge, with the cycle's inputs as its
parameters: an element at the ingress edge or none, ``l2_ready``, whether
the oldest open line has aged, and a change of ``ctl_flush_req``. Every
decision of the cycle is made from the registers as they stand, and every
register then takes its next value, so two updates of one edge never see
each other. The registers and their timing are those of the pipeline table
of the Specification: the ingress queue is written at edge 4, the CAM
registers stage 5 at edge 5, stage 6 drives the write ports, and the
macros sample the write at edge 7.

The model holds:

- the ingress queue, its head and the ``ing_credit`` pulse, with the top's
  credit counter.
- the CAM with ``valid`` and ``open`` bits, and allocation from the pair
  (f0, f1) registered from the free lines before each edge: a miss takes
  f0 unless f0 is the line allocated at the previous edge, and then f1,
  and stalls when neither is usable.
- stage 5 and stage 6, the accumulated mask and its known flag: an
  allocating element knows its own byte enables, a hit behind a
  predecessor on the same line takes the forwarded mask (unknown if the
  predecessor's is), and any other hit reads the mask macro when the port
  is granted to it.
- the mask read port granted to the drain, then the hit, then the recheck
  engine.
- the write count, ``full`` set at the write edge from a complete known
  mask, and ``recheck`` set by a hit of unknown mask on a line with at
  least one earlier write.
- the drain: full lines first by index, then the oldest open line when it
  has aged, when fewer than one line is free, or under a flush. One take
  per two edges, a read when neither stage holds the line, the free at the
  next edge, and beats in take order.
- the nine macros of each line: a mask bit and a data byte for every byte.

Checks:

- A line allocated while valid is an error.
- A read of the mask macro at the address that stage 6 writes at the same
  edge is an error, and so is a drain read of a line that stage 6 writes.
- A hit, recheck or drain read that returns a mask bit of a line's earlier
  occupant is an error.
- Data, order and one open line per tag, as in the message model. The
  data check runs at every rise of ``ctl_flush_done`` and at the end of a
  run.
- A full line has every byte of its own occupant, as an invariant.
- With the timeout off, a line that is not full may be taken only under
  pressure or a flush. Any other take of it is an error.
- Deadlock. A clock edge can always fire, so the checker's own deadlock
  test shows little here. Instead, while ``ctl_flush_req`` is high and L2
  takes every beat, the slice must be empty within 16 edges. The longest
  flush at this size takes 9 edges, and the model fails with a bound of 8.

Size: three lines, two tags, two words a line, two bytes a word, two
ingress entries and two credits, four elements a run. The pressure
threshold scales from sixteen of 64 lines to one of three. With two words a
line, a line can fill only on its second write, so the recheck threshold
is one earlier write where the RTL has seven. Tags and bytes are
symmetric. Byte enables are one byte or the whole word.

At three elements the model misses two cases: a miss that stalls, which
needs two lines valid and two misses in a row, and a hit behind a
predecessor of unknown mask. Four elements reach both. Every case listed
under Cover points is reached in every run that holds.

Left out: the top beyond its partition protocol, resets during a run,
scan and clock gates, the age counter and its wrap, an all-zero byte
enable, and throughput and latency.

Timeout off
-----------

From release 1.4 a ``DRAIN_TIMEOUT`` of 0 turns draining by age off. The
pipeline model takes this as the constant ``TIMEOUT_OFF``. When it is set,
``aged`` is never offered, and the take check above fails on a take of a
partial line without pressure or a flush. A partial line therefore stays
open until it is full, until no line is free (pressure) or until a flush.
The progress check is the flush bound as before. It needs no aging, so it
holds in this run too, and while a line is free a flush is now the only
way for a partial line to leave.

At four elements this run reaches only states that the ``pipeline`` run
reaches too, because the checker may always withhold ``aged``. It then
misses two cover points, a miss that stalls and a hit behind a predecessor
of unknown mask, which at this size need a line taken by age. The run
therefore has five elements (``STALE`` is 6), and it reaches every cover
point. A copy that still offers ``aged`` while ``TIMEOUT_OFF`` is set stops
on the take check after 59 states.

Left out for release 1.4: the value 1, which ages a line one cycle later
than 0 did before (``aged`` stands for every nonzero value and has no
cycle count), a change of the timeout during a run, the age wrap that
lines left open at 0 now reach as a normal case, and ERR_STATUS.LOST,
since the model has no APB.

Cover points
------------

A cover point that a run never reaches fails the run.

- Message model: a request that rises again before done falls, a lane that
  waits for a second wave, a lane that waits for credit, a hit, a new line
  for a tag whose old line still drains, a full line taken, a line taken
  while a miss waits, a byte that reaches L2 twice.
- Pipeline model: a miss that takes f1, a miss that stalls, a second line
  for a tag, the drain waiting for a write in flight, the drain winning the
  port over a hit, a hit that reads the mask, a hit that takes the
  forwarded mask, a hit behind a predecessor of unknown mask, a recheck
  read, a recheck that finds the line full, stage 6 filling a line, a hit
  of unknown mask that marks its line, a full line taken ahead of the
  oldest, a take under pressure, a take by the flush, a hit on a line taken
  at the same edge, a beat held by ``l2_ready``, a flush done after a line
  drained, a partial line that stays open while the slice is otherwise
  idle.

Decisions
---------

The Specification leaves these points open. The models take them as
follows, and the RTL must do the same or show that its choice keeps the
checks.

- After the request falls it is low for at least one edge, which the top
  samples. In the message model the request rises again only after the
  top has left its done state.
- The drain reads a line only when its read register is empty. The nine
  words wait there until both beat registers are free, and the line is
  freed at the edge after the read in any case. With ``l2_ready`` high
  this sends a line every second cycle, with its beats back to back.
- The drain has the first grant of the mask port, so the condition that
  the port be free never holds the drain back.
- The recheck engine reads only valid, open lines, the lowest first, and
  only when neither stage holds the line. Its result is applied at the
  next edge: ``full`` is set when every bit is set, and ``recheck`` is
  cleared unless stage 6 marks the line again at that edge. Allocation
  clears ``full`` and ``recheck``.
- The write count is cleared at allocation and counts writes at the edge
  at which the macro samples them. The recheck test uses the count before
  the hit's own write.
- The drain takes by the registered ``full`` bit, so a line is taken as
  full at the edge after its last write at the earliest.
- After reset the pair is (0, 1) and no line counts as allocated at the
  previous edge.
- The macros start with every mask bit set, and a freed line keeps its
  old mask, modelled with every bit set. This is the worst case for a read
  of an old mask. Data bytes are kept only where the mask bit is set,
  because a beat writes no other byte.
- The slice is empty for ``ctl_flush_done`` when the queue, both stages,
  every line, the read register and both beat registers are empty.

Counterexamples
---------------

Each trace below is the shortest that the checker finds for its variant.
Edges are counted from reset. Tags A and B, and elements e1 to e4 in
arrival order, name the trace's values. The directed tests that replay
them are given in Model counterexamples.

Allocation after a free (BUG_ALLOC)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The faulty rule takes f1 whenever the previous edge allocated. It fails
when a lower line was freed just before the pair was formed.

==== ==========================================================================
Edge Event
==== ==========================================================================
1    e1 (tag A, word 0, byte 1) enters the queue
2    e1 misses and takes f0, line 0. e2 (tag B, word 0, byte 0) enters
3    e2 misses. f0 is line 0, allocated at edge 2, so e2 takes f1, line 1
4    e1 is written. The drain takes line 0 (aged)
5    The drain reads line 0
6    Line 0 is freed. The pair formed here, (2, none), still sees line 0
     valid. e3 (tag A, word 0, byte 0) enters
7    e3 misses and takes f0, line 2. The pair formed here is (0, 2). The
     drain takes line 1, so tag B has no open line. e4 (tag B, word 0,
     byte 1) enters
8    e4 misses. The rule takes f0, line 0. The faulty rule takes f1, line 2,
     which e3 holds, and e3's byte is lost
==== ==========================================================================

Forwarding (BUG_FORWARD)
~~~~~~~~~~~~~~~~~~~~~~~~

The faulty merge reads the mask macro for every hit, even behind a
predecessor on the same line.

==== ==========================================================================
Edge Event
==== ==========================================================================
1    e1 (tag A, word 0, byte 1) enters the queue
2    e1 misses and allocates line 0 into stage 5. e2 (tag A, word 0, byte 0)
     enters
3    e2 hits line 0 into stage 5, and e1 moves to stage 6
4    The macros sample e1's write of line 0. The faulty hit reads the mask
     macro at line 0 at the same edge. The rule forwards e1's mask instead,
     and e2 leaves stage 6 with bytes 0 and 1 known
==== ==========================================================================

Release phase (BUG_RELEASE)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The faulty top ends a flush as soon as the request falls. The message
model has no cycles, so the trace is a sequence of steps.

==== ==========================================================================
Step Event
==== ==========================================================================
1    The vector unit raises ``elem_flush_req`` with nothing staged. The top
     samples it and raises ``ctl_flush_req`` on both channels
2    Both slices are empty and raise ``ctl_flush_done``. Both levels reach
     the top, which raises ``elem_flush_done``
3    The vector unit drops the request. The faulty top drops
     ``ctl_flush_req`` and ``elem_flush_done`` together and takes beats
     again
4    A beat of one element for channel 0 is accepted. The vector unit
     raises the request again, and the top samples it as a second flush
5    The fall of ``ctl_flush_req`` reaches both slices, and the element
     reaches the queue of slice 0 behind it. The network is empty
6    The top raises ``ctl_flush_req``. Neither slice's done register has
     fallen yet, so both levels at the top are still high from the first
     flush
7    The top raises ``elem_flush_done`` while the element is still in the
     queue of slice 0
==== ==========================================================================

With the release phase, step 3 keeps ``elem_flush_done`` high and
acceptance off until both levels at the top have fallen. The beat of step
4 then waits for the first flush to end, and the second flush waits for
its own done levels.

Running the models
------------------

``make model`` builds and runs every model and variant under
``build/model/`` and fails when a model that should hold does not, a
cover point is missed, or a variant ends in any way other than its own
error. A run that passes its time limit of 300 s fails. Each run leaves
its log, with the trace, in ``build/model/NAME.log`` and a one-line
result in ``build/model/NAME.verdict``. The target needs ``rumur`` (Debian
package ``rumur``) and a C compiler. It takes about seven minutes with
compilation and is not part of CI.
