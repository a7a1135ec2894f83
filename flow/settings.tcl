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
# Sign-off reads the platform's technology LEF and cell views, so the
# layout is made with the same ones. The kit's LEF names its TopVia1 rule
# differently, which stops sign-off reading the DEF. The SRAM's Liberty
# comes from the kit, whose read data limit is in the right unit.
set tech_lef                $kit_platform/lef/sg13g2_tech.lef
set cell_lef                $kit_platform/lef/sg13g2_stdcell.lef
set sram_lef                $kit_platform/lef/$sram_master.lef
set slow_libs               [list \
    $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs               [list \
    $kit_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set wire_rc_file            $kit_platform/setRC.tcl
set cell_gds                [list \
    $kit_platform/gds/sg13g2_stdcell.gds \
    $kit_platform/gds/$sram_master.gds]
set layer_map               $kit_platform/sg13g2.map
set klayout_tech            $kit_platform/sg13g2.lyt

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
set core_utilization        0.53
# Floorplan check: core utilization at the floorplan, a point over the 53%
# that sized the outline. A derivative derives its own.
set start_utilization_bound 0.54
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
# Fixed from release 1.2 on: flow/abstract_pins.py wrote the file from that
# release's final DEF
set pin_file                views/facade_fsd_pins.def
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
# A chain stays in a clock domain if a flop of it lies among the next 48
# by height
set scan_domain_window      48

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
set broadcast_sources       {u_pass_control.lane_sample_i u_pass_control.lane_sample_q
                             u_pass_control.lane_sample_valid u_pass_control.lane_fill
                             u_pass_control.lane_capture u_pass_control.lane_rebuild}
set broadcast_source_count  28
set broadcast_source_columns 7

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
# Clusters for metal-only ECOs, on a grid of each standard cell region:
# columns and rows of clusters in the centre column, and along the middle
# of each channel. Counts are per cluster. Spare flops reset to 0.
set spare_prefix            spare_
set spare_mix               {
    flop  sg13g2_sdfrbpq_1  5
    mux2  sg13g2_mux2_1     5
    xnor2 sg13g2_xnor2_1    4
    xor2  sg13g2_xor2_1     3
    a21oi sg13g2_a21oi_1    4
    o21ai sg13g2_o21ai_1    4
    and2  sg13g2_and2_1     3
    or2   sg13g2_or2_1      2
    nand2 sg13g2_nand2_1    6
    nor2  sg13g2_nor2_1     4
    inv   sg13g2_inv_1      6
}
set spare_tie_cell          sg13g2_tielo
set spare_tie_loads         8
set spare_rows              6
set spare_centre_grid       {2 4}
set spare_channel_grid      {2 1}
# Largest distance from any cell to a spare of each function (derived in
# the specification from the slow corner at 7.14 ns)
set spare_reach             500.0

# --------------------------------------------------------------------------
# Placement and repair
# --------------------------------------------------------------------------
set first_place_density     0.60
set place_density           0.62
set repair_slew_margin      10
set repair_cap_margin       10
set setup_margin            0.0
# Setup slack that the ECO stages on the routed database aim at
set eco_setup_margin        0.0
set port_buffer_cell        sg13g2_buf_4
set tie_loads               8
set tie_reach               40.0

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree's leaves too. The builder puts
# the root cell behind every clock gate as well, and most gates drive a
# few registers, so the root is small. The buffer beside the clock pin
# drives the trunk.
set clock_root_cell         sg13g2_buf_4
set clock_tree_cells        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size      8
set clock_max_skew          0.15

# Hold repair keeps 0.1 ns in hand at every end. The SRAM inputs read up to
# 0.02 ns worse in sign-off's extraction than in the flow's own.
set hold_margin             0.10

# The SRAM clock pins lead the mean register arrival at the slow corner by
# about 0.9 ns, which pays most of the macros' input hold without delay
# cells. The tree aims 0.05 ns higher on placement estimates, since the
# routed register tree comes out that much earlier against the chains.
set sram_clock_pin          A_CLK
set sram_clock_cell         sg13g2_buf_16
set sram_clock_pad_cell     sg13g2_buf_8
set sram_clock_step         400.0
set sram_clock_layers       Metal4-Metal5
set sram_clock_lead         0.95
set sram_clock_tolerance    0.05

# Bounds of the routed tree. Port registers keep to sign-off's bar for a
# design with macros, 3% of the period or 0.5 ns.
set sram_lead_range         {0.75 1.05}
set register_skew_bound     0.30
set port_skew_share         0.03
set port_skew_least         0.50

# --------------------------------------------------------------------------
# Reset tree
# --------------------------------------------------------------------------
# A tree buffer takes the smallest cell whose input capacitance times the
# effort covers its load. An effort of 32, with buf_2 leaves, left two gcell
# edges over capacity at the east bank's inner corner.
set reset_port              rst_core_n
set reset_test_port         test_mode
set reset_sync_prefix       u_reset_sync.
set reset_buffer_pattern    sg13g2_buf_*
set reset_tree_cells        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_fanout       8
set reset_tree_effort       20

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
set signal_layers           Metal2-Metal5
set signal_top_layer        Metal5
set supply_top_layer        TopMetal1

# Global route capacity cut by layer. Metal2 at 0.65 and Metal3 at 0.5 left
# 15 gcell edges over capacity at the corners of the west bank, and Metal4
# and Metal5 at 0.15 left two beside the banks' inner corners. With the tail
# residual bus, 0.5 and 0.4 left one to three edges over by one track, each
# run in another place (the lane array's ends, the east middle pair's inner
# corner, the south-west channel), and detailed routing takes 14 s, so less
# is held back on Metal2 and Metal3.
set route_adjustments       {Metal2 0.25 Metal3 0.25 Metal4 0.10 Metal5 0.10}
# gcell edges over the adjusted capacity that global route may leave for
# the detailed router; any more stop the stage
set route_overflow_limit    0
set antenna_diode_cell      sg13g2_antennanp
set antenna_margin          30
set fill_cells              {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Final cells and macros over the core, the 53% of the floorplan with room
# for what the tree and the repairs add
set utilization_bound       0.65

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------
# Nominal rules, capacitance scaled for the slow (max) and fast (min) corner
set rc_rules                $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale                {slow 1.12 fast 0.88}

# --------------------------------------------------------------------------
# Derivative outline
# --------------------------------------------------------------------------
# A derivative's settings file, named by OUTLINE_SETTINGS, holds only what
# differs from the block's and comes last. Unset, the block is laid out.
if {[info exists ::env(OUTLINE_SETTINGS)] && $::env(OUTLINE_SETTINGS) ne ""} {
    source $::env(OUTLINE_SETTINGS)
}
