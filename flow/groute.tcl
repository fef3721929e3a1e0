# icic global routing and antenna repair
source flow/setup.tcl
source flow/checks.tcl
load_stage 5_3_cts_repair
set_layer_parasitics
set ::clock_tree_built 1
read_constraints $repair_period
foreach cell $dont_use_cells { set_dont_use [get_lib_cells */$cell] }

# Route signals and clocks on Metal2 to Metal5
# Metal1 carries the rails and the cell pins. Lower capacity on Metal2 and
# Metal3 keeps room for pin access, which cut detailed routing time.
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports
global_route -guide_file $build_dir/route.guide -congestion_iterations 50 \
  -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Repair antennas with diodes and route the changed nets again
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
detailed_placement
check_placement
global_connect
global_route -guide_file $build_dir/route.guide -congestion_iterations 50 \
  -congestion_report_file $build_dir/reports/congestion.rpt -verbose
check_antennas

# Report timing on the routing estimate
estimate_parasitics -global_routing
puts [format "groute: setup WNS %.3f ns TNS %.2f ns (slow), hold WNS %.3f ns (slow) %.3f ns (fast) at %.3f ns" \
  [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
  [sta::worst_slack -scene slow -min] [sta::worst_slack -scene fast -min] $repair_period]
check_supplies
write_db $build_dir/5_4_groute.odb
