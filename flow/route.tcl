# icic detailed routing
source flow/setup.tcl
source flow/checks.tcl
source flow/diodes.tcl
load_stage 5_4_groute
hold_antenna_margins
read_guides $build_dir/route.guide
set_routing_layers -signal $route_layers -clock $route_layers

# Route on the global guides
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $route_iterations \
  -save_guide_updates -verbose 1

# Repair antennas left on the routed wires and route again
set rounds 0
while {[check_antennas] > 0 && $rounds < $antenna_route_rounds} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $route_iterations \
    -save_guide_updates -verbose 1
  incr rounds
}
check_placement
global_connect
release_antenna_margins
write_db $build_dir/6_1_route.odb
