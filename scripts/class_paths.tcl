# Worst setup path of each path class at one stage

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/corners.tcl

set stage $::env(CHECK_STAGE)
set table $::env(CHECK_TABLE)

# Path classes, each by its ports, the pins it runs through or its end registers
if {$level eq "upr_slice"} {
  set class_paths {
    link_inputs     from    {lnk_*_in_*}
    grants          from    {xrq_gnt xcp_gnt xcp_gnt_local}
    requests        to      {xrq_req_* xcp_req_*}
    headers_in      from    {xrq_in_* xcp_in_*}
    headers_out     to      {xrq_out_* xcp_out_*}
    own_tag         end     {own_completion.own_tag*/D}
    timeout_search  end     {tags.candidate_index*/D tags.candidate_valid*/D}
    tag_find_first  end     {tags.next_index*/D tags.next_valid*/D}
    hdm_compare     end     {decoder.stage1_hit*/D}
    interleave      end     {decoder.decoded_target*/D}
  }
} else {
  set class_paths {
    register_read   end     {u_reg_master.rdata_q*/D}
    request_grant   through {u_slice*/xrq_req_* u_slice*/xcp_req_*}
    traversal       through {u_slice*/xrq_out_hdr* u_slice*/xcp_out_hdr*}
    config_slice0   through {u_slice0/cfg_sel u_slice0/cfg_addr* u_slice0/cfg_wdata*}
    config_bus      through {u_slice*/cfg_sel u_slice*/cfg_addr* u_slice*/cfg_wdata*}
    payload_handles to      {pb*}
  }
}

# Load the stage with the estimate that the flow timed it by
switch -- $stage {
  8_place {
    load_corner_stage 8_place
    estimate_wires -placement
  }
  9_cts {
    set ::clock_tree_built 1
    load_corner_stage 9_cts {
      set_wire_rc -clock -layer $::clock_wire_layer
      estimate_parasitics -placement
    }
  }
  10_global_route {
    set ::clock_tree_built 1
    load_corner_stage 10_global_route {
      set_wire_rc -clock -layer $::clock_wire_layer
      estimate_parasitics -placement
    }
    set ::clock_rule_routed 1
    estimate_wires -global_routing
  }
  final {
    load_extracted_stage final/$level $results/final/${level}_ss.spef
  }
  default {
    fail "no stage $stage"
  }
}

# Clock arrival at a register's clock pin, or 0 at a port
proc clock_latency {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return 0.0
  }
  set clock_pin [get_pins -quiet [string range $name 0 $slash]CLK]
  if {$clock_pin eq ""} {
    return 0.0
  }
  with_output_to_variable text {report_arrival -scene ss $clock_pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return 0.0
}

# Report each class
set handle [open $table w]
puts $handle "level\tstage\tclass\tslack_ps\tstart\tend\tlaunch_clock_ps\tcapture_clock_ps"
foreach {name kind patterns} [concat {worst all {}} $class_paths] {
  switch -- $kind {
    all {set objects all}
    from {set objects [get_ports -quiet $patterns]}
    to {set objects [get_ports -quiet $patterns]}
    through {set objects [get_pins -quiet $patterns]}
    end {set objects [get_pins -quiet $patterns]}
  }
  if {[llength $objects] == 0} {
    close $handle
    fail "no object matches class $name: $patterns"
  }
  switch -- $kind {
    all {
      set paths [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} \
        [find_timing_paths -path_delay max -corner ss -group_path_count 1]]
    }
    from {set paths [find_timing_paths -path_delay max -from $objects -corner ss]}
    to {set paths [find_timing_paths -path_delay max -to $objects -corner ss]}
    through {set paths [find_timing_paths -path_delay max -through $objects -corner ss]}
    end {set paths [find_timing_paths -path_delay max -to $objects -corner ss]}
  }
  if {[llength $paths] == 0} {
    close $handle
    fail "no timed path in class $name"
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set line [format "%s\t%s\t%s\t%.1f\t%s\t%s\t%.1f\t%.1f" $level $stage $name [get_property $path slack] \
    [get_full_name $start] [get_full_name $end] [clock_latency $start] [clock_latency $end]]
  puts $handle $line
  puts "class path: $line"
}
close $handle
puts "class paths of $level at $stage in $table"
