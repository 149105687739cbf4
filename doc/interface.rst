Interface
=========

Maulstick-SSC takes indexed vector stores from the vector unit on one
element bus and writes them to the core's eight L2 bank channels as
masked 256-bit beats. This note gives what is seen at the ports and
registers of ``ssc_top`` and of the partition ``ssc_slice``. Every rule
that a testbench needs is stated here once.

Three products are built: the 943 ps product, and the 1.20 GHz grade's
spare base and metal-only ECO. They behave alike except where this note
names one of them.

Clocks and resets
-----------------

=========== ====== ==========================================================
Port        Dir    Description
=========== ====== ==========================================================
clk         in     Core clock, 943 ps (833 ps in the 1.20 GHz grade). Every
                   port but APB and scan is on it.
rst_n       in     Core reset, active low, asynchronous at the pin.
pclk        in     APB clock, 10 ns, asynchronous to ``clk``.
presetn     in     APB reset, active low, asynchronous at the pin.
scan_en     in     Scan shift enable. Tie low in functional use.
scan_in     in     36 scan chain inputs (chains 0 to 31 in the slices,
                   four per slice; 32 to 35 at the top, 35 on ``pclk``).
scan_out    out    36 scan chain outputs.
=========== ====== ==========================================================

Each reset passes a two-flop synchronizer in its own domain, so it is
seen two or three edges after the pin changes, in both directions. Edges
are counted from the first edge after the pin changes, and a level stated
from edge N holds from just after it. At power-up both resets must be low
together for at least 4 ``pclk`` cycles. After that, each reset may be
applied alone or with the other, in any order, and must be held low for
at least 16 ``clk`` cycles (``rst_n``) or 4 ``pclk`` cycles
(``presetn``). The crossings and the minimum reset lengths hold for the
periods above only. With ``scan_en`` low, the scan ports have no effect
on the function.

The staging macros are idle while ``scan_en`` is high:
no macro clock pin toggles and no macro is read or written, so shift
draws no macro power. When ``scan_en`` falls, the macros work as in
function from the next ``clk`` edge on, which then reads or writes a
macro if the loaded state enables it. ``scan_en`` is timed as a scan
input with 20% of the 10 ns shift period in both directions.

The synchronizer and the reset pipeline to the slices delay a reset's
effect. From the fifth ``clk`` edge after ``rst_n`` falls, ``elem_ready``
and ``elem_flush_done`` are low, and from the tenth every ``l2_valid`` is
low. They stay low until every slice has left reset. ``elem_ready`` also
stays low until the error sender has settled, 16 cycles later. After a
core reset ``elem_ready`` rises at the 23rd edge after ``rst_n`` rises
(the 24th with a third synchronizer edge), or in the cycle after a flush
ends if that is later. ``elem_flush_req`` is first sampled at the
seventh edge after ``rst_n`` rises (the eighth with a third synchronizer
edge), so a request that falls before that edge is not taken. From the
fifth ``pclk`` edge after ``presetn`` falls, ``apb_pready`` and
``apb_irq`` are low until the reset ends. An APB access whose setup
phase falls in the last cycle of the reset takes one wait state. An
access whose setup phase falls earlier in the reset ends after the
reset, with wait states.

A core reset alone:

- clears every staged line, every element in flight and the flush
  state. Data that was accepted but not yet accepted at L2 is lost, and
  a two-beat write may be cut after beat 0.
- ends the current store for the order check.
- returns the core's copy of ``DRAIN_TIMEOUT`` to its reset value until
  the next configuration transfer completes, at most 16 ``pclk`` cycles
  plus 8 ``clk`` cycles after the reset ends. That transfer may be one
  that was under way when the reset came, and carries the value that
  TIMEOUT held when it started.
- loses an error event that had not yet reached the APB domain. The
  first error event after the reset is recorded with its details, and an
  event right behind it is sent as status bits alone, as at any other
  time.
- leaves every APB register as it is. APB accesses complete normally
  during a core reset, and STATUS.CORE_RESET reads 1.

An APB reset alone:

- returns every APB register to its reset value, and the core's copy of
  ``DRAIN_TIMEOUT`` follows within the same bound.
- does not disturb element traffic. An error event that the core sends
  during the APB reset is recorded after it ends. One that the core sends
  before the reset acts (the fifth ``pclk`` edge after ``presetn`` falls)
  may be recorded and then cleared by it.

The L2 banks share ``rst_n`` with the coalescer.

Element bus
-----------

================= ====== ===================================================
Port              Width  Description
================= ====== ===================================================
elem_valid        1      A beat is offered.
elem_ready        1      The coalescer takes a beat at this edge. Driven by
                         a register.
elem_last         1      Last beat of a store. Ends the order check.
elem_lane_valid   8      Lane i holds an element.
elem_data         512    Lane i: bits [64i+63:64i], the 64-bit word.
elem_be           64     Lane i: bits [8i+7:8i], byte enables of the word.
elem_addr         320    Lane i: bits [40i+39:40i], physical byte address.
elem_index        64     Lane i: bits [8i+7:8i], element index in its store.
elem_flush_req    1      Flush request, a level.
elem_flush_done   1      Flush complete, a level. Driven by a register.
================= ====== ===================================================

A beat is accepted at an edge where ``elem_valid`` and ``elem_ready``
are both high. The beat's fields are read only at that edge. A beat may
carry any set of valid lanes, none included (such a beat only ends a
store when ``elem_last`` is set).

Address bits [8:6] give the channel (L2 bank), bits [5:3] the word
within the 64-byte line, and bits [39:9] the line tag. Bits [2:0] are
not used for the write: an element with a nonzero value there is
written as if they were zero, with its byte enables unchanged, and sets
the ALIGN error. An element whose byte enables are all zero writes
nothing at L2 but still takes part in the order check.

Order. Elements are applied in arrival order: beat order, then lane
order within a beat. For any byte, the value left at L2 after all
writes is that of the last element in arrival order that enabled it.
When the vector unit presents each store in increasing index order,
lane 0 first, this is the element with the highest index. Within a
store (the beats up to and including the one with ``elem_last``), an
element whose index is not greater than that of the previous valid
element of the store sets the ORDER error and is still written in
arrival order.

Throughput. A beat is accepted in every cycle when its valid lanes
name distinct channels and every slice keeps up, whatever the map of
lanes to channels. A beat with k elements for one channel takes k
cycles. A slice takes one element a cycle. It keeps that rate while at
least two elements fall in each line, at any ``DRAIN_TIMEOUT`` and at
every ``LINES`` from 48 to 64, provided ``l2_ready`` is high.

Latency. Counted from the edge that accepts a beat (edge 0) to the edge
at which the staging macro samples the element's word, an element
reaches its staging line by edge 7 when its lane needs the first
dispatch wave, and by edge 8 when it needs a second one (two elements
of the beat for one channel). The bound holds when the slice's ingress
queue is empty, a line is free or hit, and the channel has credit. The
staging write cannot be seen at the ports. At ``DRAIN_TIMEOUT`` N of 1
or more, a line holding one element, with no other line in its channel,
raises ``l2_valid`` for beat 0 at edge N + 8, so a bank with
``l2_ready`` high takes beat 0 at edge N + 9.

Flush
-----

``elem_flush_req`` and ``elem_flush_done`` form a four-phase handshake.

1. The request is sampled at each edge while the handshake is idle,
   after a core reset from the edge that Clocks and resets gives. At
   the first edge at which it is high, a beat accepted at that same
   edge still belongs to the flush, and ``elem_ready`` is low from the
   next cycle on.
2. ``elem_flush_done`` rises once every byte of every beat accepted up
   to that edge has been accepted at L2, and every slice is empty.
3. ``elem_flush_done`` stays high until the request falls.
4. After the request falls, ``elem_flush_done`` stays high, and
   ``elem_ready`` low, until every slice has ended its flush. Then
   ``elem_flush_done`` falls, and ``elem_ready`` rises in the next
   cycle, or after a core reset at the edge that Clocks and resets
   gives if that is later.

A request that is high again before ``elem_flush_done`` has fallen is
taken only after it has fallen, as a new flush. A flush with nothing
staged raises ``elem_flush_done`` within 8 cycles of its sampling edge.

L2 write ports
--------------

Eight ports, one for each channel c. Channels 0 to 3 leave by the south
edge and 4 to 7 by the north edge.

========== ===== ===========================================================
Port       Width Description (channel c)
========== ===== ===========================================================
l2_valid   8     Bit c: a beat is offered. Driven by a register.
l2_ready   8     Bit c: the bank takes the beat at this edge.
l2_addr    280   Bits [35c+34:35c]: address bits [39:5] of the beat.
l2_data    2048  Bits [256c+255:256c]: bytes 0 to 31 of the beat.
l2_mask    256   Bits [32c+31:32c]: byte mask, bit k enables byte k.
l2_last    8     Bit c: this is beat 1 of its line.
========== ===== ===========================================================

Each staged line leaves as two beats: beat 0 (words 0 to 3, address
bit 5 low) and then beat 1 (words 4 to 7, address bit 5 high, with
``l2_last``). Each beat is a complete masked write with its own
address, and the bank writes exactly the bytes whose mask bit is set.
Either beat may have an all-zero mask. Unmasked data bytes have no
defined value. Once ``l2_valid`` is high it stays high, with every field
unchanged, until the beat is accepted. With ``l2_ready`` high the two
beats of a line go out in consecutive cycles, and a channel sends a new
line at most every second cycle.

For each channel, the beats for one address arrive in element order: a
beat never carries a byte value that an earlier-arriving element wrote
after a later one. Beats for different lines may arrive in any order.

A byte can reach L2 in more than one beat when its line is drained and
a later element opens a new line at the same address. The bank then
sees the writes in arrival order, so the last element wins.

APB slave and registers
-----------------------

=============== ===== =========================================================
Port            Width Description
=============== ===== =========================================================
apb_psel        1     Select.
apb_penable     1     Access phase.
apb_pwrite      1     Write.
apb_paddr       12    Byte address. Bits [1:0] are ignored.
apb_pwdata      32    Write data.
apb_prdata      32    Read data, valid with ``apb_pready``.
apb_pready      1     Ends the access phase. Driven by a register.
apb_pslverr     1     Error response, valid with ``apb_pready``.
apb_irq         1     Interrupt, a level. Driven by a register.
=============== ===== =========================================================

Every access takes no wait state: ``apb_pready`` is high in the first
cycle of the access phase (see the reset rule above for the one
exception). An address outside the map returns
``apb_pslverr`` high, reads 0 and writes nothing. A write to a read-only
field is ignored without error. ``apb_prdata`` is 0 for writes.

====== =========== ====== ============ ==========================================
Offset Register    Access Reset        Fields
====== =========== ====== ============ ==========================================
0x000  CTRL        RW     0x0000_0000  [0] IRQ_EN
0x004  TIMEOUT     RW     0x0000_0100  [15:0] DRAIN_TIMEOUT, in ``clk`` cycles
0x008  STATUS      RO     see fields   [0] CORE_RESET, [1] IDLE, [2] FLUSH
0x00C  ERR_STATUS  W1C    0x0000_0000  [0] ORDER, [1] ALIGN, [2] LOST (the
                                       grade's metal-only ECO; 0 in the others)
0x010  ERR_INFO    RO     0x0000_0000  [7:0] INDEX, [10:8] LANE, [16] ORDER,
                                       [17] ALIGN, [31] VALID
0x014  ERR_ADDR_LO RO     0x0000_0000  [31:0] address bits [31:0]
0x018  ERR_ADDR_HI RO     0x0000_0000  [7:0] address bits [39:32]
====== =========== ====== ============ ==========================================

Unlisted bits read 0. While ERR_INFO.VALID is 0, the other ERR_INFO
fields and ERR_ADDR keep the last recorded error (0 after an APB reset).
STATUS fields are synchronized copies of core state. A read whose setup
phase ends 5 ``pclk`` cycles plus 16 ``clk`` cycles or more after a
change in the core returns it. CORE_RESET is 1 while the core
domain is in reset (and reads 1 while ``presetn`` has just been
released and the first sample has not arrived), IDLE is 1 when no
element or line is held anywhere, and FLUSH is 1 while the flush
handshake is not idle.

``DRAIN_TIMEOUT`` takes any value from 0 to 65535. A line is aged once
its age, counted in ``clk`` cycles from the edge that allocated it,
reaches ``DRAIN_TIMEOUT``. A new value reaches the core within 16
``pclk`` cycles plus 8 ``clk`` cycles, and applies to lines already
staged. In the 943 ps product and the grade's spare base, 0 drains every
line as soon as the drain engine can take it.

In the grade's metal-only ECO, ``DRAIN_TIMEOUT`` of 0 turns draining by
age off: a partial line then stays staged until it is full, until fewer
than 16 lines are free, or until a flush. Software can leave partial
lines for a later flush to complete, which no value can do in the other
products. A value of 1 takes a line one cycle later than 0 does in the
other products, so an element for the same address two cycles behind
merges into it. The age counts
modulo 65,536, so after a long time at 0 a change to N drains the
oldest line within N cycles of the change, and each later line within N
cycles of becoming the oldest. A line older than N is not always
drained at once.

Errors. An element sets ORDER or ALIGN as described under the element
bus. ERR_STATUS bits are sticky and cleared by writing 1. ERR_INFO,
ERR_ADDR_LO and ERR_ADDR_HI describe the first error seen while
ERR_INFO.VALID was 0: within a beat the lowest lane that has an error,
with both of its error bits. ERR_INFO.VALID is cleared, and the next
error is recorded, when a write leaves ERR_STATUS at zero. An error
that arrives in the same ``pclk`` cycle as a clearing write is kept.
An event with details in the cycle of a write that leaves ERR_STATUS at
zero is recorded in the freed ERR_INFO and sets no LOST.
Errors from one beat reach the APB domain as one event. Events that
arrive while an earlier one is still crossing are sent after it as status
bits alone, so their status bits are set and their details dropped. A
clearing write between the two transfers therefore sees those bits set
again. An event reaches ERR_STATUS within 4 ``pclk`` cycles plus 4
``clk`` cycles of its beat's acceptance when no other event is crossing,
and within 16 ``pclk`` cycles plus 16 ``clk`` cycles in any case while
``pclk`` runs. ``apb_irq`` is high while CTRL.IRQ_EN is 1 and ERR_STATUS
is nonzero, and follows them one ``pclk`` cycle later.

In the grade's metal-only ECO, ERR_STATUS.LOST says that an error event
was taken whose details ERR_INFO does not hold, either because ERR_INFO
already held an earlier error or because the event arrived as status
bits alone. An event is one beat's errors, so the other faulty lanes of
a recorded beat set no LOST. In the 943 ps product and the grade's spare
base, bit 2 reads 0, and software cannot tell a lost event from
ERR_STATUS. LOST is sticky, cleared by writing
1, and counts for ``apb_irq`` like the other bits. ERR_INFO is still
freed only when a write leaves ERR_STATUS at zero, LOST included, so a
handler must write back the value that it read. For example, two ORDER
errors 2,000 cycles apart leave ERR_STATUS at 0x5. A write of 0x3 then
leaves LOST, ``apb_irq`` and ERR_INFO as they are, and a write of 0x7
clears all three bits and frees ERR_INFO. A status-only event in the
cycle of a clearing write sets LOST and its own status bits again. If
that write leaves ERR_STATUS at zero, ERR_INFO is still freed in that
cycle, so ERR_STATUS then reads LOST with the event's bits while
ERR_INFO.VALID is 0.

Requests that meet
------------------

=============================================== =============================================================
Case                                            Outcome
=============================================== =============================================================
Two elements of one beat write one byte         The higher lane wins.
Two elements in different beats write one byte  The later beat wins.
An element hits a line in the cycle the drain   Decided by the edge at which the line leaves the CAM. An
takes it                                        element searched before that edge merges into the taken line,
                                                and the drain waits for its write. One searched after it opens
                                                a new line, which drains after the old one. L2 sees the bytes
                                                in element order either way.
A read and a write of one staging macro         Never issued. A hit that would need such a read forwards the
address in one cycle                            previous element's accumulated mask instead.
Mask read port wanted by a hit and by the drain The drain wins. If the line could now be full, it is marked and
                                                its full test is repeated when the port is free.
Flush request and a valid beat at one edge      The beat is accepted and belongs to the flush.
A second flush before ``elem_flush_done`` falls Taken after it falls.
APB access during a core reset                  Completes normally. A TIMEOUT write reaches the core after the
                                                reset ends.
APB reset during a configuration transfer       The core takes the value in transfer whole, or keeps its own,
                                                never a mix, and then takes the reset value.
Error event and an ERR_STATUS clear together    The new error is kept. In the grade's metal-only ECO an event
                                                that is not recorded also sets LOST again.
Two misses in consecutive cycles                They take different lines.
Order of lines of different addresses at L2     Free.
=============================================== =============================================================

Partition ports
---------------

``ssc_slice`` serves one channel, given by ``cfg_channel``. Every
output is driven by a register, and every input other than ``clk`` and
``l2_ready`` lands on a register.

=============== ==== ====== ====================================================
Port            Dir  Width  Description
=============== ==== ====== ====================================================
clk             in   1      Core clock.
rst_n           in   1      Synchronized core reset, active low, synchronous.
ing_valid       in   1      An element arrives from the network.
ing_data        in   64     The word.
ing_be          in   8      Its byte enables.
ing_tag         in   31     Address bits [39:9].
ing_word        in   3      Address bits [5:3].
ing_credit      out  1      One element left the ingress queue (a pulse).
cfg_channel     in   3      This slice's channel, tied at the top.
cfg_timeout     in   16     ``DRAIN_TIMEOUT``.
ctl_flush_req   in   1      Flush marker, a level that follows the last element.
ctl_flush_done  out  1      The flush has ended in this slice.
ctl_idle        out  1      No element or line is held.
scan_en         in   1      Scan shift enable.
scan_in         in   4      Scan chain inputs.
scan_out        out  4      Scan chain outputs.
l2_valid        out  1      As at the top, for this channel.
l2_ready        in   1
l2_addr         out  35     {tag, channel, beat}: address bits [39:5].
l2_data         out  256
l2_mask         out  32
l2_last         out  1
=============== ==== ====== ====================================================

The top sends an element only with credit. After reset the top holds
eight credits per slice, the depth of the ingress queue, and each
``ing_credit`` pulse returns one. ``ctl_flush_req`` rises no earlier
than the cycle after the last element that it flushes, and stays high
until the top ends the flush. ``ctl_flush_done`` is high while
``ctl_flush_req`` is high and the slice is empty (no element in the
queue or the pipeline, no staged line and no beat waiting at L2). It
falls at the first edge after ``ctl_flush_req`` falls.
