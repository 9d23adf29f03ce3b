# Top level settings

# design
set top_module olc_top
set history_memory RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_masters [list $history_memory olc_chan]
set corners {slow fast}

# floorplan: the specification's targets
set top_channel 20.0
set top_margin 10.0

# The strip's height follows from its own logic. Its rows are sized for 55%
# after the tree and repair, a little above the partition's free rows,
# because the strip routes on one more layer but carries every bus between
# the levels along its length.
set strip_utilization 0.55

# The routed top of run route-2 held 793,065 um2 of its own cells against
# 652,300 um2 scanned with ties, so the frozen outline allows 21.6%.
set growth_allowance 0.216
set tie_fanout 8

# Partitions and memories keep 10 um halos, so the 20 um channels hold no
# rows and carry supply and fill only.
set macro_halo 10.0

# pins by edge: edge, share of the edge (of the strip's height on the west
# and east edges), then ports in order
set pin_layer Metal4
set pin_layer_horizontal Metal3
set pin_plan {
  {west 0.05 0.25 {smp_data smp_valid smp_epoch}}
  {west 0.25 0.95 {res0_data res0_valid res1_data res1_valid res2_data res2_valid res3_data res3_valid}}
  {east 0.20 0.90 {rdo_ready rdo_valid rdo_data}}
  {north 0.02 0.06 {ring_clk ring_rst_n ring_in_frame ring_in_data}}
  {north 0.47 0.53 {clk rst_n test_mode scan_en scan_in scan_out}}
  {north 0.94 0.98 {ring_out_frame ring_out_data}}
}

# scan: the top's own flops on chains 0 to 3, the partitions' chains pass through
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

# TopMetal2 straps stay at 4 um, under the 5 um width at which the kit's
# TM2.bR asks 5 um of spacing, and still stand 16 um apart.
set strap_tm2_width 4.0
set strap_tm2_pitch 40.0
set channel_strap_spacing 4.0
set supply_pin_layer TopMetal2

# placement
set place_density 0.60
set setup_margin 0.0
set min_routing_layer Metal2
set max_routing_layer TopMetal1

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

# Clock tree, as in the partition. The history memories lead the registers
# by 0.5 ns like the lag memories. Each partition's clock pins lead them by
# the partition's own register latency, read from its abstract, so that the
# partition's registers and the top's see the clock together.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
# The builder takes its root buffer for each sink cluster unless told: in
# release 1.0 that put a sg13g2_buf_16 ahead of each of 716 clusters of at
# most 8 registers, half the top's clock buffers.
set cts_sink_buffer sg13g2_buf_4
set cts_buffer_distance 200
set max_clock_fanout 8

# The clock's trunk nets route on Metal4 and Metal5, and the tree step
# estimates its wires with those layers' values as the flow's extraction
# gives them (run clock-4): per um, Metal5 (horizontal) 0.55 ohm and
# 0.20 fF, Metal4 (vertical) 0.84 ohm and 0.14 fF, before the corner's
# scale. The router keeps a net that reaches a register or macro clock pin
# on the signal layers, and the cluster diameter below keeps those short.
set clock_routing_layers Metal4-Metal5
set clock_wire_rc {0.55e-3 0.20e-3 0.84e-3 0.14e-3}
# The builder clustered clock gates 1.6 mm apart on one sink buffer (a
# 1,060 um wire to u_model2's gate in release 1.2), so clusters of gates
# are held to cts_gate_cluster_diameter. Then each tree buffer is sized so that
# it drives at most clock_reach_per_drive um for each unit of drive (a
# sg13g2_buf_4 100 um, a sg13g2_buf_16 400 um), and loads beyond a
# sg13g2_buf_16's reach move behind buffers of their own. In release 1.2
# the registers behind a wire of over 200 um per unit of drive came 0.16 ns
# later once routed, against the rest, than the tree step had timed them;
# those behind at most 50 um per unit came 0.06 ns earlier (run clock-4).
set cts_gate_cluster_diameter 100
set cts_gate_cluster_size 4
set clock_reach_per_drive 25.0
# The builder's delay chains are rebuilt from the smallest buffers that
# reach their loads, as many as give each chain's delay again. The builder
# made every delay buffer a sg13g2_buf_16, and they drew a sixth of the
# clock network's power in release 1.3 (run power-1).
set clock_delay_rebuild 1
set clock_delay_tolerance 0.03
# A hang from a rebuilt chain's sg13g2_buf_2 or _4 starts with this tap, so
# that the chain sees one small input (run power-1).
set hang_tap_buffer sg13g2_buf_2
# The tree step meets the ECO's clock slew rule with this margin, so that
# the ECO's repair finds nothing to change.
set clock_tree_slew_limit 0.14
set memory_clock_pins {A_CLK B_CLK}
set memory_clock_lead 0.5
set memory_clock_tolerance 0.05
set memory_clock_buffer sg13g2_buf_16
# Balance the tree after the builder (flow/clock_balance.tcl): rounds of
# delay buffers ahead of each subtree whose registers arrive earlier than
# the window below the latest register, one buffer for each step of delay
# it lacks, at most clock_pad_max a round. In release 1.0 the builder's own
# balancing of the 106 gated trees left the clk registers over 0.65 ns at
# slow.
set clock_pad_window 0.15
# The step is what a sg13g2_buf_2 ahead of a tree cell was taken to add at
# slow; at 0.10 ns chains of several buffers overshot the target in the
# trials, so the step errs long and later rounds add the rest.
set clock_pad_step 0.13
set clock_pad_rounds 16
set clock_pad_max 6
set clock_pad_buffer sg13g2_buf_2
# The buffer that takes a group of early registers off a cell that also
# drives tree cells. A sg13g2_buf_4 broke the slew rule on its registers in
# a trial (run clock-5).
set clock_pad_group_buffer sg13g2_buf_8
# Balance once more on the routed wires, in the ECO rounds
# (flow/clock_rebalance.tcl): in the first, pad buffers come out of subtrees
# whose earliest register is over clock_rebalance_late after the mean, and
# subtrees whose latest is over clock_rebalance_early before it gain some;
# in both, partition clock pins over clock_rebalance_partition early and
# memory clock pins leading by over memory_clock_lead +
# clock_rebalance_memory gain pads of the size that the timer finds
# closest, from clock_rebalance_pads, at most clock_rebalance_max_pads.
set clock_rebalance 1
set clock_rebalance_registers 1
set clock_rebalance_late 0.06
set clock_rebalance_early 0.10
set clock_rebalance_partition 0.05
set clock_rebalance_memory 0.05
set clock_rebalance_pads {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_rebalance_max_pads 3
# the first round's pins aim this far short of the target
set clock_rebalance_aim 0.03
# Stitch the top's scan chains again after the tree (flow/clock_balance.tcl):
# each chain takes a band of every column of scan_column_width and runs out
# from its ports and back, the latest leaves first within
# scan_arrival_window, a register over scan_leaf_spread from its leaf's
# mean place in its own column. On release 1.3's tree a spread of 150 um
# keeps 12 (clk) and 10 (ring_clk) more links inside one leaf than that
# release's order, where 100 um keeps 2 and none.
set scan_order_by_tree 1
set scan_column_width 300.0
set scan_arrival_window 0.05
set scan_leaf_spread 150.0
# A memory clock pin hangs from a tree node at most this far away, since a
# long hang chain's delay moved by 0.3 ns from placement to the routed wires
# in release 1.0 (u_history1 A_CLK).
set hang_max_distance 600.0
# A hung clock pin gets one more buffer for each span of distance, the
# reach of a sg13g2_buf_16 under the tree's rule above.
set hang_span 400.0
set hang_tries 6
# Each partition clock pin gets a buffer of its own beside it, so that its
# edge stays near the slew that the partition's timing view is taken at.
# That buffer hangs on the tree through a buffer at a tree node, chosen so
# that the partition's registers meet the top's mean arrival at slow.
set partition_clock_buffer sg13g2_buf_16
set partition_hang_buffer sg13g2_buf_16
set partition_clock_tolerance 0.04
# choose each partition pin's hang by the worse of its slow and fast error
set partition_hang_fast 1
# Hang every macro clock pin this much early, and count a late miss three
# times over in choosing its hang. The ECO rounds can delay an early pin with
# pads but cannot speed up a late one, and in a trial the routed wires moved
# the pins by up to +0.06 ns (run clock-5).
set hang_aim 0.03
set hang_late_weight 3.0

# Every repair of loads keeps this share (percent) of each driver's load
# limit free: repair_design at placement, the tree and global route, and the
# ECO's overload pass. Release 1.1 ended at 299.9 fF of 300 on a scan link
# and at 62.6 fF of 64 on a history memory output at slow. The final
# layout must stay within 90% of each limit. The ECO's own new wires are
# extracted only after its check, so the flow keeps 2% more.
set load_margin 12

# repair margins. The ECO repairs hold against the partitions' timing
# views; in run route-2 flat timing read -0.001 ns of hold at a partition
# input that the ECO had repaired against the views to its margin of 0.05 ns,
# so the ECO asks 0.07 ns.
set hold_margin 0.05
set eco_hold_margin 0.07

# The ECO holds register clock pins to this slew at the slow corner, so that
# they stay under 150 ps at typical (see the ECO stage), by upsizing the
# clock buffer or else by a buffer beside the register.
set clock_sink_slew_limit 0.16
set clock_slew_buffer sg13g2_buf_8

# setup margin of the ECO's sizing repair
set eco_setup_margin 0.05
# The ECO treats a memory input over this slew at slow as over its limit,
# 0.055 ns inside the memory's own 0.595 ns (release 1.0 read 0.589 ns).
set memory_input_slew 0.54
# buffer for a driver over its load limit that has no stronger size
set overload_buffer sg13g2_buf_8

# Global routing. TopMetal1 crosses the partitions only where their own
# straps leave room, so the channels and the strip carry the buses.
set routing_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set congestion_iterations 100
set antenna_cell sg13g2_antennanp
# diodes beside each partition input and each top gate a partition drives
set partition_edge_diodes 1
set antenna_ratio_margin 10
set antenna_iterations 5

# detailed routing and fill
set route_end_iteration 64
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Stages that set parasitics first read the constraints after them, so that
# the port budgets' reference register is the one nearest the mean arrival
# with the wires (see the flow setup).
set constraints_after_parasitics 1
