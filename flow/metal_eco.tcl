# Metal-only ECO

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl
set stage metal_eco

# Input, patch and output
set base_dir $results/final
if {[info exists ::env(FLOW_ECO_BASE)]} {
  set base_dir $::env(FLOW_ECO_BASE)
}
if {![info exists ::env(FLOW_ECO_PATCH)]} {
  fail "no patch given (FLOW_ECO_PATCH)"
}
set patch_path $::env(FLOW_ECO_PATCH)
set out $results/metal_eco
if {[info exists ::env(FLOW_ECO_OUT)]} {
  set out $::env(FLOW_ECO_OUT)
}
file mkdir $out
foreach path [list $base_dir/$level.odb $base_dir/${level}_ss.spef $patch_path] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}

# Read the patch
set patch_lines {}
set handle [open $patch_path]
set number 0
while {[gets $handle text] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $text #] 0]]
  if {[llength $words] == 0} {
    continue
  }
  set verb [lindex $words 0]
  set shape [list [llength $words] [lindex $words 2]]
  switch -- $verb {
    use     { set valid [expr {$shape eq {4 as}}] }
    connect { set valid [expr {$shape eq {4 to}}] }
    move    { set valid [expr {$shape eq {4 to}}] }
    disconnect { set valid [expr {[llength $words] == 2}] }
    default { set valid 0 }
  }
  if {!$valid} {
    close $handle
    fail "$patch_path:$number: cannot read '[string trim $text]'; the forms are: use INST as LABEL,\
      connect INST/PIN to INST/PIN or NET, disconnect INST/PIN, move INST/PIN to INST/PIN"
  }
  lappend patch_lines [list $number $words]
}
close $handle
if {[llength $patch_lines] == 0} {
  fail "$patch_path holds no change"
}
puts "metal ECO: [llength $patch_lines] patch lines from $patch_path"

# Load the routed level at both corners, as load_corner_stage does, from the base folder
set ::clock_tree_built 1
read_corner_libraries
read_db $base_dir/$level.odb
source $rc_script
read_layers
run_hook after_load
read_spef $base_dir/${level}_ss.spef
read_clocked_timing
read_spef $base_dir/${level}_ss.spef
set block [ord::get_db_block]

proc worst_slacks {} {
  set slacks [dict create]
  foreach corner {ss ff} {
    dict set slacks "setup $corner" [worst_slack -max -corner $corner]
    dict set slacks "hold $corner" [worst_slack -min -corner $corner]
  }
  return $slacks
}
set slacks_before [worst_slacks]

# Record every cell and every net's wire ahead of the edits
proc instance_list {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      lappend shapes "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  return [list [$net getWireType] {*}[lsort $shapes]]
}

proc wire_list {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set wires [$net getName] [wire_shapes $net]
  }
  return $wires
}

set cells_before [instance_list]
set wires_before [wire_list]
puts "metal ECO: [dict size $cells_before] cells and [dict size $wires_before] nets recorded"

# Spare cells and the revision's tie cells, by name
set spare_patterns {
  {^g_spare(_axil)?\[[0-9]+\]\.spare\.[a-z0-9_]+$}
  {(^|\.)u_metal_revision\.g_bit\[[0-9]+\]\.tie_(high|low)$}
}

proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc pin_instance {text} {
  set cut [string last / $text]
  if {$cut < 1} {
    return NULL
  }
  return [find_instance [string range $text 0 [expr {$cut - 1}]]]
}

# Find a signal pin by INST/PIN, or stop with the reason
proc find_pin {text where} {
  set cut [string last / $text]
  if {$cut < 1} {
    fail "$where: $text is no pin, which is written INST/PIN"
  }
  set inst [pin_instance $text]
  if {$inst eq "NULL"} {
    fail "$where: no instance matches [string range $text 0 [expr {$cut - 1}]]"
  }
  set name [string range $text [expr {$cut + 1}] end]
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fail "$where: [$inst getName] ([[$inst getMaster] getName]) has no pin $name"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    fail "$where: $text is a supply pin"
  }
  return $iterm
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc is_driver {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
}

proc driver_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[is_driver $iterm]} {
      lappend names [$iterm getName /]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend names "port [$bterm getName]"
    }
  }
  return $names
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![is_driver $iterm]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr loads
    }
  }
  return $loads
}

# Let the patch reconnect the spare and tie cells, which the base keeps
# do-not-touch, and keep them so again before the views are written
set kept_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_insts $inst
    $inst setDoNotTouch 0
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
    $net setDoNotTouch 0
  }
}

# Apply the patch inside an incremental route, so that the touched nets are routed again
global_route -start_incremental
set changed [dict create]
set freed [dict create]
set roles {}
set applied {}
set new_nets 0
foreach entry $patch_lines {
  lassign $entry number words
  set where "$patch_path:$number"
  set verb [lindex $words 0]

  # Look up the pins and the net of the line
  set pins {}
  set pin_words [lindex $words 1]
  if {$verb eq "move"} {
    lappend pin_words [lindex $words 3]
  }
  if {$verb ne "use"} {
    foreach text $pin_words {
      lappend pins [find_pin $text $where]
    }
  }

  switch -- $verb {
    use {
      set name [lindex $words 1]
      set label [lindex $words 3]
      set inst [find_instance $name]
      if {$inst eq "NULL"} {
        fail "$where: no instance matches $name"
      }
      set plain [string map {\\ {}} [$inst getName]]
      set spare 0
      foreach pattern $spare_patterns {
        if {[regexp $pattern $plain]} {
          set spare 1
        }
      }
      if {!$spare} {
        fail "$where: $name ([[$inst getMaster] getName]) is neither a spare cell nor a revision tie cell"
      }
      lappend roles [list $plain [[$inst getMaster] getName] $label]
    }

    disconnect {
      set iterm [lindex $pins 0]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "$where: [lindex $words 1] is not connected"
      }
      $iterm disconnect
      dict set changed [$net getName] $net
      dict set freed [$iterm getName /] [list $iterm $where]
    }

    connect {
      set iterm [lindex $pins 0]
      set target [lindex $words 3]
      if {[$iterm getNet] ne "NULL"} {
        fail "$where: [lindex $words 1] is already on net [[$iterm getNet] getName]; disconnect it first"
      }
      if {[pin_instance $target] ne "NULL"} {
        set other [find_pin $target $where]
        set net [$other getNet]
        if {$net eq "NULL"} {
          # Join two free pins on a net of their own
          incr new_nets
          set net [odb::dbNet_create $block metal_eco_net_$number]
          if {$net eq "NULL"} {
            fail "$where: cannot create net metal_eco_net_$number"
          }
          $other connect $net
        }
      } else {
        set net [find_net $target]
        if {$net eq "NULL"} {
          fail "$where: no instance pin or net matches $target"
        }
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        fail "$where: [$net getName] is a supply net"
      }
      $iterm connect $net
      dict set changed [$net getName] $net
      dict unset freed [$iterm getName /]
      if {[llength [driver_names $net]] > 1} {
        fail "$where: net [$net getName] would have two drivers: [join [driver_names $net] {, }]"
      }
    }

    move {
      lassign $pins from to
      set net [$from getNet]
      if {$net eq "NULL"} {
        fail "$where: [lindex $words 1] is not connected"
      }
      if {[[$from getMTerm] getIoType] ne [[$to getMTerm] getIoType]} {
        fail "$where: [lindex $words 1] and [lindex $words 3] differ in direction"
      }
      # Take the second pin off a net that holds nothing else, such as an unused tie output
      set old [$to getNet]
      if {$old ne "NULL"} {
        if {[llength [$old getITerms]] > 1 || [llength [$old getBTerms]] > 0} {
          fail "$where: [lindex $words 3] drives net [$old getName], which has other pins"
        }
        if {[$old isSpecial] || [$old getSigType] in {POWER GROUND}} {
          fail "$where: [$old getName] is a supply net"
        }
        $to disconnect
        dict set changed [$old getName] $old
      }
      $from disconnect
      $to connect $net
      dict set changed [$net getName] $net
      dict set freed [$from getName /] [list $from $where]
      dict unset freed [$to getName /]
      if {[llength [driver_names $net]] > 1} {
        fail "$where: net [$net getName] would have two drivers: [join [driver_names $net] {, }]"
      }
    }
  }
  lappend applied "$number: [join $words { }]"
  puts "metal ECO: applied line $number: [join $words { }]"
}

# Every cell given a role must have a pin changed by the patch
foreach role $roles {
  set touched 0
  foreach iterm [[find_instance [lindex $role 0]] getITerms] {
    set net [$iterm getNet]
    if {($net ne "NULL" && [dict exists $changed [$net getName]]) || [dict exists $freed [$iterm getName /]]} {
      set touched 1
    }
  }
  if {!$touched} {
    fail "[lindex $role 0] is used as [lindex $role 2], but no line changes its pins"
  }
}

# Stop on an input left floating or a net left with loads and no driver
dict for {name entry} $freed {
  lassign $entry iterm where
  if {![is_driver $iterm] && [$iterm getNet] eq "NULL"} {
    fail "$where: input pin $name is left floating"
  }
}
dict for {name net} $changed {
  if {[load_count $net] > 0 && [llength [driver_names $net]] == 0} {
    fail "net $name is left with [load_count $net] loads and no driver"
  }
}
if {[dict size $changed] == 0} {
  fail "$patch_path changes no connection"
}

# Check that the timer follows the edits
foreach net [dict values $changed] {
  foreach iterm [$net getITerms] {
    set timed [get_nets -quiet -of_objects [get_pins -quiet [$iterm getName /]]]
    if {$timed eq "" || [string map {\\ {}} [get_full_name $timed]] ne [string map {\\ {}} [$net getName]]} {
      fail "the timer does not see [$iterm getName /] on net [$net getName]"
    }
  }
}

# Take the wires off the changed nets and route them again
set length_before [dict create]
dict for {name net} $changed {
  set wire [$net getWire]
  dict set length_before $name 0
  if {$wire ne "NULL"} {
    dict set length_before $name [$wire getLength]
    odb::dbWire_destroy $wire
  }
}
puts "metal ECO: [dict size $changed] nets to route again, $new_nets new"
global_route -end_incremental

# Hold the wires of every other net fixed while the changed nets are routed.
# Left as routed, they are moved to make way, and a detailed route of the
# release 1.4 top with nothing to route still reworked 36 sound nets.
set wire_types [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
    dict set wire_types $net [$net getWireType]
    $net setWireType FIXED
  }
}

# Route on the level's thread count, capped by the run's own, so that runs repeat.
# The tool set may add router options, such as an antenna cure without new cells.
set_thread_count [expr {min($route_threads, $::env(FLOW_THREADS))}]
set drc_report $out/${stage}_drc.rpt
file delete $drc_report
set eco_route_options {}
run_hook before_metal_eco_route
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 {*}$eco_route_options
dict for {net type} $wire_types {
  $net setWireType $type
}

proc count_markers {path} {
  if {![file exists $path]} {
    fail "no violation report $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set count [llength [regexp -all -inline {violation type} $text]]
  if {$count == 0 && [string trim $text] ne ""} {
    fail "$path is not empty, but no violation can be read from it"
  }
  return $count
}
set drc_count [count_markers $drc_report]

# Check the whole layout again, rules and antennas, and what the tool set adds
set check_report $out/${stage}_check.rpt
file delete $check_report
drt::check_drc -output_file $check_report
set check_count [count_markers $check_report]
set antennas [check_antennas -report_file $out/${stage}_antenna.rpt]
if {$drc_count > 0 || $check_count > 0} {
  fail "the router left $drc_count violations ($drc_report), the check of the whole layout found $check_count ($check_report)"
}
set eco_checks {}
run_hook after_metal_eco_route

# Every cell must be as it was
set cells_after [instance_list]
set cell_faults {}
dict for {name record} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend cell_faults "$name removed"
  } elseif {[dict get $cells_after $name] ne $record} {
    lappend cell_faults "$name was {$record}, is {[dict get $cells_after $name]}"
  }
}
dict for {name record} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend cell_faults "$name added ($record)"
  }
}
if {[llength $cell_faults] > 0} {
  puts [join [lrange $cell_faults 0 19] \n]
  fail "the ECO changed [llength $cell_faults] cells"
}
puts "metal ECO: all [dict size $cells_after] cells unchanged"

# Every other net must keep its wire
set wire_faults {}
set wires_after [wire_list]
dict for {name shapes} $wires_before {
  if {[dict exists $changed $name]} {
    continue
  }
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $shapes} {
    lappend wire_faults $name
  }
}
if {[llength $wire_faults] > 0} {
  fail "the router changed the wires of [llength $wire_faults] nets outside the patch: [join [lrange $wire_faults 0 19] {, }]"
}
puts "metal ECO: wires of [expr {[dict size $wires_before] - [dict size $changed]}] other nets unchanged"

# Every changed net with two pins or more must be routed
set length_after [dict create]
set pin_counts [dict create]
dict for {name net} $changed {
  set wire [$net getWire]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && $wire eq "NULL"} {
    fail "net $name has $pins pins and no wire"
  }
  dict set length_after $name [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  dict set pin_counts $name $pins
}

# Drop the nets that the patch left without pins, such as the open output net of a used tie cell
set removed {}
dict for {name net} $changed {
  if {[dict get $pin_counts $name] == 0} {
    odb::dbNet_destroy $net
    lappend removed $name
  }
}

# Keep the spare and tie cells and their remaining nets do-not-touch again
foreach inst $kept_insts {
  $inst setDoNotTouch 1
}
foreach name $kept_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# Write the layout and netlist ahead of extraction, which drops the router's patches
write_db $out/$level.odb
write_def $out/$level.def
write_verilog -remove_cells [list {*}$filler_cells $tap_master] $out/$level.v
extract_parasitics -ext_model_file $rcx_rules
foreach corner {ss tt ff} {
  write_spef $out/${level}_$corner.spef
}
read_spef $out/${level}_ss.spef
set slacks_after [worst_slacks]
write_sdc $out/$level.sdc

# Report
set report [open $out/${stage}_report.txt w]
puts $report "Metal-only ECO of $level"
puts $report "base $base_dir/$level.odb"
puts $report "patch $patch_path"
puts $report ""
puts $report "Patch lines applied"
foreach line $applied {
  puts $report "  $line"
}
puts $report ""
puts $report "Spare cells used"
if {[llength $roles] == 0} {
  puts $report "  none"
}
foreach role $roles {
  puts $report [format "  %-50s %-22s %s" {*}$role]
}
puts $report ""
puts $report "Nets changed (wire length in um)"
puts $report [format "  %-50s %6s %10s %10s" net pins before after]
set added 0
dict for {name net} $changed {
  set before [microns [dict get $length_before $name]]
  set after [microns [dict get $length_after $name]]
  set added [expr {$added + $after - $before}]
  puts $report [format "  %-50s %6d %10.3f %10.3f" $name [dict get $pin_counts $name] $before $after]
}
puts $report [format "  wire added %.3f um" $added]
if {[llength $removed] > 0} {
  puts $report "  left without pins and removed: [join $removed {, }]"
}
puts $report ""
puts $report "Checks"
puts $report "  cells unchanged [dict size $cells_after]"
puts $report "  other nets with unchanged wires [expr {[dict size $wires_before] - [dict size $changed]}]"
puts $report "  router violations $drc_count"
puts $report "  violations in the whole layout $check_count"
foreach {name value} $eco_checks {
  puts $report "  $name $value"
}
puts $report "  antenna nets $antennas"
puts $report ""
puts $report "Worst slack in ps"
puts $report [format "  %-12s %10s %10s" check before after]
dict for {check slack} $slacks_before {
  puts $report [format "  %-12s %10.1f %10.1f" $check $slack [dict get $slacks_after $check]]
}
close $report
puts "metal ECO: [dict size $changed] nets changed, [format %.3f $added] um of wire added, $drc_count violations"
puts "metal ECO: report in $out/${stage}_report.txt"
