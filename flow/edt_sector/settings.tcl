# DESIGN
set design_name edt_sector
set sample_ram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sample_ram_width 685.49
set sample_ram_height 219.77
set sample_ram_pattern {g_ram\\?\[([0-3])\\?\]\.u_ram\.u_macro}   ;# netlist name of u_ram0 to u_ram3
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dllrq_1
  sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*}

# FLOORPLAN
# Outline at about 3:1 (specification, Floorplan): the macro column sets the height, so the partition is shorter
# and wider than release 1.1's 1,000 x 1,300 um at the same core area less the macros and their halos. Release
# 1.1's bands of 150 um held 46,244 and 43,170 um2 of cells in 90,690 um2 of rows each, of which the registers,
# ties and delay cells that must stay there are about 20,000 um2; their global route used 78% and 73% of the
# derated Metal3 tracks across them (scripts/band_report.tcl on its routed database). The horizontal demand stays
# as the bands shrink, so they are 104 um, within the 90 to 108 um that the goals allow.
set die_width 1084.8
set die_height 1198.0
set core_margin 10.0
set macro_halo 10.0
set south_strip_height 40.0         ;# capture registers under u_ram0
set pin_band_height 104.0           ;# u_ram0/u_ram1 and u_ram2/u_ram3 face each other across it
set back_to_back_gap 20.0           ;# u_ram1 and u_ram2, halo against halo
set east_strip_min_width 250.0      ;# adder tree, tap lanes, accumulators, ring segment
set utilization_limit 0.52

# Slot, counted from the south, and orientation of each sample macro.
set macro_slot(u_ram0) {0 MX}
set macro_slot(u_ram1) {1 R0}
set macro_slot(u_ram2) {2 MX}
set macro_slot(u_ram3) {3 R0}

# PINS
# Each group is a side, a span along that side in um, and port patterns.
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set column_east [expr {$core_margin + 2 * $macro_halo + $sample_ram_width}]
set ring_pin_span 200.0
set pin_groups [list \
  south [expr {$core_margin + $macro_halo}] [expr {$column_east - $macro_halo}] \
    {fe_valid fe_data[*] clk_fe rst_fe_n} \
  north $column_east [expr {$die_width - $core_margin}] \
    {rd_* sum_* wr_* clk_core rst_core_n scan_en test_mode scan_in[*] scan_out[*]} \
  west [expr {$die_height - $core_margin - $ring_pin_span}] [expr {$die_height - $core_margin}] \
    {ring_in ring_shift ring_update clk_cfg rst_cfg_n} \
  east [expr {$die_height - $core_margin - $ring_pin_span}] [expr {$die_height - $core_margin}] \
    {ring_out}]

# ROUTING
set signal_layer_min Metal2
set signal_layer_max Metal5

# POWER GRID
set supply_pin_layer TopMetal1
set rail_width 0.44
set metal5_strap_width 2.2
set metal5_strap_pitch 37.8
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 75.6
set macro_strap_pitch 22.68

# SCAN
set scan_chains 4
set scan_flop_pattern {sg13g2_sdf*}
set lockup_latch sg13g2_dllrq_1
set reset_cone_limit 400            ;# registers searched behind a candidate chain end

# PLACEMENT
set place_density 0.60
set tie_bin_size 40.0
set tie_fanout 8
set setup_margin 0.0
set worst_slack_floor -0.42          ;# ns, slow corner, after placement

# CLOCK TREES
# IHP's Liberty limits every net to a fanout of 8, clock nets too, so leaf clusters hold 8 sinks at most.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 150
set cts_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set macro_clock_buffer sg13g2_buf_8
set root_buffer_ports {clk_core clk_fe clk_cfg}
set root_buffer sg13g2_buf_16
# clk_cfg's pin faces u_ram3 on the west edge, whose halo leaves no row nearer than the upper pin band.
set root_buffer_distance 80.0        ;# um, from the pin at most after legalization
set read_clock_lead 0.30             ;# ns, B_CLK ahead of the mean clk_core register arrival
set write_clock_window 0.50          ;# ns, A_CLK no earlier than this before the latest clk_fe register
set clock_insertion_limit 2.7
set clock_skew_limit 0.6

# Delay cells that lift early branches after routing, and each clock's register window below its latest
# register. B_CLK's lead below the mean leaves clk_core 0.30 ns of the skew limit, and A_CLK's window leaves
# clk_fe 0.50 ns, less the margin that hanging a pin and routing can miss by.
set clock_balance_cells {sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set clock_flop_window(clk_core) 0.30
set clock_flop_window(clk_fe) 0.40
set clock_skew_margin 0.05
set hold_margin 0.08
set hold_cell sg13g2_dlygate4sd3_1

# ROUTING
# Nets from the capture rows to the pin bands detour around u_ram0 in detailed routing, and extraction
# read up to twice the capacitance of their global route, so the repair at global route keeps that in hand.
# Hold needs only a small margin there, because the eco stage repairs what extraction moves.
set route_slew_margin 50             ;# percent
set route_cap_margin 70
set route_hold_margin 0.05           ;# ns
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 20          ;# percent, so that few nets are left for the rounds after detailed route
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
