# ============================================================================
# config.tcl
# Flow settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_name           tda_top
set design_json           design.json
set design_macros         RM_IHPSG13_1P_512x64_c2_bm_bist
set design_blocks         tda_chan
set design_block_views    build/tda_chan/views
set design_block_macros   RM_IHPSG13_2P_512x32_c2_bm_bist
set final_block_gds       build/tda_chan/8_final.gds
set design_partitions     {u_chan0 u_chan1 u_chan2 u_chan3}
set design_clock          clk
set design_sdc            constraints/tda_top_func.sdc
set design_sdc_shift      constraints/tda_top_shift.sdc
set design_flow_sdc       flow/tda_top/flow.sdc
# test_mode stays at its functional value in the flow: it is constant in
# every mode and selects only the reset bypass and the partitions' rst_n.
set design_scan_controls  scan_en

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# ABC's own mapping with Kogge-Stone trees, chosen from placed timing over
# the sizing script, which gave 61,379 logic cells against the ceiling of
# 51,000, and ABC's own mapping with Yosys's chains, whose ripple carries
# missed by 5.8 ns (synthesis record, section 6).
set synth_abc_script      ""
set synth_adder_map       $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# ABC's delay target lies 2 ns inside the period, because its estimate has no
# wires and the placed paths came out about 2.5 ns longer (top run 7).
set synth_period_ps       6500
set synth_abc_load_ff     6.0

# The correlator's lag accumulators add a 19-bit product into a 35-bit sum
# every cycle, and ABC's own mapping gives the add a ripple carry for any
# target (the earlier 32-bit sums read 4.7 ns in its estimate and -0.519 ns at
# sign-off in top run 11, synthesis record, section 8). Their cones are
# mapped first with structural choices and delay relaxation, which puts them
# at 2.95 ns in ABC's estimate. The CORDIC's first residual, a carry select
# of three additions of constants, is mapped after them in the same way,
# because ABC puts it at 2.94 ns when it is left to the common mapping
# (synthesis record, section 9). The top then comes to 49,380 logic cells.
set synth_fast_cones {
  u_track.u_correlator.column*.u_column.lag*.sum* 3000  {+strash;&get,-n;&st;&synch2;&nf,-R,1000,{D};&put;buffer;upsize,{D};dnsize,{D};stime,-p}
  u_cordic.first_residual*                        4000  {+strash;&get,-n;&st;&synch2;&nf,-R,1000,{D};&put;buffer;upsize,{D};dnsize,{D};stime,-p}
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Partitions in a row north of the south strip, one channel apart. The west
# region width follows from the utilization of the top's cells and the
# history SRAMs over that region, with the growth of timing repair in global
# placement. A denser region shortens the wires of the top's adder chains:
# at a west region utilization of 52% the placed setup was -0.304 ns, and at
# 59% -0.141 ns with a total of -0.95 ns (top runs 8 and 9), with no
# overflow at global route. Placement grew the cells by about 7% rather than
# the 15% that the region was once sized for, which left it at 62.1% (top
# run 10), so it is sized for 7% and holds 65.2% after placement (top run 12).
# Since the second timing-driven pass keeps its buffers, the cells grew by
# about 10%, to 68.04% of the region after global placement (top run 16),
# the database that the floorplan check reads. With the
# revised tracker, a region sized for 10% grew the placed cells by 17% and
# missed by 2.846 ns on the first route (top run 19p), while one sized for
# 17% grew them by 12% and came to -0.655 ns at global route, against
# -0.918 ns (top run 19q). The same 17% left the region at 62.93% after
# global placement in top run 20 (66.40% on the final database), below the
# specification's 66% +/- 2. Between the
# two runs the growth falls by about 0.7 points for each point of sizing
# (17% at 10%, 12% at 17%), so the region was sized for 14%. In top run 21
# it held 65.03% after global placement, with the region's cells 11.8%
# above the floorplan's (10.0% in run 20). On the RTL with the lag matrix's
# pair differences registered, the same 14% left the cells 8.4% above the
# floorplan's and the region at 63.50% (top run 23), since placement no
# longer buffers the correlator's path. At 0.7 points of growth for each
# point of sizing, a region sized for 10% should grow them by about 11% and
# hold about 66.5%; no build has run it.
set floorplan_utilization     0.66
set floorplan_repair_growth   0.10
set floorplan_channel         40.0
set floorplan_south_strip     80.0
set floorplan_east_strip      40.0
set floorplan_core_margin     {7.68 7.56}
set floorplan_halo            12.0
set floorplan_row_min_width   10.0
set floorplan_partition_orient R0
set floorplan_north_orient    R0
set floorplan_south_orient    MX

# Port groups by edge; the south group runs east from the southwest corner
set floorplan_west_ports      {pix_valid pix_first pix_data}
set floorplan_east_ports      {cell_valid cell_x cell_y cell_data}
set floorplan_south_ports {
  clk pclk rst_n presetn enc_valid enc_angle
  apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr
  scan_en test_mode scan_in
}
set floorplan_side_layers     {Metal3 Metal5}
set floorplan_south_layers    {Metal2 Metal4}
set floorplan_side_pitch      2.52
set floorplan_south_pitch     2.88
set floorplan_corner_offset   20.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set pdn_rail_width            0.44
set pdn_top_width             2.2
set pdn_top_pitch             75.6
set pdn_top_offset            13.6
set pdn_upper_width           10.0
set pdn_upper_spacing         40.0
set pdn_upper_pitch           100.0
set pdn_upper_offset          20.0
set pdn_macro_width           2.0
set pdn_macro_spacing         2.0
set pdn_macro_pitch           24.0
set pdn_macro_offset          6.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The top carries no spare cells: the late change lands in the partition.
# At 0.60 the timing-driven placer's buffering stopped on an earlier netlist
# (RSZ-2008), and so it did at 0.72 in the region sized for 8% growth. The
# density follows the denser west region. The chains that the repair strings
# on long carries are removed after it (synthesis record, section 6).
set place_density             0.76

# Every port that meets logic gets a buffer beside it, as sign-off asks. The
# second clock is left to the tree builder.
set place_port_buffers        1
set place_port_buffer_skip    {pclk}

# On this netlist the placer's overflow stalls near 0.2 and it reverts to its
# best snapshot (GPL-0998), timing-driven or not (top runs 13a to 13c). At
# 0.78 with timing-driven resizing it ran to 5,000 iterations instead, and
# placed at -4.59 ns; without resizing it placed at -0.43 ns (TNS -43 ns).
# At 0.76 with resizing the snapshot placed at -0.30 ns (TNS -1.1 ns) and
# led at global route.
set place_timing_driven       1

# The first timing-driven pass, at 0.63 overflow, only weights nets: its
# resizing is kept only below 0.3 overflow, so that the second pass, near 0.2,
# buffers on a nearly spread placement. The placer stalls near 0.2 overflow
# whatever the setting, and in run 14 it reverted to its snapshot before the
# second pass, which kept the first pass's 5,519 buffers from 0.63 overflow:
# placed setup -0.438 ns (TNS -2.7 ns) with 67,033 cells. On run 14's netlist
# and partition views (placement trials 15a to 15d, without mirroring) the
# same setting placed at -0.459 ns (TNS -4.1 ns), every pass virtual at
# -0.246 ns (TNS -29.6 ns) and -0.734 ns with a pass at 0.35 as well, and the
# first pass virtual with the second kept at -0.232 ns (TNS -0.31 ns) with
# 65,780 cells.
set place_keep_resize_overflow 0.3
set place_repair_chains       1
set place_spare_cells         {}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains               7
set scan_in_port              scan_in
set scan_out_port             scan_out
set scan_enable_port          scan_en

# Chains 0 to 3 run through the partitions' chains of the same number, chains
# 4 and 5 hold the other clk flops and chain 6 the pclk flops.
set scan_chain_clocks         {clk clk clk clk clk clk pclk}
set scan_partition_chains     4
set scan_partition_db         build/tda_chan/4_2_scan.odb
set scan_sync_first_stages    {*sync.stage1*}

# The partition's chains differ by one flop, so chain 3 runs four flops
# longer through the four partitions in series.
set scan_balance_tolerance    6

# A chain that ends at a top port ends on its last flop. A lockup latch there
# would leave the chain half a period to reach its pin at the east end.
set scan_end_lockup           0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_buffers               {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_root_buffer           sg13g2_buf_16
set cts_cluster_size          8
set cts_cluster_diameter      60
set cts_buffer_distance       100
set cts_setup_margin          0.05
set cts_hold_margin           0.05

# The repair after the tree strung rebuffer chains of up to 40 cells on the
# CORDIC stages, which read 1.3 ns worse once placed (top run 7)
set cts_repair_chains         1

# The lag accumulators and the spiral's pitch products read 0.7 to 0.9 ns
# better after the tree than at global route, more than the rest, because
# their adders spread across the region (top run 12, with the earlier 32-bit
# sums). They are repaired here against 0.4 ns more setup uncertainty than
# the constraints give. The CORDIC's first stage, from the start residual
# into the first residual and the first carry bits of stage 2, read -0.034 ns
# after the tree and -0.952 ns at global route in top run 16r, and joins them.
set cts_setup_pins {
  u_track.u_correlator.column*.u_column.lag*.sum*/CLK
  u_spiral.pitch_low*/CLK u_spiral.pitch_high*/CLK
  u_cordic.first_residual*/CLK u_cordic.g_stage*first_bit*/CLK
}
set cts_setup_pin_uncertainty 0.65

# Partition trunk along the south strip, a strong buffer every 800 um, and
# taps that match the nearer partitions to the farthest within 30 ps. Clock
# wires are estimated on Metal5, since the platform's clock estimate is four
# times its resistance and would double the trunk's delay.
set cts_clock_layer           Metal5
set cts_trunk_buffer          sg13g2_buf_16
set cts_trunk_height          40.0
set cts_trunk_offset          20.0
set cts_trunk_pitch           800.0
set cts_tap_tolerance         0.03
set cts_max_buffers           40

# The top's tree is balanced on placement estimates. On run 13's routed and
# extracted clock the partition pins were reached 0.21 ns earlier and the
# top's sinks 0.17 ns later than the estimates that the balance used, which
# left the levels' mean arrivals 0.400 ns apart at slow (spread budget
# 0.2 ns) and the skew at 0.650 ns against its limit of 0.7 ns
# (specification, section 8.2). cts_top_offset can move the top's target by
# such an error, but it stays at 0: the top's port budgets count from the
# mean arrival of the top's own registers, so a top tree moved earlier takes
# the same time from every output that a partition drives. With the target
# moved by -0.38 ns the partition's scan_out[0] path read -1.071 ns at global
# route against -0.749 ns in run 13 (top run 15e), and it has only the port
# buffer at the top to repair. Top run 20 balanced its sinks at 3.339 ns on
# placement estimates (target 3.292 ns, 15 delay buffers at the root), and
# its routed levels' means lay 0.363 ns apart at slow (top 3.443 ns,
# partitions 3.080 to 3.109 ns), with skew 0.688 ns before the route ECO,
# which left the ECO no room. Its partitions' scan outputs kept 0.617 ns
# (sign-off) and 0.376 ns (flat timing, the least hop) in functional mode.
# With the target moved by -0.25 ns and the region sized for 14% (top run
# 21's first tree), the partition pins were estimated at 1.936 ns and the
# sinks stopped at 2.960 ns below the target of 2.990 ns (11 delay buffers),
# 0.38 ns earlier than run 20's, which would leave the scan outputs about
# 0.05 ns in flat timing. The target is therefore moved by -0.15 ns: the
# sinks then stop 0.03 ns below to 0.05 ns above it, about 0.20 to 0.28 ns
# earlier than run 20's, the means lie about 0.1 to 0.16 ns apart, the
# skew before the ECO is about 0.47 ns, and the scan outputs keep about
# 0.15 ns in flat timing. Top run 21 measured less of a move: the sinks
# stopped at 3.157 ns against the target of 3.090 ns, 0.18 ns earlier than
# run 20's on the estimates, but the routed top registers came only 0.06
# to 0.12 ns earlier, the means 0.301 ns apart, the skew before the ECO
# 0.636 ns, and the scan outputs kept 0.332 ns in flat timing.
set cts_top_offset            -0.15

# test_mode is held by case analysis in every mode, so it is buffered by a
# design repair of its own after the tree
set cts_case_nets             {test_mode}
set cts_slew_margin           20
set cts_cap_margin            20
set cts_case_wire_length      1400

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_partition_diode     sg13g2_antennanp
set route_antenna_iterations  5
set route_antenna_margin      20
set route_antenna_rounds      3
set route_setup_margin        0.10

# Setup repair on global routes is bounded to two passes of sizing and pin
# swaps, because one unbounded pass over 1,007 endpoints did not end in ten
# minutes (top run 6), and the buffering moves of a pass bounded to 200
# repairs stopped the resizer on an assertion (top run 7). Slew and
# capacitance keep a margin for the edge diodes and the step to extracted
# wires, which took a history SRAM's A_MEN to 0.616 ns against 0.595 and an
# A_DOUT net to 64.6 fF against 64 at a margin of 20% (top run 7).
set route_repair_setup        1
set route_setup_bounds        {-max_passes 2 -skip_buffering -skip_buffer_removal}
set route_slew_margin         35
set route_cap_margin          35
set route_hold_margin         0.10

# The scan inputs' first flops stand at the south edge, and hold repair left
# scan_in[5] 0.036 ns short with one buffer (top run 7)
set route_hold_delay_ports    {scan_in[*]}
set route_hold_delay_cell     sg13g2_dlygate4sd1_1

# ----------------------------------------------------------------------------
# Repair after routing
# ----------------------------------------------------------------------------
# Setup is repaired by sizing on the extraction of the first route, and only
# the nets of changed cells are routed again. The resizer estimates a changed
# net from placement, which read 0.7 ns better than its new route on one
# path of top run 8, so the setup margin is wide.
set repair_reroute            incremental
set repair_setup_margin       0.30
set repair_hold_margin        0.03
set repair_slew_margin        10
# Drivers of history SRAM inputs are sized on the extracted wires before
# design repair, which times on global-route estimates (route_repair.tcl;
# three A_DIN pins over 0.5952 ns at sign-off in top run 16)
set repair_macro_slew         1
set repair_cap_margin         10
set repair_lane_rounds        0

# Every round sizes cells alone for setup: pin swaps and cloned gates are left
# out, since a swap moves a net to another pin, and the resizer then times
# that net without its extracted wire. In top run 13 the second round claimed
# +0.240 ns after 8 sizings and 79 pin swaps and routed to -0.078 ns, and in
# top run 14 the first round with every move claimed +0.074 ns and routed to
# -1.791 ns, where sizing alone on the same route reached -0.426 ns with a
# claim 0.14 ns off (run 14s). Design repair stays in the first two rounds for
# slew and capacitance, but not for fanout: placement repaired fanout, and the
# only loads that routing adds are the router's antenna diodes. In top run 13
# a diode was the ninth load of a 0.103 pF net, and design repair put a buf_1
# on it that routed to -0.340 ns.
set repair_setup_moves        {-skip_pin_swap -skip_gate_cloning}
set repair_design_max_fanout  1000

# Further rounds on the repaired route's own extraction (route_round.tcl),
# one margin a round. A third round at 0.50 ns with every resizer move
# rerouted 281 nets, and setup went from -0.078 ns to -0.397 ns on paths that
# had passed (top run 13). The third and fourth rounds are the ECO of the
# last paths: they size cells up and nothing else, without design repair,
# since a buffer that it inserts drives a new net that the resizer times
# without any wire. Sizing alone took run 13's route from -0.078 ns to
# +0.032 ns with 15 cells (run 13e). A round after the second runs only if
# the round before leaves a miss.
set repair_round_margins      {0.30 0.10 0.10}
set repair_round_sizing       {3 4}
# Scripted ECO of the last violations on the repaired route (route_eco.tcl).
# Clock sinks are held at 0.18 ns at the slow corner, below the typical
# corner's limit of 150 ps even on a leaf whose wire sets its slew (0.2355 ns
# slow read 160 ps typical in top run 17, and 0.2211 ns read 173 ps on a
# 670 um leaf in top run 25). A leaf that sizing leaves over it is split.
# A flop that still misses setup is delayed
# by sg13g2_buf_2 cells on its clock pin, at most four, to +0.05 ns, while
# the paths that it launches keep 0.5 ns and its clock stays within 0.15 ns
# of the latest top register; one sg13g2_buf_2 adds about 0.105 ns at the
# slow corner (run 17 trial). The latest top register alone did not bound
# the skew: in top run 20 the tree held 0.688 ns and the ECO's delays took
# it to 0.846 ns against the 0.7 ns limit. The clock is therefore also held
# within closure_skew_limit less closure_skew_margin of the earliest
# register of either level (a partition's registers from its clock pin and
# the shortest clock tree path of its slow view), and a launching flop is
# clocked no earlier than that window below the latest register. The
# window is measured without the 5% derates, as the skew check measures it
# (with them, run 20's tree read 0.788 ns for 0.688 ns); the margin covers
# the step from the ECO's extraction to sign-off's. The ECO times a new
# clock buffer's net before it is legalized and routed: in top run 21 it put
# u_cordic.u_scale_y.step_round[0] at 3.524 ns (3.700 ns derated), which the
# skew check measured at 3.611 ns, and the skew came to 0.731 ns against
# the 0.680 ns that the stage allowed (run 20: 0.038 ns later than the
# stage's figure). Run 21 ran with a margin of 0.02 ns and top run 23 with
# 0.11 ns: its stage put u_track.u_peak.work[10] at 3.389 ns (3.558 ns
# derated), the skew check measured it at 3.413 ns, and the skew came to
# 0.541 ns.
set closure_clock_slew       0.18
# Top run 25's sign-off DRC found a Metal2 notch (M2.b) of 5 nm at the via
# stack on the X pin of _56942_ (sg13g2_a21o_1) at (1068.48, 575.23), which
# the router's check passes; the cell is moved and its nets routed again
set closure_moves            {_56942_}
set closure_setup_target     0.05
set closure_setup_margin     0.05
set closure_skew_buffer      sg13g2_buf_2
set closure_skew_buffers     4
set closure_skew_overshoot   0.15
set closure_skew_limit       0.70
set closure_skew_margin      0.11
set closure_launch_margin    0.50
# A flop that launches a missing path is clocked one tree level earlier, at
# most two levels, onto a net with fewer than 8 loads, no earlier than the
# earliest top register nor below the skew window, and only while the paths into it keep 0.8 ns, which
# covers the 0.15 ns that each level takes from them. The step's rounding carry starts from all eleven
# bits of the pixel step within a few picoseconds (top run 17), so an
# endpoint takes up to twenty such moves.
set closure_advances         20
set closure_advance_levels   2
set closure_input_margin     0.80
set closure_fanout           8

if {[info exists ::env(REPAIR_ROUND)] && $::env(REPAIR_ROUND) > 1} {
  set repair_setup_margin [lindex $repair_round_margins [expr {$::env(REPAIR_ROUND) - 2}]]
  if {$::env(REPAIR_ROUND) in $repair_round_sizing} {
    set repair_design_skip    1
  }
}
