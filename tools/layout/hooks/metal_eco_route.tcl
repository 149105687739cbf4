# laypnr routes the nets that an edit changed in a session of its own,
# opened with follow_edits before the edit, and keeps every other net's
# wiring as it is. set_net_routing holds the nets to their layers.
proc metal_eco_route_open {} {
  follow_edits
}

proc metal_eco_route {nets layers extraction_rules} {
  set_net_routing -layers $layers [get_nets $nets]
  set result [follow_edits -detailed -extract_args "-ext_model_file $extraction_rules"]
  puts "report: route of the changed nets: $result"
  return [dict get $result violations]
}
