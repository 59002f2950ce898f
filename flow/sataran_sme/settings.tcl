# Top level settings

# floorplan
set signal_layers M2-M7
set clock_layers M4-M7
set utilization 0.62
set channel 12.0
set side_strip 8.0
set south_strip 6.0
set core_margin 2.16
set site_width 0.054
set row_height 0.27
set macro_halo 2.0
set lane_guide 12.0
set stage_width 24.0
set pin_channel 14.0
set buffer_channel 20.0
set partition_halo 1.0
set pass_hold_strip 3.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# SRAM roles by instance name and master. The other 256x128 macros are the
# contexts and the other 256x64 macros the frame buffers. Progress tables
# sort leg A first, and a frame buffer's lane is the last number under 8 in
# its name.
set staging_pattern {*staging*}
set progress_pattern {*progress*}

# pins
set north_layer M5
set south_layer M5
set side_layer M6
set side_track 0.064
set side_track_offset 0.016
set vertical_track 0.048
set vertical_track_offset 0.012
set pin_size_vertical {0.024 0.3}
set pin_size_side {0.3 0.032}

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 10.8
set mesh_width 1.6
set mesh_pitch 10.8
set bump_pitch 50.0
set bump_pad 16.0
# The SRAM grid's halo is half a micron inside the rows' keep-out. At the
# full 2 um, the first rail above each 42 um SRAM lay on the halo's edge and
# got no via up over 27 um.
set sram_grid_halo 1.5
# Longest M2 rail from a row end to its nearest strap before a pair is added
set rail_reach 3.0

# placement
set place_density 0.65

# scan
set sync_first_stage {*stage\[0\]*}

# clock tree
# Clock wires are estimated on M5, whose resistance is well under the
# platform's mean for clock wires.
set port_buffer BUFx4_ASAP7_75t_R
set clock_estimate_layer M5
set cts_max_skew 40
set cts_cluster_size 32
# The tree is built of LVT buffers. With the RVT buffers that the builder
# picks by itself, the latest top register saw the core_clk edge 791 ps after
# the pin at the slow corner, against the 650 ps insertion limit.
# No clock net may span more than 100 um. Left free, two trunk nets carried
# about 75 fF each, and after global routing each put over 220 ps on its
# branch, which read as a hold miss of 362 ps at the fast corner.
set cts_buffer_distance 100
# Pass-through stage branches: how far their registers may arrive off the
# mean before a branch is moved, the clock wire delay that a move is priced
# at, and how far away the new tree net may be. Within 30 um, 185 of the
# third stage's registers stayed over 47.6 ps late on the tree of run 64.
set pass_branch_window 15
set pass_wire_delay 0.2
set pass_tap_distance 60
set cts_buffers {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# repair after the tree and after global routing
# Setup repair works on the worst fifth of the failing ends. Left off, a
# mux select that placement repair had strung through twenty small buffers
# kept a lane buffer's write data 961 ps short, and the repair of the
# placed top of run 29 took 95 s for 70 um2. Over all failing ends it
# resized most of the top for no met path. Core_clk misses by more than a
# tenth of its period, and a repair limited to clocks within that reach left
# it unrepaired (-561 ps on the routed top of run 33, -286 ps with it).
set repair_setup 1
set setup_repair_tns 20
set setup_margin 20
set hold_margin 10
set shift_sdc constraints/sataran_sme.shift.sdc
# Shift hold repair aims at the functional margin. Most scan links land
# between 10 and 30 ps of hold slack after the tree, and a 30 ps aim put a
# buffer on 18,000 of them.
set shift_hold_margin 10

# global routing
set layer_adjustments {}
set congestion_iterations 50

# detailed routing
# Routing stops after an hour with its violations left, so that a layout
# that cannot close still reaches its reports. At twenty minutes the count
# was still falling (159,368 to 48,910 violations), mostly on M6 over the
# SRAMs.
set bottom_routing_layer M2
set top_routing_layer M7
set route_time_limit 3600

# fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
