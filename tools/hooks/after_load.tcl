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
