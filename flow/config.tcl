# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# CELL AND MACRO VIEWS
# One set of Liberty views, the kit's own (sg13g2_stdcell revision 0.1.4),
# read by synthesis, every stage, every report, the own checks and the
# hand-off models, and named by sign-off's corners (signoff/pds.toml).
set cell_views $kit/sg13g2_stdcell/lib
set macro_views $kit/sg13g2_sram/lib
set cell_lib_slow $cell_views/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_typ $cell_views/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib_fast $cell_views/sg13g2_stdcell_fast_1p32V_m40C.lib
set synth_lib $cell_lib_slow
set macro_master RM_IHPSG13_1P_256x48_c2_bm_bist
set macro_lef $kit/sg13g2_sram/lef/$macro_master.lef
set macro_lib_slow $macro_views/${macro_master}_slow_1p08V_125C.lib
set macro_lib_typ $macro_views/${macro_master}_typ_1p20V_25C.lib
set macro_lib_fast $macro_views/${macro_master}_fast_1p32V_m55C.lib

# DESIGN
set top pds_top
set flow_sdc constraints/pds_flow.sdc

# SYNTHESIS
set clock_gate_cell sg13g2_slgcp_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set port_buffer {sg13g2_buf_1 A X}
set dont_use {sg13g2_sighold sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# SCAN
set scan_swap {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_keep_out *sync_meta*
set scan_enable scan_en
set scan_chains {pix_clk 7 apb_pclk 1}

# FLOORPLAN
# Outline fixed at RTL freeze, 1.6:1, sized in the plan for 53% utilization
set die_size {2098.56 1311.66}
set core_margin {7.68 7.56}
set site CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# MACROS
set macro_columns 2
set macro_channel 100.0
set macro_pair_gap 20.0
set macro_column_gap 80.0
set macro_halo 40.0
# Rows end this far from an SRAM: NW.b1 (1.8 um of P-well between N-wells)
# plus the cells' N-well overhang (0.39 um) on the site grid.
set macro_row_gap 2.4

# PINS
# prefix, edge, layer
set pin_sides {
    pix_clk    west  Metal3
    pix_rst_n  west  Metal3
    pix_in_    west  Metal3
    pix_out_   east  Metal3
    apb_       south Metal2
    scan_      south Metal2
}
set pix_in_span 240.0

# POWER GRID
set rail_layer Metal1
set rail_width 0.44
set strap_layers {Metal5 TopMetal1}
# Core Metal5 straps wider than 1 um block the rail via stacks nearby.
set strap_width {Metal5 1.0 TopMetal1 2.2}
set strap_pitch {Metal5 75.6 TopMetal1 75.6}
set macro_strap_width 2.0
set macro_strap_pitch 30.0
set supply_pin_layer TopMetal1

# PLACEMENT
set routing_layers {Metal1 Metal5}
# Wire resistance (kohm/um) and capacitance (pF/um) as correlated against
# extraction with IHP_rcx_patterns.rules, the rules that sign-off extracts
# with; the kit's LEF values read half the capacitance. Sign-off takes the
# capacitance 12% up for max RC and 12% down for min RC, and so does the flow.
set layer_rc {
    Metal1 8.54576e-03 1.0e-10
    Metal2 2.53519e-03 1.69121e-04
    Metal3 1.54329e-03 1.82832e-04
    Metal4 6.31424e-04 1.66454e-04
    Metal5 6.84051e-04 8.57431e-05
}
set signal_wire_rc {2.07259e-03 1.73072e-04}
# Clock nets are routed on Metal4 and Metal5, whose resistance is a third
# to a quarter of Metal2's and Metal3's, and are estimated with their mean.
set clock_layers {Metal4 Metal5}
set clock_wire_rc {6.57738e-04 1.25999e-04}
set corner_capacitance {slow 1.12 fast 0.88}
set place_density 0.62
set setup_margin 0.05
set max_utilization 75
set tie_share_fanout 8
set tie_share_span 30.0
set capture_rows 2

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 200
set pix_root_gate u_pix_root_gate.u_cell
set delay_buffer_delay 0.1  ;# buf_16 in a delay chain, slow corner
set hold_margin 0.06
# Delay cells stay out of synthesis but serve hold repair.
set hold_cells sg13g2_dlygate*

# ROUTING
# Repair after global routing aims this many percent under the slew and
# capacitance limits, since routed and extracted wires load more than the
# global route's estimate (1.69 ns at sign-off where 0.94 ns was estimated).
set slew_margin 30
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_iterations 40
set diode_cell sg13g2_antennanp
set antenna_iterations 3
set antenna_margin 30

# FILL AND GDS
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# The extraction rules that sign-off extracts with (the kit has none).
set rcx_rules $flow_home/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set eco_transition 0.8
set eco_extra_hold 0.020  ;# ns, the ECO grade's hold uncertainty over the base's (60 against 40 ps)
