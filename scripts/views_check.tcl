# icic hand-off views check
source flow/settings.tcl
set_thread_count 4
set corner $::env(CORNER)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set top_dir [expr {[info exists ::env(VIEWS_TOP_DIR)] ? $::env(VIEWS_TOP_DIR) : "$build_dir/views_check"}]
set faults {}

# Run one loading step and keep its errors and warnings as faults
# The hand-off SDC begins with current_design icic, which names the block
# rather than the top here, so its STA-0347 warning is expected.
proc load_step {label script} {
  puts "views_check: $label"
  utl::teeStringBegin
  set failed [catch {uplevel #0 $script} message]
  set log [utl::teeStringEnd]
  foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR) [A-Z]+-\d+.*$} $log] {
    if {![string match *STA-0347* $line]} { lappend ::faults [string trim $line] }
  }
  if {$failed} {
    lappend ::faults "$label failed: $message"
    finish
  }
}

# Print the faults and the result line, then exit
proc finish {{result ""}} {
  foreach fault [lrange $::faults 0 19] { puts "views_check: $fault" }
  if {[llength $::faults] > 20} { puts "views_check: and [expr {[llength $::faults] - 20}] more faults" }
  set status [expr {[llength $::faults] ? "FAIL" : "PASS"}]
  puts "views_check: $::corner $status [join [concat $result [list "[llength $::faults] faults"]] {, }]"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}
puts "views_check: corner $corner, views in $views"

# Read the technology and the block's own views
load_step "reading the technology LEF" { read_lef $tech_lef }
load_step "reading $views/icic.lef" { read_lef $views/icic.lef }
load_step "reading $views/icic_$corner.lib" { read_liberty $views/icic_$corner.lib }

# Link the top with icic as a black box
load_step "linking $top_dir/icic_chip.v" {
  read_verilog $top_dir/icic_chip.v
  link_design icic_chip
}

# Read the kit's cells for the port drivers, then the constraints
# The SDC names sg13g2_buf_4 as the driving cell of every input. The cells
# are read after the link, so that they are not taken as masters without LEF.
load_step "reading the port drivers from $cell_libs($corner)" { read_liberty $cell_libs($corner) }
load_step "reading $views/icic_func.sdc" { read_sdc $views/icic_func.sdc }

# Read the ports that the block leaves unused or ties off
# They have no arcs in the model, so they are listed but not held to a path.
set idle [dict create]
set file [open $top_dir/idle_ports.txt r]
foreach {direction port reason} [read $file] { dict set idle $port $reason }
close $file

# Time the block
puts "views_check: timing the block"
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set endpoints [sta::endpoints]
set unconstrained {}
foreach pin $endpoints {
  if {[get_property $pin slack_max] eq "INF"} { lappend unconstrained [get_full_name $pin] }
}
if {$setup > 1e29} { lappend faults "no setup path is timed" }
if {$hold > 1e29} { lappend faults "no hold path is timed" }
if {$setup < 0} { lappend faults [format "setup slack %.3f ns is negative" [sta::time_sta_ui $setup]] }
if {$hold < 0} { lappend faults [format "hold slack %.3f ns is negative" [sta::time_sta_ui $hold]] }
set unexpected 0
foreach name $unconstrained {
  if {[dict exists $idle [regsub {^u_icic/} $name {}]]} continue
  lappend faults "endpoint $name is unconstrained"
  incr unexpected
}
puts "views_check: unconstrained endpoints: [lsort $unconstrained]"

# Hold every port that the block uses to a timed path
# Only the static scan straps may be held by case analysis. Every other port
# is functional and needs an arc in the model, mbist_mode included.
set straps {test_mode scan_enable}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set constant_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || [dict exists $idle $name]} continue
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    if {$name ni $straps} { lappend faults "$direction $name is held by case analysis but is not a scan strap" }
    lappend constant_ports $name
    continue
  }
  if {[get_property $port slack_max] eq "INF"} { lappend faults "$direction $name is not timed" }
}
puts "views_check: held by case analysis: [lsort $constant_ports]"
puts "views_check: unused or tied off in the netlist: [lsort [dict keys $idle]]"

# Report the corner
set timed [expr {[llength $endpoints] - [llength $unconstrained]}]
finish [list \
  [format "setup worst slack %.3f ns" [sta::time_sta_ui $setup]] \
  [format "hold worst slack %.3f ns" [sta::time_sta_ui $hold]] \
  "$timed of [llength $endpoints] endpoints timed" \
  "[llength $unconstrained] unconstrained ($unexpected on used ports)"]
