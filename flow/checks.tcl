# Flow checks that stop the run

# Macros inside the core, on the site and manufacturing grids, apart
proc check_macros {} {
  global site_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set site [expr {round($site_width * $dbu)}]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} { lappend faults "$name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
    if {([$box xMin] - [$core xMin]) % $site} { lappend faults "$name is off the site grid" }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  foreach fault $faults { puts "check: $fault" }
  if {[llength $faults]} { error "check: [llength $faults] illegal macro placements" }
  puts "check: [llength $macros] macros legal"
}

# Every endpoint constrained and no timing loop
# check_setup passes an output port that has no output delay, so paths to
# outputs with infinite slack are listed as well.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} { error "check: timing setup is incomplete" }
  utl::teeStringBegin
  report_checks -path_delay max -unconstrained -to [all_outputs] -slack_min 1e20 -group_path_count 1000 -format end
  set log [utl::teeStringEnd]
  set untimed [regexp -all -inline -line {^\S+.*\sINF\s.*$} $log]
  if {[llength $untimed]} { error "check: [llength $untimed] outputs have no required time" }
  puts "check: every endpoint constrained"
}

# Both supplies connected
# check_power_grid sees only the pins that are on the net, so every power and
# ground pin is first checked to be on VDD or VSS.
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
    }
  }
  foreach fault [lrange $faults 0 9] { puts "check: $fault" }
  if {[llength $faults]} { error "check: [llength $faults] supply pins unconnected" }

  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { error "check: $net is not fully connected: $message" }
  }
  puts "check: VDD and VSS connected"
}
