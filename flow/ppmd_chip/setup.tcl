# Chip settings

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set partition_master hyp_partition
set partition_build build/hyp_partition
if {[info exists ::env(PARTITION_BUILD_DIR)]} {
  set partition_build $::env(PARTITION_BUILD_DIR)
}

# Libraries at the slow corner
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list \
  $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_io/lef/sg13g2_io.lef \
  $kit/sg13g2_sram/lef/$sram_master.lef \
  $partition_build/$partition_master.lef]
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]

# Add the partition's timing view of each corner
foreach {view_corner libs} {slow_1p08V_125C slow_libs fast_1p32V_m40C fast_libs} {
  set partition_lib $partition_build/${partition_master}_$view_corner.lib
  if {[file exists $partition_lib]} {
    lappend $libs $partition_lib
  }
}
set corner_libs [dict create slow_1p08V_125C $slow_libs fast_1p32V_m40C $fast_libs]

# Netlist and constraints
set netlist $build_dir/synth/netlist.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set sdc_files [list constraints/ppmd_chip_func.sdc]
if {[info exists ::env(SDC)]} {
  set sdc_files [list $::env(SDC)]
}

# Floorplan
# The north and south margins carry only pad nets, so they are narrower than
# the east and west ones, and the band takes the height that they give up.
set partition_margin 40.0
set north_south_margin 20.0
set partition_channel 30.0
set sram_halo 40.0
set sram_gap 22.68
set partition_row_gap 5.0
set pad_offset 140.0
set port_stub_depth 10.0
set pad_core_gap 60.0

# Routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# Scan
set scan_chains 10
set scan_strip_height 30.0
set sync_first_stage {*stage1*}
set scan_enable_pin u_pad_scan_en/p2c

# Three of the kit's longest delay cells after the scan_en pad (flow/scan_delay.tcl)
set scan_enable_delay {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}

# Buffer tree on scan_en behind the delay cells, at the kit's fanout limit
# (flow/ppmd_chip/fanout.tcl): the test enables of the flops and clock gates
# and the partitions' scan_en pins
set scan_enable_tree [dict create pins {SCE scan_en} fanout 8 leaf sg13g2_buf_2 branch sg13g2_buf_4]
# The ECO drives its root with this buffer beside the delay cells
# (flow/ppmd_chip/eco.tcl)
set scan_enable_root sg13g2_buf_16

# Placement
# Every port ends on its own pad, which buffers it.
# The top's cells are kept to the band, whose free rows they fill to 64% at
# placement. A target just above that spreads them evenly. At 0.75 the
# tracking multiplier was packed tighter, extraction gave its nets twice the
# estimated capacitance, and it missed setup by 0.06 ns.
set place_density 0.68
set buffer_ports 0

# The placer's timing mode buffered and sized the netlist as it spread it,
# and kept 5,400 buffers that the repairs after placement no longer needed.
# The top keeps its netlist through placement and repairs once the cells stand.
set place_keep_buffers 0

# test_mode reaches every partition, the SRAM wrappers and the output clock
# mux. Held constant, it was left with one driver across the die, and
# sign-off found 3.07 ns of slew at the partitions' pins.
set static_ports [dict create test_mode 0]

# Reset trees: nets with more register clears than this get a tree of
# buffers with this fanout, the kit's limit
set reset_tree_min_loads 64
set reset_tree_fanout 8
set reset_tree_leaf sg13g2_buf_4
set reset_tree_branch sg13g2_buf_8

# Band SRAMs by instance name, and their places in the band
set band_srams {
  *fifo* west
  *seed* centre_south
  *symbol*0* east_north
  *symbol*1* east_south
}

# Clock tree and repair
# Hold is repaired at both corners from global routing on, because the
# partitions' scan outputs and the output link are fastest at the fast corner.
set repair_corners {slow_1p08V_125C fast_1p32V_m40C}
# The top's share of the 0.7 ns skew budget, between its own sinks and the
# partitions' pin arrival plus their reported latency. The tree spends none
# of it on purpose (clock.tcl), since the target across the hierarchy is
# 0.30 ns and skew on purpose put the top's registers 0.2 ns behind the
# partitions' and bought hold cells at every partition output.
set top_clock_skew 0.15

# Buffers ahead of each partition's clock pin, after the tree is built.
# On the same placement, skew across the hierarchy at the slow corner was
# 0.378 ns with none, 0.196 ns with one sg13g2_buf_4, 0.352 ns with two,
# and 0.272 ns with one sg13g2_buf_8 (doc/plan.rst, Clock tree).
set partition_clock_buffers 1
set partition_clock_buffer sg13g2_buf_4

# Buffers ahead of the memory test engine's clock gate, after the tree is
# built (clock.tcl). None: this tree clocks the engine's registers with the
# top SRAMs, and one buffer made them the latest sinks, 0.341 ns after the
# earliest partition sink against the skew goal of 0.30 ns. Without it the
# skew is 0.199 ns and the SRAM reads keep +0.118 ns of setup at sign-off.
set engine_clock_gate u_core.u_bist_control.u_engine_gate.u_cell
set engine_clock_buffers 0
set engine_clock_buffer sg13g2_buf_4

# Estimate clock wires at Metal4's resistance (kohm/um) and at 1.5 times its
# capacitance (pF/um), the ratio that extraction gave the routed clock nets.
# With the layer's own figure the top's deep leaves came out 0.35 ns later
# than the partitions after routing, and the skew limit was missed.
set clock_wire_rc {5.15e-4 1.41e-4}

# Signal wires at the technology LEF's resistance times 0.89 and its
# capacitance times 1.5, and at each corner's capacitance scale below. The
# LEF leaves out coupling, and extraction gave the routed signal nets 1.76
# times the estimated capacitance. At 1.5 the paths within 0.5 ns of the
# clock gain 0.02 ns on average from the global route to extraction, and
# lose 0.04 ns at most (doc/plan.rst, Repair margins).
set layer_rc_scale {0.89 1.5}
set estimated_layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Repair margins, from the loss measured between the global route and
# extraction (doc/plan.rst, Repair margins). Setup loses 0.04 ns at most on
# paths near the clock. Hold loses 0.02 ns at the 95th percentile, and the
# ECO repairs the rest on the extracted layout, where its own changes moved
# hold by a few picoseconds.
set groute_setup_margin 0.05
# The setup repair after the tree leaves ends that miss by up to 0.07 ns to
# the global route, which repairs them to the margin above. Without a margin
# the router's repair aims past zero on placement estimates, and on the
# release 1.5 RTL it buffered 2,531 nets of paths that met, for a worst end
# at +0.056 ns (doc/plan.rst, Repair margins).
set cts_setup_options {-setup_margin -0.07}
set hold_margin 0.05
set eco_hold_margin 0.02
# The flat hold goal is +0.05 ns at the fast corner. A margin of 0.06 in the
# ECO's repair padded 488 ends, most of them at the slow corner, so the ECO
# pads only the fast corner's ends below that margin, one buffer each.
set eco_hold_pad [dict create corner fast_1p32V_m40C margin 0.06 cell sg13g2_buf_1]

# Routing and ECO
# The ECO repairs at both corners on the extracted routed layout, and the
# final stage fills and extracts its result.
set routed_stage eco
set eco_corners {slow_1p08V_125C fast_1p32V_m40C}
# The routes that the ECO changes come out up to 0.06 ns slower than its
# estimate, so it repairs setup to that margin.
set eco_setup_margin 0.06
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Wire capacitance of each corner against the rules' nominal model, which
# sign-off spreads by 12% each way
set corner_capacitance [dict create \
  slow_1p08V_125C 1.12 \
  fast_1p32V_m40C 0.88]

# Global routing
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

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
set spare_grid {12 2}
# The grid spans the band's free rows. Taken over the cells that stood at
# placement, it ended 83 um short of the band's east end, and hold and
# length buffers that later repairs put between the east SRAMs lay 222 um
# from the last column's clusters.
set spare_grid_over_rows 1
set spare_units {
  u_core.u_tracking.* tracking
  u_core.u_arbiter.* arbiter
  u_core.u_spine_head.* spine
  u_core.u_output_link.u_frame_builder.* frames
  u_core.u_output_link.* output
  u_core.u_symbol_buffers.* buffers
  u_core.u_event_fifo.* ingest
  u_core.u_link_fifo.* ingest
  u_core.u_link_rx.* ingest
  u_core.u_seed_table.* seeds
  u_core.u_registers.* registers
  u_core.u_bist_control.* bist
  u_core.u_jtag_tap.* jtag
  u_core.g_partition?*?.* branches
}
