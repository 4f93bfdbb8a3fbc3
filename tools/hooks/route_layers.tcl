# the router's per-net layer range for the level's long buses, every buffered segment of them
set bus_nets [buffered_nets_of_pins $bus_pins]
if {[llength $bus_nets]} {
  set_net_routing -layers $bus_layers [get_nets $bus_nets]
  puts "bus nets on $bus_layers: [llength $bus_nets]"
}
