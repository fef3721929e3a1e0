# icic fill and final database
source flow/setup.tcl
source flow/checks.tcl
source flow/diodes.tcl
load_stage 6_3_electrical

# Fill the empty sites, without decap cells
filler_placement $fill_cells
check_placement
global_connect
check_supplies
report_macro_diodes
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [list {*}$fill_cells] $build_dir/6_final.v
