r04: pressure eviction
======================

Sign-off's slice bench and the top bench failed on the sixteen-line
interleave (16 first elements of new lines on one channel, then their
second elements, repeated):

    interleave DRAIN_TIMEOUT 65535: 1024 elements took 1327 cycles (0.772 a cycle)
    sixteen interleaved lines a channel: 512 beats took 689 cycles

Eviction of the oldest line began only below four free lines, so the
drain idled while hits arrived, and the next run of 16 misses found about
4 + 8 free lines. Pressure eviction now starts below 16 free lines. A run
of 16 misses then finds a line while the drain frees one every second
cycle. Both runs pass at 1.000 element a cycle, at timeouts 100, 1,000
and 65,535, and the workload still prints ``FIGURE elements_per_cycle
8.000``. This changed the plan's rule, so it has a row in the Design
review note.
