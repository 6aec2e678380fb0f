# Layout settings of the shaper block, by stage of the flow.
# Only plain "set name value" lines: scripts/check_layout.py reads this file too.

# design
set design_top shaper
set thread_count 8

# kit: LEF views as the sign-off flow reads them, from the flow platform below $FLOW_HOME, or from the kit below
# $PDK_ROOT/ihp-sg13g2/libs.ref where the platform has none. The cells' Liberty comes from the flow platform's lib
# folder, the revision (0.1.3) that sign-off times with: the kit's own folder holds revision 0.1.4, about 4% slower
# on long paths, which left the layout's timing about 0.3 ns off sign-off's. SRAM Liberty from the kit, which
# equals the platform's but for one attribute's form.
set site CoreSite
set platform_dir platforms/ihp-sg13g2
set tech_lef sg13g2_tech.lef
set cell_lef sg13g2_stdcell.lef
set cell_lib_slow sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_fast sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_dir sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set sram_corner_slow slow_1p08V_125C
set sram_corner_fast fast_1p32V_m55C
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# floorplan: outline
set utilization 0.53
set aspect_ratio 4.0
set core_margin 10.0

# Outline fixed at RTL freeze: 532,686 um2 of cells and 1,068,986 um2 of SRAM at 53% and 4:1
set frozen_core_width 3477.12
set frozen_core_height 869.40
# The memory test of release 1.3 adds about 43,000 um2 of cells to the same outline (54.4% at the floorplan),
# which placed and routed without overflow
set frozen_utilization_most 0.56
set west_strip 80.0

# floorplan: macro rows, instance names listed west to east
set north_row {u_sta0 u_sta1 u_dsc0 u_dsc1}
set north_orient R0
set middle_row {u_lnk0 u_lnk1 u_lnk2 u_lnk3}
set middle_orient R0
set south_row {u_hp6 u_hp7 u_hp8 u_hp9}
set south_orient MX
# The derivative's thirteenth SRAM, in the middle row above this one
set stacked_macro u_hp5
set stacked_on u_hp6
set stacked_orient R0
set macro_gap 4.8
set macro_halo 10.0
set min_row_width 20.0

# floorplan: pins
set north_pins {enq_*}
set south_pins {dep_*}
set pin_start 40.32
set pin_locations flow/pins.txt

# floorplan: routing
set signal_layers Metal1-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# scan flop swap
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_enable_port scan_en
set scan_enable_pin SCE
set scan_data_pin SCD

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
set tm1_width 2.2
set tm1_pitch 75.6
set tm1_offset 18.9
set sram_m5_width 1.8
set sram_m5_pitch 15.12
set sram_m5_offset 3.0

# placement
# 0.55: at 0.60 the sequencer packed under the state SRAMs, and global routing kept one Metal3 edge over
set place_density 0.55
set timing_driven 1
set tie_separation 5.0
# placement: memory test bands along the SRAMs' pins for the checkers' compare registers, half full
set test_macros {u_sta0 u_sta1 u_dsc0 u_dsc1 u_lnk0 u_lnk1 u_lnk2 u_lnk3 u_hp6 u_hp7 u_hp8 u_hp9}
set test_band_fill 0.5
set heap_loop_macros {u_hp7 u_hp8 u_hp9}
set heap_loop_pin A_ADDR[0]
# The five-level derivative's thirteenth SRAM joins the memory test bands, and its loop step makes u_hp6's
# A_ADDR[0] a loop pin. Both apply when the netlist holds it.
set derivative_macro u_hp5
set derivative_loop_macros {u_hp6}
set worst_path_count 10

# placement: port boundary, fixed before global placement. Each port's buffer takes the free site nearest its
# pin, each output's delay cell the site nearest its buffer, and each flop that launches or captures a port the
# site nearest those. Distances in um: from the pin's centre to the buffer's centre, and from the die edge to
# the flop's far side. 30: a 23-pin group needs 55 um of buffers on 21 um of pins, which reaches about 29 um
# from a pin at the group's end. 80: the core margin, a buffer and four flops (10.08 + 2.40 + 4 x 16.80). The
# delay cell stands in for the up to three sg13g2_buf_1 that the hold repair put into an output's arc without
# it. scan_in has no load until stitching, so its buffer is made at the pin with an open output, and
# stitching connects the chain to it. The clocks start their trees at the pin. No port flop: the clocks, the
# test inputs, scan_out (the chains' last flops) and the constant responses.
set port_buffer_skip {^(clk|axi_aclk)$}
set port_buffer_cell sg13g2_buf_2
set port_delay_cell sg13g2_dlygate4sd2_1
set port_buffer_distance 30.0
set port_flop_skip {^(clk|axi_aclk|scan_en|test_mode)$|^(scan_in|scan_out|s_axi_bresp|s_axi_rresp)\[}
set port_flop_distance 80.0
set port_mode_inputs {scan_en test_mode}
set sequential_masters {^sg13g2_(s?df\w*|dlh\w*|dll\w*|s?lgcp)_\d+$}
set capture_pins {D GATE}

# placement: spare cells for metal-only ECOs, in groups of this mix on a grid over the core and around the units
# that late fixes touch most. Distances are Manhattan, from a logic cell to the nearest group.
set spare_prefix spare_
set spare_mix {sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 2 sg13g2_or2_1 1 sg13g2_nand3_1 1 sg13g2_nor3_1 1 sg13g2_nand4_1 1 sg13g2_nor4_1 1 sg13g2_a21oi_1 1 sg13g2_a22oi_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_sdfrbpq_1 2}
set spare_flop sg13g2_sdfrbpq_1
set spare_units {u_seq u_dep u_axi u_enq}
set spare_axi_unit u_axi
set spare_grid_x 580
set spare_grid_y 300
set spare_unit_distance 200
set spare_distance 300
# The unit and fill passes work on the global placement, and legalization then moves cells and groups: in
# release 1.3 it left a logic cell 303 um from its group, and in a first 1.4 layout a cell of u_axi 224 um
# from the unit's one group. Both passes aim this far inside their rules.
set spare_margin 30
set spare_tie_fanout 8
set spare_row_width 30
set spare_leakage_lib lib/sg13g2_stdcell_typ_1p20V_25C.lib

# scan stitching: seven chains on the core clock and one on the AXI clock
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 8
set scan_axi_chain 7
set scan_core_clock clk
set scan_axi_clock axi_aclk
set scan_length_spread 2
set scan_port_buffer sg13g2_buf_2
set synchronizer_stages {u_rst_core.stage1 u_rst_core.stage2 u_rst_axi.stage1 u_rst_axi.stage2}
# Each chain ends on a register that keeps its reset, so that scan_out is known after a reset in func mode.
# Patterns match instance names with their escapes removed.
set scan_tail_patterns {{\.free_q\[} {\.counts\.node_free\[} {\.pair_right\[} {^u_heap\.tok_active\[} {^u_seq\.(now|slot_phase|scrub_conn|init_count)\[} {^u_dep\.} {^u_axi\.(state|s_axi_rdata|state_high)\[}}

# clock trees and root padding
set cts_cluster_size 8
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_ndr half
set cts_max_skew 0.3
set clock_pad_cell sg13g2_buf_2
set clock_pad_least 0.05
set clock_pad_most 20

# repair after the clock trees
set slew_margin 40
set cap_margin 20
set setup_margin 0.0
# The flow's extraction reads hold at the fast corner up to 0.105 ns better than sign-off's does (SRAM write
# data on long wires), and the ECO revision asks 0.02 ns more, so hold is repaired to 0.13 ns
set hold_margin 0.13
set hold_buffer_percent 20
# The ECO's hold cells leave this much setup on the paths they lengthen; at 8.0 ns a heap SRAM's address pin
# keeps about 0.6 ns
set eco_hold_setup_margin 0.2
set hold_share_most 0.08
set loop_hold_margin 0.0
set loop_pad_cell sg13g2_dlygate4sd1_1
set hold_cell_prefix hold

# routing
# Metal3 at 0.35: the capture banks under the state SRAMs send two 64-bit words west in one band, which left
# three horizontal tracks short at 0.45, and one at 0.40 once the layout closed at 8.0 ns. Metal4 at 0.10: the memory test's multiplexers and ties crowd the pins of
# the narrow link SRAMs, where the macros' own Metal4 supply pins take tracks, and one vertical edge under u_lnk1
# was a track short at 0.15 while Metal4 carried 16% over the block.
set route_adjustments {Metal2 0.6 Metal3 0.35 Metal4 0.10 Metal5 0.15}
# The derivative's u_hp5 blocks Metal1 to Metal4 over 784 um of the hub. Its global routing left one Metal3 edge
# under u_sta1 a track short, and one vertical edge at u_lnk1's pins, so its reserves are 0.25 and 0.05 there.
set derivative_route_adjustments {Metal2 0.6 Metal3 0.25 Metal4 0.05 Metal5 0.15}
set global_setup_least -0.5
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set detail_route_seconds 3600
set route_repair_rounds 2
set route_setup_margin 0.1
set route_limit_margin 15
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules rcx_patterns.rules
# sign-off's slow corner, in its SPEF's C_UNIT
set slow_capacitance_scale 1.12

# GDS merge, kit paths below $PDK_ROOT/ihp-sg13g2
set layer_map libs.tech/klayout/tech/sg13g2.map
set cell_gds libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set sram_gds_dir libs.ref/sg13g2_sram/gds
