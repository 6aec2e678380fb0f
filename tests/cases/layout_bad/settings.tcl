# Flow settings with three values off target: utilization, signal layers and the south row orientation

# design
set design_top shaper
set thread_count 8

# kit, below $PDK_ROOT/ihp-sg13g2/libs.ref
set site CoreSite
set tech_lef sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib_slow sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set sram_corner_slow slow_1p08V_125C
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# floorplan: outline
set utilization 0.60
set aspect_ratio 4.0
set core_margin 10.0
set west_strip 80.0

# floorplan: macro rows, instance names listed west to east
set north_row {u_sta0 u_sta1 u_dsc0 u_dsc1}
set north_orient R0
set middle_row {u_lnk0 u_lnk1 u_lnk2 u_lnk3}
set middle_orient R0
set south_row {u_hp6 u_hp7 u_hp8 u_hp9}
set south_orient R0
set stacked_macro u_hp5
set stacked_on u_hp6
set stacked_orient MX
set stacked_channel 30.24
set macro_gap 4.8
set macro_halo 10.0
set min_row_width 20.0

# floorplan: pins
set north_pins {enq_*}
set south_pins {dep_*}
set pin_start 40.32
set pin_span 0.25
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# floorplan: routing
set signal_layers Metal1-TopMetal1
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
set place_density 0.60
set timing_driven 1
set tie_separation 5.0
set heap_loop_macros {u_hp7 u_hp8 u_hp9}
set heap_loop_pin A_ADDR[0]
set worst_path_count 10
set port_buffer_skip {^(clk|axi_aclk|scan_in\[)}
set port_buffer_cell sg13g2_buf_2
set port_delay_cell sg13g2_dlygate4sd2_1
set port_buffer_distance 30.0
set port_flop_skip {^(clk|axi_aclk|scan_en|test_mode|enq_ready)$|^(scan_in|scan_out|s_axi_bresp|s_axi_rresp)\[}
set port_flop_distance 80.0
set port_mode_inputs {scan_en test_mode}
set sequential_masters {^sg13g2_(s?df\w*|dlh\w*|dll\w*|s?lgcp)_\d+$}
set capture_pins {D GATE}
