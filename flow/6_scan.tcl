# Scan flip-flops

source [file dirname [info script]]/common.tcl
source $flow_dir/scan_cells.tcl

load_stage 5_power

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net, and give the port one if it has none
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  fail "the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Replace each plain flip-flop by its scan twin on the same nets
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr kept
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
global_connect
puts "swapped $swapped flip-flops to scan, kept $kept as they are"

save_stage 6_scan
