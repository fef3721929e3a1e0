# icic trial, outside the flow: detailed routing of the base's global
# routing stage with the SRAM inputs' gate area scaled in run-time LEF
# copies, so that check_antennas and repair_antennas read each SRAM input
# as if the macro's inner metal (up to 41% of the limit) were counted.
# Reads TRIAL_DIR/5_4.def, the macro LEF copies in TRIAL_DIR/lef and
# GUIDES; writes TRIAL_DIR/6_1_route.odb and .def.
source flow/settings.tcl
set_thread_count 6
set trial $::env(TRIAL_DIR)
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $trial/lef/$master.lef }
read_def $trial/5_4.def
read_guides $::env(GUIDES)
set_routing_layers -signal $route_layers -clock $route_layers
detailed_route -output_drc $trial/route_drc.rpt -droute_end_iter $route_iterations -save_guide_updates -verbose 1
set rounds 0
while {[check_antennas] > 0 && $rounds < $antenna_route_rounds} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc $trial/route_drc.rpt -droute_end_iter $route_iterations -save_guide_updates -verbose 1
  incr rounds
}
check_antennas
write_db $trial/6_1_route.odb
write_def $trial/6_1_route.def
