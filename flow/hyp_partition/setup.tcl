# Partition settings

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist

# Libraries at the slow corner
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list \
  $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_sram/lef/$sram_master.lef]
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]

# Libraries by corner, for the ECO and the timing views
# The SRAM has no fast view at -40 C, so its -55 C view stands in.
set corner_libs [dict create \
  slow_1p08V_125C $slow_libs \
  typ_1p20V_25C [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast_1p32V_m40C [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]
set cell_gds [list \
  $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $kit/sg13g2_sram/gds/$sram_master.gds]

# Netlist and constraints
set netlist $build_dir/synth/netlist.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set sdc_files [list flow/hyp_partition/layout.sdc constraints/hyp_partition_drive.sdc]
set view_sdc flow/hyp_partition/view.sdc
if {[info exists ::env(SDC)]} {
  set sdc_files [list $::env(SDC)]
}

# Floorplan
# The outline is sized for the routed area. The tree, the repairs and the
# hold buffers grew the scan netlist's cell and SRAM area by 8.4% in the last
# full run, so the floorplan counts 8% of growth.
set utilization 0.62
set area_growth 1.08
set sram_halo 40.0
set band_height 460.0
set top_channel 30.0
set pin_layers_horizontal Metal3
set pin_layers_vertical {Metal2 Metal4}
set pin_clearance 10.0

# Keep the rails one row off the die edge, where the supply via stacks would
# otherwise short to the pins
set core_margin_x 2.4
set core_margin_y 3.78

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# Scan
set scan_chains 2
set scan_enable_pin scan_en
set scan_strip_height 30.0
set sync_first_stage {*stage1*}

# Placement
set place_density 0.70
set abstract_stage place

# Clock tree and repair
# Pad hold by 0.05 ns. The ECO times both corners on extracted wires with
# sign-off's spread, so the margin only covers the small rest between the two
# timers; 0.03 ns has been seen to leave nothing at sign-off.
set hold_margin 0.05

# Repair hold to 0.1 ns in the ECO, on the extracted layout at both corners
# The release goal asks +0.08 ns of hold at sign-off. At 0.05 the ECO left
# the SRAM enables at +0.08 ns by its own timing, and sign-off read
# +0.079 ns (g_lane[1] A_MEN, fast corner). The two timers agree there, so
# the margin is the goal with the ECO's 0.02 ns of rounding on top.
set eco_hold_margin 0.1

# Levels above the leaves of its read registers at which each SRAM taps the tree
set sram_clock_tap_levels 1

# Routing and ECO
# The ECO repairs at both corners on the routed database, and the final stage
# starts from its result.
set routed_stage eco
set eco_corners {slow_1p08V_125C fast_1p32V_m40C}

# Repair setup to 0.15 ns in the ECO
# The chip's flat timing reads the partition's own paths with the layout
# constraints, where the modes are timed together. With the spare cells the
# partition came out of the ECO at 0.00 ns there, which the flat setup goal of
# +0.065 ns cannot take.
set eco_setup_margin 0.15

# Scale the wire estimates to extraction, as the top does
# With the layers' own figures the scorer's result paths into the lanes read
# 0.65 ns better at the global route than after extraction. With the spare
# clusters among the lanes they came out of routing 0.29 ns short, more than
# the ECO can repair with the placed cells locked.
set layer_rc_scale {0.89 1.5}
# Placement and the tree keep the layers' own figures, as in release 1.2.1,
# and the scale applies from the global route on, where those paths are
# repaired. Scaled from placement on, the placement repairs bought 4,389
# buffers where 3,600 serve, and the tree took larger buffers (53 of
# sg13g2_buf_16 where 16 serve). The partition then drew 39.87 mW under the
# virus instead of 39.15 mW, which took the top's static drop over its
# release goal (runs/release_1_3_1_signoff.rst).
set layer_rc_scale_from_groute 1
set estimated_layers {Metal2 Metal3 Metal4 Metal5}
set groute_setup_margin 0.1
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Wire capacitance of each corner against the rules' nominal model
# The rules hold one model, and sign-off spreads it by 12% each way. Read at
# nominal, the slow corner hid a 0.25 ns miss on the clock gate enables.
set corner_capacitance [dict create \
  slow_1p08V_125C 1.12 \
  typ_1p20V_25C 1.0 \
  fast_1p32V_m40C 0.88]

# Global routing
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Spare cells for metal-only changes (doc/plan.rst, Spare cells)
set spare_cluster {
  sg13g2_sdfrbpq_1 6
  sg13g2_slgcp_1 1
  sg13g2_nand2_1 1
  sg13g2_nor2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_inv_1 1
  sg13g2_dlygate4sd3_1 6
  sg13g2_buf_4 1
}
set spare_tie sg13g2_tielo
set spare_grid {5 5}
set spare_units {
  g_lane?0?.* lane0
  g_lane?1?.* lane1
  g_lane?2?.* lane2
  g_lane?3?.* lane3
  u_scorer.* scorer
  u_control.* control
  u_bist.* bist
}
