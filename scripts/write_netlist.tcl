# Netlist of a layout database

set database $::env(CHECK_DB)
set netlist $::env(CHECK_NETLIST)

# Read the placed or routed level
read_db $database

# Leave out physical-only cells, which have no function
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend physical [$master getName]
  }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells [lsort -unique $physical] $netlist
puts "netlist of [$block getName] from $database in $netlist"
