# Layers and lengths that the flow asks of single nets, as {net option
# value}. laypnr keeps them in the database for every later stage.
foreach request $net_routing {
  lassign $request net option value
  set_net_routing $option $value $net
}
