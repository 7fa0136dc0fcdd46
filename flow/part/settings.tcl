# Partition settings, by stage of the flow

set design mps_part
set threads 4

# Views
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib}
  typ  {sg13g2_stdcell_typ_1p20V_25C.lib RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib}
}
set extra_lefs {}
set extra_libs {slow {} typ {} fast {}}

# Floorplan
#
# Two SRAMs (685.49 um) and the central channel fill the width. The height
# holds the frozen netlist's cells and SRAMs at 52% of the core, in 269 rows.
# The core edge sits two rows inside the die, on the site grid (0.48 x 3.78 um).
set die_area {0 0 1605.12 1031.94}
set core_area {7.68 7.56 1597.44 1024.38}
set site_width 0.48
set row_height 3.78
set bank_pattern {*bank*}
# The queue band between the SRAM rows holds a quarter of the cells and the
# lower band the rest. At the frozen outline a 230 um queue band left the
# lower band 347 um high, and global routing overflowed there (run 011).
set row_gap 180.0
set sram_halo 20.0
set sram_orient_west R0
set sram_orient_east MY
set utilization_band {45 62}
set signal_layers {Metal2 Metal5}
set top_layer Metal5

# Pins, west to east along the south edge
set pin_layer Metal4
set pin_size {0.2 1.0}
set pin_edge_margin 40.0
set pin_group_gap 20.0
set pin_groups {
  lanes    {lane_valid lane_pixel lane_time lane_credit}
  requests {req_valid req_data req_credit}
  clock    {clk rst_n}
  slots    {slot_valid slot_data}
  credits  {credit_return}
  drain    {drain_read drain_addr drain_valid drain_data drain_idle}
  cfg      {cfg_valid cfg_write cfg_addr cfg_wdata cfg_phase cfg_done cfg_rdata}
  scan     {scan_en test_mode scan_in scan_out}
}
set pin_side {south}

# Scan
set scan_chains 2
set scan_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_module mps_sync
set sync_first_stage {stage\\?\[0\\?\]}
set stitch_band 40.0

# Power grid
set supply_nets {VDD VSS}
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_spacing 4.0
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_spacing 2.0
set macro_strap_pitch 24.0
set macro_strap_offset 6.0

# Placement
set place_density 0.55
# Repair at placement leaves some slack for legalization and the later
# stages, whose parasitics read worse than the placement estimate.
set setup_margin 0.2

# Floorplan check
set utilization_basis core
set macro_halo [list $sram_halo $sram_halo]
set macro_orientation [list [list * west $sram_orient_west] [list * east $sram_orient_east]]
set top_supply_layer $strap_layer
set chain_blocks {}
