# icic flow settings

# Design
set design_top icic
set build_dir [expr {[info exists ::env(ICIC_BUILD_DIR)] ? $::env(ICIC_BUILD_DIR) : "build/flow"}]
set design_json [expr {[info exists ::env(ICIC_DESIGN)] ? $::env(ICIC_DESIGN) : "design.json"}]

# Kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set macro_lefs {}
foreach master $macro_masters { lappend macro_lefs $kit_dir/sg13g2_sram/lef/$master.lef }

# Corners, named as the Liberty files end
set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C
set macro_fast_corner fast_1p32V_m55C
# Timing views, as the sign-off command times with them: the cells from the
# flow platform's copy of the kit's Liberty (revision 0.1.3), since the kit's
# own revision 0.1.4 differs in the clock gate and other cells by up to
# 0.03 ns on a hold path, and the macros from the kit, whose views have the
# output pins' capacitance limit in the right unit.
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_libs(slow) $lib_dir/sg13g2_stdcell_$slow_corner.lib
set cell_libs(fast) $lib_dir/sg13g2_stdcell_$fast_corner.lib
set cell_libs(typ) $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_libs(slow) {}
set macro_libs(fast) {}
set macro_libs(typ) {}
foreach master $macro_masters {
  lappend macro_libs(slow) $kit_dir/sg13g2_sram/lib/${master}_$slow_corner.lib
  lappend macro_libs(fast) $kit_dir/sg13g2_sram/lib/${master}_$macro_fast_corner.lib
  lappend macro_libs(typ) $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# Synthesis
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_* sg13g2_sdf* sg13g2_dlygate*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Timing
set core_periods {8.51 8.196}

# Wire estimates per um, from the extraction of the first routed database
# (914.97 pF and 10.0 Mohm, vias included, over 5.29 m of signal and clock wire)
set wire_capacitance 1.73e-4
set wire_resistance 1.9e-3
array set corner_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Floorplan
# The core was sized at the first synthesis for 53% at 1.6:1 and is fixed
# from RTL freeze on.
set site CoreSite
set row_height 3.78
set site_width 0.48
set target_utilization 0.53
set core_width 2877.12
set core_height 1795.50
set die_margin 10.08
set macro_gap 200.0
set macro_channel 70.0
set macro_halo 10.0
set min_side_margin 20.0

# Routing layers
set signal_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Placement
set threads 8
set place_density 0.60
set repair_period [lindex $core_periods end]
set repair_tns_percent 100
set repair_passes 200

# Macro plan: instance, row and slot. The kit's SRAM LEFs put every signal
# pin on the bottom edge (y = 0, Metal2 and Metal3), so R0 faces the pins
# south and MX faces them north. Rows north of the center band use R0 and
# rows south of it MX, so every pin edge faces the logic.
set macro_plan {
  u_pilot_ram_b0_k0 north_outer west
  u_pilot_ram_b1_k0 north_outer center
  u_pilot_ram_b1_k1 north_outer east
  u_pilot_ram_b0_k1 north_inner west
  u_coef_ram_b0     north_inner center
  u_coef_ram_b1     north_inner east
  u_pilot_ram_b2_k1 south_inner west
  u_coef_ram_b2     south_inner center
  u_coef_ram_b3     south_inner east
  u_pilot_ram_b2_k0 south_outer west
  u_pilot_ram_b3_k0 south_outer center
  u_pilot_ram_b3_k1 south_outer east
  u_delay_ram_0     band_north  center
  u_delay_ram_1     band_south  center
}
array set row_orientation {
  north_outer R0 north_inner R0 band_north MX band_south R0 south_inner MX south_outer MX
}

# Pin sides
set pins_west {carrier_in* h* core_clk core_rst_n test_mode scan_enable scan_in* scan_out* mbist_mode mbist_done mbist_fail}
set pins_east {carrier_out*}
set pins_north {tdi_in*}
set pins_south {tdi_out*}

# Scan chains: 0 to 6 on core_clk, 7 on hclk
set core_chains 7
set scan_cell_pattern sg13g2_sdf*

# Clock trees
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set gated_branch_tolerance 0.08
# Farthest upstream buffer that a late clock gate may take its clock from,
# um, and the lateness behind the free branches that it may keep, ns
set clock_hoist_distance 600
set clock_hoist_tolerance 0.08
set clock_split_buffer sg13g2_buf_8
set clock_buffer_reach 40.0
# Span (half perimeter, um) of a leaf net's registers above which the net is
# split, and the span of each group after the split
set clock_leaf_span 300
set clock_group_span 120
# Lead of the macro branch on the placement estimate, ns. On the run of
# commit e5cf243 the routed lead came 0.16, 0.11 and 0.08 ns below the
# estimate at the slow, typical and fast corners (0.262, 0.165 and 0.111 ns
# extracted), and the budget's windows at typical and fast then ask for at
# least 0.48 ns routed at slow, so the aim is about 0.7 ns on the estimate.
# A root of single strength 8 with one delay cell came nearest it (0.713 ns).
set macro_clock_lead 0.7
set macro_root_buffer sg13g2_buf_8
# Delay cells for the macro branch, with their rough slow-corner delay in ns
set macro_delay_cells {{sg13g2_buf_1 0.06} {sg13g2_buf_2 0.12} {sg13g2_dlygate4sd1_1 0.35} {sg13g2_dlygate4sd3_1 0.75}}
# Cells that the balance on the extraction puts in front of a clock buffer or
# gate, with the delay from their input to the node's clock input measured
# on the extraction at the slow corner (0.11 to 0.16, 0.17 to 0.22 and 0.29
# to 0.33 ns). No buffer adds less than about 0.1 ns there.
set routed_delay_cells {{sg13g2_buf_8 0.12} {sg13g2_buf_1 0.19} {sg13g2_dlygate4sd1_1 0.30}}

# Timing repair after the clock trees
set hold_margin 0.05
set repair_slew_margin 20
set repair_cap_margin 20
set hold_buffer_percent 20

# Routing
set route_layers Metal2-Metal5
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 15
set route_iterations 64
set antenna_route_rounds 3

# Extraction: the kit's rules and resistance per cut in ohms
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Repair on the extracted routed database
set post_route_slew_margin 10
set post_route_cap_margin 10
set fanout_limit 8

# Timing ECO to the second stepping's period
set eco_period 8.196
set eco_touched_limit_pct 4.0

# Fill cells, without decap
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
