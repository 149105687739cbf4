# laypnr's hold repair pads every end that meets its margin narrowly, for
# coupling and variation. On the routed ECO that took 1,100 buffers where
# three ends missed; -hold_missed_only keeps the repair to those that miss.
lappend hold_repair_args -hold_missed_only
