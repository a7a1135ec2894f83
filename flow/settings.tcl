# ==========================================================================
# settings.tcl
# Layout settings of facade_fsd, by stage
# ==========================================================================

set top_name                facade_fsd
set kit_ref                 $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform            $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master             RM_IHPSG13_1P_512x64_c2_bm_bist

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
set tech_lef                $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef                $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_lef                $kit_ref/sg13g2_sram/lef/$sram_master.lef
set slow_libs               [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set wire_rc_file            $kit_platform/setRC.tcl

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
set core_utilization        0.53
set die_aspect              {8 5}
# Margins of whole sites and rows keep the tracks, which start at the die
# origin, in step with the rows. The gap is four rows.
set core_margin             {10.08 11.34}
set site_name               CoreSite
set site_width              0.48
set row_height              3.78
set macro_halo              10.08
set macro_gap               15.12
set track_layers            {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x           0.48
set track_pitch_y           0.42

# West and east banks, north to south
set west_bank               {u_history_0 u_history_1 u_history_2 u_history_3}
set east_bank               {u_taps u_rebuild_0 u_history_4 u_rebuild_1}
set bank_orientations       {R0 MX R0 MX}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
set pin_layer_horizontal    Metal3
set pin_layer_vertical      Metal2
set west_pins               {fe_*}
set east_pins               {eq_*}
set south_pins              {clk_core rst_core_n test_mode scan_*}
set clock_port              clk_core

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
set scan_chains             8
set scan_enable_port        scan_en
set scan_in_port            scan_in
set scan_out_port           scan_out
set scan_swap               {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# First synchronizer stage, never the last flop of a chain
set scan_chain_no_end       {*u_reset_sync*stage_1*}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
set rail_width              0.44
set top_strap_width         2.20
set top_strap_pitch         75.60
set top_strap_offset        13.60
# Metal5 straps over logic lie between two Metal1 rails, so that the rail
# vias up to TopMetal1 never cross a strap of the other net. The pitch is
# whole rows and the offset to the strap centre ends half a row between
# rails. Straps of 1.8 um left the rails under them unconnected (PDN-0178).
set logic_strap_width       1.20
set logic_strap_pitch       98.28
set logic_strap_offset      20.79
set sram_strap_width        1.80
set sram_strap_pitch        12.60
set sram_strap_offset       5.04

# --------------------------------------------------------------------------
# Lane slices
# --------------------------------------------------------------------------
set lane_accumulator_bits   22
set lane_broadcast_bits     12
set lane_tier_rows          50
set lane_prefix             {u_pass_control.u_lane_array.g_lane}

# --------------------------------------------------------------------------
# Placement and repair
# --------------------------------------------------------------------------
set first_place_density     0.60
set place_density           0.62
set repair_slew_margin      10
set repair_cap_margin       10
set setup_margin            0.0
set port_buffer_cell        sg13g2_buf_4
set tie_loads               8
set tie_reach               40.0

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
set signal_layers           Metal2-Metal5
set signal_top_layer        Metal5
set supply_top_layer        TopMetal1
