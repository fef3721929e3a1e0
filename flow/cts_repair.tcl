# icic timing repair after the clock trees
source flow/setup.tcl
source flow/checks.tcl
load_stage 5_2_macro_clock
set_layer_parasitics
set ::clock_tree_built 1
foreach cell $dont_use_cells { set_dont_use [get_lib_cells */$cell] }

proc report_slack {mode when} {
  estimate_parasitics -placement
  puts [format "repair: %s %s: setup WNS %.3f ns TNS %.2f ns (slow), hold WNS %.3f ns (slow) %.3f ns (fast)" $mode $when \
    [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene slow -min] [sta::worst_slack -scene fast -min]]
}

# Repair slew and capacitance on the data nets, with margin for the routes
read_constraints $repair_period
free_mode_straps
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Repair setup at the faster period, then hold at every corner
# Delay cells are kept out of synthesis and setup repair and are allowed
# for hold only.
report_slack "all modes" before
repair_timing -setup -skip_last_gasp -repair_tns $repair_tns_percent -max_passes $repair_passes
report_slack "all modes" "after setup repair"
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
report_slack "all modes" "after hold repair"

# Legalize the new cells
detailed_placement
check_placement
report_slack "all modes" "after legalization"
report_design_area

# Tie the supply pins of the new cells
global_connect
check_supplies
write_db $build_dir/5_3_cts_repair.odb
