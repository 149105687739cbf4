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
  ``DRAIN_TIMEOUT`` (in the 1.20 GHz grade's metal-only ECO, only while
  ``DRAIN_TIMEOUT`` is not 0), or it is the oldest open line and fewer
  than 16 lines are free (pressure eviction). A run of 16 misses then
  still finds a line while the drain frees one every second cycle. A
  taken line counts as not free until it is freed, so pressure can take
  one line more than it needs.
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

Age in the metal-only ECO. The 1.20 GHz grade's metal-only ECO (release
1.4) changes the age test. ``DRAIN_TIMEOUT`` of 0 turns draining by age off,
because software had no setting that leaves partial lines open for a
later flush to complete, and 65,535 cycles is not "never". With 0 a line
drains only when it is full, under pressure or flushed. Any other value
N ages the oldest open line once its age reaches N, so with 1 a line is
aged and taken one cycle later than with 0 before release 1.4. A lone
element still reaches L2 at the same edge, since its read waits for its
write, but an element for the same tag two edges behind now merges into
the line where it used to open a second one. In ``ssc_age`` the two
compare results (``first_aged``, ``second_aged``) are gated by
``timeout != 0`` and the term for a freshly appended head is 0. The
select path into ``head_aged`` is unchanged, since it carries the
slice's longest paths.

With 0, partial lines stay open past 65,536 cycles as a normal case, so
the wrap is no longer confined to a stalled bank. No register is added
to remove it. After a change from 0 to N, the head line is aged once its
age modulo 2\ :sup:`16` is N or more. That age is either there already
or reached within N cycles, so the head drains within N cycles of the
change (plus the configuration transfer), and each later line within N
cycles of becoming the head, oldest first. A line that has been open
for more than N cycles is therefore not always drained at once. For
example, a line written at cycle 0 followed by 70,000 idle cycles
at 0 has an age of 4,464 (70,000 modulo 65,536). A change to N = 8,000
then drains it about 3,536 cycles later.

Clock gates. CAM entries, line state, ingress entries and the drain's
beat-1 buffer are behind clock gates (``ssc_cg``, with the test enable
on ``scan_en``). Each macro clock pin has its own gate, enabled by that
port's enable. Every gate in front of registers is forced open while
its domain is in reset, so gated state sees the synchronous reset. The
macro gates are not, since a macro holds no state that a reset must
clear and its enables are low in reset.

From release 1.2 the macro gates take ``scan_en`` on their enables and
not on their test enables, which are tied low. Each gate's enable, and
the macro's own read or write enable, is the port's enable ANDed with the
inverted ``scan_en``. The macros are then idle in scan shift, because no
scan flip-flop sits behind their gates. Release 1.2 makes this change as
an ECO on the kit-updated layouts of release 1.1 (see Scan).

Floorplan
---------

Slice
~~~~~

The slice's data flows from its ingress edge to its write-port edge. In
its own frame the ingress edge is north and the write-port edge south.
The nine macros stand in one row along the south edge, in MY and R0 pairs
whose pin edges face a shared channel (words 0 and 4, 1 and 5, then the
mask macro, then 2 and 6, 3 and 7, from the west). Words k and k+4 fill
the same bits of ``l2_data`` in the two beats, so each pair's read data
leaves through one channel. The ingress queue and CAM sit near the north
edge, merge and drain between the CAM and the macros.

The outline follows from the macro row and the cell area:

- width: nine macros of 8.36 um and five channels. With a core of
  118.044 um each channel is 8.532 um wide, above the 8 um that 208 pins
  on M3 and M5 need.
- height: the scan-swapped cell area of the synthesis is 3,816.8 um2.
  Placement repair adds 4% and the clock tree and hold buffers 6%, which
  gives 4,207.7 um2 on the routed slice. With 2,106.7 um2 of macros at 53%
  utilization over a 118.044 um width the core is 100.98 um high, and the
  die 120.204 x 103.14 um with 1.08 um margins. The floorplan script
  derives these from the netlist at every run.
- the first cut of 118 x 88 um would have placed at 57.8%.

Macro keep-outs are a full channel wide on both sides and 2.16 um above
the row, so no standard-cell row enters a channel and hold buffers sit at
their drivers. The L2 pins cross the macro row on M5. Slices route on M2
to M6.

Power: M1 and M2 rails, M5 straps (0.12 um at a 2.16 um pitch, 2.088 um
over the macros to meet their M4 supply pins) and M6 straps (0.288 um at
4.32 um), which are the slice's supply pins for the top.

The 1.20 GHz grade keeps this outline and every pin of the slice where
the 943 ps grade has it (flow/pins), so no slice pin moved. Its cells
take 53.92% of the core, against 52.86% at 943 ps.

Top
~~~

Channel c sits in row c[2] (0 south, 1 north) and column c[1:0] from
west to east. South slices are placed R0 and north slices MX, so every
ingress edge faces the spine and every write port its outer edge.

===================================== ====================
Item                                  Size
===================================== ====================
die                                   527.148 x 267.300 um
input column (west edge)              24.19 um wide
spine between the rows                48.06 um high
channels between neighbouring slices  6.372 um
margins north and south, east         6.48 um, 3.02 um
port bands north and south            eight rows, 2.16 um
===================================== ====================

The input column holds the lane registers, the skid, the dispatch, the
APB slave and the reset synchronizers, and the element bus and APB pins
spread over the west edge with ``clk`` at its south end. Each network
stage's registers sit in strips of the spine in front of the slices that
they serve (each slice, then each column pair, then each row), so no wire
runs back west. Each row's L2 pins leave by its outer edge opposite their
slice's pins, and each L2 port has a buffer in the port band between its
pin and the slice, in eight rows along the north and south edges behind
the slices' 3 um halo. The top routes on M2 to M7.

The top's power grid has M1 and M2 rails with M5 and M6 straps over its
own rows (the input column, the spine and the port bands), and a mesh of
M7, M8 and M9 over the whole die:

- M9 straps of 1.92 um, one per rail every 8 um, are the supply pins.
- M7 straps of 0.544 um lie under each M9 strap and meet the slices' M6
  pins and the top's own M6 straps wherever they cross them.
- M8 straps of 1.92 um, one per rail every 6 um, join the M9 straps
  across the die. Straps over 1 um wide need 1 um between them, which
  sets the pitch.

The M7 width is the largest odd multiple of the 32 nm minimum width that
the deck's limit of 0.64 um allows through, and M8 and M9 stay under the
2 um limit. Vias between M6 and M7 stand at a 0.34 um pitch across the
0.288 um bar cuts and 0.08 um along them, V7 at 0.08 um and V8 at
0.114 um, so that no two cuts come closer than the deck's 45 nm (57 nm
for V8). The channels between slices have no rows and no straps below
M7.

The supply is fed from an area array of 154 bump sites on M9 in seven
rows, 37.8 um apart. One row runs over the middle of each slice row, one
over the middle of the spine, and the others halfway between or 37.8 um
beyond. Along each row a VDD bump sits on every sixth VDD strap (48 um
apart) and a VSS bump three straps further on. The phase swaps from row
to row, so the two rails form a checkerboard. The drop is set by the
spreading from each 16 um pad into M9 and M8, so the dense M8 and the
rows through the middle of the slices matter most. With bumps in two
rows only, at the slices' outer edges, the drop was 4.3% against the
top's 2.2%.

The 1.20 GHz grade keeps the top's die, grid and bumps, and every top pin
at the position, layer and order that it has in the 943 ps grade, because
the processor connects to them.

Static IR drop is shared out as 2.2% for the top (bump to slice pin) and
0.8% inside a slice, counting each staging macro's Liberty power plus the
specification's 2 mW.

Clocking
--------

``clk`` enters at the southwest corner, runs north in the input column to
the spine and east along it, and splits as an H-tree to a pin at the
middle of each slice's ingress edge. A trial trunk on the first top
placement (613 um longest path, twelve ``BUFx12f`` buffers, M6) reached
the eight slice pins at 289.7 to 290.3 ps (330.7 to 331.6 ps on M5). A
trial tree inside the placed slice gave 150 to 190 ps of latency, so the
insertion comes to about 490 to 531 ps against the 600 ps limit. The
top's own registers are balanced to the slices' internal latency.

The 1.20 GHz grade
~~~~~~~~~~~~~~~~~~

Release 1.3 adds a second speed grade of the same block: ``clk`` at
833 ps (1.20 GHz) at SS, 0.63 V and 100 C, with the same 28 ps setup and
8 ps hold uncertainty and hold also checked at FF. ``pclk`` and scan shift
stay at 10 ns. Both levels are built anew on the updated kit from release
1.2's RTL, with the clock structure above, and every other target stands
as for the 943 ps grade.

One thing differs. The dispatch registers (``u_dispatch.launch_q`` and
``same_q``) are clocked later than the top's other registers, by two
delay buffers ahead of their clock pins (30 and 24 ps at SS on the tree's
estimate). The element ports' budgets count from the mean clock arrival,
and the paths from them through the channel compare into these registers
are the top's longest, while the paths out of them into the network have
over 100 ps to spare. More delay made the fast corner's hold at these
registers ask for padding on the same paths, which cost more than it
gave. In the routed grade the insertion is 489.1 ps and the skew 49.7 ps,
flat over both levels.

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
when one is pending. After a core reset the error sender waits 16 cycles
before its first transfer, so that the APB side has seen a request that
the reset withdrew fall before the held data changes. The input stage
takes no beat until the sender has settled, so the first error event
finds it idle and keeps its details. STATUS bits cross as levels through two-flop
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
stitched after global placement: four chains per slice, four at the top
(chain 35 on ``pclk``). A chain takes the flops of one clock gate as a
run, and the runs in order of location, so that it changes clock branch
only between runs. Once the clock tree is built, each run is ordered by
its leaf buffers. No chain ends on a synchronizer's first stage. Scan
ports stand in the RTL, outputs tied low until the chains are stitched.

The staging macros take no part in scan from release 1.2. The table
gives their behaviour around a shift.

==================================== ============================================
Phase                                Staging macros
==================================== ============================================
Shift (``scan_en`` high)             No edge on ``rclk`` or ``wclk``, ``ren_in``
                                     and ``wen_in`` low. Contents and read data
                                     hold their last values.
Capture (``scan_en`` low)            Read and written as in function, from the
                                     enables that the loaded flip-flops give.
First edge after ``scan_en`` falls   A port enable that is high writes or reads
                                     at this edge. ``scan_en`` must settle within
                                     the scan budget of 2 ns (20% of the 10 ns
                                     shift period) ahead of it.
==================================== ============================================

Read data of an address that no capture has written is unknown to a
pattern generator, since shift no longer writes the macros.
