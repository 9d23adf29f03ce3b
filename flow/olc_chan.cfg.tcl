# Channel partition settings

# design
set top_module olc_chan
set lag_memory RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_masters [list $lag_memory]
set corners {slow fast}

# floorplan: the specification's targets
set target_utilization 0.52
set top_channel 20.0
set top_margin 10.0

# floorplan: partition layout
set core_margin_x 4.80
set core_margin_y 3.78
set macro_halo 10.0
set rmw_channel_min 80.0
set corridor_min 60.0

# Tree, repair and hold buffers are not in the synthesized netlist. The
# routed partition of run route-2 held 574,769 um2 of cells against 511,972
# um2 scanned with ties, so the frozen outline allows 12.3% for them.
set growth_allowance 0.123

# The kit's fanout limit of 8 binds tie cells too.
set tie_fanout 8

# Outline frozen at RTL freeze (commit 7fbb584), as the outline step derived
# it then. Both levels keep it through later RTL changes.
set frozen_outline {
  width 998.880 height 1493.100 strip 524.660 strip_needed 523.880
  top_width 4075.520 top_height 2037.760
}

# pins, west to east: edge, share of the edge, then ports in order
set pin_layer Metal4
set pin_layer_horizontal Metal3
set pin_plan {
  {north 0.02 0.44 {smp_data smp_valid smp_epoch cfg_stage cfg_load chan_id res_data res_valid car_rate code_rate}}
  {north 0.44 0.49 {ring_clk ring_rst_n ring_in_frame ring_in_data}}
  {north 0.49 0.53 {clk rst_n test_mode scan_en scan_in scan_out}}
  {north 0.53 0.58 {ring_out_frame ring_out_data}}
  {north 0.58 0.98 {rd_credit rd_valid rd_last rd_data}}
}

# scan: chains 0 to 2 on clk, chain 3 on ring_clk
set scan_cell sg13g2_sdfrbpq_1
set scan_chains {
  {0 clk}
  {1 clk}
  {2 clk}
  {3 ring_clk}
}
set sync_first_stage_pattern {*u_*sync*meta*}

# power grid
set rail_width 0.44
set strap5_width 1.6
set strap5_pitch 30.24
set macro_strap5_width 2.0
set macro_strap5_pitch 15.12
set strap_tm1_width 3.0
set strap_tm1_pitch 60.0
set supply_pin_layer TopMetal1

# placement
set place_density 0.60
set setup_margin 0.0
set min_routing_layer Metal2
set max_routing_layer Metal5

# Spare cells for a metal-only change (flow/spares.tcl): each group holds
# one gate of every two-input kind in the final netlists, two inverters, a
# mux, a buffer and two of the design's scan flops. Every input is tied low
# but the flops' resets, which are tied inactive as on the design's flops.
# Groups are seeded on a diamond lattice of spare_step, under the 250 um
# reach so that a group moved to its nearest free rows still covers its
# diamond. Hold spare_step where the spare area comes to 1% to 2% of the
# level's cell area.
set spare_rows {
  {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1}
  {sg13g2_and2_1 sg13g2_or2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand2b_1 sg13g2_nor2b_1 sg13g2_xor2_1
   sg13g2_xnor2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_buf_1}
}
set spare_high_pins {RESET_B}
set spare_step 180.0
set spare_reach 250.0

# Clock tree. The kit's fanout limit of 8 binds the tree too, so leaf
# clusters take 8 sinks at most and no tree net takes a ninth load. Buffers
# 200 um apart gave 1.58 ns of insertion at the slow corner and 0.23 ns
# between registers, against 1.94 and 0.31 ns at 100 um.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
set cts_buffer_distance 200
set max_clock_fanout 8

# The lag memories' clock pins lead the register leaves by 0.5 ns at the
# slow corner, which halves their data-in hold and adds to the read paths.
# The routed tree kept about two thirds of the lead set here (0.36 of 0.53 ns
# in run route-1), so ask 0.75 ns of the placement estimate.
set memory_clock_pins {A_CLK B_CLK}
set memory_clock_lead 0.75
set memory_clock_tolerance 0.08
set memory_clock_buffer sg13g2_buf_4
# a hung clock pin gets one more buffer for each span of distance
set hang_span 1000.0
set hang_tries 6

# Clock slew at the clock ports for the timing view (see the abstract stage)
set view_clock_transition 0.06

# Every repair of loads keeps this share (percent) of each driver's load
# limit free, as at the top. Release 1.1 ended at 298.8 fF of 300 at slow on
# a sg13g2_mux2_1 of the dump word (_29819_), almost all of it wire.
set load_margin 12

# A hold margin of 0.03 ns was seen to leave nothing at sign-off.
set hold_margin 0.05
set eco_hold_margin 0.05

# The ECO holds register clock pins to this slew at the slow corner, so that
# they stay under 150 ps at typical (see the ECO stage), by upsizing the
# clock buffer or else by a buffer beside the register.
set clock_sink_slew_limit 0.16
set clock_slew_buffer sg13g2_buf_8

# setup margin of the ECO's sizing repair
set eco_setup_margin 0.05
# buffer for a driver over its load limit that has no stronger size
set overload_buffer sg13g2_buf_8

# Global routing. Metal2 and Metal3 carry most of the pin access, so they
# keep the most capacity in reserve.
set routing_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_iterations 100
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 10
set antenna_iterations 5

# detailed routing and fill
set route_end_iteration 64
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Stages that set parasitics first read the constraints after them, as at
# the top (see the flow setup).
set constraints_after_parasitics 1
