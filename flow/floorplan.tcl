# Floorplan stage

source flow/load.tcl

read_libraries
read_verilog $netlist
link_design $level
source flow/reset_bypass.tcl
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_wire_estimates

source flow/$level/floorplan.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
source flow/scan_swap.tcl
source flow/scan_delay.tcl
source flow/$level/pdn.tcl
stage_hook floorplan

report_design_area > $build_dir/reports/floorplan.rpt
save_stage floorplan
