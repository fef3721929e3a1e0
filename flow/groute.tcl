# icic global routing, timing and antenna repair
source flow/setup.tcl
source flow/checks.tcl
source flow/diodes.tcl
load_stage 5_3_diodes
hold_antenna_margins
set_layer_parasitics
set ::clock_tree_built 1
read_constraints $repair_period
free_mode_straps
foreach cell $dont_use_cells { set_dont_use [get_lib_cells */$cell] }

proc report_slack {when} {
  estimate_parasitics -global_routing
  puts [format "groute: %s at %.3f ns: setup WNS %.3f ns TNS %.2f ns (slow), hold WNS %.3f ns (slow) %.3f ns (fast)" \
    $when $::repair_period [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene slow -min] [sta::worst_slack -scene fast -min]]
}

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
report_slack "after global routing"

# Repair slew, capacitance, setup and hold on the routing estimate, then route again
# Wires read slower here than on the placement estimate. The repair runs
# outside an incremental routing, which stopped with GRT-0229 on this block.
set held [hold_diode_fanout_nets]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
release_nets $held
repair_timing -setup -skip_last_gasp -repair_tns $repair_tns_percent -max_passes $repair_passes
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
place_macro_diodes
detailed_placement
check_placement
global_connect
global_route -guide_file $build_dir/route.guide -congestion_iterations 50 \
  -congestion_report_file $build_dir/reports/congestion.rpt -verbose
report_slack "after repair"

# Repair antennas with diodes; the repair routes the changed nets itself
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement
global_connect
check_antennas
report_slack "after antenna repair"
report_design_area
report_macro_diodes

check_supplies
release_antenna_margins
write_guides $build_dir/route.guide
write_db $build_dir/5_4_groute.odb
