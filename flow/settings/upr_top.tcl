# Top settings

# Floorplan
set core_margin 2.16
set grid_step 2.16
set block_master upr_slice
# Channels of 8.64 um put the slices on a 108 um step, a whole number of M7 strap pitches
set channel_width 8.64
# Rows south of the slices hold the buffers and hold cells of the link-layer
# ports, which run straight north from the die edge to the slice pins.
set port_strip 4.32
# Slices step on 0.432 um, where the site and M5 track grids meet, so their pins stay on the top's tracks.
set block_step 0.432
# The spine carries each slice's crossbar outputs end to end on M4 and M6 at 70% use.
set spine_pattern {^x(rq|cp)_(out_hdr|req_valid|req_dest)}
set spine_layers {M4 M6}
set spine_track_use 0.70

# Macros
set macro_halo 1.08

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
# Ports of slice k stand straight south or north of the slice's own pins
set aligned_ports {lnk bottom pb top}
# The core clock port is placed at the spine's middle height, apart from these
set pin_edges {
  left {clk_axil clk_ref rst_core_n rst_axil_n rst_ref_n scan_en test_mode scan_in* scan_out*
        axil_aw* axil_w* axil_b* axil_ar* axil_r*}
}

# Taps
set tap_distance 25
# The slice channels lose their rows, since rows under 14 um beside a macro get no taps.
set tap_halo_x [expr {$channel_width / 2.0}]
set tap_halo_y 1.08

# Power grid
set power_net VDD
set ground_net VSS
set power_pin_layers M9
set grid_rails {M1 0.018 M2 0.018}
# The IR analysis feeds each slice pin at its middle. The M7 pair of straps straddles
# the middle of every slice (slices step on 108 um, 20 strap pitches), VDD 0.38 um
# east and VSS 0.38 um west, and each M8 pair lies 1.16 um from the rows of both
# rails' pins. With a 10.8 um M7 pitch and slices on 109.3 um, the 0.288 um M6 pins
# carried each half slice's current up to 3.7 um to the nearest strap. M9 straps are
# as wide as the deck allows and repeat every 18 um, a sixth of the slice step, so
# that a VSS strap runs over the middle of every slice and a VDD strap 9 um east of
# it. On a 20 um pitch the straps fell differently on each slice, and the ground
# drop rose with the distance from a slice's middle to the nearest VSS strap, to
# 1.51% on the slice 10.3 um from it (1.29% for VDD).
set grid_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
  M7 {-width 0.544 -spacing 0.224 -pitch 5.4 -offset 0.696}
  M8 {-width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.435}
  M9 {-width 2.0 -spacing 7.0 -pitch 18.0 -offset 13.68}
}
# Vias from M6 up keep the deck's cut spacing only at these pitches.
set grid_connects {
  {M1 M2} {}
  {M2 M5} {}
  {M5 M6} {}
  {M6 M7} {-cut_pitch 0.078}
  {M7 M8} {}
  {M8 M9} {-cut_pitch 0.114}
}
set macro_grid_cells upr_slice
set macro_grid_straps {}
set macro_grid_connects {
  {M6 M7} {-cut_pitch 0.078}
}
# Bumps stand 40 um apart along each M9 strap and on every strap, 18 um apart
# across, with the rails' rows staggered by 20 um. On every second strap the
# drop was 1.56% and 2.36% against the top's 1.5%. A pad of five 1.6 um fingers
# 1.2 um apart is 12.8 um wide and leaves 1.6 um to the other rail's strap.
set bump_pitch 40.0
set bump_column_pitch 18.0
set bump_size 14.0
set bump_finger_width 1.6
set bump_finger_space 1.2

# Scan
set scan_chains 4
# Both stages of a synchronizer wrapper stay plain flip-flops
set scan_skip {_sync[./](meta|sync)_q}
set scan_enable_port scan_en
set scan_clock_order {core_clk axil_clk ref_clk}

# Placement
# The spine holds about 14 times the area of its cells. A low target spreads the
# multiplexers and repeaters over its height and length, and the crossbar wires with them.
# At 0.35 the twelve multiplexers packed into the middle 180 um of the spine, whose pins
# then needed more M4 and M6 than the router could give, although global route found room.
set place_density 0.15
set place_options {-routability_driven}
# The configuration bus is registered once on its way from the register block
# at the west end to the slices. Its registers stay a little west of the strip's
# middle, so that the two halves of the wire are near equal.
set placement_regions {
  cfg_spine {280 112 320 170} {cfg_sel* cfg_write* cfg_addr* cfg_wdata*}
}
set congestion_check 1

# Spare groups go next to the register block, the arbiters, the fence aggregate
# and the tick until 50 gates and 4 flip-flops lie within 20 um of each, then
# farthest-first over free points of a 2.16 um grid in the spine. No grid group
# stands in the band of crossbar multiplexers and repeaters, taken as the middle
# 80% of the cells on the slices' crossbar outputs after the first placement.
# The register block and fence aggregate are placed inside that band, and their
# groups stand beside them.
set spare_pattern {^(g_spare(?:_axil)?\[[0-9]+\])\.spare\.}
set revision_pattern {^(u_reg_master\.u_metal_revision\.g_bit\[[0-9]+\])\.tie_(high|low)$}
set spare_macro_margin 2.16
set spare_pin_fields {}
set spare_band_pins $spine_pattern
set spare_candidate_step 2.16
set spare_above_blocks 1
set spare_cluster_um 20.0
set spare_reach_share 0.9
# Groups that may be added at a unit's cells still out of reach after its clusters
set spare_repair_groups 8
set spare_row_margin 1.08
set spare_unit_offset 4.32
# The groups stand two steps or more from a unit's centre, which its own paths
# need: around the centre of each arbiter they crowded its cells, and the
# request-grant loop kept 22.4 ps at global route against 27.4 ps with them
# two steps out.
set spare_unit_steps {
  {2 0} {-2 0} {0 2} {0 -2} {2 2} {-2 2} {2 -2} {-2 -2} {3 0} {-3 0} {0 3} {0 -3}
  {3 1} {-3 1} {3 -1} {-3 -1} {1 3} {-1 3} {1 -3} {-1 -3}
  {3 2} {-3 2} {3 -2} {-3 -2} {2 3} {-2 3} {2 -3} {-2 -3} {4 0} {-4 0} {0 4} {0 -4}
}
set spare_group_gates 12
set spare_group_flops 2
# The interface clock's two groups serve the small AXI4-Lite slave alone
set spare_reach_um 20.0
set spare_reach_units {
  u_reg_master* core 50 4
  u_fence*      core 50 4
  u_cto_tick*   core 50 4
  g_dest\\[0\\].u_rq_arbiter* core 50 4
  g_dest\\[1\\].u_rq_arbiter* core 50 4
  g_dest\\[2\\].u_rq_arbiter* core 50 4
  g_dest\\[3\\].u_rq_arbiter* core 50 4
  g_dest\\[4\\].u_rq_arbiter* core 50 4
  g_dest\\[5\\].u_rq_arbiter* core 50 4
  g_dest\\[0\\].u_cp_arbiter* core 50 4
  g_dest\\[1\\].u_cp_arbiter* core 50 4
  g_dest\\[2\\].u_cp_arbiter* core 50 4
  g_dest\\[3\\].u_cp_arbiter* core 50 4
  g_dest\\[4\\].u_cp_arbiter* core 50 4
  g_dest\\[5\\].u_cp_arbiter* core 50 4
  u_axil*       axil 24 4
}
# Placement repairs to a little over its stage margin of 60 ps
set setup_margin 65.0

# Reports
set path_reports {
  crossbar_request_grant {u_slice*/xrq_req_* u_slice*/xcp_req_*}
  crossbar_traversal     {u_slice*/xrq_out_hdr* u_slice*/xcp_out_hdr*}
  configuration_bus      {u_slice*/cfg_sel u_slice*/cfg_addr* u_slice*/cfg_wdata*}
  payload_handles        {pb*}
}

# Routing layers of the crossbar nets, which run most of the strip and are
# kept off M2 and M3, whose resistance is half as high again
set crossbar_pins {u_slice*/xrq_* u_slice*/xcp_*}
set crossbar_layers M4-M7
# Nets whose pins lie 100 um or more apart run on M6 and M7, from 50 um on M4
# and M5, so that global route and the detailed router give them the same layers
set long_net_layers {100 M6-M7 50 M4-M5}

# Port buffers
set port_buffer BUFx2_ASAP7_75t_R

# Test controls
# Scan enable stays free in the flow, so that the shift paths and the
# scan-enable tree are timed and repaired with the rest.
set upr_test_free 1
# Test mode stays held at 0 for timing, as in sign-off, but its net is repaired
set static_test_ports {test_mode}

# Clock tree
set clock_port clk_core
set other_clock_ports {clk_axil clk_ref}
set clock_wire_layer M5
# The trunk and branch nets stay on M6 and M7. Left free, global route put half the
# trunk on M4 where the detailed router used M6, and the slice pins that the trunk
# matched within 5 ps on global routes came out 43 ps apart once extracted.
set clock_trunk_nets {clock_trunk_*_clk clock_west_clk clock_east_clk}
set clock_trunk_layers M6-M7
# The trunk, branch and slice tap nets keep the next track free on each side, at the
# kit's own width. The wider width that the kit allows on M6 and M7 (0.16 um) slowed
# the trunk's edges from 103 to 125 ps at SS, since its buffers then drive twice the load.
set clock_trunk_rule clock_trunk
set clock_trunk_rule_width *1
set clock_trunk_rule_spacing *2
set clock_rule_nets {clock_trunk_*_clk clock_west_clk clock_east_clk clock_slice_tap_*}
# Trunk repeaters stand at most this far apart, in um. Each branch has one driver
# in the middle of its three slices, so that every slice pin is five buffers from the port.
set clock_trunk_step 180.0
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
# Everything below the trunk is SLVT like the slice's own tree, so that the
# top's registers, balanced at SS to the slices' registers, stay balanced at FF.
# With LVT taps, trees and delay cells they came out about 30 ps early at FF,
# which the link-layer inputs and the slices' crossbar inputs paid for in hold cells.
set clock_tap_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_max_skew 25
set clock_sink_cluster 20
# Leaves aim at the slew of the libraries' own pace. From the SDC's limit on clock
# paths alone the tree builder aims at 74.8 ps, and the slice's skew rose from 15 to 20 ps.
set clock_leaf_slew 37.4
# Taps are delayed in steps of one delay cell to match the slice pins and to
# balance the top's registers to the slices' registers
set clock_delay_cell BUFx2_ASAP7_75t_SL
# The top's registers are balanced to the slices' registers at FF, where the
# link-layer inputs and the slices' crossbar inputs need their hold. At SS they
# then come out a little late, which only the paths from the top's registers
# into the slices pay for, and those have the most setup margin.
set clock_balance_scene ff
set clock_delay_step 10.0
set clock_delay_limit 64
# Slice pins must arrive within this spread, in ps
set clock_slice_spread 15.0

# Repair after the tree and at global route
set cts_setup_margin 45
set route_setup_margin 25
set hold_margin 6
# The ECO repairs hold to 10 ps on the extracted layout, twice the kit's 5 ps.
# Sign-off extracts the top's clock trunk about 20 ps later than the flow does,
# and read the worst output hold 4 ps below the flow's figure (+0.8 ps).
set eco_hold_margin 10
# The SLVT share of the top's own cells must stay within 35%. The repairs on the
# global-route estimate, about 20 ps pessimistic on the crossbar paths, take it
# there, so the ECO swaps cells with setup slack back to LVT down to 32%.
set threshold_share_aim 0.32
set threshold_slack_floor 30

# Global route
# The spine is sized for 70% track use on M4 and M6, so the upper layers keep little back.
set route_layer_adjustments {M2 0.20 M3 0.15 M4 0.05 M5 0.05 M6 0.05 M7 0.05}

# Detailed route
set route_threads 6

# Filler cells, widest first
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
