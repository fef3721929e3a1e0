# icic repair on the extracted routed database
source flow/setup.tcl
source flow/checks.tcl
source flow/diodes.tcl
set round $::env(ROUND)
load_stage $::env(INPUT_STAGE)
hold_antenna_margins
read_guides $::env(GUIDES)
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_layer_parasitics
set ::clock_tree_built 1
read_constraints $repair_period
free_mode_straps
foreach cell $dont_use_cells { set_dont_use [get_lib_cells */$cell] }
file mkdir $build_dir/reports

proc report_slack {when} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set electrical [regexp -all -line {VIOLATED} [utl::teeStringEnd]]
  puts [format "post_route: round %s %s at %.3f ns: setup WNS %.3f ns TNS %.2f ns (slow), hold WNS %.3f ns (slow) %.3f ns (fast), %d slew or capacitance violations" \
    $::round $when $::repair_period [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene slow -min] [sta::worst_slack -scene fast -min] $electrical]
}

# Time the routed wires as the sign-off extracts them
read_extracted_parasitics $::env(SPEF)
report_slack "routed"

# Repair slew, capacitance, setup and hold on the extraction
# The routing estimate that the earlier repairs used misses the extraction
# by some tens of picoseconds on long clock and data wires, which left hold
# and slew misses at sign-off. New and resized cells are legalized with the
# others locked, and only their nets are routed again.
set before [instance_snapshot]
global_route -start_incremental
set balance [expr {[info exists ::env(BALANCE)] && $::env(BALANCE)}]
if {$balance} {
  source flow/clock_balance.tcl
  balance_routed_clock
}
set held [hold_diode_fanout_nets]
repair_design -slew_margin $post_route_slew_margin -cap_margin $post_route_cap_margin
release_nets $held
upsize_electrical_drivers
# Size only: rebuffering builds each net's tree from the global routes, and
# the guides read back miss some pins (RSZ-0074 on a self-test enable net)
repair_timing -setup -skip_last_gasp -skip_buffering -skip_buffer_removal -repair_tns $repair_tns_percent -max_passes $repair_passes
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
place_macro_diodes
report_slack "repaired, new wires estimated"
legalize_new_cells $before
if {$balance} { lock_routed_clock_cells }
global_connect
route_touched_nets $before $::env(REPAIR_GUIDES)
check_placement
global_connect
check_supplies
report_design_area
report_macro_diodes
release_antenna_margins
write_db $build_dir/$::env(OUTPUT_STAGE).odb
