# icic placement
source flow/setup.tcl
source flow/checks.tcl
load_stage 3_pdn
set_layer_parasitics
read_constraints $repair_period
free_mode_straps
check_macros
check_supplies
foreach cell $dont_use_cells { set_dont_use [get_lib_cells */$cell] }

# Spread the cells, weighting the nets of failing paths
# The placer's own trial buffering is dropped, so that the first placement
# holds the synthesized cells alone and its utilization is the floorplan's.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -pad_left 1 -pad_right 1
write_db $build_dir/4_1_global_place.odb

# Stitch the scan chains by location
source flow/stitch.tcl
check_constrained

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Let the pins follow their cells, then legalize
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
detailed_placement
check_placement
report_design_area

# Tie the supply pins of the new cells
global_connect
write_db $build_dir/4_2_resized.odb
