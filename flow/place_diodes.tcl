# icic antenna diodes at the macros' pins, before global routing
source flow/setup.tcl
source flow/checks.tcl
source flow/diodes.tcl
load_stage 5_3_cts_repair

# A diode beside every macro input and every gate that a macro drives
# (flow/diodes.tcl); the clock buffers stay locked where the tree put them
place_macro_diodes
detailed_placement
check_placement
global_connect
if {[report_macro_diodes] > 0} { error "diodes: pins left without a diode of their own after legalization" }
check_supplies
report_design_area
write_db $build_dir/5_3_diodes.odb
