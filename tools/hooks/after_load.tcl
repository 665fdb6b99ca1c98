# Layer ranges of long nets

# Keep the crossbar nets on the layers of the settings, so that estimates, repair and routing agree.
if {[info exists crossbar_pins]} {
  set nets {}
  foreach pin [get_pins $crossbar_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
  set_net_routing -layers $crossbar_layers [get_nets [lsort -unique $nets]]
  puts "crossbar nets on $crossbar_layers: [llength [lsort -unique $nets]]"
}

# Keep the top's clock trunk on the layers of the settings, so that the trunk that
# is balanced on global routes is the one that the detailed router draws.
if {[info exists clock_trunk_nets]} {
  set nets [get_nets -quiet $clock_trunk_nets]
  if {[llength $nets] > 0} {
    set_net_routing -layers $clock_trunk_layers $nets
    puts "clock trunk nets on $clock_trunk_layers: [llength $nets]"
  }
}
