# icic ECO timing by mode
source flow/setup.tcl
set mode $::env(MODE)
set label $::env(LABEL)
read_db $::env(DB)
read_extracted_parasitics $::env(SPEF)
set ::clock_tree_built 1
read_constraints $eco_period constraints/$mode.sdc

# Report slack at every corner
set period [get_property [get_clocks core_clk] period]
foreach corner {slow typ fast} {
  puts [format "eco_timing: %s %s %s, core_clk at %.3f ns: setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" \
    $label $mode $corner $period [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}

# Keep the worst paths of the slow and fast corners
set report $::env(REPORT)
utl::redirectFileBegin $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout} -digits 3
utl::redirectFileEnd
