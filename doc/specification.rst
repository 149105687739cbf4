Specification
=============

Maulstick-SSC is the scatter-store coalescer of one core. It takes
indexed vector stores, up to eight elements a cycle, sorts them by L2
bank channel, merges elements that fall in the same 64-byte line, and
writes each staged line to its bank as two masked 256-bit beats. It is
built on ASAP7 at 943 ps (1.06 GHz) at the slow corner, as one top
level ``ssc_top`` and eight copies of the hardened partition
``ssc_slice``. The ports and registers, and the outcome wherever two
requests meet, are given in the Interface note. This note gives the
structure that produces them.

Pipeline
--------

Edge 0 is the edge that accepts a beat. The staging write is the edge
at which a data macro samples the element's word.

==== ======================= =============================================================
Edge Where                   Stage
==== ======================= =============================================================
0    top, input column       lane registers (a two-beat skid), channel decode
1    top, spine west end     dispatch wave, network stage 1 (row, channel bit 2)
2    top, spine              network stage 2 (column pair, channel bit 1)
3    top, spine              network stage 3 (channel, bit 0), drives the slice's ``ing_``
4    slice, ingress edge     ingress queue write (8 entries)
5    slice                   CAM search, hit or allocate, line index registered
6    slice                   merge registers drive the macro write ports
7    slice                   staging macro samples the write
==== ======================= =============================================================

An element of the second dispatch wave reaches edge 8, which the
latency bound of 8 edges allows. The network has no spine stage beyond
these three and no buffers.

Input stage
~~~~~~~~~~~

The lane registers form a two-entry skid, so ``elem_ready`` is a
register: it is high for the next cycle when at most one beat is held
after the current edge, no flush is under way and the core is out of
reset. The order and alignment checks run on the head beat in the cycle
after acceptance and report one error event for each beat that has an
error. The order check keeps the index of the last valid element of the
current store, and clears it after a beat with ``elem_last``.

Dispatch and network
~~~~~~~~~~~~~~~~~~~~

Each cycle the dispatch launches one wave from the head beat: for each
channel, the lowest lane of the head beat that is still pending and
bound for that channel, provided the channel has credit. The launched
lanes leave the pending set. The beat retires at the edge at which its
last pending lane launches, and the next beat becomes the head in the
following cycle. A wave carries at most one element for each channel,
so the network never has two elements for one output.

The network is three stages of order-preserving selectors. Stage 1
sorts the wave by channel bit 2 into the four slots of each row, stage
2 by bit 1 into the two slots of each column pair, stage 3 by bit 0 into
the channel's output register. Any map of eight lanes to eight distinct
channels therefore passes in one wave, and a beat with k elements for
one channel takes k waves. Each stage's registers sit in the half of
the spine, and then the quarter, in which their channels lie.

Credits. The top holds a counter per channel, eight after reset. A
launch takes one credit, and each ``ing_credit`` pulse returns one
after two spine register stages. The round trip from launch to reuse
is eight cycles, which the eight queue entries cover at one element a
cycle.

Flush. The flush state machine is idle, draining, done or releasing.
On a sampled request it stops acceptance. Once the skid is empty and the
network holds nothing, it raises ``ctl_flush_req`` to every slice
through the same three stages as the data, so the marker follows the
last element of every channel. When all eight ``ctl_flush_done``
return high it raises ``elem_flush_done``. After the request falls it
drops ``ctl_flush_req`` and waits for all eight ``ctl_flush_done`` to
fall before it returns to idle. This closes the case of a second flush
that would otherwise complete on the first flush's done signals.

Slice
~~~~~

Each slice serves one channel and holds ``LINES`` staging lines (64
planned, 48 to 64 accepted). A line is one index into nine
``fakeregfile_64x64`` macros: macro k (k = 0 to 7) holds word k of the
line, and macro 8 holds its 64 byte-valid bits (bit 8k+b for byte b of
word k).

Line state, per line: ``valid`` (allocated and not yet freed), ``open``
(in the CAM and not yet taken by the drain), ``full``, ``recheck``, a
write count that saturates at 8, and its allocation time. The tag is
held in the CAM entry.

Ingress queue (``ssc_ingress``). Eight entries of {data, byte enables,
tag, word}, written at edge 4. The head is read by the CAM stage. It
pops when the CAM stage takes the head, and each pop sends one
``ing_credit`` pulse from a register.

CAM (``ssc_cam``). In one cycle the head's tag is compared with every
entry that is valid and open. A hit gives that line. On a miss a free
line is allocated, and the entry's tag and state are written at the
same edge, so the next element sees it. The two lowest free lines are
registered every cycle as (f0, f1). A miss takes f0, unless f0 is the
line that the previous cycle allocated, in which case it takes f1.
A miss stalls when neither is usable. A free line that a drain released
after the pair was formed is therefore used one cycle later, and two
misses in a row never take one line.

Merge (``ssc_merge``). At edge 6 the merge registers drive the word's
data macro (write mask from the byte enables) and the mask macro. A
hit writes ones into the element's byte-valid bits by a masked write.
An allocating element writes the whole mask word, with its own byte
enables as data, which clears the previous occupant's bits.

Each element leaves stage 6 with an accumulated mask and a flag that
says whether that mask is known:

- an allocating element knows its mask (its own byte enables).
- a hit whose predecessor in stage 6 is on the same line with a known
  mask takes that mask and ORs in its own byte enables. This is
  forwarding, and it avoids a read of an address that the predecessor
  writes at the same edge.
- a hit whose predecessor is on another line (or absent) reads the mask
  macro in stage 5 and ORs the read data with its own byte enables in
  stage 6, when the read port is granted to it.
- otherwise the mask is not known.

A line is full when its known mask has all 64 bits set. ``full`` is set
at the edge that writes the last bytes. A hit whose mask is not known,
and whose line has had at least seven earlier writes, sets ``recheck``:
fewer than eight writes cannot fill a line. A recheck engine reads the
mask of the lowest line with ``recheck`` set in a cycle when the port is
otherwise free and no write to that line is in flight, and sets
``full`` from the result.

The mask read port is granted each cycle in the order: drain, hit,
recheck. The design never reads an address of a macro at the edge at
which it writes it.

Drain (``ssc_drain``). A line is eligible when it is valid and open and
one of these holds:

- full
- aged: it is the oldest open line and its age has reached
  ``DRAIN_TIMEOUT``, or it is the oldest open line and fewer than four
  lines are free
- flushed: ``ctl_flush_req`` is high

The drain takes one eligible line per two cycles: full lines first,
lowest index first, then the oldest open line. Taking a line clears its
``open`` bit, so it leaves the CAM at that edge. Once no write to the
line is in flight (neither the stage 5 nor the stage 6 register holds
it) and the mask port is free, the drain reads all nine macros at the
line's index in one cycle, frees the line at the next edge, and sends
beat 0 and then beat 1 from registers. Lines are sent in the order they
were taken. Order among lines of one tag follows, since a tag has at
most one open line and a new line for it opens only after the old one
was taken.

Age. A free-running 16-bit cycle counter stamps each allocation, and
the lines are kept in allocation order, so only the oldest open line
needs an age comparison. The age is the counter's difference from the
stamp, modulo 2\ :sup:`16`. A line that is still open 65,536 cycles after
its allocation, which only a bank that holds ``l2_ready`` low for that
long can cause, may be seen as young again and then waits up to one
more wrap.

Clock gates. CAM entries, line state, ingress entries and the drain's
beat-1 buffer are behind clock gates (``ssc_cg``, with the test enable
on ``scan_en``). Each macro clock pin has its own gate, enabled by that
port's enable. Every gate in front of registers is forced open while
its domain is in reset, so gated state sees the synchronous reset. The
macro gates are not, since a macro holds no state that a reset must
clear and its enables are low in reset.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. Configuration crosses from
``pclk`` to ``clk`` by a free-running four-phase request and
acknowledge handshake with two-flop synchronizers: the APB side sends
the current TIMEOUT and starts again after each acknowledge, so the
core's copy always converges to the register. The data is held in a
register that loads only when the request rises and has no reset, so an
APB reset never changes it while the core may be sampling it. Error
events cross from ``clk`` to ``pclk`` by the same handshake, sent only
when one is pending. STATUS bits cross as levels through two-flop
synchronizers. Every crossing is bounded by ``set_max_delay`` of one
core period.

Each reset passes a two-flop synchronizer in its own domain. All
flip-flops use synchronous reset. The synchronized core reset reaches
every slice through the same number of register stages. The minimum
reset lengths in the Interface note cover the synchronizer, the reset
pipeline, one cycle of reset at every register and the handshakes.

Scan
----

Every flip-flop is swapped to a scan flip-flop after the floorplan and
stitched by placement after global placement: four chains per slice,
four at the top (chain 35 on ``pclk``). No chain ends on a
synchronizer's first stage. Scan ports stand in the RTL, outputs tied
low until the chains are stitched.
