# laypnr prices a clock trunk by the layers it will be routed on and leaves
# set_wire_rc -clock aside; the trial trunk is priced by set_wire_rc, as
# OpenROAD does.
set_global_route_estimate centers
