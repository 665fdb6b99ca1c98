# Antenna cure of the metal-only ECO

# Cure antennas of the rerouted nets with metal bridges alone. The router's
# default cure may add a diode or a repeater, which a metal-only change cannot.
set eco_route_options {-bridge_antennas}
