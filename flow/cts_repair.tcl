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

# Repair slew and capacitance on the data nets
read_constraints $repair_period
estimate_parasitics -placement
repair_design

# Repair setup in the functional mode at the faster period
report_slack func before
repair_timing -setup -skip_last_gasp -repair_tns $repair_tns_percent -max_passes $repair_passes
report_slack func "after setup repair"

# Repair hold at both corners in every mode
# Delay cells are kept out of synthesis and setup repair and are allowed
# here only. Shift mode is repaired last, because its chain paths from one
# flop to the next are the shortest in the block.
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
foreach mode {func mbist scan_shift} {
  read_constraints $repair_period constraints/$mode.sdc
  report_slack $mode "before hold repair"
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  report_slack $mode "after hold repair"
}

# Legalize the new cells and check the functional mode again
detailed_placement
check_placement
read_constraints $repair_period
report_slack func "after legalization"
report_design_area

# Tie the supply pins of the new cells
global_connect
check_supplies
write_db $build_dir/5_3_cts_repair.odb
