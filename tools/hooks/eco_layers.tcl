# layer range of each group of changed nets (laypnr's own command); the router keeps a net's
# sound wire within its range and draws its new branches there
foreach range [array names layer_nets] {
  set_net_routing -layers $range [get_nets $layer_nets($range)]
}
