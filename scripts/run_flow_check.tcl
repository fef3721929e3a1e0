# Flow checks on a database
source flow/setup.tcl
source flow/checks.tcl
set_thread_count 4

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set checks [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "check_macros check_supplies check_constrained"}]
puts "run_flow_check: $database with $sdc"
read_db $database
set_layer_parasitics

# Read the constraints as the flow does, which fails on any STA warning
read_constraints $repair_period $sdc
puts "run_flow_check: read_constraints passed"

# Run the requested checks of the flow
foreach check $checks {
  if {$check eq "read_constraints"} continue
  puts "run_flow_check: $check"
  $check
  puts "run_flow_check: $check passed"
}
