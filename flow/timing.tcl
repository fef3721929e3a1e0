# icic timing after placement
source flow/setup.tcl
source flow/checks.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
set period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : [lindex $core_periods 0]}]
load_stage $stage
set_layer_parasitics
read_constraints $period
check_constrained
estimate_parasitics -placement

# Report setup at the slow corner and hold at the fast one
set report $build_dir/reports/timing_${stage}_$period.txt
file mkdir [file dirname $report]
set setup_wns [sta::worst_slack -scene slow -max]
set setup_tns [sta::total_negative_slack -scene slow -max]
set hold_wns [sta::worst_slack -scene fast -min]
set summary [format "timing: %s at %.3f ns: setup WNS %.3f ns, TNS %.2f ns (slow), hold WNS %.3f ns (fast)" \
  $stage $period $setup_wns $setup_tns $hold_wns]
puts $summary
utl::redirectFileBegin $report
puts $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 2 -digits 3
utl::redirectFileEnd
