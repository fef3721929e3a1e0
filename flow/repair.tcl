# icic setup repair after placement
source flow/setup.tcl
source flow/checks.tcl
load_stage 4_2_resized
set_layer_parasitics
read_constraints $repair_period
free_mode_straps
foreach cell $dont_use_cells { set_dont_use [get_lib_cells */$cell] }
estimate_parasitics -placement

proc report_setup {when} {
  puts [format "repair: setup %s repair at %.3f ns: WNS %.3f ns, TNS %.2f ns (slow)" $when $::repair_period \
    [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max]]
}
report_setup before

# Repair setup, which the slow corner sets
# The repair runs in a session of its own, because after timing-driven
# placement in the same session it took every flop for a violating endpoint
# and made no progress in ten minutes. Hold is left for after the clock tree,
# where the macro clock branch sets most of it.
repair_timing -setup -skip_last_gasp -repair_tns $repair_tns_percent -max_passes $repair_passes

# Legalize the new cells
detailed_placement
check_placement
estimate_parasitics -placement
report_setup after
report_design_area

# Tie the supply pins of the new cells and check both supplies
global_connect
check_supplies
write_db $build_dir/4_place.odb
