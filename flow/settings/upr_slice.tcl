# Slice settings

# Floorplan
set utilization 0.52
set aspect_ratio 1.0
# The core edge stays on a multiple of 2.16 um, where site, row and M4 track grids meet.
set core_margin 2.16
set grid_step 2.16

# Macros
set macro_master fakeregfile_128x64
set macro_halo 2.16
set macro_groups {
  request_queue    {^request_queue[./]}
  completion_queue {^completion_queue[./]}
  tag_table        {^tag_table[./]}
}
# Request queue on the west edge with pins east, completion queue on the
# east edge with pins west, tag banks back to back in the north half.
set orient_pins_east MY
set orient_pins_west R0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_edges {
  bottom {lnk_rq_in_* lnk_rq_out_* lnk_cp_out_* lnk_cp_in_*}
  top {scan_in* scan_en test_mode rst_n cfg_sel cfg_write cfg_addr* cfg_wdata* cfg_port_id*
       xrq_req_* xrq_gnt xrq_out_* xrq_in_* xrq_credit
       clk_core
       xcp_in_* xcp_out_* xcp_gnt xcp_gnt_local xcp_req_* xcp_credit*
       fence_* cto_tick cfg_ack cfg_rdata* pb_rq_rel_* pb_cp_rel_* scan_out*}
}
set clock_port clk_core

# Taps
set tap_distance 25
set tap_halo_x $macro_halo
set tap_halo_y $macro_halo

# Power grid
set power_net VDD
set ground_net VSS
set power_pin_layers M6
set grid_rails {M1 0.018 M2 0.018}
# M5 straps stand every 2.7 um, since the rails between them carry the drop of
# the clock tree's strong buffers, and at 5.4 um that took the slice past its share.
set grid_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
}
set grid_connects {
  {M1 M2} {}
  {M2 M5} {}
  {M5 M6} {}
}
set macro_grid_cells fakeregfile_128x64
# Each register file is 8.4 um wide, so the core straps give it one M5 strap of each net.
# Its own straps at 1.08 um feed every M4 rail over seven vias a net.
set macro_grid_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3}
}
set macro_grid_connects {
  {M4 M5} {}
  {M5 M6} {}
}

# Scan
# Scan enable stays free in the flow, so that its buffer tree is repaired for slew
# like any other net. Sign-off holds it by case analysis.
set upr_test_free 1
set scan_chains 4
# Both stages of a synchronizer wrapper stay plain flip-flops
set scan_skip {_sync[./](meta|sync)_q}
set scan_enable_port scan_en

# Placement
# Pack the cells tighter than the utilization asks, so that the tag allocator's
# paths to both queues and the completion egress stay short.
# Hold repair pads with LVT and SLVT buffers only. The crossbar inputs need
# their hold at FF and their setup at SS, where RVT delay cells and buffers take
# about half as much again of delay per picosecond of hold at FF.
set dont_use_cells [concat $dont_use_cells $hold_only_cells]
set hold_only_cells {}
set hold_barred_cells {BUF*_ASAP7_75t_R HB*_ASAP7_75t_R}

set place_density 0.70
set place_options {}
# The tag field of the completion crossbar input goes from the north pins to the
# read address of both tag banks and into the tag check. Its registers stay east of
# bank 1, between its pins and the bank's address pins, since the placer otherwise
# pulls them under the banks, 50 um from their pins.
# The request grant arrives 717 ps into the cycle at the north-west pin. Its
# send register stays near the pin, since the placer otherwise pulls it 60 um
# to the source's logic, whose paths from it have some 180 ps to spare.
set placement_regions {
  completion_tag {60.48 75.6 64.8 86.4} {completion_egress.input_hdr*\\[3[2-9]* completion_egress.input_hdr*\\[4[34]*}
  request_grant {4.32 90.72 17.28 99.36} {request_source.sending*}
}
set congestion_check 0

# Spare groups go next to each unit until 50 gates and 4 flip-flops lie within
# 20 um of it, then farthest-first over free points of a 2.16 um grid. None
# stands in the band under the crossbar pins, where the ports' buffers and wires crowd.
set spare_pattern {^(g_spare(?:_axil)?\[[0-9]+\])\.spare\.}
set spare_macro_margin 2.16
set spare_pin_fields {top {xrq_* xcp_*} 4.32}
set spare_band_pins {}
set spare_candidate_step 2.16
set spare_above_blocks 0
set spare_cluster_um 20.0
set spare_reach_share 0.9
# Groups that may be added at a unit's cells still out of reach after its clusters
set spare_repair_groups 8
set spare_row_margin 1.08
set spare_unit_offset 4.32
set spare_unit_steps {{0 0} {1 0} {-1 0} {0 1} {0 -1} {1 1} {-1 1} {1 -1} {-1 -1} {2 0} {-2 0} {0 2} {0 -2} {2 1} {-2 1} {2 -1} {-2 -1} {1 2} {-1 2} {1 -2} {-1 -2} {3 0} {-3 0} {0 3} {0 -3}}
set spare_group_gates 12
set spare_group_flops 2
set spare_reach_um 20.0
set spare_reach_units {
  registers.*               core 50 4
  decoder.*                 core 50 4
  fence.*                   core 50 4
  own_completion.*          core 50 4
  write_counters.*          core 50 4
  tags.*                    core 50 4
  request_source.*          core 50 4
  completion_source_slots.* core 50 4
  request_egress.*          core 50 4
  completion_egress.*       core 50 4
  request_release.*         core 50 4
  completion_release.*      core 50 4
}
# Placement repairs to a little over its stage margin of 60 ps
set setup_margin 65.0

# Reports
set path_reports {
  link_inputs  {lnk_*_in_*}
  grants       {xrq_gnt xcp_gnt xcp_gnt_local}
  requests     {xrq_req_* xcp_req_*}
  headers_in   {xrq_in_* xcp_in_*}
  headers_out  {xrq_out_* xcp_out_*}
}

# Port buffers
set port_buffer BUFx2_ASAP7_75t_SL

# Clock tree
# Clock wires are estimated on M5, whose resistance is about a third of the platform's clock estimate.
set clock_wire_layer M5
# Port paths get no pessimism removal on the clock, so every picosecond of insertion
# delay costs them about 0.36 ps of their setup and hold window. The SLVT buffers
# take about 15% off the insertion delay of the LVT ones.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 25
set clock_sink_cluster 20
# Leaves aim at the slew of the libraries' own pace. From the SDC's limit on clock
# paths alone the tree builder aims at 74.8 ps, and the slice's skew rose from 15 to 20 ps.
set clock_leaf_slew 37.4
# The register files join the register tree after it is built, since the tree
# builder would give them a tree of their own that arrives far earlier.
set macro_clock_pins {rclk wclk}

# Repair after the tree and at global route
set cts_setup_margin 50
set route_setup_margin 25
# The register files need about 50 ps of hold at every corner, and hold inside the
# slice reads a few picoseconds worse in flat timing than alone.
set hold_margin 10
# Speed up hold buffers after the repairs of the tree and global route stages
set hold_trim 1

# Global route
set route_layer_adjustments {M2 0.30 M3 0.25 M4 0.20 M5 0.15 M6 0.15}

# Filler cells, widest first
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Detailed route
set route_threads 6

# Repair slew with a margin, because sign-off's extraction reads the repair
# buffers' input slew up to 17% above the flow's
set slew_margin 20
