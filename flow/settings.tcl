# Flow settings

# Design
set design_top bragg_locator
# Every stage runs on 12 threads, so that it repeats exactly. Release 1.0 ran its stages on 8 (built from
# its own commit); release 1.1 takes 12, since make signoff runs the stages with nothing beside them and
# the detailed route is most of their time.
set thread_count 12

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_master RM_IHPSG13_2P_256x32_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lef $sram_dir/lef/$macro_master.lef
set corners {slow fast}
set corner_libs(slow) [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${macro_master}_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${macro_master}_fast_1p32V_m55C.lib]
set corner_libs(typ) [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${macro_master}_typ_1p20V_25C.lib]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Constraints
set flow_sdc constraints/func.sdc

# Synthesis
set abc_driver_cell sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan outline
# The core is sized from the scan-replaced netlist at the starting
# utilization, unless core_size {width height} holds the frozen outline.
set core_utilization 0.48
set core_aspect 1.6
set core_size {2718.24 1701.00}
set core_margin {10.08 11.34}
set site_width 0.48
set row_height 3.78

# Macro placement
set macro_halo 10.0
set row_gap_min 100.0
set center_pair_gap 120.0
set center_pair_east_space 160.0
# The macros' own Metal2 and N-well shapes reach their edges, so the center pair's two rows stand one
# row apart. Abutted, they broke M2.b and NW.b1 along the seam (run 08).
set center_pair_seam 3.78

# Pins
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set pin_pitch 2.0
set pin_sides {
    west  {px_valid px_ready px_sof px_eor px_data*}
    east  {disk_valid disk_ready disk_data*}
    south {core_clk cfg_clk core_rst_n cfg_rst_n s_axi_*}
    north {test_mode scan_en scan_in* scan_out*}
}

# Scan
set scan_chain_count 8
# Chains 0 to 6 shift on core_clk and chain 7 on cfg_clk, as the constraints time the scan
# ports. The core holds about six times as many flops as the register slave.
set scan_chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk cfg_clk}

# Power grid
set rail_width 0.44
# Metal5 runs parallel to the Metal1 rails, so its 1 um stripes sit midway between two rails, where
# the via stacks from both rails up to TopMetal1 keep their spacing. A wider stripe, or one over a rail,
# cuts those rails off from TopMetal1.
set metal5_width 1.0
set metal5_pitch 52.92
set metal5_offset 8.95
set macro_metal5_width 2.0
set macro_metal5_pitch 25.2
set macro_metal5_offset 5.0
set topmetal1_width 4.0
set topmetal1_pitch 75.6
set topmetal1_offset 13.6

# Routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Placement
set place_density 0.55
# The sign-off extraction of run 08 read up to 1.57 times the global route's capacitance on the
# peak stage's long address nets (376 fF against 240 fF allowed at a margin of 20%), and 2.8% over the
# slew limit. The margins leave room for that.
set slew_margin 30
set cap_margin 40
# Once extracted, run 10's worst path ran through gates at 0.5 to 1.0 ns of slew, where 30% to 60% more
# wire capacitance than the placement estimate cost 0.1 to 0.2 ns a stage (-0.956 ns extracted against
# +0.172 ns estimated on the same path). The flow holds slew to flow_max_slew, less slew_margin, so that
# no gate drives a long net that slowly. Sign-off holds the Liberty's limit.
set flow_max_slew 1.2
set setup_margin 0.3
set hold_margin 0.05

# Clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100

# Final
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
