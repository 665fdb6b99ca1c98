# Slice with one weak clock buffer

source [file join [file dirname [file normalize [info script]]] .. .. flow common.tcl]

read_libraries
read_db $::env(CHECK_DB)

proc input_loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# List the buffers of the tree, from the clock port through buffers, inverters and clock gates
set nets [list [get_nets -of_objects [get_ports $clock_port]]]
set buffers {}
set seen [dict create]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach load [input_loads $net] {
    set cell [get_cells -of_objects $load]
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter] && ![get_property $cell is_clock_gate]} {
      continue
    }
    set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {[get_property $cell is_buffer]} {
      lappend buffers [list [llength [input_loads $output]] $name]
    }
    lappend nets $output
  }
}
if {[llength $buffers] == 0} {
  fail "no buffer found in the clock tree from $clock_port"
}

# Pick the buffer with the most loads, the first by name among equals
set buffers [lsort -integer -decreasing -index 0 [lsort -dictionary -index 1 $buffers]]
lassign [lindex $buffers 0] loads name
set strong [get_property [get_cells $name] ref_name]

# Swap it for the weak cell and save a copy
set weak $::env(CHECK_WEAK_CELL)
if {![replace_cell $name $weak]} {
  fail "$name could not be changed to $weak"
}
write_db $::env(CHECK_BAD_DB)
puts "clock slew bad input: $name, driving $loads pins, changed from $strong to $weak in $::env(CHECK_BAD_DB)"
