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

# Report the paths that the plan expects to bind
# Each group is found by the instance names of its unit, and a group that
# matches nothing stops the report.
proc report_limit {title args} {
  set ends [find_timing_paths -path_delay max -scenes slow {*}$args -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} { error "limits: no path for $title" }
  set worst [lindex $ends 0]
  set failing 0
  foreach path_end $ends {
    if {[$path_end slack] < 0} { incr failing }
  }
  set summary [format "limits: %-36s worst %7.3f ns at %s, %d of %d endpoints below zero" $title \
    [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]] $failing [llength $ends]]
  puts $summary
  utl::redirectFileAppendBegin $::limits_report
  puts "\n$summary"
  report_checks -path_delay max -scenes slow {*}$args -group_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3
  report_checks -path_delay max -scenes slow {*}$args -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end -digits 3
  utl::redirectFileEnd
}
set limits_report $build_dir/reports/limits_$period.txt
utl::redirectFileBegin $limits_report
puts [format "Expected limits of %s at %.3f ns, slow corner" $stage $period]
utl::redirectFileEnd
report_limit "SRAM read to capture register" -from [get_cells *.u_macro]
report_limit "pilot bank multiplexers" -from [get_cells u_pilot_store.*_reg] -to [all_registers -data_pins]
report_limit "coefficient bank multiplexers" -from [get_cells u_coef_store.*_reg] -to [all_registers -data_pins]
report_limit "normalizer multiply and reciprocal" -to [get_cells u_normalize.*_reg]
report_limit "canceller neighbor sum" -to [get_cells u_cancel.*_reg]
