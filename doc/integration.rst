Integration notes
=================

These notes are for the core's integration team. The ports, registers
and timing rules are in the Interface note.

Clocks
------

- ``clk`` enters at the southwest corner of the die, from the core's
  clock spine. The coalescer's own tree takes it to every register and
  macro clock pin within the insertion limit of the specification.
- ``pclk`` is asynchronous to ``clk`` and clocks only the APB slave and
  its side of the crossings. It may stop while the core runs, but a
  TIMEOUT write then does not reach the core, and error events are not
  recorded.
- In scan shift (``scan_en`` high) every clock runs at 10 ns.

Resets
------

- At power-up both resets must be low together for at least 4 ``pclk``
  cycles. After that, each reset may be applied alone or with the
  other, in any order:
  ``rst_n`` for at least 16 ``clk`` cycles and ``presetn`` for at least
  4 ``pclk`` cycles. Both are synchronized inside, in their own domain.
- The L2 banks must share ``rst_n``. A core reset drops a two-beat
  write after beat 0, and the bank must drop it too. Each beat is a
  complete masked write, so a bank that has taken beat 0 alone holds a
  correct partial write.
- After a core reset the coalescer uses the reset value of
  ``DRAIN_TIMEOUT`` until the next configuration transfer completes.
  With ``pclk`` stopped, the core keeps the reset value, or takes at once
  the value of a transfer that the stop froze.
- After a core reset, ``elem_ready`` rises no sooner than the 23rd
  ``clk`` edge after ``rst_n`` rises, while the error sender settles.

Element bus
-----------

- The vector unit must present a store's elements in increasing index
  order, lane 0 first, for the higher index to win. Other orders are
  written in arrival order and raise the ORDER error.
- ``elem_flush_req`` is a four-phase handshake with ``elem_flush_done``.
  Raise the request only while ``elem_flush_done`` is low, and hold it
  until ``elem_flush_done`` is high.
- ``elem_ready`` is a register, so a beat offered in the cycle the
  flush request is first sampled is still accepted, and belongs to the
  flush.

L2 ports
--------

- Each channel's port writes only to its own bank. Beats for different
  lines may arrive in any order; beats for one address arrive in
  element order.
- A line always leaves as two beats, and a beat may carry an all-zero
  mask. The bank should accept it and write nothing.

Hand-off views
--------------

For each level of each set: GDS, LEF (the partition), Liberty at the
slow, typical and fast corners (the partition), the routed netlist,
SPEF, the SDC by mode, and the pin order, and in the 1.20 GHz grade's
sets the list of spare cells. ``make handoff`` writes them into
``build/handoff/SET/LEVEL``, and the Hand-off views note describes the
files and how they are made. The products are the sets ``settle_eco``
(943 ps), ``1200_settle_eco`` (the grade's spare base) and
``1200_metal_settle_eco`` (the grade's metal-only ECO). The sets before
them (``frozen``, ``eco``, ``shift_eco``, ``1200`` and
``1200_metal_eco``) are written by the same rules. The staging macros
have a typical Liberty view only, so every timing figure that rests on
them is an estimate.
